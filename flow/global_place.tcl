# Global placement

source flow/common.tcl
open_stage $stages/4_scan.odb 1
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

# Keep tie cells a site apart from their neighbours, because some abutments break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding

global_placement -density $place_density

# Lay the logic of each wandering port path along the line from its port to
# its register. The placer minimises wire length only, and in run 25 channel
# 2's ing2_valid path crossed its unit three times between the west edge and
# the E1 gate, 3.8 mm of wire for 1.6 mm of distance. Each path from a data
# input port, and to an output port, that misses its budget on these
# unbuffered estimates, with the clock gates timed early, and whose wire from
# cell to cell is over the detour limit times its direct distance and 300 um,
# has its cells set at equal steps on that line, the worst path first, each
# cell once. Laying every failing port path so (run 27a) moved 489 cells that
# other paths also use, and left setup 0.6 ns worse inside the slot manager. Placement repair
# then buffers the wires, and detailed placement makes the cells legal.
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc straighten_paths {direction margin moved_name} {
  upvar $moved_name moved
  if {$direction eq "in"} {
    set ends [find_timing_paths -from [get_ports [data_inputs]] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]
  } else {
    set ends [find_timing_paths -to [get_ports [data_outputs]] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  }
  set paths 0
  set cells 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach path_end $ends {
    # The path lists its pins from the endpoint back, and an ideal clock's
    # path from its port ahead of the startpoint
    set pins [lreverse [[$path_end path] pins]]
    set start [[[$path_end path] start_path] pin]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set end [lindex $pins end]
    if {$direction eq "in"} {
      set from [port_location [get_full_name $start]]
      set to [inst_location [sta::sta_to_db_inst [$end instance]]]
      set fixed [list [get_full_name [$end instance]]]
    } else {
      if {[$start is_top_level_port]} {
        set from [port_location [get_full_name $start]]
        set fixed {}
      } else {
        set from [inst_location [sta::sta_to_db_inst [$start instance]]]
        set fixed [list [get_full_name [$start instance]]]
      }
      set to [port_location [get_full_name $end]]
    }
    set insts {}
    foreach pin $pins {
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[get_full_name [$pin instance]] in $fixed || $inst in $insts} continue
      lappend insts $inst
    }
    # Take only a path that wanders: its wire, cell to cell, longer than
    # the detour limit times the distance from its start to its end
    lassign $from x0 y0
    lassign $to x1 y1
    set length 0
    lassign $from x y
    foreach inst $insts {
      lassign [inst_location $inst] next_x next_y
      set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
    }
    set length [expr {$length + abs($x1 - $x) + abs($y1 - $y)}]
    set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $::port_path_detour * $direct + 300 * $dbu} continue
    puts [format "global place: %s to %s, %.3f ns, %.0f um of wire for %.0f um" [get_full_name $start] \
      [get_full_name $end] [expr {[$path_end slack] * 1e9}] [expr {double($length) / $dbu}] [expr {double($direct) / $dbu}]]
    incr paths
    set steps [expr {[llength $insts] + 1}]
    set index 0
    foreach inst $insts {
      incr index
      set name [$inst getName]
      if {[dict exists $moved $name]} continue
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {round($x0 + ($x1 - $x0) * $index / double($steps)) - ([$box xMax] - [$box xMin]) / 2}]
      set y [expr {round($y0 + ($y1 - $y0) * $index / double($steps)) - ([$box yMax] - [$box yMin]) / 2}]
      $inst setLocation $x $y
      dict set moved $name 1
      incr cells
    }
  }
  puts [format "global place: %d %s port paths under %.2f ns, %d cells laid on their lines" \
    $paths [expr {$direction eq "in" ? "input" : "output"}] $margin $cells]
}
estimate_parasitics -placement
model_gate_clocks
report_worst_slack -max
set moved {}
straighten_paths in $port_path_margin moved
straighten_paths out $port_path_margin moved
estimate_parasitics -placement
report_worst_slack -max

save_stage $stages/5_global_place.odb

# Ruian-SCB ECO revision: hold and transition repair on the routed base

source flow/common.tcl
source flow/antenna.tcl
set ::clock_tree_built 1

# Check the inputs before the long steps
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set spef_dir $::env(ECO_SPEF_DIR)
set reports $::env(ECO_REPORTS)
foreach file [concat [list $input] [lmap corner $corners {string cat $spef_dir/$corner.spef}]] {
  if {![file isfile $file]} {
    error "eco revision: no file $file"
  }
}
file mkdir $reports
puts "eco revision: $input to $output, parasitics from $spef_dir"

# Open the database with the base constraints and the revision's limits
read_db $input
read_timing_views
exclude_cells
read_constraints
read_sdc eco/revision.sdc
set_parasitic_estimates
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
}

proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "eco revision: %s, %s setup WNS %.3f ns TNS %.1f ns, hold WHS %.3f ns TNS %.3f ns" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

proc count_violators {label} {
  set count [sta::max_slew_violation_count]
  puts "eco revision: $label, $count pins over the transition limit, [sta::max_capacitance_violation_count] over the capacitance limit"
  return $count
}

report_slack "start"
count_violators "start"

# Take the fill out, so that new and larger cells find room
remove_fillers

# Keep the clock tree as it is: no repair may size or buffer its cells and nets
set clock_cells {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach net $clock_nets { $net setDoNotTouch 1 }
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "eco revision: [llength $clock_nets] clock nets and [llength $clock_cells] clock drivers kept as they are"

# Note each cell's master, connections and place
proc signature {inst} {
  set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend record [[$iterm getMTerm] getName]=[$net getName] }
  }
  return $record
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

global_route -start_incremental

# Find the drivers of the nets over a transition or capacitance limit
proc limit_drivers {} {
  global block
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> name]} continue
    set net NULL
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set timer_net [get_nets -quiet -of_objects $pin]
      if {$timer_net ne ""} {
        set net [sta::sta_to_db_net $timer_net]
      }
    }
    if {$net eq "NULL" && [$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} {
      error "eco revision: no net for pin or port $name from the limit report"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco revision: clock net [$net getName] is over a limit, and the clock tree is frozen"
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [list $other $net] }
    }
  }
  return $drivers
}

# Upsize each driver one step within its family; return those already at the top
proc upsize_drivers {drivers} {
  global dont_use
  set full {}
  set upsized 0
  dict for {name record} $drivers {
    lassign $record driver net
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)(\d+)$} $master -> family size]} {
      dict set full $name $record
      continue
    }

    # Leave registers and clock gates at their size: a larger one loads its
    # clock net more, and a fabric leaf went from 141 to 167 ps at tt, over
    # the 150 ps clock-pin limit, when run 14's first try upsized two flops
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} {
      dict set full $name $record
      continue
    }
    set best ""
    foreach candidate [get_lib_cells */${family}*] {
      set cell [get_name $candidate]
      if {![regexp "^[string map {. \\.} $family](\\d+)\$" $cell -> other] || $other <= $size} continue
      set excluded 0
      foreach pattern $dont_use {
        if {[string match $pattern $cell]} { set excluded 1 }
      }
      if {$excluded} continue
      if {$best eq "" || $other < $best_size} {
        set best $cell
        set best_size $other
      }
    }
    if {$best eq ""} {
      dict set full $name $record
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    incr upsized
  }
  puts "eco revision: [dict size $drivers] drivers of nets over a limit, $upsized upsized"
  return $full
}

# Upsize drivers until the limits hold or every driver left is at its largest
set full {}
foreach pass {1 2 3 4} {
  set drivers [limit_drivers]
  if {![dict size $drivers]} break
  set full [upsize_drivers $drivers]
  if {[dict size $full] == [dict size $drivers]} break
}

# Buffer the nets whose driver can grow no more. An SRAM output gets a buffer
# at its pin. A net driven by a buf_16 with several loads is cut into a west
# and an east half, each driven by a buf_16 at its own centre: run 15's single
# buf_8 halfway along such a fanout trunk drove the same loads as before and
# left them at 1.37 ns. Where the loads lie further from the buf_16 than they
# spread, the wire is a trunk to one cluster, and halves at their centres
# would leave the buf_16 driving the whole trunk twice (run 33's first
# build: net5151, 1.9 mm from wire5160 to two loads 60 um apart, read
# 1.02 ns at the halves' inputs); such a net gets one buf_16 halfway to the
# loads' centre. Any other net gets a buf_8 halfway to its loads, since
# halves behind a register or gate left two long wires on a weak driver
# (run 16). The next round's extraction times the new wires.
set dbu [$block getDbUnitsPerMicron]
set split 0
set split_nets {}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc add_split {net cell x y load_pins} {
  global block dbu split
  set index [incr split]
  while {[$block findInst eco_split_$index] ne "NULL"} { incr index }
  set split $index
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[llength $load_pins]} {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $load_pins -location $location \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
  } else {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
  }
  puts [format "eco revision: %s split by eco_split_%d (%s) at (%.1f, %.1f), %s loads" [$net getName] $index \
    $cell [lindex $location 0] [lindex $location 1] [expr {[llength $load_pins] ? [llength $load_pins] : "all"}]]
}

dict for {name record} [limit_drivers] {
  lassign $record driver net
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  lappend split_nets $net
  lassign [$driver getAvgXY] ok driver_x driver_y
  if {[[[$driver getInst] getMaster] isBlock]} {
    add_split $net sky130_fd_sc_hd__buf_8 $driver_x $driver_y {}
    continue
  }
  if {[llength $loads] == 1 || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_16$} [[[$driver getInst] getMaster] getName]]} {
    lassign [centre_of $loads] x y
    add_split $net sky130_fd_sc_hd__buf_8 [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] {}
    continue
  }
  lassign [centre_of $loads] x y
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {abs($x - $driver_x) + abs($y - $driver_y) > $spread} {
    add_split $net sky130_fd_sc_hd__buf_16 [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] {}
    continue
  }

  # Find the timer's pin of each load, then split the loads at their median x
  set timer_pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    dict set timer_pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set iterms [lmap pair $group {lindex $pair 0}]
    set pins {}
    foreach iterm $iterms {
      set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![dict exists $timer_pins $pin_name]} {
        error "eco revision: no timer pin for $pin_name on [$net getName]"
      }
      lappend pins [dict get $timer_pins $pin_name]
    }
    lassign [centre_of $iterms] x y
    add_split $net sky130_fd_sc_hd__buf_16 $x $y $pins
  }
}
count_violators "after upsizing and splitting"
report_slack "after upsizing and splitting"

# Repair hold with the revision's uncertainty, keeping setup margin. The
# setup margin covers the port paths, whose delays count from a reference
# register that sign-off picks in a session of its own (a path read 64 ps
# worse there in run 11).
set hold_margin 0.04
set setup_margin 0.12
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_slack "after hold repair"

# Buffer each endpoint that hold repair left, with a delay cell at its pin
set mended 0
foreach path_end [find_timing_paths -path_delay min -scenes ff_n40C_1v95 -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  set pin [$path_end pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco revision: hold fails at port [get_full_name $pin], which no buffer can mend"
  }
  set index [incr mended]
  while {[$block findInst eco_hold_$index] ne "NULL"} { incr index }
  lassign [$iterm getAvgXY] ok x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}
puts "eco revision: $mended hold endpoints mended with a delay cell"
report_slack "after hold mending"

# Size for setup where the repairs took margin, without new buffers, and
# leave every cell on a clock net at its size, as for the transitions
if {[worst_slack -max -scene ss_100C_1v60] < $setup_margin} {
  set clock_sinks {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend clock_sinks [$iterm getInst] }
    }
  }
  foreach inst $clock_sinks { $inst setDoNotTouch 1 }
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
  foreach inst $clock_sinks { $inst setDoNotTouch 0 }
  report_slack "after setup repair"
}

foreach net $clock_nets { $net setDoNotTouch 0 }
foreach inst $clock_cells { $inst setDoNotTouch 0 }

# Legalise only the new and resized cells: the rest are locked meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco revision: [llength $changed] cells added, resized or reconnected, $removed removed"

# Leave the wires alone where nothing changed
if {![llength $changed] && !$removed} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "eco revision: no change, the database is saved as it was read"
  connect_supplies
  save_stage $output
  exit
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take up the wires of every net on a changed cell, so that the router
# connects their pins again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach net $split_nets {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco revision: [dict size $nets] nets to route again"
connect_supplies
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Route, then repair antennas on the rerouted nets
set violations $reports/drc.rpt
set route_args [list -output_drc $violations -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
set antenna_report $reports/antennas.txt
while {[check_antennas -report_file $antenna_report] && $rounds < 4} {
  incr rounds
  puts "eco revision: antenna round $rounds"
  if {![repair_antennas sky130_fd_sc_hd__diode_2]} {
    if {![add_diodes_at_violations $antenna_report]} break
    detailed_placement
  }
  connect_supplies
  detailed_route {*}$route_args
}

# Count the router's markers
set markers 0
if {[file exists $violations]} {
  set report [open $violations]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "eco revision: $markers routing violations, places in $violations"

connect_supplies
save_stage $output

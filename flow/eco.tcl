# ECO on the routed design: transition, setup and hold repair on extracted
# parasitics, then legalisation of the changed cells and an incremental route

source flow/common.tcl
source flow/antenna.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set spef_dir $::env(ECO_SPEF_DIR)
open_stage $input
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set block [ord::get_db_block]
puts "eco: $input to $output"

foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
}

proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "eco: %s, %s setup WNS %.3f ns TNS %.1f ns, hold WHS %.3f ns TNS %.3f ns" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
proc count_violators {label} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set count [llength [lsearch -all -regexp [split $text "\n"] {\(VIOLATED\)|VIOLATED$}]]
  puts "eco: $label, $count transition and capacitance violators"
}
report_slack "extracted"
count_violators "extracted"

# Note each cell's master and connections, to tell the cells that the repair
# adds, resizes or reconnects from the rest
proc signature {inst} {
  set pins [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName]=[$net getName] }
  }
  return $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# Upsize the driver of each net over its transition or capacitance limit.
# The repair commands would buffer such nets, but a net that they add has no
# extracted parasitics, and run 8's first ECO left a clkbuf_1 driving 1.3 mm.
proc upsize_drivers {} {
  global block dont_use
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set drivers {}
  set ::full_drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name from the limit report"
    }
    set timer_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $timer_net]
    if {[$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [list $other $net $timer_net] }
    }
  }
  set upsized 0
  dict for {name record} $drivers {
    lassign $record driver net
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
      puts "eco: no larger size of $master for $name"
      dict set ::full_drivers $name $record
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
      puts "eco: no larger size of $master for $name"
      dict set ::full_drivers $name $record
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    incr upsized
  }
  puts "eco: [dict size $drivers] drivers of nets over a limit, $upsized upsized"
  return $upsized
}

# Split clock leaves whose far sinks switch slowly. A gated group spread over
# 700 um gave 188 ps at tt against the 150 ps clock-pin limit (run 8). The far
# sinks on each side of the leaf buffer move to a buffer of their own at their
# centre, fed from the leaf buffer's input, so that they stay at its depth.
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc split_clock_leaves {limit reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict set leaves [[$iterm getNet] getName] [$iterm getNet]
  }
  set added 0
  dict for {name net} $leaves {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
      puts "eco: clock net $name has no clock buffer driver, left"
      continue
    }
    lassign [[$driver findITerm X] getAvgXY] ok driver_x driver_y
    set groups {}
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $dbu} {
        incr near
        continue
      }
      dict lappend groups [expr {$x < $driver_x ? "west" : "east"}] $iterm
    }

    # Move the leaf buffer to its largest group where no sink is near it
    if {!$near} {
      set largest ""
      dict for {side sinks} $groups {
        if {$largest eq "" || [llength $sinks] > [llength [dict get $groups $largest]]} { set largest $side }
      }
      lassign [centre [dict get $groups $largest]] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend ::moved $driver
      lappend ::split_nets $net
      puts "eco: [$driver getName] moved to its [llength [dict get $groups $largest]] $largest sinks"
      dict unset groups $largest
    }
    dict for {side sinks} $groups {
      incr added
      set index $added
      while {[$block findInst clock_leaf_split_$index] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block $master clock_leaf_split_$index]
      lassign [centre $sinks] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block clock_leaf_split_net_$index]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm X] connect $leaf_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      lappend ::split_nets $net
      puts "eco: [llength $sinks] sinks of $name, $side of [$driver getName], moved to clock_leaf_split_$index"
    }
  }
  puts "eco: [dict size $leaves] clock leaves over $limit ns, $added buffers added"
}

# Delay the port registers that the tree clocks early. Sign-off holds every
# register on a port path to 500 ps of the clock's mean arrival at ss, and an
# egress output register arrived 541 ps early in run 11. Each clock buffer
# ahead of such a register's clock pin adds about 0.2 ns.
proc pad_early_port_registers {clock limit} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  # Bring the arrivals up to date after the edits so far
  worst_slack -max
  set register_pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set total 0.0
  set arrivals {}
  foreach pin $register_pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [expr {[$path arrival] * 1e9}]
    dict set arrivals [get_full_name $pin] $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $register_pins]}]
  # Leave out the resets and the test ports, which sign-off holds constant
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    {^(rst_sample_n|rst_fabric_n|scan_en|test_mode|scan_in.*)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out.*$}]
  set port_cells {}
  foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 4] {
    set pin [get_property $path_end startpoint]
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set padded 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_cells $cell]} continue
    set early [expr {$mean - [dict get $arrivals $name]}]
    if {$early <= $limit} continue
    set count [expr {max(1, int(round(($early - $limit + 0.1) / 0.2)))}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    for {set index 0} {$index < $count} {incr index} {
      incr padded
      set number $padded
      while {[$block findInst clock_port_pad_$number] ne "NULL"} { incr number }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      lappend ::split_nets $net
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [$net getName] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_port_pad_$number -net_name clock_port_pad_net_$number
      [$iterm getNet] setSigType CLOCK
    }
    puts [format "eco: %s at %.3f ns, %.3f ns before the mean of %.3f ns, %d clock buffers ahead" $name \
      [dict get $arrivals $name] $early $mean $count]
  }
  puts "eco: $padded clock buffers ahead of early $clock port registers"
}

# Clock nets whose transition is over a bound. The sizing below skips clock
# nets, and the base ECO then left the nets from two column gates to their
# split tree buffers at 1.21 ns (run 27), over the 1.2 ns limit. The ECO
# revision keeps the clock tree as it is and holds every net to 0.8 ns, so
# the base brings its clock nets under that bound here, ahead of the
# balancing, which then times the new drivers.
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc larger_size {master} {
  global dont_use
  if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|sdlclkp)_)(\d+)$} $master -> family size]} { return "" }
  set best ""
  foreach candidate [get_lib_cells */${family}*] {
    set cell [get_name $candidate]
    if {![regexp "^${family}(\\d+)\$" $cell -> other] || $other <= $size} continue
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
  return $best
}
# A net that gets a buffer keeps its extracted wire on the driver's side in
# the timer until the next round extracts it, so it would read as over the
# bound again: each round buffers a net once (run 28's first try chained four
# clkbuf_16 on ten nets in one round). Upsizing changes no wire, and repeats.
set clock_slew_buffered {}
set clock_slew_count 0
set clock_cluster_span 300
set clock_repeater_reach 400
# Only the first round, on the detailed route, adds clock buffers; the two
# rounds after it extract and time them. In run 28's first full build a
# clkbuf_16 that the second and last round put on an SRAM tap net made the
# SRAM's clock 0.8 ns later, which broke hold by 0.543 ns at ss; with a
# third round that also timed it, setup still missed by 0.251 ns there.
set clock_buffers [expr {[file tail $input] eq "12_detail_route.odb"}]
# Cut clock loads by their median along the longer side until no cluster is
# wider than span (database units)
proc clock_clusters {spread span} {
  set xs [lmap entry $spread {lindex $entry 0}]
  set ys [lmap entry $spread {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $spread] == 1 || max($width, $height) <= $span} {
    return [list $spread]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $spread]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_clusters [lrange $sorted $half end] $span]]
}

# Put a clkbuf_16 at x, y (database units) between a clock net and some of its
# load pins, and return its name
proc insert_clock_buffer {net pins x y} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set number [incr ::clock_slew_count]
  while {[$block findInst clock_slew_buf_$number] ne "NULL"} { set number [incr ::clock_slew_count] }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_slew_buf_$number -net_name clock_slew_net_$number
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  $new_net setSigType CLOCK
  lappend ::split_nets $net $new_net
  dict set ::clock_slew_buffered [$new_net getName] 1

  # Return the buffer's name, which insert_buffer may have given a suffix
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "eco: no driver on the new clock net [$new_net getName]"
}

# Remove the antenna diodes of the clock nets that the first round will cut
# into clusters, before the incremental route starts, because they guard
# wires that are replaced and would pull the new nets back over the old
# route. The global router kept a pin of a diode removed after the start
# and crashed in its antenna repair. The round's antenna repair guards the
# new wires.
proc remove_clock_diodes {bound} {
  global block
  set freed {}
  set removed 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_net_slew $net] <= $bound} continue
    set driver ""
    set diodes {}
    set cells 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      } else {
        incr cells
      }
    }
    if {$driver eq "" || $cells < 2 || ![llength $diodes]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[[[$driver getInst] getMaster] isBlock] || [larger_size $master] ne "" ||
        [string match sky130_fd_sc_hd__sdlclkp_* $master]} continue
    foreach diode $diodes {
      lappend freed [$diode getName]
      odb::dbInst_destroy $diode
    }
    incr removed [llength $diodes]
    incr nets
  }

  # Give the freed names to the diodes with the highest numbers. The antenna
  # repair numbers a new diode by the count of those in the design, and it
  # crashed on the name of an existing one after the removal.
  set numbered {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { lappend numbered [list $index $inst] }
  }
  set numbered [lsort -integer -decreasing -index 0 $numbered]
  set free_indices {}
  foreach name $freed {
    if {[regexp {^ANTENNA_(\d+)$} $name -> index]} { lappend free_indices $index }
  }
  set renamed 0
  foreach index [lsort -integer -increasing $free_indices] {
    lassign [lindex $numbered 0] highest inst
    if {$highest eq "" || $highest <= $index} break
    $inst rename ANTENNA_$index
    set numbered [lrange $numbered 1 end]
    incr renamed
  }
  puts "eco: $removed antenna diodes removed from $nets clock nets to be cut, $renamed renamed"
}

proc repair_clock_slew {bound label} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  worst_slack -max
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $::clock_slew_buffered [$net getName]]} continue
    set slew [clock_net_slew $net]
    if {$slew > $bound} { lappend over [list $net $slew] }
  }
  set upsized 0
  set buffered 0
  foreach entry $over {
    lassign $entry net slew
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} {
      puts [format "eco: clock net %s at %.3f ns has no cell driver, left" [$net getName] $slew]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger [larger_size $master]
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr upsized
      puts [format "eco: clock net %s at %.3f ns, %s from %s to %s" [$net getName] $slew [$inst getName] $master $larger]
      continue
    }
    if {!$::clock_buffers} {
      puts [format "eco: clock net %s at %.3f ns, %s at its largest, left: only the first round adds clock buffers" \
        [$net getName] $slew $master]
      continue
    }
    # The driver is at its largest. A single load gets a clkbuf_16 halfway
    # to it, or beside a gate's output. Several loads are cut into clusters
    # no wider than clock_cluster_span, each driven by a clkbuf_16 at its
    # centre, and a cluster further than clock_repeater_reach from the
    # driver is reached through clkbuf_16 repeaters on the straight line.
    # Cutting in two halves left SRAM tap 2's nets at up to 1.195 ns on the
    # extracted wires of the round after, since a half still spanned 1.4 mm.
    # Leave any antenna diode on the driver's side
    set diodes {}
    set cell_loads {}
    foreach iterm $loads {
      if {[string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      } else {
        lappend cell_loads $iterm
      }
    }

    set loads $cell_loads
    if {![llength $loads]} {
      puts [format "eco: clock net %s at %.3f ns drives only diodes, left" [$net getName] $slew]
      continue
    }
    set timer_pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      dict set timer_pins [sta::sta_to_db_pin $pin] $pin
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set chained 0
    if {[llength $loads] == 1 || [string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      if {![string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        lassign [centre $loads] load_x load_y
        set driver_x [expr {($driver_x + $load_x) / 2}]
        set driver_y [expr {($driver_y + $load_y) / 2}]
      }
      set groups [list [list $driver_x $driver_y $loads]]
    } else {
      set spread {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend spread [list $x $y $iterm]
      }
      set groups {}
      foreach cluster [clock_clusters $spread [expr {$::clock_cluster_span * $dbu}]] {
        set iterms [lmap entry $cluster {lindex $entry 2}]
        lassign [centre $iterms] x y
        lappend groups [list $x $y $iterms]
      }
      set chained 1
    }
    dict set ::clock_slew_buffered [$net getName] 1
    foreach group $groups {
      lassign $group x y iterms
      set pins {}
      foreach iterm $iterms {
        if {![dict exists $timer_pins $iterm]} {
          error "eco: no timer pin for a load of clock net [$net getName]"
        }
        lappend pins [dict get $timer_pins $iterm]
      }
      set buffer [insert_clock_buffer $net $pins $x $y]
      incr buffered
      set repeaters 0
      if {$chained} {
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set repeaters [expr {int(ceil(double($distance) / ($::clock_repeater_reach * $dbu))) - 1}]
        for {set step $repeaters} {$step >= 1} {incr step -1} {
          set fraction [expr {double($step) / ($repeaters + 1)}]
          set buffer [insert_clock_buffer $net [get_pins $buffer/A] \
            [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]]
          incr buffered
        }
      }
      puts [format "eco: clock net %s at %.3f ns, %s at its largest, a clkbuf_16 takes %d of its loads behind %d repeaters" \
        [$net getName] $slew $master [llength $iterms] $repeaters]
    }
    if {[llength $diodes]} {
      puts [format "eco: clock net %s keeps %d antenna diodes on its driver's side" [$net getName] [llength $diodes]]
    }
  }
  puts [format "eco: %s, %d clock nets over %.2f ns, %d drivers upsized, %d buffered" $label [llength $over] \
    $bound $upsized $buffered]
  return [llength $over]
}

worst_slack -max
if {$clock_buffers} {
  remove_clock_diodes 0.7
}
global_route -start_incremental

# Take the typical corner's 150 ps limit as 0.23 ns at the slow corner
set split_nets {}
set moved {}
split_clock_leaves 0.23 150

# Balance the clock groups on the extracted wires, which time them as
# sign-off does. The route step balanced them on the router's estimate, which
# took run 22's longest clock wires as up to 0.3 ns faster than extraction.
# One round: the new buffers' nets have no extracted parasitics, and the next
# ECO round extracts them.
source flow/clock_balance.tcl
set clock_slew_bound 0.7
foreach pass {1 2 3} {
  if {![repair_clock_slew $clock_slew_bound "clock slew pass $pass"]} break
}
proc no_placement {} {}
set balance_padded [balance_clock_groups 1 clock_eco_pad no_placement no_placement "eco"]
puts "eco: $balance_padded buffers added to balance the clock groups"
pad_early_port_registers clk_sample 0.4
pad_early_port_registers clk_fabric 0.4
repair_clock_slew $clock_slew_bound "clock slew after the pads"
# The last round's sizing has no later round to catch a net that sign-off's
# extraction reads a little slower: run 28 missed by 1 ps on a nand2_1 that
# the flow read under 1.2 ns. It sizes against 1.15 ns.
set last_round [expr {[file tail $output] eq "15_eco.odb"}]
if {$last_round} { set_max_transition 1.15 [current_design] }
foreach pass {1 2 3} {
  if {![upsize_drivers]} break
}

# Split each net whose driver is already the largest with a buffer halfway
# to its loads. The next round's extraction times the two halves.
set split 0
dict for {name record} $full_drivers {
  lassign $record driver net timer_net
  if {[[[$driver getInst] getMaster] isBlock]} {
    puts "eco: $name is a macro, its net [$net getName] is left"
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    incr load_x $x
    incr load_y $y
    incr loads
  }
  if {!$loads} continue
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + $load_x / $loads) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y / $loads) / 2.0 / $dbu}]
  incr split
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $timer_net -location [list $x $y] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts [format "eco: %s split by eco_split_%d at (%.1f, %.1f)" [$net getName] $split $x $y]
}
if {$last_round} { set_max_transition 1.2 [current_design] }
count_violators "after upsizing and splitting"
report_slack "after upsizing and splitting"

# Repair setup by sizing, and hold with buffers beside the loads. Pin swaps
# are left out, because they change no master, and a missed swap would leave
# the old wires on the swapped pins. The setup margin covers the port paths,
# whose input and output delays count from a register that sign-off picks in
# its own session: a path at +0.053 ns here read -0.011 ns there (run 11).
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -setup_margin 0.12
report_slack "after setup repair"

# A clock gate whose enable comes from an input port and still misses setup
# gets one clock pad ahead of its clock pin in the last round: sizing cannot
# shorten the ripple from the port, and the gate's pin stands about 1.5 ns
# ahead of its registers (run 28: ing2_desc_length[2] to channel 2's pending
# gate, -0.253 ns in the flow and -0.009 ns in sign-off, whose register at
# the mean arrival sits earlier).
if {$last_round} {
  set gate_pads 0
  set dbu [$block getDbUnitsPerMicron]
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    {^(rst_sample_n|rst_fabric_n|scan_en|test_mode|scan_in.*)$}]
  set gates {}
  foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} continue
    dict set gates [get_full_name $cell] $cell
  }
  dict for {name cell} $gates {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    incr gate_pads
    lappend ::split_nets $net
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$net getName] -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_gate_pad_$gate_pads -net_name clock_gate_pad_net_$gate_pads
    [$iterm getNet] setSigType CLOCK
    puts "eco: $name, enable from a port short of setup, one clock pad ahead of its clock pin"
  }
  puts "eco: $gate_pads clock gates padded"
  if {$gate_pads} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -setup_margin 0.12
    report_slack "after the gate pads and setup repair"
  }
}
repair_timing -hold -hold_margin 0.05
report_slack "after hold repair"

# Legalise only the new and resized cells: the rest are locked meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst] &&
      [lsearch -exact $moved $inst] < 0} {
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
puts "eco: [llength $changed] cells added, resized, moved or reconnected, $removed removed"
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
puts "eco: [dict size $nets] nets to route again"
connect_supplies
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

file mkdir $build/reports
set violations $build/reports/eco_drc.rpt
set route_args [list -output_drc $violations -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas on the rerouted nets, as in detailed routing
set rounds 0
set antenna_report $build/reports/eco_antennas.txt
while {[check_antennas -report_file $antenna_report] && $rounds < 4} {
  incr rounds
  puts "eco: antenna round $rounds"
  if {![repair_antennas sky130_fd_sc_hd__diode_2]} {
    if {![add_diodes_at_violations $antenna_report]} break
    detailed_placement
  }
  connect_supplies
  detailed_route {*}$route_args
}

set markers 0
if {[file exists $violations]} {
  set report [open $violations]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "eco: $markers routing violations, places in $violations"

connect_supplies
save_stage $output

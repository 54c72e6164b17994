# Last ECO round on the routed design: transition only, after the last hold
# repair. The ECO rounds size and split data nets before their hold repair,
# and a delay cell has no larger size, so a delay cell that a hold repair put
# ahead of a long wire keeps it: run 31's u_ingress_2/hold9299, a
# dlygate4sd3_1, drove 290 um to a buf_8 at 1.362 ns in sign-off against the
# 1.2 ns limit. Here a driver over the bound is upsized where its family has
# a larger size; otherwise a buf_8 beside it takes the net's loads, so that
# the delay cell drives only the buffer's input. A buffer adds delay, but an
# upsized driver can be faster, so setup and hold are reported before and
# after. The ECO revision runs it after its third round too, against its own
# limits (eco/revision.mk): that round's hold repair can likewise leave a
# delay cell on a long wire.

source flow/common.tcl
source flow/antenna.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set spef_dir $::env(ECO_SPEF_DIR)
open_stage $input
# The ECO revision adds its own limits (eco/revision.sdc)
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
}
set reports [expr {[info exists ::env(ECO_REPORTS)] ? $::env(ECO_REPORTS) : "$build/reports"}]
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_slew: $input to $output"

foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
}

proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "eco_slew: %s, %s setup WNS %.3f ns TNS %.1f ns, hold WHS %.3f ns TNS %.3f ns" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# The rounds' extraction read run 31's worst net at 1.36 ns, and sign-off at
# 1.362 ns, so the bound keeps the last ECO round's margin: 1.15 ns against
# the base's 1.2 ns limit, and 0.77 ns against the ECO revision's 0.8 ns
# (ECO_SLEW_BOUND). Clock nets are the ECO rounds' own (flow/eco.tcl) and are
# left.
set bound [expr {[info exists ::env(ECO_SLEW_BOUND)] ? $::env(ECO_SLEW_BOUND) : 1.15}]
set_max_transition $bound [current_design]

# The data nets over the bound, by driver pin
proc violating_drivers {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set drivers {}
  set unparsed 0
  foreach line [split $text "\n"] {
    if {![regexp {\(VIOLATED\)} $line]} continue
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> name]} {
      error "eco_slew: unparsed line in the limit report: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_slew: no pin $name from the limit report"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco_slew: $name is on the clock net [$net getName], left"
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [list $iterm $net] }
    }
  }
  return $drivers
}

# The smallest larger size of a master's family that repair may use
proc larger_size {master} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} $master -> family size]} { return "" }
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
  return $best
}

report_slack "extracted"

# Note each cell's master and connections, to tell the changed cells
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

global_route -start_incremental

# Centre of some pins, in database units
proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Put a buffer at x, y (database units) on a net, ahead of the given load
# pins or of all of them
proc insert_slew_buffer {net cell x y pins label} {
  global block dbu
  set number [incr ::slew_buffer_count]
  while {[$block findInst eco_slew_buf_$number] ne "NULL"} { set number [incr ::slew_buffer_count] }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[llength $pins]} {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name eco_slew_buf_$number -net_name eco_slew_net_$number
  } else {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
      -buffer_name eco_slew_buf_$number -net_name eco_slew_net_$number
  }
  puts [format "eco_slew: %s drives %s, %s at (%.1f, %.1f)" $label [$net getName] $cell {*}$location]
}
set slew_buffer_count 0

# Up to four passes, since an upsized cell loads the net ahead of it more (the
# revision's first build of this round left a nand4 driver at 0.88 ns behind
# the nand4 that it had upsized). A driver is buffered once: the timer keeps a
# buffered net's extracted wire on the driver's side until the next
# extraction, so it still reads the net over the bound, and a trial that
# buffered again in each pass chained three buf_8 behind each delay cell.
# The finish stage's extraction and sign-off read the result. A driver that
# is a buffer of size 8 or more gets buf_16s, as the ECO revision's rounds
# give it (eco/revision.tcl): one halfway to a trunk's cluster, or one at the
# centre of each half of spread loads. A buf_8 halfway, as first written,
# drove a clkbuf_16's 14 fanout buffers, spread over 0.7 x 0.4 mm, at
# 0.892 ns in sign-off against the revision's 0.8 ns (run 33, fourth try).
set upsized 0
set buffered 0
set left 0
set buffered_drivers {}
foreach pass {1 2 3 4} {
  set drivers [violating_drivers]
  foreach name [dict keys $drivers] {
    if {[dict exists $buffered_drivers $name]} { dict unset drivers $name }
  }
  puts "eco_slew: pass $pass, [dict size $drivers] drivers of data nets over $bound ns"
  if {![dict size $drivers]} break
  dict for {name record} $drivers {
    lassign $record driver net
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      puts "eco_slew: $name is a macro, its net [$net getName] is left"
      incr left
      continue
    }
    # A cell with a pin on a clock net keeps its size: a larger register
    # loaded its clock leaf past the clock-pin slew limit (run 14)
    set clocked 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    set larger [expr {$clocked ? "" : [larger_size $master]}]
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts "eco_slew: $name upsized from $master to $larger"
      incr upsized
      continue
    }
    lassign [$driver getAvgXY] ok x y
    incr buffered
    dict set buffered_drivers $name 1
    if {![regexp {^sky130_fd_sc_hd__(?:clk)?buf_(\d+)$} $master -> size] || $size < 8} {
      insert_slew_buffer $net sky130_fd_sc_hd__buf_8 $x $y {} "$name ($master), beside it"
      continue
    }
    # A buffer of size 8 or more: the loads of a trunk to one cluster get a
    # buf_16 halfway, spread loads a buf_16 at the centre of each half
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    lassign [load_centre $loads] centre_x centre_y
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || abs($centre_x - $x) + abs($centre_y - $y) > $spread} {
      insert_slew_buffer $net sky130_fd_sc_hd__buf_16 [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] {} \
        "$name ($master), halfway to its loads"
      continue
    }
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
          error "eco_slew: no timer pin for $pin_name on [$net getName]"
        }
        lappend pins [dict get $timer_pins $pin_name]
      }
      lassign [load_centre $iterms] half_x half_y
      insert_slew_buffer $net sky130_fd_sc_hd__buf_16 $half_x $half_y $pins \
        "$name ($master), [llength $pins] of its loads at their centre"
    }
  }
}
set over 0
foreach name [dict keys [violating_drivers]] {
  if {![dict exists $buffered_drivers $name]} { incr over }
}
puts "eco_slew: $upsized drivers upsized, $buffered nets buffered, $left left; $over other drivers still over $bound ns"

report_slack "after the transition repair"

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
puts "eco_slew: [llength $changed] cells added, resized or reconnected"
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
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: [dict size $nets] nets to route again"
connect_supplies
file mkdir $reports
global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt

set violations $reports/eco_slew_drc.rpt
set route_args [list -output_drc $violations -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas on the rerouted nets, as in detailed routing
set rounds 0
set antenna_report $reports/eco_slew_antennas.txt
while {[check_antennas -report_file $antenna_report] && $rounds < 4} {
  incr rounds
  puts "eco_slew: antenna round $rounds"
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
puts "eco_slew: $markers routing violations, places in $violations"

connect_supplies
save_stage $output

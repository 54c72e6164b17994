# Clock tree

source flow/common.tcl
open_stage $stages/8_detail_place.odb
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# Find the columns and the spine from the macros
set column_x {}
foreach column {0 1 2 3 4} {
  set north [[$block findInst "u_column_$column/u_bank_low/u_macro"] getBBox]
  set south [[$block findInst "u_column_$column/u_bank_high/u_macro"] getBBox]
  lappend column_x [expr {([$north xMin] + [$north xMax]) / 2}]
  set spine_bottom [$south yMax]
  set spine_top [$north yMin]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set boundaries {}
for {set column 1} {$column < 5} {incr column} {
  lappend boundaries [expr {([lindex $column_x [expr {$column - 1}]] + [lindex $column_x $column]) / 2}]
}

# Place one trunk buffer, legalised later with the other cells
proc trunk_buffer {name x y input output} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Take the SRAM clock pins off the clock before the tree is built. They go on
# taps of their own below.
set clock [[$block findBTerm clk_sample] getNet]
set sram_pins {}
foreach iterm [$clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off clk_sample"

# Bring clk_sample down the channel under its pin to the middle of the spine
set pin_box [[$block findBTerm clk_sample] getBBox]
set drop_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set root_y [expr {[$core yMax] - 20 * $dbu}]
set drop_net [new_net clk_sample_drop]
set trunk_net [new_net clk_sample_trunk]
set sinks [$clock getITerms]
trunk_buffer clock_root $drop_x $root_y $clock $drop_net
trunk_buffer clock_drop $drop_x $spine_y $drop_net $trunk_net

# Feed the taps from the die centre: the west pair, the middle column and the
# east pair. Each column has a tap for its registers and SRAMs and a tap for
# its clock gates, so that each can be delayed on its own. Each branch has its
# own driver at the centre, because one buffer driving all three wires breaks
# the ECO revision's 0.8 ns transition limit, and the tree is frozen there.
set centre_x [lindex $column_x 2]
set branches {west {0 1} middle {2} east {3 4}}
set tap_nets {}
set branch_nets {}
foreach {branch columns} $branches {
  set xs [lmap column $columns {lindex $column_x $column}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_net [new_net clk_sample_centre_$branch]
  trunk_buffer clock_centre_$branch $centre_x $spine_y $trunk_net $centre_net
  set branch_net [new_net clk_sample_$branch]
  trunk_buffer clock_$branch $x $spine_y $centre_net $branch_net
  foreach column $columns {
    set tap_net [new_net clk_sample_tap_$column]
    trunk_buffer clock_tap_$column [lindex $column_x $column] $spine_y $branch_net $tap_net
    dict set tap_nets $column $tap_net
    dict set branch_nets $column $branch_net
  }
}

# Drive each gated clock from the strongest gate of the family. Synthesis maps
# the gate to sdlclkp_1, whose output gave 185 ps at the typical corner on
# small gated groups that the tree builder leaves unbuffered (run 7), against
# the 150 ps clock-pin limit.
set gate_master sky130_fd_sc_hd__sdlclkp_4
set strong_gate [$db findMaster $gate_master]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] &&
      [[$inst getMaster] getName] ne $gate_master} {
    if {![$inst swapMaster $strong_gate]} {
      error "cts: [$inst getName] cannot take $gate_master"
    }
    incr upsized
  }
}
puts "cts: $upsized clock gates upsized to $gate_master"

# Move every register to the tap of its column, and every clock gate to the
# column's gate tap, which is made where a column has gates
set gate_tap_nets {}
set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set column 0
  foreach boundary $boundaries {
    if {$x >= $boundary} { incr column }
  }
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $gate_master} {
    if {![dict exists $gate_tap_nets $column]} {
      set gate_tap_net [new_net clk_sample_gate_tap_$column]
      trunk_buffer clock_gate_tap_$column [lindex $column_x $column] $spine_y [dict get $branch_nets $column] $gate_tap_net
      dict set gate_tap_nets $column $gate_tap_net
    }
    [$inst findITerm $pin] connect [dict get $gate_tap_nets $column]
    dict incr counts "gate tap $column"
  } else {
    [$inst findITerm $pin] connect [dict get $tap_nets $column]
    dict incr counts "tap $column"
  }
}
foreach key [lsort [dict keys $counts]] {
  puts "cts: [dict get $counts $key] sinks on $key"
}

# Remove the taps that no free-running register reached, since every
# register of their columns is behind a clock gate
foreach column [dict keys $tap_nets] {
  if {![dict exists $counts "tap $column"]} {
    odb::dbInst_destroy [$block findInst clock_tap_$column]
    odb::dbNet_destroy [dict get $tap_nets $column]
    dict unset tap_nets $column
    puts "cts: tap $column has no registers and is removed"
  }
}

# Give each column's SRAM clock pins a tap of their own on the branch, so that
# they can be balanced as one group. Most registers of the RMW units are behind
# clock gates, so a free-running leaf is seldom near an SRAM.
set sram_tap_nets {}
foreach iterm $sram_pins {
  regexp {^u_column_([0-4])/} [[$iterm getInst] getName] -> column
  if {![dict exists $sram_tap_nets $column]} {
    set sram_tap_net [new_net clk_sample_sram_tap_$column]
    trunk_buffer clock_sram_tap_$column [lindex $column_x $column] $spine_y [dict get $branch_nets $column] $sram_tap_net
    dict set sram_tap_nets $column $sram_tap_net
  }
  $iterm connect [dict get $sram_tap_nets $column]
}
puts "cts: [llength $sram_pins] SRAM clock pins on [dict size $sram_tap_nets] SRAM taps"

# List the nets to build: every tap, clk_fabric, and each gated clock
set clock_nets [concat [dict values $tap_nets] [dict values $gate_tap_nets] [dict values $sram_tap_nets]]
lappend clock_nets [[$block findBTerm clk_fabric] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
connect_supplies
puts "cts: building [llength $clock_nets] clock nets"

# Build the trees below the taps. The names go in as one string, since a Tcl
# list would brace the escaped ones.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets {$net getName}] " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load
connect_supplies
detailed_placement

# Size each tree buffer down to the smallest that keeps the slew at its loads
# within clock_slew_ss at the slow corner. The tree builder puts a clkbuf_16
# at every level, which draws about 15 uW at 80 MHz whatever it drives, while
# most leaves drive about ten registers. Buffers go from the root down, so
# each is judged with its driver already at its final size.
set clock_slew_ss 0.20
set smaller_masters {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
estimate_parasitics -placement
proc load_slew {name {sinks_only 0}} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins $name/X]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {$sinks_only && [string match sky130_fd_sc_hd__clkbuf_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc buffer_depth {inst} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
      return $depth
    }
    set inst $driver
    incr depth
  }
}
# Split the loads of every tree buffer whose registers, gates or SRAMs miss
# the slew even behind a clkbuf_16, in halves along the longer side of their
# spread. The tree
# builder clusters the sinks of a gated clock by the buffer's load limit
# alone, and the registers of a gated group can spread over a millimetre.
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc centre {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  return [list $x $y]
}
set split_count 0
foreach round {1 2 3 4} {
  set splits {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    if {![regexp {^clkbuf_} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 3} continue
    if {[load_slew [$inst getName] 1] > $clock_slew_ss} {
      lappend splits $inst
    }
  }
  if {![llength $splits]} break
  foreach inst $splits {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
    lassign [split_loads $loads] kept moved
    incr split_count
    set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_count]
    set clone_net [new_net clk_split_$split_count]
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centre $moved] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lassign [centre $kept] x y
    $inst setLocation $x $y
  }
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
  puts "cts: round $round, [llength $splits] tree buffers split for slew"
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} continue
  if {![string match clkbuf_* [$inst getName]]} continue
  lappend tree_buffers [list [buffer_depth $inst] $inst]
}
set resized {}
foreach entry [lsort -integer -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set kept [$inst getMaster]
  foreach master_name $smaller_masters {
    set master [$db findMaster $master_name]
    $inst swapMaster $master
    if {[load_slew $name] > $clock_slew_ss} {
      $inst swapMaster $kept
      break
    }
    set kept $master
  }
  dict incr resized [$kept getName]
}
dict for {master count} $resized {
  puts "cts: $count tree buffers now $master"
}
connect_supplies
detailed_placement

# Delay the early groups to the latest group of clk_sample, and to the
# ungated registers of clk_fabric (flow/clock_balance.tcl). A second round
# tops up what the first one's estimate of a stage's delay left. The route
# stage balances again on the router's wires.
source flow/clock_balance.tcl
proc no_step {} {}
proc place_pads {} {
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
estimate_parasitics -placement
set padded [balance_clock_groups 2 clock_pad no_step place_pads "cts"]
puts "cts: $padded buffers added to balance the taps and gates"

# Drive the clk_fabric tree from a buffer at its pin. The tree builder puts
# its root at the registers' centre, and the wire from the pin, 1.1 mm long,
# reached 1.1 ns at ss (run 11), over the ECO revision's 0.8 ns, and the tree
# is frozen there. The buffer delays every clk_fabric sink alike.
set fabric_box [[$block findBTerm clk_fabric] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_fabric \
  -location [list [expr {([$fabric_box xMin] + [$fabric_box xMax]) / 2.0 / $dbu}] [expr {double($root_y) / $dbu}]] \
  -buffer_name clock_fabric_root -net_name clk_fabric_root
set fabric_loads [[[$block findBTerm clk_fabric] getNet] getITerms]
if {[llength $fabric_loads] != 1} {
  error "cts: clk_fabric drives [llength $fabric_loads] pins after its root buffer"
}
set fabric_root [[lindex $fabric_loads 0] getInst]
[[$fabric_root findITerm X] getNet] setSigType CLOCK
puts "cts: [$fabric_root getName] drives [[[$fabric_root findITerm X] getNet] getName] from the clk_fabric pin"
connect_supplies
detailed_placement

# Check the placement
check_placement -verbose

save_stage $stages/9_cts.odb

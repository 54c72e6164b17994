# Placement repair

source flow/common.tcl
open_stage $stages/6_stitch.odb
model_gate_clocks
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

# Give each tie cell its own loads
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Split a list of {x y pin} into groups of at most limit, halving the longer side
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

# Put a buffer behind every input and ahead of every output port, so that each
# port sees one known cell and the nets inside can be repaired freely
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Build a buffer tree by location on every data net with more loads than the
# limit (scan_en, the resets), because repair_design re-estimates such a net
# at every buffer that it adds and takes hours over it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $fanout_limit} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} continue
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    error "repair: net $name is unknown to the timer"
  }
  while {1} {
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
    }
    if {[llength $loads] <= $fanout_limit} break
    foreach group [split_loads $loads $fanout_limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      incr added
      insert_buffer -net $name -load_pins [lmap load $group {lindex $load 2}] -buffer_cell $fanout_buffer \
        -location [list $x $y] -buffer_name fanout_$added -net_name fanout_net_$added
    }
  }
  puts "repair: $name split into a buffer tree"
}
puts "repair: $added fanout buffers added"

# Fix slew, capacitance and long wires
estimate_parasitics -placement
repair_design

# Size up the drivers of the long paths, because repair_design leaves the
# arbiter's grant and the slot decision on minimum-size gates
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200

connect_supplies
report_design_area
save_stage $stages/7_repair.odb

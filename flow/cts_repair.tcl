# Timing repair after the clock tree

source flow/common.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
open_stage $stages/9_cts.odb
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
estimate_parasitics -placement

proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "%s: %s setup WNS %.3f ns TNS %.1f ns, hold WHS %.3f ns TNS %.1f ns" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_slack "cts_repair: before"

# Drive each SRAM input from a buffer beside its pin. The SRAM pins carry the
# small antenna gate area of the macro's view, so a long wire that ends on one
# breaks the antenna rule however many diodes it gets: three such nets failed
# run 7 after every repair round. With the buffer beside the pin, the long wire
# ends on the buffer's input, which diodes can protect, and the wire on the pin
# is a few microns. Nets whose driver is already near the pin are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer sky130_fd_sc_hd__buf_2
set near_um 40.0
set offset_um 12.0
set sram_buffered 0
set sram_near 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set timer_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    dict set timer_pins [get_property $pin lib_pin_name] $pin
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set name [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      error "cts_repair: [$inst getName]/$name has no driver"
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $near_um * $dbu} {
      incr sram_near
      continue
    }
    # Place the buffer outside the macro edge that holds the pin
    set to_edge [dict create \
      bottom [expr {$pin_y - [$box yMin]}] top [expr {[$box yMax] - $pin_y}] \
      left [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
    set x [expr {double($pin_x) / $dbu}]
    set y [expr {double($pin_y) / $dbu}]
    switch $edge {
      bottom { set y [expr {double([$box yMin]) / $dbu - $offset_um}] }
      top    { set y [expr {double([$box yMax]) / $dbu + $offset_um}] }
      left   { set x [expr {double([$box xMin]) / $dbu - $offset_um}] }
      right  { set x [expr {double([$box xMax]) / $dbu + $offset_um}] }
    }
    if {![dict exists $timer_pins $name]} {
      error "cts_repair: no timer pin for [$inst getName]/$name"
    }
    incr sram_buffered
    insert_buffer -buffer_cell $sram_buffer -load_pins [dict get $timer_pins $name] \
      -location [list $x $y] -buffer_name sram_input_$sram_buffered -net_name sram_input_net_$sram_buffered
  }
}
puts "cts_repair: $sram_buffered SRAM inputs buffered beside their pins, $sram_near driven from within $near_um um"
connect_supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement

# Fix slew and capacitance on the data nets with the tree in place. Repair
# transitions to a third under the 1.2 ns limit, so that the ECO revision's
# 0.8 ns limit leaves its 3% budget of instances to hold repair.
set slew_margin 35
repair_design -slew_margin $slew_margin

# Repair setup only where sizing and buffering can close it. A far miss sends
# the repair through every failing endpoint for hours and gains nothing.
set setup_reach -3.0
set route_setup_margin 0.4
set worst [worst_slack -max -scene ss_100C_1v60]
if {$worst >= $setup_reach} {
  # Repair with a margin for what routing costs: the paths that met here
  # lost 0.8 to 1.3 ns to the routed wires in run 7
  repair_timing -setup -skip_last_gasp -setup_margin $route_setup_margin
  report_slack "cts_repair: after setup"
} else {
  puts [format "cts_repair: setup repair skipped, WNS %.3f ns is beyond %.1f ns" $worst $setup_reach]
}

# Hold is repaired at global route, once the clock groups are balanced on the
# router's wires. Repaired here, on placement estimates that place the groups
# up to 0.9 ns apart from where sign-off finds them, run 22 took 2,206 hold
# buffers at this step.

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose

connect_supplies
report_design_area
save_stage $stages/10_cts_repair.odb

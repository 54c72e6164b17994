# Global route

source flow/common.tcl
set ::clock_tree_built 1
open_stage $stages/10_cts_repair.odb
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

# Keep met1 and met2 lightly loaded, because the pins and the cells' own
# wiring crowd them in detailed routing
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.1

# Route, and keep going through overflow so that the report shows all of it
file mkdir $build/reports
set congestion $build/reports/global_route_congestion.rpt
pin_access
tee -variable messages [list global_route -congestion_report_file $congestion -allow_congestion -verbose]
set overflow ""
foreach line [split $messages "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "global route: no overflow total in the router's report"
}
if {$overflow > 0} {
  error "global route: $overflow overflow, places in $congestion"
}
puts "global route: no overflow"

proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "global route: %s, %s setup WNS %.3f ns TNS %.1f ns, hold WHS %.3f ns TNS %.3f ns" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
estimate_parasitics -global_routing
report_slack "routed"

# Legalise the cells that a repair added or moved, and route their nets again
proc place_and_route_changes {} {
  global place_padding congestion
  global_route -start_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}

# Balance the clock groups again, on the router's wires. The tree step
# balances them on placement estimates, which take the long trunk and branch
# wires as too fast: run 22's groups were within 0.23 ns there and spread
# over 0.73 ns at sign-off, the western columns' gated groups latest, and the
# hold repair that followed added 1,460 buffers on functional paths.
# The buffers go in with the router told first and placement estimates in
# force: insert_buffer on the router's parasitics stopped the step with a
# floating-point exception.
source flow/clock_balance.tcl
proc begin_route_changes {} {
  global_route -start_incremental
  estimate_parasitics -placement
}
proc route_changes {} {
  global place_padding congestion
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
set route_padded [balance_clock_groups 2 clock_route_pad begin_route_changes route_changes "global route"]
puts "global route: $route_padded buffers added to balance the clock groups on the routed wires"
report_slack "after clock balancing"

# Repair transitions, then setup, then hold, on the routed wires. The
# capacitance margin covers what extraction adds to the router's estimate: an
# SRAM output met its 27.6 fF limit here and read 35 fF in run 7's sign-off.
# Setup is repaired here because the paths that met after the tree lost up to
# 1.3 ns to the routed wires in run 7, which no hold repair gives back.
set slew_margin 35
set cap_margin 25
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
place_and_route_changes
report_slack "after transition repair"
repair_timing -setup -skip_last_gasp -setup_margin 0.15
place_and_route_changes
report_slack "after setup repair"
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
place_and_route_changes
report_slack "after repair"

# Protect the gates, the SRAM inputs among them, with diodes where a net breaks the antenna ratio
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
connect_supplies

# Repair the transitions that the diodes' load breaks. The timer takes
# placement estimates here, because a repair on routed parasitics stops with
# EST-0104 once antenna repair has run, and the router is told of the changes
# from the start instead. The diodes can leave a few tiles over capacity,
# which the detailed router resolves, so this last pass lists them and goes on.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
report_slack "after antenna repair"
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.txt

save_stage $stages/11_global_route.odb

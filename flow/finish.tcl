# Fill and hand-off views

source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(FINISH_INPUT)

# Fill the empty sites and join the fill to the rails
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose

# Check antennas and supplies on the routed design
file mkdir $build/reports
check_antennas -report_file $build/reports/final_antennas.txt
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "finish: $net has unconnected shapes or instances"
  }
}

# Write the database and DEF before extraction, which drops the router's patches
set final $build/final
file mkdir $final
write_def $final/ruian_scb.def
write_verilog $final/ruian_scb.v
report_design_area
save_stage $final/ruian_scb.odb

# Extract with the platform's nominal rules and time both corners on them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ruian_scb.spef
read_spef $final/ruian_scb.spef
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  puts [format "finish: %s setup WNS %.3f ns TNS %.1f ns, hold WHS %.3f ns TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

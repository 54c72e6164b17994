# Hand-off views

source flow/common.tcl
set ::clock_tree_built 1

# Take one corner per session, because a timing model written with several
# corners loaded gets the slow clock-to-output at the fast corner
set corner $::env(HANDOFF_CORNER)
set handoff $build/handoff
file mkdir $handoff

read_db $build/final/ruian_scb.odb
define_corners $corner
read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
if {$corner eq "tt_025C_1v80"} {
  read_liberty -corner $corner $views/$sram.lib
} else {
  read_liberty -corner $corner $views/${sram}__$corner.lib
}
exclude_cells
# Leave the port drivers out of the views. write_timing_model counts the
# driving cell into every input arc, and the top has drivers of its own.
set constraints $handoff/constraints_$corner
file mkdir $constraints
foreach file [glob constraints/*.sdc] {
  set in [open $file]
  set text [read $in]
  close $in
  set out [open $constraints/[file tail $file] w]
  puts -nonewline $out [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $out
}
set ::env(SCB_CONSTRAINTS) $constraints
read_sdc flow/ruian_scb.sdc
read_spef $build/final/ruian_scb.spef

# Write the timing model, and the abstract and constraints once
write_timing_model -scene $corner -library_name ruian_scb_$corner $handoff/ruian_scb__$corner.lib
puts "handoff: $handoff/ruian_scb__$corner.lib"
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $handoff/ruian_scb.lef
  write_sdc $handoff/ruian_scb.sdc
  write_verilog $handoff/ruian_scb.v
  file copy -force $build/final/ruian_scb.spef $handoff/ruian_scb.spef
  puts "handoff: abstract, constraints, netlist and parasitics in $handoff"
}

# Parasitic extraction of the routed design at one corner, for the ECO stage

source flow/common.tcl
if {![info exists ::env(EXTRACT_DB)] || ![info exists ::env(EXTRACT_CORNER)] || ![info exists ::env(EXTRACT_SPEF)]} {
  error "extract: EXTRACT_DB, EXTRACT_CORNER and EXTRACT_SPEF must be set"
}
read_db $::env(EXTRACT_DB)

# The kit's extraction rules for the corner: worst wires for the slow
# corner, best for the fast one
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch $::env(EXTRACT_CORNER) {
  ss_100C_1v60 { set rules $rules_dir/rules.openrcx.sky130A.max.calibre }
  tt_025C_1v80 { set rules $rules_dir/rules.openrcx.sky130A.nom.calibre }
  ff_n40C_1v95 { set rules $rules_dir/rules.openrcx.sky130A.min.calibre }
  default { error "extract: no rules for corner $::env(EXTRACT_CORNER)" }
}

# The technology LEF gives the cuts no resistance: take the platform's
# values (setRC.tcl, in kilohms there)
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.249146 via 4.5 via2 3.368786 via3 0.376635 via4 0.0058} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_CORNER) written to $::env(EXTRACT_SPEF) with $rules"

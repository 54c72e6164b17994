# Ruian-SCB flow constraints

# Find the constraints from the project's root, or where synthesis says
set constraints constraints
if {[info exists ::env(SCB_CONSTRAINTS)]} {
  set constraints $::env(SCB_CONSTRAINTS)
}

# Read the functional mode without its case analysis, so that shift paths get hold repair
set ::scb_mode func
foreach part {clocks environment sample_ports fabric_ports test_ports crossings} {
  source [file join $constraints $part.sdc]
}

# Leave out scan_en into clk_fabric. Both timed modes hold scan_en constant by
# case analysis, so no mode times its changes. This file reads it live only so
# that its nets get hold repair against clk_sample, the clock of its input
# delay; into clk_fabric the sole relation would be the 2.5 ns edge gap of the
# unrelated 12.5 ns and 20 ns periods, which no operation of the port has.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]

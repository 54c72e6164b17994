# Deliberate test bug: one clock pin open

# Take column 2's north bank read clock, or the pin in FAULT_PIN, off its net
set database build/flow/final/ruian_scb.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
set faulted build/checks/faults/clock_pin_open.odb
if {[info exists ::env(FAULT_OUT)]} {
  set faulted $::env(FAULT_OUT)
}
set pin_name u_column_2/u_bank_low/u_macro/clk1
if {[info exists ::env(FAULT_PIN)]} {
  set pin_name $::env(FAULT_PIN)
}
read_db $database
set block [ord::get_db_block]

# disconnect the pin
set instance [string map {[ \\[ ] \\]} [file dirname $pin_name]]
set iterm [$block findITerm "$instance/[file tail $pin_name]"]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "fault: no connected pin $pin_name in $database"
}
set net [$iterm getNet]
$iterm disconnect
puts "fault: $pin_name taken off [$net getName]"

file mkdir [file dirname $faulted]
write_db $faulted
puts "fault: wrote $faulted"

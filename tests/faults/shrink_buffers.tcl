# Deliberate test bug: data buffers at the smallest size

# Set every buffer and inverter outside the clock tree to size 1, as if
# transition repair had never sized them. Pin names stay, so the database's
# SPEF still applies.
set database build/flow/final/ruian_scb.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
set faulted build/checks/faults/small_buffers.odb
if {[info exists ::env(FAULT_OUT)]} {
  set faulted $::env(FAULT_OUT)
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# swap the masters
set swapped 0
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} continue
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> base size] || $size == 1} continue
  if {![$inst swapMaster [$db findMaster ${base}_1]]} {
    error "fault: [$inst getName] not swapped to ${base}_1"
  }
  incr swapped
}
if {!$swapped} {
  error "fault: no buffer or inverter to shrink in $database"
}
puts "fault: $swapped buffers and inverters set to size 1"

file mkdir [file dirname $faulted]
write_db $faulted
puts "fault: wrote $faulted"

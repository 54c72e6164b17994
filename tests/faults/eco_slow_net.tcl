# Deliberate test bug: one core net between the revision's and the base's transition limits

# Shrink the driver of one routed data net so that its transition at the slow
# corner lands between 0.85 and 1.1 ns: over the revision's 0.8 ns, under the
# base's 1.2 ns, so that only the revision's limit can catch it. The net is
# chosen on an extraction with the slow corner's rules, as sign-off extracts.
source flow/common.tcl
set database build/revision_eco/final/ruian_scb.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
set faulted $database
if {[info exists ::env(FAULT_OUT)]} {
  set faulted $::env(FAULT_OUT)
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
define_corners ss_100C_1v60
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/${sram}__ss_100C_1v60.lib
set ::clock_tree_built 1
read_sdc flow/ruian_scb.sdc

# Extract at the slow corner
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.249146 via 4.5 via2 3.368786 via3 0.376635 via4 0.0058} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set spef build/checks/faults/eco_slow_net.spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Try the slowest data nets driven by a buffer of size 4 or more
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$driver getMaster] getName] -> size] || $size < 4} continue
  lappend candidates [list [net_slew $net] $net $driver]
}
# Every smaller size is tried, slowest nets first: on run 33, whose last ECO
# round took every data net under 0.77 ns, none of the 200 slowest nets
# landed in the window with buf_1 or buf_2 alone
set chosen ""
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate length net driver
  set original [$driver getMaster]
  regexp {_(\d+)$} [$original getName] -> original_size
  foreach size {1 2 4 6 8 12} {
    if {$size >= $original_size} break
    $driver swapMaster [$db findMaster sky130_fd_sc_hd__buf_$size]
    set slew [net_slew $net]
    if {$slew >= 0.85 && $slew <= 1.1} {
      set chosen [$net getName]
      break
    }
  }
  if {$chosen ne ""} break
  $driver swapMaster $original
}
if {$chosen eq ""} {
  error "fault: no net found whose transition lands between 0.85 and 1.1 ns"
}
puts [format "fault: %s driven by %s (%s), %.3f ns at ss_100C_1v60" $chosen [$driver getName] [[$driver getMaster] getName] $slew]

file mkdir [file dirname $faulted]
write_db $faulted
puts "fault: wrote $faulted"

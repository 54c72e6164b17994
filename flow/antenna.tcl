# Antenna repair on the routed design, shared by detailed routing and the ECO

# repair_antennas gives a net one diode for each gate and then refuses it
# (GRT-0243), which left nets into the SRAMs over the ratio in run 7. This
# adds one more diode beside each pin that the report still names, for the
# router to connect in its next pass, and returns the number added.
proc add_diodes_at_violations {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {![file exists $report]} {
    error "antenna: no report $report"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  # Collect the pins with a violated ratio
  set pins {}
  set pin ""
  set nets 0
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $text -> net]} {
      incr nets
      set pin ""
    } elseif {[regexp {^Pin:\s+(\S+)} $text -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $text]} {
      if {$pin eq ""} {
        error "antenna: a violation without a pin in $report"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    return 0
  }

  # Place a diode on each pin's net, beside the pin
  set added 0
  foreach pin $pins {
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna: no connected pin $pin"
    }
    set net [$iterm getNet]
    set index 0
    while {[$block findInst "ANTENNA_extra_${index}"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "ANTENNA_extra_${index}"]
    lassign [$iterm getAvgXY] ok x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr added
  }
  puts "antenna: $added diodes added beside [llength $pins] pins on the report's violating nets"
  return $added
}

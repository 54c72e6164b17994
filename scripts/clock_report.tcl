# Clock insertion delay and skew

# Exit with status 1 on any error, because openroad -exit can return 0 after
# an error in some versions and the flow goes by the exit status
if {[catch {
  source flow/common.tcl

  # Check the inputs before the long steps
  set database $stages/10_cts_repair.odb
  if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
  }
  set spef ""
  if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
  }
  foreach file [list $database $spef] {
    if {$file ne "" && ![file isfile $file]} {
      error "no file $file"
    }
  }

  puts "clock report: reading $database"
  set ::clock_tree_built 1
  open_stage $database
  set block [ord::get_db_block]

  # Read the routed parasitics where they are given, else estimate from the placement.
  # The SPEF reader cannot find nets whose names hold an escaped slash, so
  # those are counted and left out, and any other message stops the report.
  if {$spef ne ""} {
    puts "clock report: reading $spef"
    tee -quiet -variable messages [list read_spef $spef]
    set escaped {}
    foreach net [$block getNets] {
      if {[string first "\\/" [$net getName]] >= 0} {
        dict set escaped [string map {\\ ""} [$net getName]] 1
      }
    }
    set unresolved {}
    foreach line [split $messages "\n"] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^\[WARNING STA-1650\] .* line \d+, net (.*) not found\.$} $line -> name]} {
        error "unexpected message from read_spef: $line"
      }
      if {![dict exists $escaped [string map {\\ ""} $name]]} {
        error "SPEF net $name is not in the database"
      }
      dict set unresolved $name 1
    }
    set parasitics "SPEF $spef, [dict size $unresolved] nets with escaped slashes not annotated"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "clock report: parasitics from $parasitics"
  report_worst_slack -max

  # Name the point of the tree that a sink hangs from: the nearest clock gate,
  # trunk buffer or clock port above it
  proc branch_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} {
        error "undriven clock net [$net getName] above [[$iterm getInst] getName]"
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {([string match clock_* $name] && ![string match clock_leaf_* $name]) ||
          [string match *sdlclkp* [[$inst getMaster] getName]]} {
        return $name
      }
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set net [$candidate getNet]
          break
        }
      }
    }
    error "no branch found above [[$iterm getInst] getName]"
  }

  # Take the rising-edge arrival at a clock pin, late at the slow corner and
  # early at the fast corner (the two corners bound the arrivals of all others).
  # A pin that no clock reaches gives an empty value.
  proc arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
      return ""
    }
    return [expr {[$path arrival] * 1e9}]
  }

  proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }

  # Collect both clock pins of every SRAM
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} {
        error "SRAM [$inst getName] has no pin $name"
      }
      lappend sram_pins $pin
    }
  }
  if {![llength $sram_pins]} {
    error "no SRAM in $database"
  }
  puts "clock report: [llength $sram_pins] SRAM clock pins"

  # Sort the register clock pins by clock, and stop on any register that
  # neither clock reaches
  proc is_register {pin} {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    return [expr {![$master isBlock] && ![string match *sdlclkp* [$master getName]]}]
  }
  set clocked {}
  foreach clock {clk_sample clk_fabric} {
    set registers($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_register $pin]} {
        lappend registers($clock) $pin
        dict set clocked [get_full_name $pin] 1
      }
    }
    if {![llength $registers($clock)]} {
      error "no register clock pins on $clock"
    }
    puts "clock report: $clock, [llength $registers($clock)] register clock pins"
  }
  set unclocked {}
  set register_count 0
  foreach pin [all_registers -clock_pins] {
    if {![is_register $pin]} continue
    incr register_count
    if {![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] of $register_count register clock pins with no clock arriving: [join [lrange $unclocked 0 9] {, }]"
  }

  # Sum the arrivals by clock, corner and kind of sink, and by branch
  set summary {}
  set by_branch {}
  set missing {}
  foreach clock {clk_sample clk_fabric} {
    set kinds [list registers $registers($clock)]
    if {$clock eq "clk_sample"} {
      lappend kinds sram $sram_pins
    }
    foreach {kind pins} $kinds {
      foreach {corner min_max} {ss_100C_1v60 max ff_n40C_1v95 min} {
        set values {}
        foreach pin $pins {
          set value [arrival $pin $min_max]
          if {$value eq ""} {
            dict set missing [get_full_name $pin] $clock
            continue
          }
          lappend values $value
          if {$min_max eq "max"} {
            set branch [branch_of [sta::sta_to_db_pin $pin]]
            dict lappend by_branch [list $clock $kind $branch] $value
          }
        }
        if {[llength $values]} {
          dict set summary "$clock $kind $corner" [stats $values]
        }
      }
      puts "clock report: $clock $kind, arrivals taken at both corners"
    }
  }
  if {[dict size $missing]} {
    error "[dict size $missing] clock pins with no clock arriving: [join [lrange [dict keys $missing] 0 9] {, }]"
  }

  # Skew between the registers' mean and each SRAM pin
  set lines {}
  lappend lines [format "%-10s %-9s %-13s %6s %8s %8s %8s %8s" clock sinks corner count min mean max spread]
  dict for {key values} $summary {
    lassign $key clock kind corner
    lassign $values count low mean high spread
    lappend lines [format "%-10s %-9s %-13s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $corner $count $low $mean $high $spread]
  }
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set register_mean [lindex [dict get $summary "clk_sample registers $corner"] 2]
    lassign [dict get $summary "clk_sample sram $corner"] count low mean high
    lappend lines [format "clk_sample SRAM pins against the registers' mean at %s: %+.3f to %+.3f ns" $corner \
      [expr {$low - $register_mean}] [expr {$high - $register_mean}]]
  }
  lappend lines ""
  lappend lines "Arrival at ss_100C_1v60 by branch"
  lappend lines [format "%-10s %-9s %6s %8s %8s %8s  %s" clock sinks count min mean max branch]
  foreach key [lsort [dict keys $by_branch]] {
    lassign [stats [dict get $by_branch $key]] count low mean high
    lassign $key clock kind
    lappend lines [format "%-10s %-9s %6d %8.3f %8.3f %8.3f  %s" $clock $kind $count $low $mean $high [lindex $key 2]]
  }

  set report $build/reports/clock_report.txt
  if {[info exists ::env(CLOCK_REPORT)]} {
    set report $::env(CLOCK_REPORT)
  }
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "Clock insertion delay of ruian_scb, written by scripts/clock_report.tcl"
  puts $out "Database $database, $parasitics"
  puts $out "Rising edge, late arrivals at ss_100C_1v60 and early at ff_n40C_1v95, in ns"
  puts $out ""
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  puts "clock report: written to $report"
  puts "CLOCK REPORT DONE: $register_count register and [llength $sram_pins] SRAM clock pins, a clock arrives at every one"
} message]} {
  puts "clock report: FAILED: $message"
  exit 1
}

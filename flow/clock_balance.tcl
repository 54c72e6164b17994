# Clock group balancing, shared by the clock tree step and the route step
#
# A group is the registers below one clock gate, below one register tap
# (clock_tap_N), the SRAMs of one column (clock_sram_tap_N), or the ungated
# registers of clk_fabric. Each group of clk_sample is delayed to about the
# latest group by a chain of buffers ahead of its tap or gate; the groups of
# clk_fabric are delayed to its ungated registers, and late ones are left.

set balance_gate_master sky130_fd_sc_hd__sdlclkp_4
set balance_pad_master sky130_fd_sc_hd__clkbuf_4
set balance_stage_delay 0.22

# Find the timer's pin of a clock pin by name
proc timer_pin {iterm} {
  set name [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[dict exists $::balance_clock_pins $name]} {
    return [dict get $::balance_clock_pins $name]
  }
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  error "clock balance: no timer pin for $name"
}

# Collect the clock pins below a net, down to the next clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif {$master ne $::balance_gate_master} {
      lappend sinks [timer_pin $iterm]
    }
  }
  return $sinks
}

# Take the mean late arrival of the rising edge at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [$path arrival] * 1e9}]
  }
  return [expr {$total / [llength $pins]}]
}

# Find the groups: name -> {clock, pin to delay, location, clock pins}
proc balance_groups {} {
  set block [ord::get_db_block]
  set ::balance_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set ::balance_clock_pins [get_full_name $pin] $pin
  }
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(tap|sram_tap)_([0-4])$} $name -> kind column]} {
      set label [expr {$kind eq "tap" ? "tap $column" : "SRAM tap $column"}]
      dict set groups $label [list clk_sample [get_pins $name/A] [$inst getLocation] \
        [clock_sinks [[$inst findITerm X] getNet]]]
    } elseif {[[$inst getMaster] getName] eq $::balance_gate_master} {
      set clock [expr {[string match u_regs/u_fabric/* $name] ? "clk_fabric" : "clk_sample"}]
      dict set groups $name [list $clock [timer_pin [$inst findITerm CLK]] [$inst getLocation] \
        [clock_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  # The ungated registers of clk_fabric, through its root buffer once it is in
  set fabric [[$block findBTerm clk_fabric] getNet]
  dict set groups "clk_fabric" [list clk_fabric "" {} [clock_sinks $fabric]]
  return $groups
}

# Balance in rounds. begin_proc runs before a round's edits, and place_proc
# after them, to legalise the new buffers and bring the parasitics up to date.
# Returns the number of buffers added.
proc balance_clock_groups {rounds prefix begin_proc place_proc label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  for {set round 1} {$round <= $rounds} {incr round} {
    report_worst_slack -max
    set groups [balance_groups]
    set means {}
    dict for {name group} $groups {
      dict set means $name [mean_arrival [lindex $group 3]]
    }
    # The target is the latest group but the latest 5% of clk_sample's
    # registers, and in later rounds not below the first round's. Set to the
    # latest group itself, one group that a round's buffers overshot took
    # every other group 0.4 ns later in run 24's second round at global route.
    set ranked {}
    set total 0
    dict for {name group} $groups {
      if {[lindex $group 0] ne "clk_sample"} continue
      lappend ranked [list [dict get $means $name] [llength [lindex $group 3]]]
      incr total [llength [lindex $group 3]]
    }
    set skipped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry mean registers
      set target(clk_sample) $mean
      incr skipped $registers
      if {$skipped > 0.05 * $total} break
    }
    if {$round > 1} {
      set target(clk_sample) [expr {max($target(clk_sample), $first_target)}]
    }
    set first_target [expr {$round == 1 ? $target(clk_sample) : $first_target}]
    set target(clk_fabric) [dict get $means clk_fabric]
    $begin_proc
    set added 0
    dict for {name group} $groups {
      lassign $group clock load_pin location pins
      set early [expr {$target($clock) - [dict get $means $name]}]
      set count [expr {int(floor($early / $::balance_stage_delay + 0.5))}]
      puts [format "%s: round %d, %s mean %.3f ns, %.3f ns early, %d buffers" $label $round $name [dict get $means $name] $early $count]
      if {$load_pin eq "" || $count < 1} continue
      lassign $location x y
      for {set index 0} {$index < $count} {incr index} {
        set number [incr padded]
        set net [sta::sta_to_db_net [get_nets -of_objects $load_pin]]
        insert_buffer -buffer_cell $::balance_pad_master -net [$net getName] -load_pins $load_pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
        # The new buffer's output, which insert_buffer names with a number
        # appended, now drives the pin
        [sta::sta_to_db_net [get_nets -of_objects $load_pin]] setSigType CLOCK
        incr added
      }
    }
    puts [format "%s: round %d, target %.3f ns, %d buffers added" $label $round $target(clk_sample) $added]
    if {!$added} break
    $place_proc
  }
  return $padded
}

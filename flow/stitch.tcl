# Scan chain stitching

source flow/common.tcl
open_stage $stages/5_global_place.odb 1

set block [ord::get_db_block]

# Sort the scan flops by clock domain
set domain {}
foreach clock {clk_sample clk_fabric} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {__sdf} [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
  if {![dict exists $domain [$inst getName]]} {
    error "stitch: [$inst getName] has no clock"
  }
  lappend flops $inst
}

# Find the driver of a net, looking back through buffers
proc driver_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mark first synchroniser stages and reset synchroniser stages, which must not end a chain
set raw_reset [[$block findBTerm rst_sample_n] getNet]
set no_end {}
foreach inst $flops {
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain [$source getName]] &&
      [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]} {
    dict set no_end [$inst getName] "first synchroniser stage"
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] eq $raw_reset} {
    dict set no_end [$inst getName] "reset synchroniser stage"
  }
}
puts "stitch: [llength $flops] scan flops, [dict size $no_end] synchroniser stages kept off chain ends"

# End a chain on a flop that may end one: the last such flop moves to the end
proc fix_tail {chain no_end} {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $no_end [[lindex $chain $last] getName]]} break
  }
  if {$last < 0} { error "stitch: no flop of this chain may end it" }
  set tail [lindex $chain $last]
  return [concat [lreplace $chain $last $last] [list $tail]]
}

# Order flops for the chains so that each clock group's flops follow one
# another. A group is the net on the flops' clock pins, which is the clock
# itself or a clock gate's output, cut into bands across the spine. Ordered by
# x alone, 1,856 of run 22's 2,927 hold buffers sat on scan inputs, on shift
# paths from one gated tree to the next, which the tree balances at the slow
# corner only. The bands go west to east and east to west in turn, and so do
# the groups in a band, by their mean x. A group's flops are visited nearest
# first from where the chain stands.
proc order_by_group {members bands band_of} {
  set units {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set group [[[$inst findITerm CLK] getNet] getName]
    set band [{*}$band_of $y]
    dict lappend units [list $band $group] [list $x $y $inst]
  }
  set keys {}
  dict for {key flops} $units {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
    lappend keys [list [lindex $key 0] $mean_x $key]
  }
  set order {}
  set here {}
  for {set band 0} {$band < $bands} {incr band} {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    set in_band [lsearch -all -inline -index 0 -integer $keys $band]
    foreach entry [lsort -integer -index 1 $direction $in_band] {
      set flops [lsort -integer -index 0 $direction [dict get $units [lindex $entry 2]]]
      if {![llength $here]} { set here [lrange [lindex $flops 0] 0 1] }
      foreach flop [nearest_path $flops $here] {
        lappend order [lindex $flop 2]
        set here [lrange $flop 0 1]
      }
    }
  }
  return $order
}

# Visit a group's flops nearest first, from the point where the chain stands
proc nearest_path {flops here} {
  set path {}
  lassign $here x y
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    lassign $flop x y
    set flops [lreplace $flops $best $best]
  }
  return $path
}

# Cut the ordered sample flops into chains equal to within one flop
set core [$block getCoreArea]
set band_height [expr {double([$core yMax] - [$core yMin]) / $sample_chains}]
proc sample_band {y} {
  global core band_height sample_chains
  return [expr {min($sample_chains - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
}
proc fabric_band {y} { return 0 }
set sample {}
set fabric {}
foreach inst $flops {
  if {[dict get $domain [$inst getName]] eq "clk_sample"} {
    lappend sample $inst
  } else {
    lappend fabric $inst
  }
}
set sample [order_by_group $sample $sample_chains sample_band]
set chains {}
set start 0
for {set chain 0} {$chain < $sample_chains} {incr chain} {
  set length [expr {[llength $sample] / $sample_chains + ($chain < [llength $sample] % $sample_chains)}]
  lappend chains [fix_tail [lrange $sample $start [expr {$start + $length - 1}]] $no_end]
  incr start $length
}
lappend chains [fix_tail [order_by_group $fabric 1 fabric_band] $no_end]

# Connect scan_in, each Q to the next SCD, and the last Q to scan_out
proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

set report [open $stages/6_stitch.chains w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] { $iterm disconnect }
    odb::dbNet_destroy $tied
  }
  set first [[lindex $chain 0] getName]
  set last [[lindex $chain end] getName]
  set clock [dict get $domain $last]
  puts "stitch: chain $index on $clock, [llength $chain] flops, $first to $last"
  puts $report "$index $clock [llength $chain] $first $last"
  incr index
}
close $report

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

read_constraints
save_stage $stages/6_stitch.odb

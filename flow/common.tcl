# Ruian-SCB flow common steps

source flow/settings.tcl

set build build/flow
set stages $build/stages
set views $build/views
set netlist $build/results/sky130hd/ruian_scb/base/1_2_yosys.v
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss_100C_1v60 ff_n40C_1v95}

proc read_physical_views {} {
  global platform views sram
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $views/$sram.lef
}

# Every corner reads the SRAM's typical view, under a library name of its own.
proc read_timing_views {} {
  global cell_libs views sram corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $views/${sram}__$corner.lib
  }
}

# Keep repair away from the cells that the settings exclude
proc exclude_cells {} {
  global dont_use
  set_dont_use [get_lib_cells [lmap cell $dont_use {string cat */ $cell}]]
}

# Read the flow's constraints, and stop on any warning, such as a name that
# matches nothing, or on an endpoint that no constraint reaches. Until the
# chains are stitched, the scan flops' SCD inputs are open and left out.
proc read_constraints {{unstitched 0}} {
  tee -variable messages {read_sdc flow/ruian_scb.sdc}
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|Warning|Error}]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading\n[join $warnings \n]"
  }
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set lines [lsearch -all -inline -not -regexp [split $messages "\n"] {^\s*$}]
  if {$unstitched} {
    set open_inputs [lsearch -all -inline -regexp $lines {/SCD$}]
    set lines [lsearch -all -inline -not -regexp $lines {/SCD$}]
    if {[llength $lines] == 1 && [string match "Warning: There*unconstrained endpoints*" [lindex $lines 0]]} {
      set lines {}
    }
    puts "constraints: [llength $open_inputs] scan inputs open until the chains are stitched"
  }
  if {[llength $lines]} {
    error "constraints: check_setup is not clean\n[join $lines \n]"
  }
  puts "constraints: read, check_setup clean"
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

proc open_stage {odb {unstitched 0}} {
  read_db $odb
  read_timing_views
  exclude_cells
  read_constraints $unstitched
  set_parasitic_estimates
}

# Until the tree is built, time each clock gate's enable against the clock
# that the tree will bring it. A gate stands ahead of its own subtree, so the
# tree reaches its clock pin about 1.5 ns before its registers' (0.87 to 2.11 ns
# in run 26's tree, 1.67 ns for channel 2's E1 gate), while ideal clocks reach both at
# once. Only the placement stages take this model; the constraints are not
# changed by it.
proc model_gate_clocks {} {
  global gate_clock_lead
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] \
    -filter "name == CLK"]
  if {![llength $pins]} {
    error "gate clocks: no clock gate found"
  }
  # A latency on a clock pin also reaches the pins behind it, so the
  # registers are held at the ideal clock first
  set_clock_latency 0.0 [all_registers -clock_pins]
  set_clock_latency [expr {-$gate_clock_lead}] $pins
  puts "gate clocks: [llength $pins] clock gate pins timed $gate_clock_lead ns early"
}

# The input ports that carry data, and the output ports
proc data_inputs {} {
  lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    {^(rst_sample_n|rst_fabric_n|scan_en|test_mode|scan_in.*)$}
}
proc data_outputs {} {
  lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out.*$}
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "saved $odb"
}

# Connect the supplies of every instance, and stop on any supply pin left open.
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {[$iterm getSigType] eq "POWER" ? "VPWR" : "VGND"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins not on VPWR or VGND, first [lrange $open 0 9]"
  }
  puts "supplies: every supply pin is on VPWR or VGND"
}

# Clock tree picture: the clock nets' wires, the tree buffers (yellow), the
# balancing and port pads (magenta), the clock gates (red) and the SRAMs,
# over the whole die (doc/images/clock_tree.png)

# Pictures are drawn only in a GUI session, so this script runs under
# openroad -gui with an offscreen display, and leaves by exit on an error
# too, or the session would stay open.
if {[catch {
  source flow/common.tcl
  set db_file [expr {[info exists ::env(CLOCK_PICTURE_DB)] ? $::env(CLOCK_PICTURE_DB) : "$build/final/ruian_scb.odb"}]
  set picture [file normalize [expr {[info exists ::env(CLOCK_PICTURE)] ? $::env(CLOCK_PICTURE) : "doc/images/clock_tree.png"}]]
  read_db $db_file
  set block [ord::get_db_block]
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
  }
  if {!$clock_nets} {
    error "no clock nets in $db_file"
  }

  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  # Tree buffers yellow, balancing and port pads magenta, clock gates red
  select -type Inst -name "clkbuf*" -highlight 1
  select -type Inst -name "clock_*" -highlight 3
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      gui::highlight_inst [$inst getName] 4
    }
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 2000 $picture
  if {![file exists $picture]} {
    error "no image written"
  }
  puts "clock tree picture: $picture, $clock_nets clock nets of $db_file"
} message]} {
  puts stderr "clock tree picture: $message"
  exit 1
}
exit 0

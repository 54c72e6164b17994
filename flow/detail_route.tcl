# Detailed route

source flow/common.tcl
source flow/antenna.tcl
read_db $stages/11_global_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

file mkdir $build/reports
set violations $build/reports/detail_route_drc.rpt
set route_args [list -output_drc $violations -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair what antennas the routed wires still break, and route the diodes in
set rounds 0
while {[check_antennas] && $rounds < 6} {
  incr rounds
  puts "detail route: antenna round $rounds"
  if {![repair_antennas sky130_fd_sc_hd__diode_2]} break
  connect_supplies
  detailed_route {*}$route_args
}

# Give the nets that repair_antennas refuses one more diode at each pin that
# still breaks the ratio, and route them in
set extra_rounds 0
set antenna_report $build/reports/detail_route_antennas.txt
while {[check_antennas -report_file $antenna_report] && $extra_rounds < 3} {
  incr extra_rounds
  puts "detail route: extra diode round $extra_rounds"
  if {![add_diodes_at_violations $antenna_report]} break
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
  detailed_placement
  connect_supplies
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $antenna_report]} {
  puts "detail route: antenna violations remain, listed in $antenna_report"
}

# Count the router's markers
set markers 0
if {[file exists $violations]} {
  set report [open $violations]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "detail route: $markers violations, places in $violations"

connect_supplies
save_stage $stages/12_detail_route.odb

# Global route

source flow/backend.tcl
load_corners 5_0_balance

# Give each load of a tie net a tie cell of its own
# A tie cell of the netlist can hold up to 30 inputs across 100 um (a map controller's channel number), whose
# edge breaks the 320 ps slew limit, and repair_design leaves tie nets alone. The tie repair places its cells
# through the legalizer, which crashes unless a legalization has run in the session.
detailed_placement
repair_tie_fanout -separation 0.5 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 0.5 [lindex $tie_hi 0]/[lindex $tie_hi 1]
detailed_placement

# Route and count the overflow
# Congestion is allowed here so that it can be counted and reported, and the stage stops on it below.
set congestion_file $reports/5_1_groute.congestion.rpt
file delete $congestion_file
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -allow_congestion -verbose
set route_log [utl::teeStringEnd]
proc overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> total]} {
    utl::error FLW 40 "global route: no overflow figure in the router's report"
  }
  return $total
}
puts "5_1_groute: overflow [overflow $route_log] after the first route"

# Time on the routes
estimate_parasitics -global_routing
read_tree_constraints
report_corners 5_1_groute_first

# Repair slew and capacitance on global-route parasitics
# Detailed routes come out longer than these estimates on a few nets: in R05 five pins broke the 320 ps slew
# limit at SS by up to 6% and one driver the capacitance limit by 12%, all after this repair. The margins keep
# that much in hand.
repair_design -slew_margin 15 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# Repair setup and hold at both corners
# Input-port paths get a further hold margin (flow/backend.tcl, port_hold_margin) until the routes are judged.
estimate_parasitics -global_routing
port_hold_margin $port_hold_extra_ps
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $congestion_file -verbose
set route_log [utl::teeStringEnd]

# Repair hold again on the new routes
# The hold buffers are placed and routed only after the repair, and their legalized places and routes can take
# back 30 ps at SS from the SRAM read captures, so hold is repaired again until both corners hold.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set hold_left [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
  puts [format "5_1_groute: hold round %d, worst hold %.1f ps" $round [sta::time_sta_ui $hold_left]]
  # The trial with the clock leaves moved repairs setup too, since its first form fell from +5.1 ps to -74.4 ps
  # at SS over these rounds
  set setup_left [sta::worst_slack_scene [sta::find_scene slow] max]
  if {$hold_left >= 0 && ($clock_leaves ne "move" || $setup_left >= 0)} break
  if {$clock_leaves eq "move" && $setup_left < 0} { repair_timing -setup -setup_margin 5 }
  repair_timing -hold -hold_margin 10
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion_file -verbose
  set route_log [utl::teeStringEnd]
}

# Repair slew and capacitance again where the timing repairs left a violation
# Setup repair resizes drivers and the hold buffers' legalization moves loads, so a net can come out of them
# slower than the first repair left it (trial T23: one net of nine loads at up to 398 ps against the 320 ps
# limit at SS). Hold is repaired once more on the new routes.
estimate_parasitics -global_routing
set electrical [electrical_violations]
puts "5_1_groute: $electrical slew, capacitance and fanout violations after the timing repairs"
if {$electrical > 0} {
  repair_design -slew_margin 15 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 10
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion_file -verbose
  set route_log [utl::teeStringEnd]
}
check_placement -verbose

port_hold_margin 0

# Check antennas
# The ASAP7 technology LEF states no antenna rule, so this finds nothing and no diode is placed.
check_antennas -report_file $reports/5_1_groute.antenna.txt

# Judge the routes
# Detailed routing takes most of the run, so it starts only from routes without overflow and with setup within
# 30 ps and hold within 5 ps of closure. Routed parasitics have come out better than these estimates.
global_connect
estimate_parasitics -global_routing
report_corners 5_1_groute
set overflow [overflow $route_log]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
puts [format "5_1_groute: overflow %d, setup wns %.1f ps at SS, hold wns %.1f ps at FF and %.1f ps at SS" \
  $overflow [expr {min($setup, 0)}] [expr {min($hold, 0)}] [expr {min($hold_slow, 0)}]]
if {$overflow > 0 || $setup < -30 || min($hold, $hold_slow) < -5} {
  write_db $build_dir/5_1_groute_failed.odb
  utl::error FLW 41 "global route: not ready for detailed routing; database in 5_1_groute_failed.odb"
}
write_db $build_dir/5_1_groute.odb

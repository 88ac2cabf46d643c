# Port registers balanced on global routes
#
# Routing has moved the port registers further from the mean clock arrival than the placement estimates of the
# clock-tree stage show (R05: 91.5 ps there, 128.0 ps at sign-off). This session routes the block globally,
# times the clock on those routes and balances the port registers again (flow/port_clock.tcl). It runs on its
# own because the resizer stops with EST-0104 (inconsistent parasitics state) when it repairs timing in a session
# whose clock nets were edited in the router's incremental mode; the global-route stage then starts afresh from
# the database written here.

source flow/backend.tcl
load_corners 4_cts

if {$port_balance eq "groups"} {
  detailed_placement
  pin_access
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  read_tree_constraints
  source flow/port_clock.tcl
  balance_port_groups 4 15.0 groute
} else {
  puts "balance: FLOW_PORT_BALANCE is $port_balance, so the clock tree stays as the clock-tree stage left it"
}
write_db $build_dir/5_0_balance.odb

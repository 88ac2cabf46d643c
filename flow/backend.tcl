# Back-end stage steps

source flow/common.tcl

# How the clock-tree and global-route stages balance the port registers (see flow/cts.tcl)
set port_balance [expr {[info exists ::env(FLOW_PORT_BALANCE)] ? $::env(FLOW_PORT_BALANCE) : "groups"}]

# Whether the clock-tree stage moves leaf buffers to their sinks across an SRAM (move, a trial) or not (off)
set clock_leaves [expr {[info exists ::env(FLOW_CLOCK_LEAVES)] ? $::env(FLOW_CLOCK_LEAVES) : "off"}]
if {$clock_leaves ni {off move}} { utl::error FLW 47 "FLOW_CLOCK_LEAVES is $clock_leaves, not off or move" }

# Whether the clock-tree stage splits the clock gates by side of the SRAMs (split, flow/clock_gates.tcl), by trunk
# tap (tap, flow/clock_trunk.tcl) or not (off)
set clock_gates [expr {[info exists ::env(FLOW_CLOCK_GATES)] ? $::env(FLOW_CLOCK_GATES) : "split"}]
if {$clock_gates ni {off split tap}} { utl::error FLW 48 "FLOW_CLOCK_GATES is $clock_gates, not off, split or tap" }

# How the clock-tree stage builds the tree: as a planned trunk with taps (trunk, flow/clock_trunk.tcl, the default
# from release 1.3) or by the tree builder (builder, the flow of release 1.2)
set clock_tree [expr {[info exists ::env(FLOW_CLOCK_TREE)] ? $::env(FLOW_CLOCK_TREE) : "trunk"}]
if {$clock_tree ni {builder trunk}} { utl::error FLW 50 "FLOW_CLOCK_TREE is $clock_tree, not builder or trunk" }

# Typical views, for clock slew and the hand-off
set typical_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*]]
set typical_slvt_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*]]
set typical_rvt_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*]]

# Read a stage's database with each corner's views and the wire models
# Every corner takes the SRAM's only view, so its repeated read is expected. From the clock tree on, the SLVT
# views are read too, so that repair may swap a cell for its faster twin of the same footprint on a few paths.
# The routed databases (6_final and final) also get the RVT cells, which only the ECO's hold swaps pick, so
# that the stages before it read exactly what they always did.
proc load_corners {stage {corners {slow fast}}} {
  global build_dir platform_dir dont_use_cells macro_lib rvt_lef
  set routed [expr {$stage in {6_final final}}]
  define_corners {*}$corners
  suppress_message STA 1212
  suppress_message STA 1140
  foreach corner $corners {
    set libs [concat [set ::${corner}_libs] [set ::${corner}_slvt_libs] [list $macro_lib]]
    if {$routed} { lappend libs {*}[set ::${corner}_rvt_libs] }
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  read_db $build_dir/$stage.odb
  if {$routed} { add_rvt_cells }
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $dont_use_cells
  if {$routed} { set_dont_use [get_lib_cells *_ASAP7_75t_R] }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Add the RVT cell library to a routed database that lacks it
proc add_rvt_cells {} {
  set name [file rootname [file tail $::rvt_lef]]
  if {[[ord::get_db] findLib $name] eq "NULL"} { read_lef -library $::rvt_lef }
}

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, which at_mean_arrival measures only once this is set.
proc read_tree_constraints {{sdc flow/gladstone_icu.sdc}} {
  set ::clock_tree_built 1
  read_constraints $sdc
}

# Hold margin of the input-port paths in the repairs ahead of detailed routing
# Input ports are budgeted from the mean clock arrival (constraints/gladstone_icu_func.sdc). In R11 their paths
# were the only hold misses after detailed routing (rst_n 11.3 ps short at SS after +7.9 ps at global route,
# s_eq_tuser 4.6 ps short at FF), and R09 lost 25 ps of hold between global and detailed routing. The clock-tree
# and global-route repairs therefore see these ports' minimum input delay 30 ps earlier than sign-off does, and
# the margin is taken off again before each stage reports. The specification derives it (Repair margins).
set port_hold_extra_ps 30.0
proc port_hold_margin {ps} {
  if {![info exists ::outside]} { utl::error FLW 42 "port_hold_margin: the constraints have not been read" }
  set_input_delay {*}$::outside -min [expr {-$ps}] [get_ports {s_smp_* s_eq_* rst_n scan_in*}]
}

# Read the extracted parasitics of each corner
# ASAP7 has one set of extraction rules, so every corner reads the same file.
proc read_corner_parasitics {spef {corners {slow fast}}} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Count the pins over their slew, capacitance or fanout limit
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# Report setup and hold at each corner, with the worst paths in a file
proc report_corners {stage} {
  global reports
  set file $reports/$stage.timing.txt
  set summary {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend summary [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
      $stage $corner [expr {min($setup, 0)}] $tns [expr {min($hold, 0)}] $hold_tns]
    lappend summary [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner $setup $hold]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [sta::redirect_string_end]
  set violations [regexp -all {\(VIOLATED\)} $electrical]
  lappend summary "$stage: $violations slew, capacitance and fanout violations"
  set stream [open $file w]
  puts $stream [join $summary \n]
  close $stream
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input fanout} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input fanout} -digits 1 >> $file
  }
  set stream [open $file a]
  puts $stream $electrical
  close $stream
  puts [join $summary \n]
}

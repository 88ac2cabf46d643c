# Shared stage steps

source flow/platform.tcl
set top $::env(FLOW_TOP)
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads

proc read_libraries {} {
  global slow_libs macro_lib
  # Skip the kit's known complaint about timing groups on output pins
  suppress_message STA 1212
  foreach lib [concat $slow_libs [list $macro_lib]] { read_liberty $lib }
}

# Write the netlist of the database in memory without its physical-only cells
# A master of type spacer (fillers and decaps), well tap, antenna or end cap has no Liberty view, so it is left
# out by its type, whatever its threshold flavour.
proc write_logical_verilog {path} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $path
}

# Read a stage's database with its views, constraints and wire models
proc load_stage {stage} {
  global build_dir platform_dir dont_use_cells
  read_db $build_dir/$stage.odb
  read_libraries
  read_constraints
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Read the flow's constraints and stop on any timer warning, such as a name that matches nothing
proc read_constraints {{sdc flow/gladstone_icu.sdc}} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 1 "constraints: [llength $warnings] warnings from the timer, first: [lindex $warnings 0]"
  }
}

# Stop on an endpoint without a timing check, or on any other gap in the constraints
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    utl::error FLW 2 "constraints: check_setup reports gaps (see the log above)"
  }
}

# Stop on a supply pin that no supply net reaches
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "supply: [llength $open] unconnected supply pins, first: [lindex $open 0]"
  }
  puts "supply: every supply pin is connected"
}

# Stop on a macro that is loose, off the site grid, outside the core or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend problems "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems]} {
    utl::error FLW 4 "macros: [llength $problems] placement faults, first: [lindex $problems 0]"
  }
  puts "macros: [llength $macros] fixed inside the core, on the site grid, apart"
}

# The SRAM halo that the floorplan set, in microns
proc macro_halo {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
      return [expr {double([[$inst getHalo] xMin]) / [$block getDbUnitsPerMicron]}]
    }
  }
  utl::error FLW 5 "macros: no halo found"
}

# Report setup and hold at the slow corner
proc report_stage_timing {stage} {
  global reports
  set file $reports/$stage.timing.txt
  report_wns > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_wns
  report_tns
  report_worst_slack -min
}

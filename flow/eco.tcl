# Timing ECO on the routed database

source flow/backend.tcl
load_corners 6_final
read_corner_parasitics $build_dir/6_final.spef
read_tree_constraints
report_corners 7_1_eco_found

# Write the final views of the database in memory
# The database and DEF go out ahead of the extraction, which drops the router's patches.
# LVT, SLVT and RVT fillers: the filler placer matches each gap's threshold implant to its neighbours, and the
# hold swaps bring RVT cells (R20: DPL-0050, no fillers found for RVTN, after step 2's buffers)
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
proc write_final {} {
  global build_dir fillers tap_cell platform_dir
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_logical_verilog $build_dir/final.v
}

# Extract the final database and report on it
proc extract_final {} {
  global build_dir platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  read_corner_parasitics $build_dir/final.spef
  read_tree_constraints
  report_corners 7_eco
  report_design_area
}

# List what is left to repair
# The routed database must keep 5 ps of setup and hold slack, so that the verdict does not rest on the few
# picoseconds by which the routing of one run differs from the next. Repairs aim at 10 ps, because routing the
# touched nets again took 4.4 ps of the hold slack that step 2 had left in R09. The specification derives both.
set keep_ps 5.0
set aim_ps 10.0
proc misses {} {
  global keep_ps
  set left {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $keep_ps} { lappend left "setup at $corner" }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $keep_ps} { lappend left "hold at $corner" }
  }
  # Count slew and capacitance only
  # The fanout limit of 24 is the flow's own guide for buffer trees, which sign-off does not judge and step 2
  # does not repair (R13: one buffer at 26 loads from global routing on sent the ECO to its routing).
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  if {[regexp {\(VIOLATED\)} [sta::redirect_string_end]]} { lappend left "slew or capacitance" }
  return $left
}

set left [misses]
if {![llength $left]} {
  puts "eco: nothing to repair, the routed database is final"
  write_final
  extract_final
  exit
}
puts "eco: repairing [join $left {, }]"

# Apply the swaps alone and end
# The router's incremental mode drops the detailed wires of every net on a swapped cell (83 nets came out open
# in R05), so the swaps are listed in 7_eco_swaps.txt and a second session, which never starts the global
# router, applies them to the routed database with swapMaster and writes the final views.
# The list is written once step 1 ends, so that what step 2 resizes never enters it. What the swaps leave stays a
# miss.
proc write_swaps {} {
  global build_dir before
  set swaps {}
  set stream [open $build_dir/7_eco_swaps.txt w]
  dict for {inst master} [masters] {
    if {[dict exists $before $inst] && [dict get $before $inst] ne $master} {
      puts $stream "[$inst getName]\t$master"
      dict set swaps $inst $master
    }
  }
  close $stream
  return $swaps
}
proc swaps_only {reason} {
  global build_dir threads
  puts "eco: $reason; the swaps alone are applied to the routed database"
  exec openroad -no_init -threads $threads -exit -log $build_dir/logs/7_eco_apply.log flow/eco_apply.tcl >@ stdout 2>@ stderr
  exit
}

# Step 1: SLVT swaps for setup
# A cell swap tells the global router, which crashes unless its incremental mode is open (signal 11 in
# GRouteDbCbk::instItermsDirty), so it is opened here.
set block [ord::get_db_block]
set incremental 0
proc masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names $inst [[$inst getMaster] getName] }
  return $names
}
set before [masters]
if {[lsearch -glob $left "setup*"] >= 0} {
  global_route -start_incremental
  set incremental 1
  repair_timing -setup -setup_margin $aim_ps -sequence vt_swap -skip_last_gasp
  set swapped 0
  dict for {inst master} [masters] {
    if {[dict exists $before $inst] && [dict get $before $inst] ne $master} { incr swapped }
  }
  puts "eco: $swapped cells swapped for their SLVT twins"
}

# Step 1b: RVT swaps for hold
# A hold miss of a few picoseconds after routing is mended by swapping cells of its data path for their RVT
# twins, which have the same outline and pins, so no wire changes. A swap stands only where the endpoint gains
# and the worst setup slack of either corner stays at the aim, or where it was, if lower.
proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]
}
proc data_path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[sequential $inst]} break
    if {[lsearch -exact $cells $inst] >= 0} continue
    set clocked 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} {
      puts "eco: [$inst getName] on a hold path is on a clock net, so the search stops there"
      break
    }
    lappend cells $inst
  }
  return $cells
}
proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $twin
}
proc worst_setup {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
}
proc hold_swaps {} {
  global keep_ps aim_ps build_dir
  set count 0
  set log [open $build_dir/7_eco_hold_swaps.txt w]
  foreach corner {fast slow} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $keep_ps] {
      lappend ends [$path_end pin]
    }
    foreach end $ends {
      while {1} {
        # Read the path before any other timer query
        # Every timer query, worst_setup included, starts by deleting the path ends of the last
        # find_timing_paths, so a path end kept across one points at freed memory (R20: signal 11 in
        # Path::vertex, at a point of the search that moved with the thread count).
        set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $end] 0]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= $aim_ps} break
        set cells [data_path_cells $path_end]
        set floor [expr {min([sta::time_sta_ui [worst_setup]], $aim_ps)}]
        set best ""
        set best_slack $slack
        foreach inst $cells {
          set twin [rvt_twin $inst]
          if {$twin eq ""} continue
          set master [[$inst getMaster] getName]
          replace_cell [$inst getName] [$twin getName]
          set gain [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes $corner -to $end] 0] slack]]
          if {$gain > $best_slack && [sta::time_sta_ui [worst_setup]] >= $floor} {
            set best $inst
            set best_slack $gain
          }
          replace_cell [$inst getName] $master
        }
        if {$best eq ""} {
          puts [format "eco: hold at %s %.1f ps at %s, no RVT swap left" [get_full_name $end] $slack $corner]
          break
        }
        set master [[$best getMaster] getName]
        replace_cell [$best getName] [[rvt_twin $best] getName]
        puts $log "[$best getName]\t[[$best getMaster] getName]"
        incr count
        puts [format "eco: %s %s -> RVT, hold at %s %.1f -> %.1f ps at %s" [$best getName] $master \
          [get_full_name $end] $slack $best_slack $corner]
      }
    }
  }
  close $log
  return $count
}
if {[lsearch -glob $left "hold*"] >= 0} {
  if {!$incremental} {
    global_route -start_incremental
    set incremental 1
  }
  puts "eco: [hold_swaps] cells swapped for their RVT twins"
}

# Check what the swaps left
if {[llength [dict keys [write_swaps]]]} {
  report_corners 7_2_eco_swapped
  set left [misses]
  if {![llength $left]} {
    swaps_only "the swaps mended every miss, no routing needed"
  }
  puts "eco: after the swaps, left: [join $left {, }]"
}
# Stop at the swaps when routing repairs are off
if {[info exists ::env(FLOW_ECO_REROUTE)] && !$::env(FLOW_ECO_REROUTE)} {
  swaps_only "routing repairs are off (FLOW_ECO_REROUTE=0)"
}
puts "eco: repairing [join $left {, }] with buffers and routing"

# Step 2 runs as a whole; if any part of it fails, the swaps alone are applied
if {[catch {
  # Step 2: buffers for hold, then the touched nets routed again
  # repair_design stops on the routed database (RSZ-0074: a net whose global route it cannot rebuild), so slew
  # and capacitance are left to the global-route stage, and only setup and hold are repaired here.
  if {!$incremental} { global_route -start_incremental }
  remove_fillers
  set kept {}
  set pins {}
  foreach inst [$block getInsts] {
    dict set kept $inst [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    set terms {}
    foreach term [$net getITerms] { lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]" }
    dict set pins $net [lsort $terms]
  }
  repair_timing -setup -setup_margin $aim_ps

  # Buffer only what the swaps left short
  # With the swaps' aim of 10 ps, R20's repair added 168 cells that the locked placement could not take
  # (DPL-0050), while one endpoint was 1.8 ps short at FF.
  repair_timing -hold -hold_margin 2.0

  # Route only where step 2 changed the database
  # With no cell added or resized, the detailed route that follows changes nothing and took about ten minutes (R21,
  # where the hold repair added no cell at its 2 ps aim); the swaps alone are then applied.
  set added [expr {[llength [$block getInsts]] - [dict size $kept]}]
  set resized 0
  foreach inst [$block getInsts] {
    if {[dict exists $kept $inst] && [lindex [dict get $kept $inst] 0] ne [[$inst getMaster] getName]} { incr resized }
  }
  puts "eco: step 2 added $added cells and resized $resized"
  if {$added == 0 && $resized == 0} {
    swaps_only "step 2 added and resized no cell, so it routes nothing"
  }

  # Legalize only the new and resized cells
  # Every other cell is locked, so that placement and timing stay as extracted.
  foreach inst [$block getInsts] {
    if {![dict exists $kept $inst]} continue
    lassign [dict get $kept $inst] master status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $kept $inst]} { $inst setPlacementStatus [lindex [dict get $kept $inst] 1] }
  }
  check_placement -verbose
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $kept]}] cells added"

  # Drop the wires of every net whose pins changed or whose cells moved or changed size
  # A net that step 2 made has no wires to drop, but is routed all the same; the log line counts both kinds.
  proc touched_nets {} {
    global block kept pins new_nets
    set touched {}
    set new_nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[$net getWire] eq "NULL"} {
        if {![dict exists $pins $net] && [llength [$net getITerms]] > 1} { incr new_nets }
        continue
      }
      set terms {}
      set moved 0
      foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend terms "[$inst getName]/[[$term getMTerm] getName]"
        if {![dict exists $kept $inst]} { set moved 1; continue }
        lassign [dict get $kept $inst] master status location
        if {$location ne [$inst getLocation] || [[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
          set moved 1
        }
      }
      if {$moved || ![dict exists $pins $net] || [dict get $pins $net] ne [lsort $terms]} { lappend touched $net }
    }
    return $touched
  }
  set touched [touched_nets]
  foreach net $touched { odb::dbWire_destroy [$net getWire] }
  puts "eco: [llength $touched] routed nets with their wires dropped and $new_nets new nets to route"
  global_route -end_incremental

  # Route the touched nets
  # A stop on a pin without access (DRT-1231) names the pin only in the router's log line; the error that the
  # Tcl catch returns holds just the message code (R11). The routing is therefore teed to a file, the pin is read
  # from the line "[ERROR DRT-1231] Pin NAME does not have access point", the wires of its net are dropped as
  # well, and routing runs again, up to three times in all.
  proc stopped_nets {text} {
    global block
    set nets {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set cut [string last / $pin]
      if {$cut < 1} { utl::error FLW 43 "eco: no instance in the pin name $pin" }
      set name [string range $pin 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { utl::error FLW 44 "eco: no instance $name in the database" }
      set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { utl::error FLW 45 "eco: pin $pin has no net" }
      dict set nets [$term getNet] 1
    }
    return [dict keys $nets]
  }
  set drc_file $reports/7_eco.drc.rpt
  set route_text $reports/7_eco.route_try.txt
  set routed 0
  for {set try 1} {$try <= 3} {incr try} {
    file delete $route_text
    if {![catch {tee -file $route_text [list detailed_route -output_drc $drc_file -verbose 1]} message]} {
      set routed 1
      break
    }
    puts "eco: routing try $try stopped: $message"
    set stream [open $route_text r]
    set stopped [stopped_nets [read $stream]]
    close $stream
    if {![llength $stopped] || $try == 3} break
    foreach net $stopped {
      puts "eco: dropping the wires of [$net getName] as well"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  if {!$routed} {
    write_db $build_dir/7_eco_failed.odb
    swaps_only "routing the touched nets stopped (database in 7_eco_failed.odb)"
  }
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $reports/7_eco.antenna.txt
  puts "7_eco: $violations routing violations"
  if {$violations > 0 || ![design_is_routed]} {
    write_db $build_dir/7_eco_failed.odb
    swaps_only "$violations routing violations or open nets after the repair (database in 7_eco_failed.odb)"
  }

  # Fill, connect and write
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supply_pins
  write_final
  extract_final
} failure]} {
  swaps_only "the repair with buffers failed ($failure)"
}

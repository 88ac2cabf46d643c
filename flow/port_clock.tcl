# Clock edges and port registers after the tree
#
# Sourced by the clock tree stage once the tree is built and the SRAM clocks lead, ahead of timing repair.
# Both steps act on the slow corner, where the tree's spread is widest, and the fast corner follows it.

# Sta pins of a net with the given direction
proc net_pins {net direction} {
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

# Clock arrival of the rising edge at a pin, midway between early and late, in ps; -1 where none arrives
proc clock_arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { return -1 }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The input pin of a one-input cell, given its output pin
proc cell_input {pin} {
  set inputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]
  if {[llength $inputs] != 1} { return "" }
  return [lindex $inputs 0]
}

# Sharpen slow clock edges
# A leaf net whose registers lie far apart gives them a slow edge: in R05 four register clock pins reached
# 75.7 ps at TT against the 60 ps limit, and one BUFx4 at the middle of such a net still gave 99 ps (a trial on
# the R05 placement). The registers of each such net are cut into groups of up to five along the net's longer
# side, and each group gets a BUFx4 among its registers. Leaf edges are mostly wire, which is the same at every
# corner, so an edge over 55 ps at SS marks a net.
proc sharpen_clock_edges {{limit_ps 55.0} {group 5}} {
  sta::worst_slack_cmd max
  set far {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit_ps} {
      dict set far [get_nets -of_objects $pin] 1
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach net [dict keys $far] {
    # The registers on the net, with their places
    set places {}
    foreach pin [net_pins $net input] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      lappend places [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $places] < 2} continue
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -real -index $axis $places]
    set groups [expr {int(ceil([llength $places] / double($group)))}]
    set size [expr {int(ceil([llength $places] / double($groups)))}]
    for {set first 0} {$first < [llength $places]} {incr first $size} {
      set chunk [lrange $places $first [expr {$first + $size - 1}]]
      set x 0.0
      set y 0.0
      foreach place $chunk {
        set x [expr {$x + [lindex $place 1]}]
        set y [expr {$y + [lindex $place 2]}]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [lmap place $chunk { lindex $place 0 }] \
        -location [list [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]] \
        -buffer_name clock_edge -net_name clock_edge_net
      incr count
    }
  }
  puts "clock edges: [dict size $far] leaf nets split among $count buffers"
  detailed_placement
  estimate_parasitics -placement
}

# Put a chain of BUFx2 in front of one clock pin
# The cells are made in the database directly, and the legalizer places them beside the register. Nets never
# share a cell's name: in R09 sign-off read no parasitics for 228 clock nets named like the buffer that drives
# them (the extraction's name map held both).
set ::port_clock_delays 0
proc pad_clock_pin {term count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [[$term getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$term getNet]
    # Names stay unique across stages: the global-route stage finds the clock-tree stage's cells
    incr ::port_clock_delays
    while {[$block findInst "port_clock_delay_$::port_clock_delays"] ne "NULL" || \
      [$block findNet "port_clock_delay_net_$::port_clock_delays"] ne "NULL"} { incr ::port_clock_delays }
    set buffer [odb::dbInst_create $block $master "port_clock_delay_$::port_clock_delays"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "port_clock_delay_net_$::port_clock_delays"]
    $out setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $term connect $out
  }
}

# The registers on port paths of the functional mode, as sta clock pins
# Scan ports are left out: in the functional mode scan_en holds the scan path off.
# With with_scan set, the scan data ports count too, as sign-off counts the chain ends in the functional mode;
# the scan enable never does, since the functional mode holds it low.
proc port_registers {{with_scan 0}} {
  set registers {}
  foreach pin [all_registers -clock_pins] { dict set registers $pin 1 }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name eq "scan_en"} continue
    if {$with_scan || ![string match scan_* $name]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {$with_scan || ![string match scan_* [get_full_name $port]]} { lappend outputs $port }
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_check]} {
      set pin [[$end target_clk_path] pin]
      if {[dict exists $registers $pin]} { dict set found $pin 1 }
    }
  }
  # A path's pins run back from its end, through the launching register, to the clock port.
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[dict exists $registers $pin]} {
        dict set found $pin 1
        break
      }
    }
  }
  set macros [::clock_arrival::macros]
  return [lmap pin [dict keys $found] {
    expr {[get_name [[$pin instance] cell]] in $macros ? [continue] : $pin}
  }]
}

# Balance the port registers
# Sign-off holds every register on a port path within 5% of the period (47 ps) of the mean arrival at each
# corner. After the tree they spread over 300 ps at SS: a register far down a gated branch arrives late, one near
# the root early. Each round at SS:
#   - an early register is split off its leaf net behind a chain of BUFx2 (about 21 ps each at SS), made in the
#     database, since insert_buffer leaves the wire estimate inconsistent (EST-0104);
#   - a late register is hung higher up its own branch, on the net of a buffer nearer the root, as long as that
#     stays below its clock gate; where even its gate's output is late, the register gets a copy of its gate
#     (same enable and test enable) whose clock input is hung where the copy's output meets the mean.
# The aim is 20 ps of the mean, which leaves room for the fast corner and for routing.
proc balance_port_registers {rounds} {
  set aim 20.0
  set step_ps 21.0
  set copy_delay_ps 55.0
  set block [ord::get_db_block]
  set pins [port_registers]
  puts "port registers: [llength $pins]"
  set copies 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set early 0
    set late 0
    set offs {}
    foreach pin $pins {
      lappend offs [expr {[clock_arrival_ps $pin slow] - $mean}]
    }
    puts [format "port registers, round %d: mean %.1f ps at SS, from %+.1f to %+.1f ps" $round $mean \
      [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs]]
    set gate_copies {}
    set raise_copies {}
    foreach pin $pins off $offs {
      if {$off < -$aim} {
        # Early: a chain of delay buffers in front of the clock pin
        set count [expr {max(1, int((-$off - 5.0) / $step_ps))}]
        pad_clock_pin [sta::sta_to_db_pin $pin] $count
        incr early
      } elseif {$off > $aim} {
        # Late: walk up the branch while the register stays below the mean
        set want [expr {$mean - 5.0}]
        set net [get_nets -of_objects $pin]
        set chosen ""
        set gate ""
        while {1} {
          set drivers [net_pins $net output]
          if {[llength $drivers] != 1} break
          set driver [lindex $drivers 0]
          set master [get_name [[$driver instance] cell]]
          if {[string match ICG* $master]} {
            # A copy made in an earlier round is hung one level higher instead of being copied again
            set gate_db [sta::sta_to_db_inst [$driver instance]]
            if {[string match port_gate_copy_* [$gate_db getName]]} {
              dict set raise_copies $gate_db 1
            } else {
              set gate [$driver instance]
            }
            break
          }
          if {![regexp {^(BUF|HB)} $master]} break
          set input [cell_input $driver]
          if {$input eq ""} break
          set net [get_nets -of_objects $input]
          if {[clock_arrival_ps $input slow] <= $want} { set chosen $net; break }
        }
        if {$chosen ne ""} {
          set term [sta::sta_to_db_pin $pin]
          $term disconnect
          $term connect [sta::sta_to_db_net $chosen]
          incr late
        } elseif {$gate ne ""} {
          dict lappend gate_copies $gate $pin
        }
      }
    }

    # Copy the late registers' gates
    dict for {gate_sta loads} $gate_copies {
      set gate [sta::sta_to_db_inst $gate_sta]
      incr copies
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster ICGx2_ASAP7_75t_L] "port_gate_copy_$copies"]
      lassign [$gate getLocation] gate_x gate_y
      lassign [[sta::sta_to_db_inst [[lindex $loads 0] instance]] getLocation] reg_x reg_y
      $copy setLocation [expr {($gate_x + $reg_x) / 2}] [expr {($gate_y + $reg_y) / 2}]
      $copy setPlacementStatus PLACED
      foreach name {ENA SE} {
        [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      # The copy's clock input goes where its output will meet the mean: the gate's delay is measured
      foreach gate_pin [get_pins -of_objects $gate_sta] {
        if {[get_name [$gate_pin port]] eq "CLK"} { set gate_in $gate_pin }
        if {[get_name [$gate_pin port]] eq "GCLK"} { set gate_out $gate_pin }
      }
      # The copy drives only these registers, so its delay is that of a lightly loaded ICGx2, not the gate's
      set delay $copy_delay_ps
      set net [get_nets -of_objects $gate_in]
      while {1} {
        set drivers [net_pins $net output]
        if {[llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        if {[clock_arrival_ps $driver slow] + $delay <= $mean + 5.0} break
        if {![regexp {^(BUF|HB)} [get_name [[$driver instance] cell]]]} break
        set input [cell_input $driver]
        if {$input eq ""} break
        set net [get_nets -of_objects $input]
      }
      [$copy findITerm CLK] connect [sta::sta_to_db_net $net]
      puts [format "port registers: [$gate getName] copied for %d registers, clock from [get_full_name $net], gate delay %.1f ps" \
        [llength $loads] $delay]
      set out [odb::dbNet_create $block "port_gate_copy_${copies}_clk"]
      $out setSigType CLOCK
      [$copy findITerm GCLK] connect $out
      foreach pin $loads {
        set term [sta::sta_to_db_pin $pin]
        $term disconnect
        $term connect $out
      }
    }
    # Raise the late copies one level
    foreach copy [dict keys $raise_copies] {
      set clock [$copy findITerm CLK]
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      $clock disconnect
      $clock connect $upper
    }
    puts "port registers, round $round: $early delayed, $late hung higher, [dict size $gate_copies] gates copied,\
      [dict size $raise_copies] copies raised"
    detailed_placement
    if {!$early && !$late && ![dict size $gate_copies] && ![dict size $raise_copies]} break
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set offs [lmap pin $pins { expr {[clock_arrival_ps $pin $corner] - $mean} }]
    puts [format "port registers at %s: from %+.1f to %+.1f ps of the mean, %d gates copied" $corner \
      [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs] $copies]
  }
}

# The clock gate above a clock pin, as a database instance; "" where the walk up the tree meets the port first
proc clock_gate_of {pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Give a late register a leaf buffer of its own higher up its branch
# The register's clock pin moves to a new BUFx4 placed beside it, whose input hangs on the first net up the
# branch where the arrival plus the buffer's own delay (about 25 ps at SS) stays below the aim. A register hung
# straight on an upper net would get that net's long wire and a slow edge.
set ::port_clock_leaves 0
proc hang_with_buffer {pin want} {
  set net [get_nets -of_objects $pin]
  # A register that already has its own leaf buffer: that buffer's input moves up instead
  set drivers [net_pins $net output]
  if {[llength $drivers] == 1 && [string match port_clock_leaf_* [get_name [[lindex $drivers 0] instance]]]} {
    set leaf [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    set input [get_pins [$leaf getName]/A]
    set net [get_nets -of_objects $input]
    set upper [net_pins $net output]
    if {[llength $upper] != 1 || ![regexp {^(BUF|HB)} [get_name [[[lindex $upper 0] instance] cell]]]} { return 0 }
    set upper_input [cell_input [lindex $upper 0]]
    if {$upper_input eq ""} { return 0 }
    set term [$leaf findITerm A]
    $term disconnect
    $term connect [sta::sta_to_db_net [get_nets -of_objects $upper_input]]
    return 1
  }
  set chosen ""
  while {1} {
    set drivers [net_pins $net output]
    if {[llength $drivers] != 1} break
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|HB)} [get_name [[$driver instance] cell]]]} break
    set input [cell_input $driver]
    if {$input eq ""} break
    set net [get_nets -of_objects $input]
    if {[clock_arrival_ps $input slow] + 25.0 <= $want} { set chosen $net; break }
  }
  if {$chosen eq ""} { return 0 }
  set block [ord::get_db_block]
  set term [sta::sta_to_db_pin $pin]
  lassign [[$term getInst] getLocation] x y
  incr ::port_clock_leaves
  while {[$block findInst "port_clock_leaf_$::port_clock_leaves"] ne "NULL" || \
    [$block findNet "port_clock_leaf_net_$::port_clock_leaves"] ne "NULL"} { incr ::port_clock_leaves }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "port_clock_leaf_$::port_clock_leaves"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "port_clock_leaf_net_$::port_clock_leaves"]
  $out setSigType CLOCK
  $term disconnect
  [$buffer findITerm A] connect [sta::sta_to_db_net $chosen]
  [$buffer findITerm Y] connect $out
  $term connect $out
  return 1
}

# Balance the port registers by moving whole gated groups
# Each round at SS:
#   - a gate whose port registers arrive late is hung one tree level higher, on the input net of the buffer that
#     drives it, unless that would make its latest port register early. Its own subtree stays as built, so the
#     edges at its registers keep their slew. Those of its registers that come out early are delayed in the next
#     round (an SRAM's capture registers spread over 40 ps under one gate). Gates of SRAMs are left where the
#     SRAM lead put them.
#   - a late register whose gate did not move, or that no gate drives, gets a leaf buffer of its own higher up
#     its branch, below its gate;
#   - an early register is split off its leaf net behind a chain of BUFx2 (about 21 ps each at SS).
# The scan data ports count, since sign-off counts the chain ends in the functional mode.
# At the clock-tree stage (stage cts) the wires are estimated from placement. Routing has moved port registers
# further from the mean (R05: 91.5 ps at the tree, 128.0 ps at sign-off), so a stage of its own
# (flow/balance_groute.tcl, stage groute) balances again on global routes, opening the router's incremental
# mode around each round.
proc balance_port_groups {rounds aim stage} {
  set step_ps 21.0
  set pins [port_registers 1]
  puts "port registers: [llength $pins] (scan data ports included)"
  set sram_gates {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set gate [[[[$inst findITerm [get_name [$pin port]]] getNet] getFirstOutput] getInst]
    dict set sram_gates $gate 1
  }
  set raised_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$stage eq "groute"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
    set mean [mean_clock_arrival clk slow]
    set offs {}
    foreach pin $pins { lappend offs [expr {[clock_arrival_ps $pin slow] - $mean}] }
    puts [format "port groups at $stage, round %d: mean %.1f ps at SS, port registers from %+.1f to %+.1f ps" $round \
      $mean [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs]]
    foreach pin $pins off $offs {
      if {abs($off) > $aim} {
        set gate [clock_gate_of $pin]
        puts [format "  %+6.1f ps %s under %s" $off [get_full_name $pin] [expr {$gate eq "" ? "no gate" : [$gate getName]}]]
      }
    }

    # Each gate's port registers: the earliest and latest offsets
    set spans {}
    set late {}
    set early {}
    foreach pin $pins off $offs {
      set gate [clock_gate_of $pin]
      if {$gate ne ""} {
        if {[dict exists $spans $gate]} {
          lassign [dict get $spans $gate] low high
          dict set spans $gate [list [expr {min($low, $off)}] [expr {max($high, $off)}]]
        } else {
          dict set spans $gate [list $off $off]
        }
      }
      if {$off > $aim} { lappend late $pin $gate }
      if {$off < -$aim} { lappend early $pin $gate $off }
    }
    if {$stage eq "groute"} { global_route -start_incremental }

    # Raise the late gates
    set raised {}
    dict for {gate span} $spans {
      lassign $span low high
      if {$high <= $aim || [dict exists $sram_gates $gate]} continue
      set gate_clock [$gate findITerm CLK]
      set net [$gate_clock getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
      set step [expr {[clock_arrival_ps [get_pins [$gate getName]/CLK] slow] - \
        [clock_arrival_ps [get_pins [$buffer getName]/A] slow]}]
      # The latest port register must not come out early; those that do are delayed in the next round
      if {$high - $step < -$aim} continue
      $gate_clock disconnect
      $gate_clock connect [[$buffer findITerm A] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      dict set raised $gate 1
      incr raised_total
    }

    # Late registers whose gate did not move (or that no gate drives): a leaf buffer of their own higher up,
    # below their gate
    set hung 0
    foreach {pin gate} $late {
      if {$gate ne "" && [dict exists $raised $gate]} continue
      incr hung [hang_with_buffer $pin [expr {$mean + 5.0}]]
    }

    # Delay the early registers, except under a gate that moved in this round
    set delayed 0
    foreach {pin gate off} $early {
      if {$gate ne "" && [dict exists $raised $gate]} continue
      set count [expr {max(1, int((-$off - 5.0) / $step_ps))}]
      pad_clock_pin [sta::sta_to_db_pin $pin] $count
      incr delayed
    }
    puts "port groups at $stage, round $round: [dict size $raised] gates raised, $hung registers given a leaf\
      buffer, $delayed delayed"
    detailed_placement
    if {$stage eq "groute"} { global_route -end_incremental }
    if {![dict size $raised] && !$hung && !$delayed} break
  }
  if {$stage eq "groute"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
  set delays 0
  set leaves 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_clock_delay_* [$inst getName]]} { incr delays }
    if {[string match port_clock_leaf_* [$inst getName]]} { incr leaves }
  }
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set offs [lmap pin $pins { expr {[clock_arrival_ps $pin $corner] - $mean} }]
    set over [llength [lmap off $offs { expr {abs($off) > 47.05 ? 1 : [continue]} }]]
    puts [format "port registers at $stage, %s: from %+.1f to %+.1f ps of the mean, %d over 47.05 ps; %d gate raises here,\
      %d delay cells and %d leaf buffers in all" $corner [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs] $over \
      $raised_total $delays $leaves]
  }
}

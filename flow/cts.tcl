# Clock tree

source flow/backend.tcl
load_corners 4_0_scan
read_constraints

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above the 19 ohm/um of M5, where the trunk runs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair after the split clock gates
# Gates whose registers lay on both sides of an SRAM have been split by side, and the chains stitched again by
# the gates and their copies (flow/clock_gates_stage.tcl). The copies share their gate's enable, whose nets now
# reach further, and the new scan links are unbuffered, so both are repaired here.
if {$clock_gates ne "off"} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# Gated nets that the gate drives alone
# The tree builder gives every gated net a tree of its own, at least two BUFx12 levels even where the gate drives
# one local group: in the first trial of the split gates each nesting level cost about 70 ps at SS, the gate and
# two buffers. FLOW_GATE_DRIVE=leaves (a trial) leaves the nets of gates whose sinks are all registers to the gate
# itself; all does so for every gate but the SRAM gates; tree (the default) builds under every gate. On one
# placement (run R17) neither trial lowered the insertion delay, since the tree builder padded the rest to the same
# deepest branch (mean 512 ps at SS either way, delay buffers 140 and 154 ps a sink against 128), and all left 167
# clock pins over 60 ps at TT (both with gates split into groups of at most 16 sinks), so both stay trials.
set gate_drive [expr {[info exists ::env(FLOW_GATE_DRIVE)] ? $::env(FLOW_GATE_DRIVE) : "tree"}]
if {$gate_drive ni {tree leaves all}} { utl::error FLW 49 "FLOW_GATE_DRIVE is $gate_drive, not tree, leaves or all" }
if {$clock_gates eq "split" && $gate_drive ne "tree"} {
  set direct {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set flops_only 1
    set macro 0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set master [[$term getInst] getMaster]
      if {[$master isBlock]} { set macro 1 }
      if {[string match ICG* [$master getName]]} { set flops_only 0 }
    }
    if {$macro} continue
    if {$gate_drive eq "all" || $flops_only} { lappend direct [$net getName] }
  }
  puts "clock gates: [llength $direct] gated nets left to their gate ($gate_drive)"
  set_cts_config -skip_nets $direct
}

# Build the tree
# FLOW_CLOCK_TREE=trunk builds the planned trunk, the gates' drive and the leaf buffers by script
# (flow/clock_trunk.tcl). Otherwise the tree builder builds the whole tree. Its sink clusters stay under 20 um
# across, so that a leaf cluster does not reach over an SRAM (17 um wide) from a pin channel, and the upper half
# of the tree's levels route with the non-default rule (wider spacing).
if {$clock_tree eq "trunk"} {
  source flow/clock_trunk.tcl
  source flow/port_clock.tcl
  build_clock_trunk
  trunk_leaves
  trunk_spares
  detailed_placement
  read_tree_constraints
  trunk_balance
} elseif {$clock_gates ne "off"} {
  repair_clock_inverters
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -apply_ndr half -repair_clock_nets
} else {
  repair_clock_inverters
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
}
detailed_placement

# Time against the built tree
estimate_parasitics -placement
read_tree_constraints

# Find each SRAM's clock gate
set sram_gates {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm [get_name [$pin port]]] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 30 "[$inst getName] is clocked by [$gate getName], not by its own clock gate"
  }
  dict set sram_gates $gate $pin
}
if {![dict size $sram_gates]} {
  utl::error FLW 31 "no SRAM clock gate found"
}

# Upsize the SRAM gates
# An ICGx1 gives the macro's 25 fF clock pin a slew of about 150 ps, and the tree builder has balanced that slow edge.
dict for {gate pin} $sram_gates {
  replace_cell [$gate getName] ICGx4_ASAP7_75t_L
}

# Sharpen slow clock edges ahead of the SRAM lead, so that the lead counts the new buffers
# FLOW_CLOCK_LEAVES=move first moves leaf buffers to their sinks across an SRAM (flow/port_clock.tcl), a trial.
source flow/port_clock.tcl
if {$clock_leaves eq "move"} {
  keep_leaves_by_macros cts
}
if {$port_balance ne "off"} {
  sharpen_clock_edges cts
}

# Lead the SRAM clocks
# The macro inputs need 50 ps of hold plus 8 ps of uncertainty, and a flop's own clock to output covers about
# 15 ps at FF. A gate whose macro clock does not lead the register mean by this much at FF is hung one tree
# level higher, so that hold repair has few buffers to add in the pin channels.
set sram_lead 45
set round 0
while {1} {
  incr round
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk fast]
  set behind {}
  dict for {gate pin} $sram_gates {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk fast]
    set lead [expr {$mean - [sta::time_sta_ui $arrival]}]
    puts [format "SRAM clock lead, round %d: %6.1f ps at [get_full_name $pin]" $round $lead]
    if {$lead < $sram_lead} { lappend behind $gate }
  }
  if {![llength $behind] || $round == 6} break

  # Move each late gate to the input of the tree buffer that drives it
  set raised 0
  foreach gate $behind {
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    if {[regexp {^clock_trunk_(root|riser|spine|branch_|column|lead)} [$buffer getName]]} continue
    $gate_clock disconnect
    $gate_clock connect [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr raised
  }
  if {!$raised} break
}

# Clock the SRAM read capture with its macro
# Each macro's capture gates hang on the net of the macro's own gate, so that the read path sees only the
# capture gate and its leaf buffer as skew.
if {$clock_tree eq "trunk" && [info exists ::env(FLOW_TRUNK_CAPTURE)] && $::env(FLOW_TRUNK_CAPTURE) eq "macro"} {
  trunk_capture_with_macros [dict keys $sram_gates]
}

# Sharpen slow clock edges and balance the port registers
# Sign-off holds the registers on port paths within 47 ps of the mean clock arrival, and the tree builder
# balances gated against free branches only coarsely (R05: up to 128 ps at SS). By default whole gated groups
# move (flow/port_clock.tcl, balance_port_groups), here on placement estimates and again at global route.
# FLOW_PORT_BALANCE=registers runs the earlier trial that moved single registers and copied their gates (R06),
# and FLOW_PORT_BALANCE=off leaves the tree as built.
# Raising gates hangs their clock inputs on wider tree nets, so the edges are checked again after the balance.
if {$port_balance eq "groups"} {
  sharpen_clock_edges cts
  balance_port_groups 8 15.0 cts
  sharpen_clock_edges cts
} elseif {$port_balance eq "registers"} {
  sharpen_clock_edges cts
  balance_port_registers 6
} elseif {$port_balance ne "off"} {
  utl::error FLW 32 "FLOW_PORT_BALANCE is $port_balance, not groups, registers or off"
}

if {$clock_leaves eq "move"} {
  keep_leaves_by_macros balance
}

# Repair setup and hold at both corners
# The hold margin covers the step from estimated to extracted parasitics.
# A hold repair can stop with endpoints left (RSZ-0064) where a further call goes on, so it is called again
# while either corner misses.
# Input-port paths get a further hold margin (flow/backend.tcl, port_hold_margin), taken off after the repair.
estimate_parasitics -placement
port_hold_margin $port_hold_extra_ps
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
for {set round 2} {$round <= 4} {incr round} {
  set hold_left [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
  puts [format "4_cts: worst hold %.1f ps before hold repair round %d" [sta::time_sta_ui $hold_left] $round]
  if {$hold_left >= 0} break
  repair_timing -hold -hold_margin 10
}
port_hold_margin 0
detailed_placement
check_placement -verbose

# Check and save
global_connect
check_supply_pins
estimate_parasitics -placement
report_corners 4_cts
if {$clock_tree eq "trunk"} {
  trunk_gate_report $reports/4_cts.clock_gates.txt
}
report_design_area
write_db $build_dir/4_cts.odb

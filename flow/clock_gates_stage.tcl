# Clock gates split by side of the SRAMs, ahead of the clock tree
# The scan chains are stitched again afterwards (flow/scan.py restitch), so that each copy's flops follow one
# another on their chain, and the clock-tree stage repairs the enables and the new scan links.

source flow/backend.tcl
load_corners 3_place_detail
read_constraints
source flow/clock_gates.tcl
if {$clock_tree eq "trunk" || $clock_gates eq "tap"} {
  source flow/clock_trunk.tcl
  clone_gates_by_tap
  detailed_placement
  check_placement -verbose
} elseif {$clock_gates eq "split"} {
  # By default a gate is split only by side of the SRAMs. FLOW_GATE_SINKS and FLOW_GATE_SPAN_UM also cap each
  # group's sinks and span (trials of run R17: 16 sinks in 24 um, and 48 in 60 um, both over the idle power limit).
  set gate_sinks [expr {[info exists ::env(FLOW_GATE_SINKS)] ? $::env(FLOW_GATE_SINKS) : 1000000}]
  set gate_span [expr {[info exists ::env(FLOW_GATE_SPAN_UM)] ? $::env(FLOW_GATE_SPAN_UM) : 1000000.0}]
  clone_clock_gates $gate_sinks $gate_span
  detailed_placement
  check_placement -verbose
}
write_db $build_dir/4_0_gates.odb

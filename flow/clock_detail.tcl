# Clock tree detail report

source flow/backend.tcl
set stage $::env(FLOW_CLOCK_STAGE)
set corners {slow typical fast}
puts "clock detail: reading $stage"
load_corners $stage $corners

# Time the functional mode on the stage's parasitics
# Routed stages leave their extraction beside the database. The global-route stages are timed on their stored
# routes, as the flow times them there, and earlier stages on placement with clock wires on M5.
set block [ord::get_db_block]
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  set parasitics "extracted ([file tail $spef])"
  read_corner_parasitics $spef $corners
} elseif {[regexp {^5_[01]_} $stage]} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { incr guided }
  }
  if {!$guided} {
    utl::error FLW 60 "clock detail: $stage is a global-route stage, but its database holds no routes"
  }
  set parasitics "global routes ($guided nets)"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_tree_constraints constraints/gladstone_icu_func.sdc
sta::worst_slack_cmd max
puts "clock detail: parasitics from $parasitics"

set dbu [$block getDbUnitsPerMicron]
set routed [expr {[regexp {^(5_2|6_|final)} $stage] ? 1 : 0}]
set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# Which step of the flow made a cell, by its name
proc origin {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match port_clock_leaf_* $name]} { return "port balance, leaf buffer" }
  if {[string match port_clock_delay_* $name]} { return "port balance, delay cell" }
  if {[string match port_gate_copy_* $name]} { return "port balance, gate copy" }
  if {[string match clock_edge* $name]} { return "edge split" }
  if {[string match ICG* $master]} { return "clock gate" }
  if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} { return "tree builder" }
  if {[regexp {^(hold|rebuffer|split|clone|wire|max_)} $name]} { return "timing repair" }
  return "netlist"
}

proc is_port {term} {
  return [expr {[$term getObjectType] == $odb::dbBTermObj}]
}

# Centre of a pin in microns
proc term_xy {term} {
  global dbu
  if {[is_port $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc term_name {term} {
  if {[is_port $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# The signal pins of a net that drive it and that it drives
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

# Wire length of a routed net by layer, in microns
proc wire_layers {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        set layer [[$decoder getLayer] getName]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $step}]
      }
      set last $point
    }
  }
  return $lengths
}

# Clock arrival at a pin in ps, midway between early and late, by corner
set arrivals {}
proc arrival {name corner} {
  global arrivals
  if {![dict exists $arrivals $name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { utl::error FLW 61 "clock detail: no pin $name in the timing graph" }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set found {}
    if {[dict exists $times clk]} {
      dict for {key seconds} [dict get $times clk] { dict set found $key [expr {$seconds * 1e12}] }
    }
    dict set arrivals $name $found
  }
  if {![dict exists $arrivals $name $corner]} {
    utl::error FLW 62 "clock detail: no clock arrival at $name at $corner"
  }
  return [dict get $arrivals $name $corner]
}

proc slew_ps {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
  }
  return $slew
}

# The clock cells from the port down to a clock pin, root first, as {cell input output}
set stages_of {}
proc clock_stages {term} {
  global stages_of
  set net [$term getNet]
  set key [$net getName]
  if {[dict exists $stages_of $key]} { return [dict get $stages_of $key] }
  if {[llength [$net getBTerms]]} {
    set stages {}
  } else {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      utl::error FLW 63 "clock detail: the clock net $key has no cell driving it"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      utl::error FLW 64 "clock detail: [$inst getName] ($master) drives the clock net $key"
    }
    set stages [concat [clock_stages $input] [list [list $inst $input $driver]]]
  }
  dict set stages_of $key $stages
  return $stages
}

# The clock gate nearest above a clock pin, or "" where the walk meets the port first
proc gate_above {term} {
  foreach stage [lreverse [clock_stages $term]] {
    if {[is_gate [lindex $stage 0]]} { return [[lindex $stage 0] getName] }
  }
  return ""
}

proc clock_term {inst} {
  foreach name {CLK clk} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  utl::error FLW 65 "clock detail: [$inst getName] ([[$inst getMaster] getName]) has no clock pin"
}

say "clock detail of $stage, functional mode, parasitics from $parasitics"

# Gather every input pin on a clock net
# The walk starts at the clock port and follows each buffer, inverter, delay cell and clock gate to its loads:
# trunk and leaf buffers, clock gates, registers (spare flops among them) and SRAMs. A
# clock transition limit holds at every one of these pins; release 1.3's report counted registers, SRAMs and gates
# only, and left the trunk buffers' inputs out (R21: up to 75.7 ps at TT on the east branch net).
proc pin_kind {inst pin_name} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} { return "SRAM" }
  if {[string match ICG* [$master getName]]} {
    return [expr {[string match spare_g* $name] ? "spare clock gate" : "clock gate"}]
  }
  if {[$master isSequential]} {
    return [expr {[string match spare_g* $name] ? "spare flop" : "register"}]
  }
  if {[regexp {^clock_trunk_(root|riser|spine|branch|column|lead|tap)} $name]} { return "trunk buffer" }
  if {[regexp {^clock_trunk_(fan|stage|leaf)} $name]} { return "leaf buffer" }
  return "other clock cell"
}
set network_pins {}
set pin_kinds {}
set clock_pins {}
set walk [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $walk]} {
  set net [lindex $walk 0]
  set walk [lrange $walk 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin_name [[$term getMTerm] getName]
    set master [[$inst getMaster] getName]
    # A gate's enable or test enable on a clock net would be a data pin; only the clock input counts
    if {[string match ICG* $master] && $pin_name ne "CLK"} continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    set kind [pin_kind $inst $pin_name]
    lappend network_pins $pin
    dict set pin_kinds [get_full_name $pin] $kind
    if {$kind in {register {spare flop} SRAM {clock gate} {spare clock gate}}} { lappend clock_pins $pin }
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} { lappend walk [$output getNet] }
  }
}
if {![llength $clock_pins]} {
  utl::error FLW 66 "clock detail: no clock pins found"
}
# Every register and SRAM clock pin that the timer knows must lie on the walk, or the walk missed part of the tree
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $pin_kinds [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
}
if {[llength $missed]} {
  utl::error FLW 75 "clock detail: [llength $missed] register clock pins lie off the walk from clk, first [lindex $missed 0]"
}
puts "clock detail: [llength $network_pins] input pins on clock nets, [llength $clock_pins] of registers, SRAMs and gates"

# a. Clock-network pins with a slow edge at TT
set typical [sta::find_scene typical]
set slow [sta::find_scene slow]
set slow_pins {}
set worst 0.0
set over_limit 0
set by_kind {}
foreach pin $network_pins {
  set slew [slew_ps $pin $typical]
  set kind [dict get $pin_kinds [get_full_name $pin]]
  if {![dict exists $by_kind $kind]} { dict set by_kind $kind [list 0 0 0.0] }
  lassign [dict get $by_kind $kind] count over kind_worst
  incr count
  set worst [expr {max($worst, $slew)}]
  if {$slew > 60.0} { incr over_limit; incr over }
  if {$slew > 50.0} { lappend slow_pins [list $pin $slew] }
  dict set by_kind $kind [list $count $over [expr {max($kind_worst, $slew)}]]
}
if {$worst <= 0.0} {
  utl::error FLW 67 "clock detail: every clock pin has a slew of 0 at TT; are the clocks propagated?"
}
say ""
say "a. Clock-network input pins over 50 ps at TT: [llength $slow_pins] of [llength $network_pins] (over the 60 ps limit:\
  $over_limit), worst [format %.1f $worst] ps"
say [format "   %-18s %7s %13s %9s" "pin kind" pins "over 60 ps" "worst ps"]
foreach kind {"trunk buffer" "leaf buffer" "other clock cell" "clock gate" "spare clock gate" register "spare flop" SRAM} {
  if {![dict exists $by_kind $kind]} continue
  say [format "   %-18s %7d %13d %9.1f" $kind {*}[dict get $by_kind $kind]]
}
if {[llength $slow_pins]} {
  say [format "%-58s %6s %6s %-18s %-26s %-24s %6s %7s %7s %-22s" pin "TT ps" "SS ps" cell driver origin fanout \
    "dist um" "HPWL um" [expr {$routed ? "routed um, layers" : "route"}]]
}
set slow_nets {}
foreach entry [lsort -real -decreasing -index 1 $slow_pins] {
  lassign $entry pin slew
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver]} {
    set cell port
    set driver_name [expr {$driver eq "" ? "none" : [$driver getName]}]
    set made "port"
  } else {
    set cell [regsub {_ASAP7_75t_.*} [[[$driver getInst] getMaster] getName] ""]
    set driver_name [[$driver getInst] getName]
    set made [origin [$driver getInst]]
  }
  set at [term_xy $term]
  set distance [expr {$driver eq "" ? 0.0 : [manhattan [term_xy $driver] $at]}]
  set xs {}
  set ys {}
  foreach other [concat [$net getITerms] [$net getBTerms]] {
    lassign [term_xy $other] x y
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$routed} {
    set layers [wire_layers $net]
    if {![dict size $layers]} {
      utl::error FLW 68 "clock detail: $stage is routed, but the clock net [$net getName] has no wire"
    }
    set route [format "%.1f" [tcl::mathop::+ {*}[dict values $layers]]]
    foreach layer [lsort [dict keys $layers]] { append route " $layer" }
  } elseif {[llength [$net getGuides]]} {
    set route "guides"
    foreach layer [lsort -unique [lmap guide [$net getGuides] { [$guide getLayer] getName }]] { append route " $layer" }
  } else {
    set route "not routed"
  }
  say [format "%-58s %6.1f %6.1f %-18s %-26s %-24s %6d %7.1f %7.1f %-22s" [get_full_name $pin] $slew [slew_ps $pin $slow] \
    $cell $driver_name $made [llength [net_loads $net]] $distance $hpwl $route]
  dict set slow_nets [$net getName] $net
}

# List the loads of each slow net by distance from its driver
foreach name [dict keys $slow_nets] {
  set net [dict get $slow_nets $name]
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver]} continue
  set from [term_xy $driver]
  say ""
  say [format "  net %s: %s %s at (%.1f, %.1f), %s" $name [[$driver getInst] getName] \
    [regsub {_ASAP7_75t_.*} [[[$driver getInst] getMaster] getName] ""] {*}$from [origin [$driver getInst]]]
  set loads {}
  foreach load [net_loads $net] {
    set to [term_xy $load]
    lappend loads [list [manhattan $from $to] [term_name $load] {*}$to [expr {[is_port $load] ? "port" : [origin [$load getInst]]}]]
  }
  foreach load [lsort -real -decreasing -index 0 $loads] {
    say [format "    %6.1f um  %-60s (%.1f, %.1f) %s" {*}$load]
  }
}
puts "clock detail: section a done"

# Clock arrivals at every sink
set sinks {}
set sram_sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[is_gate $inst]} continue
  # Spare flops are no functional registers, and their leaves stand apart from the tree's balance
  if {[string match spare_g* [$inst getName]]} continue
  if {[[$inst getMaster] isBlock]} { lappend sram_sinks $pin } else { lappend sinks $pin }
}
if {![llength $sinks] || ![llength $sram_sinks]} {
  utl::error FLW 69 "clock detail: [llength $sinks] register and [llength $sram_sinks] SRAM clock pins found"
}
foreach pin [concat $sinks $sram_sinks] { arrival [term_name [sta::sta_to_db_pin $pin]] fast }
puts "clock detail: clock arrivals at [dict size $arrivals] sinks"

# b. Hold buffers by the path they sit on
# A hold buffer is found by the name that repair gives it (hold followed by a number). Buffers that repair
# strung one after another form a chain, headed by the one whose input another cell drives; each chain is traced
# back to its launching pins and forward, through any logic, to the pins that capture it.
say ""
set hold_count 0
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr hold_count
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || [is_port $driver] || ![is_hold_buffer [$driver getInst]]} { lappend heads $inst }
}
if {!$hold_count} {
  utl::error FLW 70 "clock detail: no hold buffers (named hold followed by a number) in $stage"
}
puts "clock detail: $hold_count hold buffers in [llength $heads] chains"

# Kind of a pin that ends a data path, or "logic" where the path goes on
proc end_kind {term} {
  if {[is_port $term]} { return port }
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  if {[is_gate $inst]} { return gate }
  if {[is_flop $inst]} { return [expr {[[$term getMTerm] getName] eq "SI" ? "scan" : "data"}] }
  return logic
}

proc start_kind {term} {
  if {[is_port $term]} { return port }
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  if {[regexp {^TIE} [$master getName]]} { return tie }
  if {[is_gate $inst]} { return gate }
  if {[is_flop $inst]} { return register }
  return logic
}

# Capture pins reached from the given loads, through logic
proc cone_ends {loads} {
  set ends {}
  set seen {}
  set queue $loads
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue term]
    set kind [end_kind $term]
    if {$kind ne "logic"} {
      lappend ends [list $kind $term]
      continue
    }
    set inst [$term getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend queue {*}[net_loads [$output getNet]]
    }
  }
  return $ends
}

# Launching pins behind a driver, through logic
proc cone_starts {driver} {
  set starts {}
  set seen {}
  set queue [list $driver]
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue term]
    set kind [start_kind $term]
    if {$kind ne "logic"} {
      lappend starts [list $kind $term]
      continue
    }
    set inst [$term getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set upper [net_driver [$input getNet]]
      if {$upper ne ""} { lappend queue $upper }
    }
  }
  return $starts
}

proc clock_of {term} {
  return [clock_term [$term getInst]]
}

set chains {}
set counted 0
foreach head $heads {
  # Walk the chain
  set buffers 0
  set loads {}
  set queue [list $head]
  set through_logic 0
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    incr buffers
    foreach load [net_loads [[$inst findITerm Y] getNet]] {
      if {![is_port $load] && [is_hold_buffer [$load getInst]]} {
        lappend queue [$load getInst]
      } else {
        lappend loads $load
      }
    }
  }
  incr counted $buffers

  # Trace both ends
  set driver [net_driver [[$head findITerm A] getNet]]
  if {$driver eq ""} {
    utl::error FLW 71 "clock detail: the hold buffer [$head getName] has no driver"
  }
  set starts [cone_starts $driver]
  set ends [cone_ends $loads]
  if {[start_kind $driver] eq "logic" || "logic" in [lmap load $loads { end_kind $load }]} {
    set through_logic 1
  }
  set start_kinds [lsort -unique [lmap start $starts { lindex $start 0 }]]
  set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]

  # Class by the pins at both ends
  if {"sram" in $start_kinds} {
    set class "SRAM read capture"
  } elseif {"sram" in $end_kinds} {
    set class "SRAM input"
  } elseif {"scan" in $end_kinds && $start_kinds eq "register"} {
    set class "scan shift"
  } elseif {"port" in $start_kinds || "port" in $end_kinds} {
    set class "port"
  } elseif {"register" in $start_kinds} {
    set class "functional"
  } else {
    set class "other ([join $start_kinds ,] to [join $end_kinds ,])"
  }

  # Skew between the latest capture and the earliest launch clock
  set launch {}
  set capture {}
  foreach start $starts {
    if {[lindex $start 0] in {register sram}} { lappend launch [clock_of [lindex $start 1]] }
  }
  foreach end $ends {
    if {[lindex $end 0] ne "port"} { lappend capture [clock_of [lindex $end 1]] }
  }
  set skew {}
  set launch_group ""
  set capture_group ""
  if {[llength $launch] && [llength $capture]} {
    foreach corner {fast slow} {
      set early [tcl::mathfunc::min {*}[lmap term $launch { arrival [term_name $term] $corner }]]
      set late [tcl::mathfunc::max {*}[lmap term $capture { arrival [term_name $term] $corner }]]
      dict set skew $corner [expr {$late - $early}]
    }
    set launch_group [gate_above [lindex $launch 0]]
    set capture_group [gate_above [lindex $capture 0]]
  }
  lappend chains [dict create class $class buffers $buffers skew $skew launch $launch_group capture $capture_group \
    logic $through_logic]
}
if {$counted != $hold_count} {
  utl::error FLW 72 "clock detail: the chains hold $counted buffers, but the database has $hold_count"
}
puts "clock detail: hold buffers classified"

say "b. Hold buffers: $hold_count in [llength $heads] chains (repair names them hold followed by a number)"
set lengths {}
foreach chain $chains { dict incr lengths [expr {min([dict get $chain buffers], 6)}] }
say "   buffers per chain: [join [lmap length [lsort -integer [dict keys $lengths]] { format "%s%s: %d" $length \
  [expr {$length == 6 ? " or more" : ""}] [dict get $lengths $length] }] {, }]"
say ""
say [format "   %-22s %7s %7s %6s %12s %24s %28s" class buffers chains "share" "via logic" "skew at FF min/mean/max" \
  "buffers on skew > 10 ps at FF"]
set classes [lsort -unique [lmap chain $chains { dict get $chain class }]]
foreach class $classes {
  set members [lmap chain $chains { expr {[dict get $chain class] eq $class ? $chain : [continue]} }]
  set buffers [tcl::mathop::+ {*}[lmap chain $members { dict get $chain buffers }]]
  set logic [llength [lmap chain $members { expr {[dict get $chain logic] ? 1 : [continue]} }]]
  set skews [lmap chain $members { expr {[dict size [dict get $chain skew]] ? [dict get $chain skew fast] : [continue]} }]
  set skewed [tcl::mathop::+ 0 {*}[lmap chain $members { expr {[dict size [dict get $chain skew]] && \
    [dict get $chain skew fast] > 10.0 ? [dict get $chain buffers] : [continue]} }]]
  set spread [expr {[llength $skews] ? [format "%+.1f / %+.1f / %+.1f" [tcl::mathfunc::min {*}$skews] [average $skews] \
    [tcl::mathfunc::max {*}$skews]] : "no clocked ends"}]
  say [format "   %-22s %7d %7d %5.1f%% %12d %24s %28s" $class $buffers [llength $members] \
    [expr {100.0 * $buffers / $hold_count}] $logic $spread [format "%d (%.0f%%)" $skewed [expr {100.0 * $skewed / $buffers}]]]
}

# Show how buffers follow the skew
say ""
say "   buffers (chains) by the skew at FF of the capture over the launch clock:"
set bins {{-1e9 0} {0 10} {10 20} {20 40} {40 1e9}}
say [format "   %-22s %16s %16s %16s %16s %16s %16s" class "<= 0 ps" "0-10 ps" "10-20 ps" "20-40 ps" "> 40 ps" "no clock"]
foreach class $classes {
  set row [format "   %-22s" $class]
  foreach bin [concat $bins [list none]] {
    set buffers 0
    set count 0
    foreach chain $chains {
      if {[dict get $chain class] ne $class} continue
      if {$bin eq "none"} {
        if {[dict size [dict get $chain skew]]} continue
      } else {
        if {![dict size [dict get $chain skew]]} continue
        set skew [dict get $chain skew fast]
        if {$skew <= [lindex $bin 0] || $skew > [lindex $bin 1]} continue
      }
      incr buffers [dict get $chain buffers]
      incr count
    }
    append row [format " %16s" "$buffers ($count)"]
  }
  say $row
}

# Compare scan links inside one gated group with links across groups
say ""
say "   scan shift chains by clock-gated group of launch and capture:"
foreach across {0 1} {
  set members {}
  foreach chain $chains {
    if {[dict get $chain class] ne "scan shift" || ![dict size [dict get $chain skew]]} continue
    if {([dict get $chain launch] ne [dict get $chain capture]) == $across} { lappend members $chain }
  }
  set label [expr {$across ? "different groups" : "same group"}]
  if {![llength $members]} {
    say "   $label: no chains"
    continue
  }
  set buffers [tcl::mathop::+ {*}[lmap chain $members { dict get $chain buffers }]]
  set skews [lmap chain $members { dict get $chain skew fast }]
  say [format "   %-17s %6d buffers in %5d chains (%.2f per chain), skew at FF %+.1f / %+.1f / %+.1f ps (min/mean/max)" \
    $label $buffers [llength $members] [expr {double($buffers) / [llength $members]}] \
    [tcl::mathfunc::min {*}$skews] [average $skews] [tcl::mathfunc::max {*}$skews]]
}

# Rank the launch and capture groups by the buffers between them
say ""
say "   top launch to capture groups by hold buffers (ungated: the root tree):"
set pairs {}
foreach chain $chains {
  if {![dict size [dict get $chain skew]]} continue
  set key [list [dict get $chain class] [dict get $chain launch] [dict get $chain capture]]
  dict lappend pairs $key $chain
}
set ranked {}
dict for {key members} $pairs {
  set buffers [tcl::mathop::+ {*}[lmap chain $members { dict get $chain buffers }]]
  lappend ranked [list $buffers $key $members]
}
say [format "   %7s %6s %10s %10s  %-18s %s" buffers chains "FF skew" "SS skew" class "launch group -> capture group"]
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 14] {
  lassign $entry buffers key members
  lassign $key class launch capture
  say [format "   %7d %6d %+10.1f %+10.1f  %-18s %s -> %s" $buffers [llength $members] \
    [average [lmap chain $members { dict get $chain skew fast }]] [average [lmap chain $members { dict get $chain skew slow }]] \
    $class [expr {$launch eq "" ? "ungated" : $launch}] [expr {$capture eq "" ? "ungated" : $capture}]]
}
puts "clock detail: section b done"

# c. Insertion delay by part of the tree
# Each sink's clock path is cut at the root buffer's output, at each gate's clock input and output, and at the
# first port-balance delay cell in front of the sink.
proc parts_of {pin corner} {
  set term [sta::sta_to_db_pin $pin]
  set stages [clock_stages $term]
  if {![llength $stages]} {
    utl::error FLW 73 "clock detail: [get_full_name $pin] hangs on the clock port directly"
  }
  set total [arrival [term_name $term] $corner]
  set root_out [arrival [term_name [lindex $stages 0 2]] $corner]
  set parts [dict create "port to root buffer" $root_out]
  set last $root_out
  set level 0
  set between 0.0
  set delay_start ""
  set padding 0.0
  foreach stage $stages {
    lassign $stage inst input output
    if {[string match delaybuf_* [$inst getName]]} {
      set padding [expr {$padding + [arrival [term_name $output] $corner] - [arrival [term_name $input] $corner]}]
    }
    if {[is_gate $inst]} {
      set gate_in [arrival [term_name $input] $corner]
      set gate_out [arrival [term_name $output] $corner]
      incr level
      if {$level == 1} {
        dict set parts "tree to gates" [expr {$gate_in - $last}]
      } else {
        set between [expr {$between + $gate_in - $last}]
        dict set parts "tree between gates" $between
      }
      dict set parts "gate level $level" [expr {$gate_out - $gate_in}]
      set last $gate_out
    } elseif {[string match port_clock_delay_* [$inst getName]] && $delay_start eq ""} {
      set delay_start [arrival [term_name $input] $corner]
    }
  }
  set leaf_end [expr {$delay_start eq "" ? $total : $delay_start}]
  dict set parts [expr {$level ? "leaf tree after gates" : "tree to ungated sinks"}] [expr {$leaf_end - $last}]
  if {$delay_start ne ""} { dict set parts "port-balance delay cells" [expr {$total - $delay_start}] }
  if {$padding > 0.0} { dict set parts "tree builder delay buffers" $padding }
  dict set parts total $total
  dict set parts levels [llength $stages]
  return $parts
}

say ""
say "c. Insertion delay by part, in ps (levels: cells from the port to the sink)"
say "   The tree builder's delay buffers (delaybuf_*) lie inside the tree parts; their own cell delay is shown apart."
foreach corner {slow fast} {
  foreach {label pins} [list registers $sinks SRAMs $sram_sinks] {
    set collected {}
    foreach pin $pins {
      dict for {part value} [parts_of $pin $corner] { dict lappend collected $part $value }
    }
    set count [llength $pins]
    set levels [lsort [lsearch -all -inline [dict keys $collected] "gate level *"]]
    set order [concat {"port to root buffer" "tree to gates"} [lrange $levels 0 0] {"tree between gates"} [lrange $levels 1 end] \
      {"leaf tree after gates" "tree to ungated sinks" "port-balance delay cells" "tree builder delay buffers" total levels}]
    say ""
    say [format "   %s, %s (%d sinks)" [expr {$corner eq "slow" ? "SS" : "FF"}] $label $count]
    say [format "   %-26s %6s %8s %8s %8s %14s" part sinks min mean max "share of mean"]
    foreach part $order {
      if {![dict exists $collected $part]} continue
      set values [dict get $collected $part]
      set share [expr {$part eq "levels" ? "" : [format %.1f [expr {[tcl::mathop::+ {*}$values] / $count}]]}]
      say [format "   %-26s %6d %8.1f %8.1f %8.1f %14s" $part [llength $values] [tcl::mathfunc::min {*}$values] \
        [average $values] [tcl::mathfunc::max {*}$values] $share]
    }
    if {![dict exists $collected total] || [llength [dict get $collected total]] != $count} {
      utl::error FLW 74 "clock detail: no total latency for every $label sink at $corner"
    }
  }
}
puts "clock detail: section c done"

set stream [open $reports/$stage.clock_detail.txt w]
puts $stream [join $lines \n]
close $stream
puts "clock detail: wrote $reports/$stage.clock_detail.txt"

# Clock gates split by side of the SRAMs

# Centre of an instance's pin in microns
proc gate_pin_xy {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$term getAvgXY] found x y
  if {!$found} { lassign [[$term getInst] getLocation] x y }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Gate nesting depth: clock gates above this one
proc gate_depth {inst} {
  set depth 0
  set seen {}
  while {1} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $seen} break
    lappend seen [$inst getName]
    incr depth
  }
  return $depth
}

# SRAM boxes in microns
proc gate_macro_boxes {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

# Bounding box of sinks given as {term x y}
proc gate_group_box {group} {
  set xs [lmap sink $group { lindex $sink 1 }]
  set ys [lmap sink $group { lindex $sink 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Whether a box overlaps an SRAM
proc gate_box_crosses_macro {box macros} {
  lassign $box x0 y0 x1 y1
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
  }
  return 0
}

# The side of the SRAMs that a point lies on: the gap between macros that it lies in below their top edge
# (counted from the west), or "above" over the SRAM row
proc gate_region {x y macros} {
  set top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 3 }]]
  if {$y >= $top} { return above }
  set gap 0
  foreach macro $macros {
    if {[lindex $macro 2] <= $x} { incr gap }
  }
  return "gap $gap"
}

# Split sinks into local groups
# A group that reaches across an SRAM is first cut by side of the SRAMs, then any group that is still too large
# or too wide is halved along its longer side.
proc gate_groups {sinks max_sinks max_span_um macros} {
  set box [gate_group_box $sinks]
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {[llength $sinks] <= 1} { return [list $sinks] }
  set crosses [gate_box_crosses_macro $box $macros]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span_um && !$crosses} {
    return [list $sinks]
  }
  if {$crosses} {
    set regions {}
    foreach sink $sinks { dict lappend regions [gate_region [lindex $sink 1] [lindex $sink 2] $macros] $sink }
    if {[dict size $regions] > 1} {
      set groups {}
      foreach region [dict keys $regions] {
        lappend groups {*}[gate_groups [dict get $regions $region] $max_sinks $max_span_um $macros]
      }
      return $groups
    }
    # One side only, with a bounding box that still touches a macro: the sizes alone decide
    if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span_um} { return [list $sinks] }
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span_um $macros] \
    [gate_groups [lrange $sorted $half end] $max_sinks $max_span_um $macros]]
}

# Split the gates whose registers lie on both sides of an SRAM
# The caps on sinks and on the half perimeter (max_sinks, max_span_um) are off by default, because R17's trials at
# 16 sinks in 24 um and at 48 sinks in 60 um made 1,106 and 423 copies and broke the idle power limit.
proc clone_clock_gates {{max_sinks 1000000} {max_span_um 1000000.0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set macros [gate_macro_boxes]

  # Gates, deepest first
  # The deepest gates are split first, so that a gate's sinks include the copies of the gates below it at their
  # new places.
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [list $inst [gate_depth $inst]] }
  }
  set gates [lsort -integer -decreasing -index 1 $gates]

  set before [llength $gates]
  set copies 0
  set kept 0
  set largest 0
  foreach entry $gates {
    lassign $entry gate depth
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    # Collect the sinks
    # A gate that drives an SRAM clock pin stays whole, because the SRAM lead in flow/cts.tcl hangs it on the tree
    # by hand.
    set sinks {}
    set drives_macro 0
    foreach term [$out getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      if {[$term getInst] eq $gate} continue
      if {[[[$term getInst] getMaster] isBlock]} { set drives_macro 1 }
      lappend sinks [list $term {*}[gate_pin_xy $term]]
    }
    if {$drives_macro || ![llength $sinks]} { incr kept; continue }
    set largest [expr {max($largest, [llength $sinks])}]
    set groups [gate_groups $sinks $max_sinks $max_span_um $macros]

    set name [$gate getName]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    # Move the gate to its first group's centre and give each other group a copy there
    set number 0
    foreach group $groups {
      lassign [gate_group_box $group] x0 y0 x1 y1
      set x [expr {int(($x0 + $x1) / 2.0 * $dbu)}]
      set y [expr {int(($y0 + $y1) / 2.0 * $dbu)}]
      # Each copy keeps its gate's size: the tree builder puts a buffer tree under every gated net, so the gate
      # drives one or two buffers (in the first trial, copies sized for their groups drove one BUFx12 each)
      set master [$gate getMaster]
      if {$number == 0} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      } else {
        set copy [odb::dbInst_create $block $master "${name}_copy$number"]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        set net [odb::dbNet_create $block "${name}_copy${number}_gclk"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set term [lindex $sink 0]
          $term disconnect
          $term connect $net
        }
        incr copies
      }
      incr number
    }
  }
  puts [format "clock gates: %d gates, %d copies added (none across an SRAM; cap %d sinks and %.0f um a group),\
    %d SRAM gates kept, largest gate had %d sinks" $before $copies $max_sinks $max_span_um $kept $largest]
  return $copies
}

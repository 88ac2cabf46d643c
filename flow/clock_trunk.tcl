# Planned clock trunk

source flow/clock_gates.tcl

# Find the trunk's columns and rows from the outline
# A column runs up each pin channel between SRAMs and up the central gap, and goes on over the SRAM row.
# Two rows of taps lie in the channels and two over the SRAM row, each at the middle of its half.
proc trunk_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros [lsort -real -index 0 [gate_macro_boxes]]
  if {[llength $macros] < 2} { utl::error FLW 80 "clock trunk: [llength $macros] SRAMs found, the outline needs the SRAM row" }
  set gaps {}
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set west [lindex $macros [expr {$index - 1}] 2]
    set east [lindex $macros $index 0]
    if {$east - $west > 5.0} { lappend gaps [list $west $east [expr {($west + $east) / 2.0}]] }
  }
  set bottom [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 }]]
  set top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 3 }]]
  set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  set channel [expr {$top - $bottom}]
  set band [expr {$core_top - $top}]
  return [dict create gaps $gaps columns [lmap gap $gaps { lindex $gap 2 }] top $top \
    channel_rows [list [expr {$bottom + $channel / 4.0}] [expr {$bottom + 3.0 * $channel / 4.0}]] \
    band_rows [list [expr {$top + $band / 4.0}] [expr {$top + 3.0 * $band / 4.0}]]]
}

# Nearest value in a list, as its index
proc trunk_nearest {values value} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $value) < abs([lindex $values $best] - $value)} { set best $index }
  }
  return $best
}

# The tap that serves a point, as {column row}
# Over the SRAM row the nearest tap serves. Below the SRAMs' top edge a point is served in its own channel, so
# that no tap net reaches across a macro; a pin on a macro's edge goes to the nearer channel.
proc trunk_tap_of {outline x y} {
  set columns [dict get $outline columns]
  if {$y >= [dict get $outline top] - 1.0} {
    return [list [trunk_nearest $columns $x] [expr {2 + [trunk_nearest [dict get $outline band_rows] $y]}]]
  }
  set column [trunk_nearest $columns $x]
  set index 0
  foreach gap [dict get $outline gaps] {
    lassign $gap west east
    if {$x >= $west - 0.5 && $x <= $east + 0.5} { set column $index }
    incr index
  }
  return [list $column [trunk_nearest [dict get $outline channel_rows] $y]]
}

proc trunk_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock loads of a net: inputs other than the driver's own
proc trunk_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} { lappend loads $term }
  }
  return $loads
}

# Split the clock gates by tap
# Gates are split from the leaves up, so that a gate's sinks include the copies of the gates below it. A part
# with fewer than min_sinks sinks joins the nearest other part within join_um, so that a few stray registers do
# not cost a gate. The first part keeps the gate; every part's gate moves to the centre of its sinks. Gates
# that drive an SRAM stay as they are.
proc clone_gates_by_tap {{min_sinks 4} {join_um 40.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [trunk_outline]

  # Order gates deepest first
  set gates {}
  foreach inst [$block getInsts] {
    if {[trunk_is_gate $inst]} { lappend gates [list $inst [gate_depth $inst]] }
  }
  set gates [lsort -integer -decreasing -index 1 $gates]

  set copies 0
  foreach entry $gates {
    set gate [lindex $entry 0]
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set parts {}
    set macro 0
    foreach term [trunk_loads $out] {
      if {[[[$term getInst] getMaster] isBlock]} { set macro 1 }
      lassign [gate_pin_xy $term] x y
      dict lappend parts [trunk_tap_of $outline $x $y] [list $term $x $y]
    }
    if {$macro || ![dict size $parts]} continue

    # Join small parts to their nearest neighbour
    set merged 1
    while {$merged && [dict size $parts] > 1} {
      set merged 0
      foreach tap [dict keys $parts] {
        set sinks [dict get $parts $tap]
        if {[llength $sinks] >= $min_sinks} continue
        lassign [trunk_centre $sinks] x y
        set nearest ""
        set distance $join_um
        dict for {other others} $parts {
          if {$other eq $tap} continue
          lassign [trunk_centre $others] ox oy
          set reach [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$reach < $distance} { set nearest $other; set distance $reach }
        }
        if {$nearest eq ""} continue
        dict lappend parts $nearest {*}$sinks
        dict unset parts $tap
        set merged 1
        break
      }
    }

    # Give each part its own gate
    set name [$gate getName]
    set number 0
    dict for {tap sinks} $parts {
      lassign [trunk_centre $sinks] x y
      if {$number == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "${name}_tap$number"]
        [$target findITerm CLK] connect [[$gate findITerm CLK] getNet]
        [$target findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$target findITerm SE] connect [[$gate findITerm SE] getNet]
        set net [odb::dbNet_create $block "${name}_tap${number}_gclk"]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach sink $sinks {
          set term [lindex $sink 0]
          $term disconnect
          $term connect $net
        }
        incr copies
      }
      $target setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $target setPlacementStatus PLACED
      incr number
    }
  }
  puts [format "clock trunk: %d gates, %d copies added by tap" [llength $gates] $copies]
  return $copies
}

# Split sinks given as {term x y} into groups of at most max_sinks within max_span_um (half perimeter)
proc trunk_groups {sinks max_sinks max_span_um} {
  if {[llength $sinks] <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span_um} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span_um] \
    [trunk_groups [lrange $sorted $half end] $max_sinks $max_span_um]]
}

# Centre of sinks given as {term x y}
proc trunk_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Make a clock buffer at a point, driving a new net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} { utl::error FLW 81 "clock trunk: no cell $master" }
  set inst [odb::dbInst_create $block $lib_cell $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Order columns by their distance from the port
proc trunk_by_distance {columns port_x a b} {
  set da [expr {abs([lindex $columns $a] - $port_x)}]
  set db [expr {abs([lindex $columns $b] - $port_x)}]
  return [expr {$da < $db ? -1 : $da > $db ? 1 : $a - $b}]
}

# Build the trunk
# The root buffer stands at the clock port and drives a riser, which drives the spine buffer on the lower band
# row, midway between the outermost branch buffers. The spine drives a repeater for each side where the branches
# lie far, and those drive the branch buffers, one for each two columns; each branch buffer drives the column
# buffers of its columns, and each column buffer drives the taps of its half of a column. Every sink on the clock port's net moves to the tap region of its point, where it hangs on
# a tap buffer of its own group: at most tap_sinks sinks within tap_span_um, so that the gates' clock pins see
# sharp edges.
proc build_clock_trunk {{tap_sinks 12} {tap_span_um 30.0} {column_taps 8} {spine_reach_um 60.0} {column_reach_um 50.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [trunk_outline]
  set port [$block findBTerm clk]
  if {$port eq "NULL"} { utl::error FLW 82 "clock trunk: no clock port clk" }
  set root_net [$port getNet]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {[$box yMax] / double($dbu)}]

  # Sort the port's sinks by tap
  # Spare flops (flow/spares.py) make no taps of their own and stay on the port's net until trunk_spares hangs
  # them on taps, once the leaves stand: as sinks of their own, spare gates raised the taps from 55 to 92 (trial
  # T15).
  set sinks {}
  foreach term [trunk_loads $root_net] {
    if {[string match spare_g* [[$term getInst] getName]]} continue
    lassign [gate_pin_xy $term] x y
    dict lappend sinks [trunk_tap_of $outline $x $y] $term
  }

  # Group the columns west of, at and east of the port
  set columns [dict get $outline columns]
  set sides {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    dict lappend sides [expr {$x < $port_x - 10.0 ? "west" : $x > $port_x + 10.0 ? "east" : "centre"}] $column
  }
  # Branches: one for each two columns of a side, nearest the port first (a side of more than two columns gets
  # a far branch), each at the middle of its columns. R21 gave the east side one branch for its three columns:
  # its net ran 162 um to six column halves and three lead buffers (5.7 kohm), whose inputs saw up to 75.7 ps at
  # TT.
  set chunks {}
  dict for {side members} $sides {
    set members [lsort -command [list trunk_by_distance $columns $port_x] $members]
    set chunk 0
    for {set first 0} {$first < [llength $members]} {incr first 2} {
      set name [expr {$chunk == 0 ? $side : $chunk == 1 ? "${side}_far" : "${side}_far$chunk"}]
      dict set chunks $name [lrange $members $first [expr {$first + 1}]]
      incr chunk
    }
  }
  set branch_x {}
  dict for {name members} $chunks {
    dict set branch_x $name [expr {[tcl::mathop::+ {*}[lmap column $members { lindex $columns $column }]] \
      / double([llength $members])}]
  }

  # Root, riser, spine and spine repeaters
  # The spine buffer stands midway between the outermost branches, and a riser halves the way to it from the
  # root at the port. Where a branch lies more than spine_reach_um from the spine buffer, the spine drives a
  # repeater for each side, midway to that side's outermost branch, and the side's branches hang on it; so no
  # trunk net spans much more than spine_reach_um from its driver.
  set spine_y [lindex [dict get $outline band_rows] 0]
  set xs [dict values $branch_x]
  set spine_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set root_y [expr {$port_y + 1.0}]
  set root_out [trunk_buffer clock_trunk_root BUFx24_ASAP7_75t_L $port_x $root_y $root_net]
  set riser_out [trunk_buffer clock_trunk_riser BUFx24_ASAP7_75t_L [expr {($port_x + $spine_x) / 2.0}] \
    [expr {($root_y + $spine_y) / 2.0}] $root_out]
  set spine_out [trunk_buffer clock_trunk_spine BUFx24_ASAP7_75t_L $spine_x $spine_y $riser_out]
  set feeds [dict create west $spine_out east $spine_out]
  if {max($spine_x - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$xs] - $spine_x) > $spine_reach_um} {
    foreach direction {west east} end [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] {
      dict set feeds $direction [trunk_buffer clock_trunk_spine_$direction BUFx24_ASAP7_75t_L \
        [expr {($spine_x + $end) / 2.0}] $spine_y $spine_out]
    }
  }
  set branch_nets {}
  set branches 0
  dict for {name members} $chunks {
    set x [dict get $branch_x $name]
    set feed [dict get $feeds [expr {$x < $spine_x ? "west" : "east"}]]
    set net [trunk_buffer clock_trunk_branch_$name BUFx24_ASAP7_75t_L $x $spine_y $feed]
    foreach column $members {
      foreach half {upper lower} { dict set branch_nets [list $column $half] $net }
    }
    incr branches
  }

  # Columns and taps
  # Each column has two buffers on its branch net: the upper one beside the branch drives the taps over the SRAM
  # row, and the lower one at the channel's mouth drives the taps in the pin channel. A single column net of
  # about 160 um to 20 loads gave its loads edges of up to 83 ps at TT (R20).
  # A column half of more than column_taps taps gets a second column buffer, each for the taps on its side of
  # the half's middle: one column net of 91 um to 15 taps, and one of 104 um to 10 behind a slow input, gave
  # tap inputs of up to 62.4 ps at TT (R21).
  set top [dict get $outline top]
  set taps 0
  set moved 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    foreach half {lower upper} rows [list {0 1} {2 3}] {
      set tap_groups {}
      foreach row $rows {
        set tap [list $column $row]
        if {![dict exists $sinks $tap]} continue
        set loads [lmap term [dict get $sinks $tap] { list $term {*}[gate_pin_xy $term] }]
        set number 0
        foreach group [trunk_groups $loads $tap_sinks $tap_span_um] {
          lappend tap_groups [list $row $number $group {*}[trunk_centre $group]]
          incr number
        }
      }
      if {![llength $tap_groups]} continue
      set y [expr {$half eq "lower" ? $top + 2.0 : $spine_y}]
      set parts [list $tap_groups]
      if {[llength $tap_groups] > $column_taps} {
        # Split across the column's longer extent of tap centres
        set xs [lmap group $tap_groups { lindex $group 3 }]
        set ys [lmap group $tap_groups { lindex $group 4 }]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 3 : 4}]
        set sorted [lsort -real -index $index $tap_groups]
        set middle [expr {[llength $sorted] / 2}]
        set parts [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
      }
      set part_number 0
      foreach part $parts {
        set name clock_trunk_column${column}_$half[expr {$part_number ? $part_number + 1 : ""}]
        set x [lindex $columns $column]
        if {[llength $parts] > 1} {
          # Each of two column buffers stands at its taps' centre, along the column
          set x [expr {[tcl::mathop::+ {*}[lmap group $part { lindex $group 3 }]] / double([llength $part])}]
          set part_y [expr {[tcl::mathop::+ {*}[lmap group $part { lindex $group 4 }]] / double([llength $part])}]
          set y_here [expr {$half eq "lower" ? $y : ($part_y + $y) / 2.0}]
        } else {
          set y_here $y
        }
        # A lower buffer whose farthest tap lies more than column_reach_um from the channel's mouth moves down the
        # channel by the excess, so that no tap of its net lies farther: the central gap's deepest taps lay 76 um
        # from the mouth and saw 66.7 ps at TT on global routes (trial T20).
        if {$half eq "lower"} {
          set far [tcl::mathfunc::max {*}[lmap group $part { expr {abs([lindex $group 3] - $x) + abs([lindex $group 4] - $y_here)} }]]
          if {$far > $column_reach_um} {
            set lowest [tcl::mathfunc::min {*}[lmap group $part { lindex $group 4 }]]
            set y_here [expr {max($lowest, $y_here - ($far - $column_reach_um))}]
          }
        }
        set column_net [trunk_buffer $name BUFx24_ASAP7_75t_L $x $y_here [dict get $branch_nets [list $column $half]]]
        foreach entry $part {
          lassign $entry row number group x y
          set master [expr {[llength $group] > 6 ? "BUFx12f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
          set tap_net [trunk_buffer clock_trunk_tap${column}_${row}_$number $master $x $y $column_net]
          foreach sink $group {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $tap_net
            incr moved
          }
          incr taps
        }
        incr part_number
      }
    }
  }

  # Route the trunk at double spacing and the minimum width
  # The deck forbids a width of an even multiple of the minimum on M4 and M5 (M4.W.3, M5.W.3), and the LEF's width
  # table allows no width between the minimum and five times it, so the trunk keeps the minimum width (R20).
  create_ndr -name clock_trunk -spacing {M4:M7 *2}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_(root|riser|spine|branch_|column)} [$inst getName]]} {
      assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    }
  }

  puts [format "clock trunk: root at %.1f %.1f, spine to %.1f, %d columns, %d branches, %d taps, %d sinks moved" \
    $port_x $port_y $spine_y [llength $columns] $branches $taps $moved]
}

# Drive every register through one leaf buffer
# Each net under a gate or a tap gets leaf buffers for its registers, in groups of at most leaf_sinks within
# leaf_span_um, and clock gates below hang on the net itself. Where a net drives gates as well as registers, or
# is a tap's net, its registers' leaf buffers hang behind one more buffer, which stands in for the gate stage
# that the other registers pass, so that every register sees the same number of stages below its nest's gate.
# A gate with more than load_count loads, or loads wider than load_span_um, drives them through branch
# buffers, one for each group. Gates are sized to the loads that remain on their nets.
proc trunk_leaves {{leaf_sinks 16} {leaf_span_um 20.0} {load_count 12} {load_span_um 40.0}} {
  set block [ord::get_db_block]
  set ports {}
  foreach pin [port_registers] { dict set ports [sta::sta_to_db_inst [$pin instance]] 1 }
  set nets {}
  foreach inst [$block getInsts] {
    if {[trunk_is_gate $inst]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} { lappend nets [list $net $inst] }
    } elseif {[string match clock_trunk_tap* [$inst getName]]} {
      lappend nets [list [[$inst findITerm Y] getNet] ""]
    }
  }
  set leaves 0
  set pads 0
  set branches 0
  set padded 0
  foreach entry $nets {
    lassign $entry net gate
    set registers {}
    set gates 0
    set macro 0
    foreach term [trunk_loads $net] {
      set master [[$term getInst] getMaster]
      if {[$master isBlock]} {
        set macro 1
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } else {
        lappend registers [list $term {*}[gate_pin_xy $term]]
      }
    }
    if {$macro} continue
    set feed $net
    if {[llength $registers] && ($gates || $gate eq "")} {
      lassign [trunk_centre $registers] x y
      set feed [trunk_buffer "clock_trunk_stage[incr ::trunk_count]" BUFx8_ASAP7_75t_L $x $y $net]
      incr pads
    }
    set groups [expr {[llength $registers] ? [trunk_groups $registers $leaf_sinks $leaf_span_um] : {}}]
    foreach group $groups {
      lassign [trunk_centre $group] x y
      set master [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set leaf [trunk_buffer "clock_trunk_leaf[incr ::trunk_count]" $master $x $y $feed]
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $leaf
      }
      incr leaves
    }
    # Give a top gate of registers alone a branch buffer as well
    # Its registers would otherwise be clocked two cells (about 35 ps at FF) ahead of those under a nest, whose
    # root gate drives a branch buffer and a child gate, and the pipelines that alternate between the two kinds
    # took most of R20's functional hold buffers. Gates with port registers keep their place in the port window.
    set pad 0
    if {$gate ne "" && !$gates && [llength $registers] && [trunk_gate_depth $gate] == 0} {
      set pad 1
      foreach register $registers {
        if {[dict exists $ports [[lindex $register 0] getInst]]} { set pad 0 }
      }
      incr padded $pad
    }
    set loads [lmap term [trunk_loads $net] { list $term {*}[gate_pin_xy $term] }]
    if {$gate ne "" && ($pad || [llength [trunk_groups $loads $load_count $load_span_um]] > 1)} {
      foreach group [trunk_groups $loads $load_count $load_span_um] {
        lassign [trunk_centre $group] x y
        set branch [trunk_buffer "clock_trunk_fan[incr ::trunk_count]" BUFx12f_ASAP7_75t_L $x $y $net]
        foreach sink $group {
          set term [lindex $sink 0]
          $term disconnect
          $term connect $branch
        }
        incr branches
      }
    }
    if {$gate ne ""} {
      set count [llength [trunk_loads $net]]
      set master [expr {$count <= 2 ? "ICGx3_ASAP7_75t_L" : $count <= 6 ? "ICGx4_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]
      $gate swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts "clock trunk: $leaves leaf buffers, $pads stage buffers in front of registers beside gates,\
    $branches branch buffers under gates with more than $load_count loads or wider than $load_span_um um\
    or with registers alone at the top ($padded gates)"
}

# Give each spare group's flops a leaf buffer of their own on the nearest tap of their region
# The leaf (BUFx2, clock_trunk_leaf_<group>) stands at the flops' centre behind a delay cell (HB3xp67,
# clock_trunk_stage_<group>), which stands in for the gate and the fan that a top gate's registers pass: about
# 23 ps at FF against a gate and a fan. With the leaf alone on the tap the spare flops were clocked that much
# ahead of their neighbours, and the shift paths out of them took 297 hold buffers at global route (trial T18).
proc trunk_spares {} {
  set block [ord::get_db_block]
  set outline [trunk_outline]
  set root_net [[$block findBTerm clk] getNet]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_tap* [$inst getName]]} continue
    lassign [gate_pin_xy [$inst findITerm Y]] x y
    lappend taps [list [[$inst findITerm Y] getNet] $x $y [trunk_tap_of $outline $x $y]]
  }
  set groups {}
  foreach term [trunk_loads $root_net] {
    set name [[$term getInst] getName]
    if {![string match spare_g* $name]} continue
    dict lappend groups [join [lrange [split $name _] 0 1] _] [list $term {*}[gate_pin_xy $term]]
  }
  dict for {group flops} $groups {
    lassign [trunk_centre $flops] x y
    set region [trunk_tap_of $outline $x $y]
    set best ""
    foreach pass {region any} {
      foreach tap $taps {
        lassign $tap net tx ty tap_region
        if {$pass eq "region" && $tap_region ne $region} continue
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} { utl::error FLW 83 "clock trunk: no tap for the spare group $group" }
    set stage [trunk_buffer "clock_trunk_stage_$group" HB3xp67_ASAP7_75t_L $x $y [lindex $best 1]]
    set leaf [trunk_buffer "clock_trunk_leaf_$group" BUFx2_ASAP7_75t_L $x $y $stage]
    foreach flop $flops {
      set term [lindex $flop 0]
      $term disconnect
      $term connect $leaf
    }
  }
  puts "clock trunk: [dict size $groups] spare groups' flops on leaf buffers of their own"
}

# Register clock pins below a clock load, as sta pins
proc trunk_registers_below {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return {} }
  if {[$master isSequential] && ![trunk_is_gate $inst]} {
    return [list [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]]
  }
  set output [expr {[trunk_is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  set pins {}
  foreach load [trunk_loads [$output getNet]] { lappend pins {*}[trunk_registers_below $load] }
  return $pins
}

# Hang late nests higher up the trunk
# A load on a tap whose registers arrive later than the mean at SS by more than late_ps, or whose port registers
# arrive later than port_ps, moves one stage nearer the root, to a lead buffer on the branch net beside it. Nests
# with three gate levels need this; single gates do not. The latest loads go first, at most column_loads of them
# for a column half and only those within reach_um of its column buffer, since each lead buffer lengthens the
# branch net. Nothing is hung on the branch or spine nets themselves, since they run the width of the block.
proc trunk_balance {{late_ps 20.0} {port_ps 30.0} {column_loads 8} {reach_um 60.0} {lead_reach_um 50.0}} {
  set ports {}
  foreach pin [port_registers] { dict set ports [get_full_name $pin] 1 }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set candidates {}
  set loads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk_tap* [$inst getName]]} continue
    set upper [[$inst findITerm A] getNet]
    set column_inst [[$upper getFirstOutput] getInst]
    lassign [gate_pin_xy [$column_inst findITerm Y]] column_x column_y
    foreach term [trunk_loads [[$inst findITerm Y] getNet]] {
      # Spare flops' leaves stay on their taps
      if {[string match *spare_g* [[$term getInst] getName]]} continue
      set pins [trunk_registers_below $term]
      if {![llength $pins]} continue
      incr loads
      set arrivals [lmap pin $pins { clock_arrival_ps $pin slow }]
      set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      set port_late -1e9
      foreach pin $pins arrival $arrivals {
        if {[dict exists $ports [get_full_name $pin]]} { set port_late [expr {max($port_late, $arrival - $mean)}] }
      }
      lassign [gate_pin_xy $term] x y
      if {abs($x - $column_x) + abs($y - $column_y) > $reach_um} continue
      set score [expr {max($late - $late_ps, $port_late - $port_ps)}]
      if {$score > 0} { lappend candidates [list $score $term $upper] }
    }
  }
  set moved 0
  set on_column {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate score term upper
    if {[dict exists $on_column $upper] && [llength [dict get $on_column $upper]] >= $column_loads} continue
    lassign [gate_pin_xy $term] x y
    dict lappend on_column $upper [list $term $x $y]
    incr moved
  }

  # Hang the late loads on lead buffers beside them
  # A lead buffer stands beside a group of late loads and is driven by the branch net, as the column buffer is,
  # so that the loads keep the column's lead but not the slow edge of its 100 um net (R20: up to 83 ps at TT).
  set leads 0
  dict for {upper sinks} $on_column {
    set column [[$upper getFirstOutput] getInst]
    set branch_net [[$column findITerm A] getNet]
    set branch [[$branch_net getFirstOutput] getInst]
    lassign [gate_pin_xy [$branch findITerm Y]] branch_x branch_y
    foreach group [trunk_groups $sinks 4 20.0] {
      lassign [trunk_centre $group] x y
      # A lead buffer hangs on the branch net, so one whose loads lie more than lead_reach_um from the branch
      # buffer stands on the way to them, lead_reach_um from the branch buffer, and its own net runs the rest: a
      # lead 75 um from its branch buffer saw 64.1 ps at TT on global routes (trial T20), and leaving such loads
      # without a lead left two port registers 50.2 ps after the mean at SS (R22's first run)
      set reach [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
      if {$reach > $lead_reach_um} {
        set x [expr {$branch_x + ($x - $branch_x) * $lead_reach_um / $reach}]
        set y [expr {$branch_y + ($y - $branch_y) * $lead_reach_um / $reach}]
      }
      set lead [trunk_buffer "[string map {column lead} [$column getName]]_[incr leads]" BUFx12f_ASAP7_75t_L \
        $x $y $branch_net]
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $lead
      }
    }
  }
  puts [format "clock trunk: mean arrival %.1f ps at SS, %d of %d tap loads hung on %d lead buffers (%d late)" \
    $mean $moved $loads $leads [llength $candidates]]

  # Remove trunk buffers left without loads
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [trunk_loads $net]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock trunk: $removed trunk buffers left without loads removed"

  # Count the trunk as it stays, by the names that the clock picture reads
  set counts [dict create root 0 riser 0 spine 0 branch 0 column 0 lead 0 tap 0 fan 0 stage 0 leaf 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_trunk_(root|riser|spine|branch|column|lead|tap|fan|stage|leaf)} [$inst getName] -> kind]} {
      dict incr counts $kind
    }
  }
  puts "clock trunk: [join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }] buffers after the balance"
}

# Hang each SRAM's capture gates beside its macro gate
proc trunk_capture_with_macros {macro_gates} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate $macro_gates {
    set prefix [string map {u_macro_gate u_capture_gate} [$gate getName]]
    set net [[$gate findITerm CLK] getNet]
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] != 0 || ![trunk_is_gate $inst]} continue
      set clock [$inst findITerm CLK]
      if {[$clock getNet] eq $net} continue
      $clock disconnect
      $clock connect $net
      incr moved
    }
  }
  puts "clock trunk: $moved SRAM capture gates hung beside their macro gates"
}

# Clock gates above a gate, through any buffers between them
proc trunk_gate_depth {inst} {
  set depth 0
  while {1} {
    set term [expr {[trunk_is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} break
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[trunk_is_gate $inst]} { incr depth }
  }
  return $depth
}

# Report every clock gate: depth, loads, registers below, drive, clock arrival and enable slack
proc trunk_gate_report {file} {
  set lines [list [format "%-64s %-20s %5s %5s %9s %8s %8s %10s" gate cell depth loads registers \
    "SS ps" "FF ps" "ENA slack"]]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![trunk_is_gate $inst]} continue
    # A spare clock gate (flow/spares.py) has its inputs tied and no output net
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set name [$inst getName]
    set clock [sta::find_pin $name/CLK]
    set enable [get_pins $name/ENA]
    set loads [llength [trunk_loads [[$inst findITerm GCLK] getNet]]]
    set registers [llength [trunk_registers_below [$inst findITerm CLK]]]
    set slack [get_property $enable slack_max]
    set depth [trunk_gate_depth $inst]
    lappend rows [list $depth [format "%-64s %-20s %5d %5d %9d %8.1f %8.1f %10.1f" $name \
      [[$inst getMaster] getName] $depth $loads $registers [clock_arrival_ps $clock slow] \
      [clock_arrival_ps $clock fast] $slack]]
  }
  foreach row [lsort -integer -index 0 $rows] { lappend lines [lindex $row 1] }
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  puts "clock trunk: [llength $rows] gates reported in $file"
}

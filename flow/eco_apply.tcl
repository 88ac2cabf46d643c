# Apply the ECO's Vt swaps to the routed database
#
# Run by flow/eco.tcl. This session never starts the global router, whose incremental mode drops the wires
# of the nets on a swapped cell. Each cell in 7_eco_swaps.txt (name, tab, new master) takes its SLVT or RVT twin,
# which has the same outline and pins, so every wire stays as routed, and the fillers are placed again. The final
# database, DEF, netlist and extraction are written and timed.

source flow/backend.tcl
read_db $build_dir/6_final.odb
add_rvt_cells
set block [ord::get_db_block]
set count 0
set stream [open $build_dir/7_eco_swaps.txt]
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 71 "eco: cannot swap $name for $master_name: no such cell or master"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    utl::error FLW 72 "eco: $master_name is not the same width as [[$inst getMaster] getName] at $name"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 73 "eco: swapMaster failed at $name"
  }
  incr count
}
close $stream
puts "eco: $count swaps applied to the routed database"

# Fill again, so that the fillers beside a swapped cell take its threshold implant
# The filler placer matches each gap's implant to its neighbours; left as they were, the LVT fillers beside an RVT
# swap would differ from what step 2's refill gives (R21 refilled after a detailed route that changed nothing).
# Fillers carry no wires, so the routing stays as it is.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
if {$count} {
  remove_fillers
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supply_pins
}

# Write the final views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_logical_verilog $build_dir/final.v

# Extract, then time with each corner's views (as load_corners does, without reading the database again)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
define_corners slow fast
suppress_message STA 1212
suppress_message STA 1140
foreach corner {slow fast} {
  foreach lib [concat [set ${corner}_libs] [set ${corner}_slvt_libs] [set ${corner}_rvt_libs] [list $macro_lib]] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_corner_parasitics $build_dir/final.spef
read_tree_constraints
report_corners 7_eco
report_design_area

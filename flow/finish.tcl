# Fill and final database

source flow/backend.tcl
load_corners 5_2_droute

# Fill every row
# Plain fillers only, since decap cells placed after routing can break spacing to the wires above them.
# LVT and SLVT fillers: the filler placer matches each gap's threshold implant to its neighbours
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose

# Check that no site is left empty
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  utl::error FLW 60 "fill: cells cover [expr {$cell_area / 1e6}] um2 of [expr {$row_area / 1e6}] um2 of rows"
}
puts "fill: every row site is covered"

# Connect the supplies of every cell
global_connect
check_supply_pins

# Write the database, DEF and netlist
# The extraction below drops the router's patches, so these are written first.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_logical_verilog $build_dir/6_final.v

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Time on the extraction
read_corner_parasitics $build_dir/6_final.spef
read_tree_constraints
report_corners 6_final
report_design_area

# ASAP7 views and cell choices

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
# LVT cells for synthesis and placement; SLVT twins of the same footprint for timing repair after the clock tree
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# Liberty, unzipped under the build folder by flow.mk
set lib_dir $build_dir/lib
set slow_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]]
set fast_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_FF_*.lib]]
set slow_slvt_libs [lsort [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_*.lib]]
set fast_slvt_libs [lsort [glob $lib_dir/asap7sc7p5t_*_SLVT_FF_*.lib]]
# RVT twins, read only from the ECO on, where they slow a few short paths for hold without new wires
set rvt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set slow_rvt_libs [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_SS_*.lib]]
set fast_rvt_libs [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_FF_*.lib]]
set slow_seq_lib [lindex [lsearch -all -inline $slow_libs *SEQ*] 0]
set macro_lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# Cells that synthesis and repair must not pick
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the scan stage swaps for SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

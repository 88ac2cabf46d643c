# Hand-off views

source flow/backend.tcl
set view $::env(FLOW_VIEW)
set views $build_dir/views
file mkdir $views

# Write one view a session
# With several corners loaded, a timing model takes the slow clock to output into the fast view, which hides
# hold misses at the top. Each corner and each mode therefore gets a session of its own.
switch $view {
  abstract {
    load_corners final {slow}
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_logical_verilog $views/$top.v
    foreach corner {slow typical fast} {
      file copy -force $build_dir/final.spef $views/${top}_$corner.spef
    }
  }
  slow - typical - fast {
    load_corners final [list $view]
    read_spef $build_dir/final.spef

    # Read the functional constraints without port drivers
    # A driving cell on the clock port would be counted into every arc of the model, about 25 ps.
    rename ::sta::set_drive_cell_cmd ::sta::flow_drive_cell_cmd
    proc ::sta::set_drive_cell_cmd {args} {}
    read_tree_constraints constraints/gladstone_icu_func.sdc
    rename ::sta::set_drive_cell_cmd {}
    rename ::sta::flow_drive_cell_cmd ::sta::set_drive_cell_cmd

    write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib
  }
  func - shift {
    load_corners final {slow}
    read_spef $build_dir/final.spef
    read_tree_constraints constraints/gladstone_icu_$view.sdc
    write_sdc -no_timestamp $views/${top}_$view.sdc
  }
  default {
    utl::error FLW 80 "views: unknown view $view"
  }
}
puts "views: wrote the $view view"

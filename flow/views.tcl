# Hand-off views of nhr: abstract and netlist (VIEW=abstract), or one corner's timing model (VIEW=liberty)

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

set out_dir build/nhr/views
file mkdir $out_dir

switch $::env(VIEW) {
  abstract {
    read_db build/nhr/final/nhr_final.odb
    write_abstract_lef -bloat_occupied_layers $out_dir/nhr.lef

    # Scan-inserted netlist, without fill and taps
    write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/nhr.v
  }

  liberty {
    # One corner a session, because with several loaded the fast model takes
    # the slow corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    foreach lib [concat $liberty($corner) $macro_liberty] {
      read_liberty $lib
    }
    read_db build/nhr/final/nhr_final.odb
    read_spef build/nhr/route/nhr_route.spef
    set ::clock_tree_built 1
    read_sdc $out_dir/views.sdc
    write_timing_model -library_name nhr_$corner -cell_name nhr $out_dir/nhr_$corner.lib
  }

  default {
    error "unknown VIEW $::env(VIEW)"
  }
}

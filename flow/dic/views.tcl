set_thread_count 8
source build/kit/kit.tcl
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# ONE CORNER
# Each session loads one corner only. With several corners loaded, every timing model would get
# the slow clock to output, which hides hold at the next level.
foreach lib [concat $::kit(libs,$corner) $::kit(macro_libs)] {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

set ::clock_tree_built 1
if {$mode eq "model"} {
  # PARASITICS
  # ASAP7 has one set of extraction rules, so the corners differ in their cells only.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views_dir/dic_$corner.spef
  read_spef $views_dir/dic_$corner.spef

  # TIMING MODEL
  # The functional constraints without the port driver, which would otherwise be counted into
  # every arc of the model.
  read_sdc $views_dir/func_undriven.sdc
  write_timing_model -library_name dic_$corner -cell_name dic $views_dir/dic_$corner.lib
} else {
  # CONSTRAINTS OF THE MODE
  # Written from a session on this layout, so that the port delays carry its reference pins.
  read_spef $views_dir/dic_$corner.spef
  read_sdc constraints/$mode.sdc
  write_sdc $views_dir/dic_$mode.sdc
}

# ABSTRACT AND NETLIST
if {$corner eq "SS" && $mode eq "model"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dic.lef
  write_verilog -remove_cells [concat $::kit(tap) $::kit(fill) [string map {75t_L 75t_R} $::kit(fill)]] $views_dir/dic.v
}

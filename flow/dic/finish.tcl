set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/6_3_eco.odb
source flow/dic/setup.tcl

# FILLER CELLS
# Both flavours are given, because each gap takes fill of its neighbours' threshold voltage.
set fillers [concat $::kit(fill) [string map {75t_L 75t_R} $::kit(fill)]]
filler_placement $fillers
check_placement -verbose
global_connect

write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def

# Netlist without physical cells
write_verilog -remove_cells [concat $::kit(tap) $fillers] $pnr_dir/6_final.v

# EXTRACTION
# After the database and the DEF are written, because extraction drops the router's patches.
# ASAP7 has one set of rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef

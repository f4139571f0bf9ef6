set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/3_pdn.odb
source flow/dic/setup.tcl
read_sdc constraints/func.sdc

# The test ports are left free in the flow, so that the nets they hold constant are buffered
# too and the shift paths are timed. The reports hold them as each mode does.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# SCAN FLIP-FLOPS
source flow/scan_swap.tcl
scan_swap scan_en
global_connect

# GLOBAL PLACEMENT
# A density of one half keeps the logic near its pins and leaves room beside the SRAM pins for
# the hold buffers of the tree. One free site beside every cell, kept by every later
# legalisation, so that detailed routing finds pin access on M2 in the dense south band.
global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1
set_placement_padding -global -left 1 -right 1

# PORT BUFFERS AND ELECTRICAL REPAIR
# Nets are held to 40 loads, a limit that the SDC does not set, because the placement estimates
# pass the slew of large nets that the extracted wires fail.
estimate_parasitics -placement
set_max_fanout 40 [current_design]
buffer_ports -inputs -outputs -buffer_cell [lindex $::kit(buffer) 0]
repair_design

# One tie cell per load
repair_tie_fanout -separation 1 [join $::kit(tie_lo) /]
repair_tie_fanout -separation 1 [join $::kit(tie_hi) /]

# DETAILED PLACEMENT
detailed_placement

# SCAN CHAINS
source flow/scan_stitch.tcl
scan_stitch $pnr_dir/scan_chains.txt

# REPAIR AFTER STITCHING
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $pnr_dir/4_place.odb
write_def $pnr_dir/4_place.def

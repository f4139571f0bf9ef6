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
# Cells fill about a fifth of the free rows. A target density of one half keeps the logic near
# its pins and leaves room beside the SRAM pins for the hold buffers that come with the tree.
# Every cell is padded by one site on each side, here and in every later legalisation, because
# the detailed router spent most of its time on M2 pin access where abutting cells filled the
# rows of the south band.
global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1
set_placement_padding -global -left 1 -right 1

# PORT BUFFERS AND ELECTRICAL REPAIR
# The flow holds nets to 40 loads, a limit that the SDC does not set, because the placement
# estimates pass the slew of a net with a hundred loads that the extracted wires fail.
estimate_parasitics -placement
set_max_fanout 40 [current_design]
buffer_ports -inputs -outputs -buffer_cell [lindex $::kit(buffer) 0]
repair_design

# Synthesis shares one tie cell among many loads, so each load gets its own beside it.
repair_tie_fanout -separation 1 [join $::kit(tie_lo) /]
repair_tie_fanout -separation 1 [join $::kit(tie_hi) /]

# DETAILED PLACEMENT
detailed_placement

# SCAN CHAINS
# The chains are stitched in placement order once the cells have legal places.
source flow/scan_stitch.tcl
scan_stitch $pnr_dir/scan_chains.txt

# REPAIR AFTER STITCHING
# Each chain link is a second load on a flip-flop output, often far away, so slew and setup are
# repaired once the chains are in.
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $pnr_dir/4_place.odb
write_def $pnr_dir/4_place.def

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/4_place.odb
source flow/dic/setup.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left on the clock net, the 21 SRAMs get a macro tree of their own that is clocked well ahead
# of the flip-flops. Each SRAM clock pin is taken off the net instead, and a flip-flop stands in
# for it at the pin while the tree is built, so the tree gives the SRAM a register leaf of its
# own place. The SRAM takes that leaf after the tree is built and the stand-in is removed.
set stand_in_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
set stand_ins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock: [$inst getName] has no clock"
  }
  set box [$pin getBBox]
  set stand_in [odb::dbInst_create $block $stand_in_master clock_stand_in_[string map {. _} [$inst getName]]]
  $stand_in setLocation [$box xMin] [$box yMin]
  $stand_in setPlacementStatus PLACED
  $pin disconnect
  [$stand_in findITerm CLK] connect $net
  lappend stand_ins $pin $stand_in
}
if {[llength $stand_ins] != 42} {
  error "clock: expected 21 SRAM clock pins, found [expr {[llength $stand_ins] / 2}]"
}

# CLOCK TREES
# LVT buffers only. The tree runs on M5, as setup.tcl tells the estimate.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Levels are balanced across the clock gates, because the first tree spread the port registers
# over 144 ps at SS and the gated branches are balanced only coarsely without it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets

foreach {pin stand_in} $stand_ins {
  set net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  $pin connect $net
  puts "clock: [[$pin getInst] getName]/clk on [$net getName]"
}

# The SRAM clock pin loads its leaf with about 25 fF, far more than the stand-in did.
repair_clock_nets

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired at the fast corner with a margin for the difference between these estimates and
# the extracted wires. Every SRAM input needs about 50 ps of hold.
repair_timing -setup
repair_timing -hold -hold_margin 15

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $pnr_dir/5_cts.odb

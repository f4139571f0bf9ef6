set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/2_floorplan.odb
source flow/dic/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M9 straps are 1.2 um wide at a 5.6 um pitch, and each is a block pin. With this offset no strap
# edge comes within 0.3 um of a macro edge. A strap that ends over a macro leaves the stacks on
# its supply bars hanging past the bar ends, and pdngen removes them (PDN-0195).
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.6 -pitch 5.6 -offset 1.08

# M8 straps lie midway between two rails, one pair every eight rows, and join the M9 straps
# only. An M8 strap over a rail stops that rail's stacks to M9 (PDN-0178). Here the stacks
# pass 55 nm clear of the straps on both sides.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.135

# A stack of at most two cuts a layer blocks few routing tracks on M3 to M7. Its cuts stand
# 114 nm apart, which meets the V6 and V8 spacing of the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are horizontal M4 bars, joined by stacks to the M9 straps above them.
# The stacks take up to six cuts a layer, because each macro draws its current through the few
# bars under one strap. Each cut adds 116 nm to the width of a stack's pads, and the deck bounds
# that width: M7 pads may be at most 640 nm wide (M7.W.2), and an M5 pad must not be an even
# multiple of the M5 minimum width (M5.W.3). At 116 nm, one to six cuts give M5 pads of 24 to
# 604 nm and M7 pads of 32 to 612 nm, which meets both.
# The grid has no halo. The floorplan keeps the rows clear of the macros, and a halo here would
# block the stacks of the next macro wherever two macros abut.
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28} \
  -orient {R0 MY}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 6 -cut_pitch 0.116

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $pnr_dir/3_pdn.odb

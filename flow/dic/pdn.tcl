set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/2_floorplan.odb
source flow/dic/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M9 offset keeps every strap edge at least 0.3 um from a macro edge. A strap that ends over
# a macro leaves the stacks on its supply bars hanging past the bar ends, and pdngen removes
# them (PDN-0195).
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.6 -pitch 5.6 -offset 1.08

# M8 straps lie midway between two rails and join the M9 straps only, because an M8 strap over
# a rail stops that rail's stacks to M9 (PDN-0178).
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.135

# Rail stacks take at most two cuts a layer, to block few tracks on M3 to M7. The 114 nm cut
# pitch meets the V6 and V8 spacing of the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM M4 supply bars join the M9 straps in stacks of up to six cuts a layer, because each
# macro draws its current through the few bars under one strap. At a 116 nm cut pitch, one to
# six cuts keep M7 pads within 640 nm (M7.W.2) and M5 pads off the even multiples of the M5
# minimum width (M5.W.3).
# No halo, because the floorplan keeps the rows clear of the macros and a halo would block the
# stacks of an abutting macro.
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28} \
  -orient {R0 MY}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 6 -cut_pitch 0.116

# Grid build and check
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $pnr_dir/3_pdn.odb

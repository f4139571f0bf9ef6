yosys -import
source $::env(KIT_TCL)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib [concat $::kit(libs,SS) $::kit(macro_libs)] {
    read_liberty -lib $lib
}
set liberty {}
foreach lib $::kit(libs,SS) {
    lappend liberty -liberty $lib
}
set dont_use {}
foreach cell $::kit(synth_dont_use) {
    lappend dont_use -dont_use $cell
}

# RTL
# The clock gate wrapper is read as a black box and replaced by one kit ICG cell, so that its
# behavioural latch never reaches synthesis.
read_slang --top $top --keep-hierarchy --blackboxed-module dic_clock_gate -j $::env(THREADS) {*}$::env(SYNTH_FILES)
hierarchy -check -top $top
techmap -D ICG_CELL=$::kit(clock_gate) -map flow/synth_map_icg.v
select -assert-none t:dic_clock_gate

# COARSE, PER MODULE
synth -top $top -nofsm -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
tee -q -o $out/synth_stat_modules.txt stat -width

# FINE, FLAT
# No generic ABC pass, since ABC maps the whole gate netlist once below, for delay.
flatten
synth -top $top -nofsm -noabc -run coarse:
delete t:\$scopeinfo

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
# Flip-flops come from the first flavour only. ABC chooses between both flavours per gate.
dfflibmap -liberty $::kit(seq_lib,SS) {*}$dont_use
opt
setundef -zero

# Port driver and a load of about four gate inputs
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

# The script maps for least delay and then recovers area off the critical paths, because
# Yosys's own script, aimed at the period, leaves the fill unit far slower for little area saved.
abc -script {+strash;dc2;dch -f;map -B 0.9;topo;buffer -c;upsize -c;dnsize -c} {*}$liberty {*}$dont_use -constr $out/abc.constr

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::kit(tie_hi) -locell {*}$::kit(tie_lo)
insbuf -buf {*}$::kit(buffer)

# REPORTS
tee -q -o $out/synth_check.txt check
set reported $liberty
foreach lib $::kit(macro_libs) {
    lappend reported -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$reported
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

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

# FAR CLOCK SINKS
# Where a macro lies between the registers of one gated group, the tree builder moves its
# buffers off the macro to one side, and leaves the registers on the other side at the end of a
# long leaf wire. In pass 1, 47 clock pins of the fill unit's slot[3] registers sat 57 um from
# their leaf buffer, with a clock-pin slew of 145 ps at TT against the specification's 60 ps.
# Registers more than 45 um from the cell that drives their clock net are grouped by distance
# (30 um at most from the group's first register), and each group gets a buffer of its own at
# its centre. The normal leaf spread here is under 42 um, so only such split groups are touched.
set dbu [$block getDbUnitsPerMicron]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 45 * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 30 * $dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins [$iterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name clkfar_buf -net_name clkfar_net
    # The command appends a number to the names, so the new net is found at a load.
    set new_net [[lindex $group 0 0] getNet]
    set outputs [lmap iterm [$new_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set buffer [[lindex $outputs 0] getInst]
    if {![string match clkfar_buf* [$buffer getName]]} {
      error "clock: no buffer was put before [[lindex $group 0 0] getName]"
    }
    $new_net setSigType CLOCK
    puts "clock: [$buffer getName] takes $count registers of [$net getName] at $location um"
    incr far_count
  }
}
puts "clock: $far_count buffers for far clock sinks"

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival. The SDC picks its reference
# register when it is read, so the wires are estimated first. Read without them in pass 2, the
# reference sat 55 ps early against the extracted tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# TIMING REPAIR
# Hold is repaired at the fast corner with a margin for the difference between these estimates and
# the extracted wires. Every SRAM input needs about 50 ps of hold.
repair_timing -setup
repair_timing -hold -hold_margin 15

# Clock buffers get two free sites on each side. In pass 1 the router's last violations and one
# of its shorts sat among eleven BTB clock buffers placed side by side at x = 175 um.
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -left 2 -right 2
detailed_placement
check_placement -verbose
global_connect

write_db $pnr_dir/5_cts.odb

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/4_place.odb
source flow/dic/setup.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

set block [ord::get_db_block]

# CLOCK GATE SPLIT
# A gate over hundreds of registers is clocked several buffer levels ahead of them, and its
# enable loses that time. Gates over 48 registers are cloned, one clone for each group of nearby
# registers, and the clones share the gate's clock, enable and test enable. The limit is below 64
# so that the fill slot gates, of 64 registers each, are split too and keep their clock pins
# under the 60 ps slew limit.
set gate_group_size 48
set split_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set count [llength $sinks]
  if {$count <= $gate_group_size} {
    continue
  }

  # K-means groups by place
  set groups [expr {($count + $gate_group_size - 1) / $gate_group_size}]
  set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $sorted [expr {($group * $count + $count / 2) / $groups}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $groups {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance {}
      for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $centres $group] centre_x centre_y
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres [lmap group_members $members {
      if {[llength $group_members] == 0} {
        continue
      }
      list [expr {[tcl::mathop::+ {*}[lmap i $group_members {lindex $points $i 0}]] / [llength $group_members]}] \
           [expr {[tcl::mathop::+ {*}[lmap i $group_members {lindex $points $i 1}]] / [llength $group_members]}]
    }]
    set groups [llength $centres]
  }
  set members [lmap group_members $members {expr {[llength $group_members] ? $group_members : [continue]}}]

  # Clones at group centres
  set group 0
  foreach group_members $members centre $centres {
    if {$group == 0} {
      set clone $inst
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_split$group]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach i $group_members {
        set iterm [lindex $sinks $i]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $clone setLocation {*}[lmap value $centre {expr {int($value)}}]
    $clone setPlacementStatus PLACED
    incr group
  }
  puts "clock: [$inst getName] split into $group gates over $count registers"
  incr split_gates
}
puts "clock: $split_gates clock gates split"
detailed_placement

# SRAM CLOCK PINS
# A flip-flop stands in for each SRAM clock pin while the tree is built, so that the register
# tree reaches the SRAM. Left on the clock net, the SRAMs would get a macro tree of their own,
# clocked well ahead of the flip-flops.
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
# The tree nets keep the default spacing. With the doubled spacing of a tree rule on its trunk
# nets, the detailed router took about twice the CPU time and left markers where those nets meet.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM BUFFERS
# Each SRAM clock pin gets a BUFx8 beside it, fed by a BUFx12f beside the driver one level above
# the stand-in's leaf buffer, and the pair replaces that driver and the leaf buffer. The pin then
# sees a short wire and is as many stages from the root as the registers are. Where that driver
# is a clock gate or the port, the pair hangs on the leaf buffer's input, one stage later. The
# pin loads about 25 fF, which on a shared leaf would make that leaf the latest of the tree and
# put hold buffers on the SRAM write data.
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Net and pin lookups
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer pairs
foreach {pin stand_in} $stand_ins {
  set leaf [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  set leaf_buffer [[net_driver $leaf] getInst]
  set parent [[clock_input $leaf_buffer] getNet]
  set feed_location [$leaf_buffer getLocation]
  set parent_driver [net_driver $parent]
  if {$parent_driver ne "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    set parent [[clock_input [$parent_driver getInst]] getNet]
    set feed_location [[$parent_driver getInst] getLocation]
  }
  set name [string map {. _} [[$pin getInst] getName]]
  set feed [odb::dbInst_create $block $sram_feed_master clkfeed_sram_$name]
  set feed_net [clock_net clknet_feed_sram_$name]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set net [clock_net clknet_sram_$name]
  [$feed findITerm A] connect $parent
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $feed setLocation {*}$feed_location
  $feed setPlacementStatus PLACED
  # Buffer outside the pin's macro edge
  set box [$pin getBBox]
  set outline [[$pin getInst] getBBox]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set buffer_x [expr {[$outline xMin] - [$sram_buffer_master getWidth] - 2 * [$block getDbUnitsPerMicron] / 10}]
  } else {
    set buffer_x [expr {[$outline xMax] + 2 * [$block getDbUnitsPerMicron] / 10}]
  }
  $buffer setLocation $buffer_x [$box yMin]
  $buffer setPlacementStatus PLACED
  set leaf_parent [[clock_input $leaf_buffer] getNet]
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
  if {$leaf_parent ne $parent && [llength [$leaf_parent getITerms]] == 1} {
    odb::dbInst_destroy [[net_driver $leaf_parent] getInst]
    odb::dbNet_destroy $leaf_parent
  }
  puts "clock: [[$pin getInst] getName]/clk on [$net getName] from [$parent getName]"
}

repair_clock_nets

# LEAF BUFFERS
# The small gated trees (the 64 BTB entries among them) get no sink clusters, so a leaf is driven
# from one corner of its registers and its slew can pass the limit. A leaf buffer that drives
# only flip-flops moves to the centre of its registers when that brings the farthest one at
# least 5 um nearer.
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set points {}
      break
    }
    lappend points [[$iterm getInst] getLocation]
  }
  if {[llength $points] == 0} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set leaf_buffer [$driver getInst]
  lassign [$leaf_buffer getLocation] driver_x driver_y
  set reach_driver 0
  set reach_centre 0
  foreach point $points {
    lassign $point x y
    set reach_driver [expr {max($reach_driver, abs($x - $driver_x) + abs($y - $driver_y))}]
    set reach_centre [expr {max($reach_centre, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$reach_driver - $reach_centre >= 5 * $dbu} {
    $leaf_buffer setLocation $centre_x $centre_y
    $leaf_buffer setPlacementStatus PLACED
    incr moved_leaves
    puts [format "clock: %s moves to the centre of its %d registers, farthest %.1f um instead of %.1f um" \
      [$leaf_buffer getName] [llength $points] [expr {$reach_centre / double($dbu)}] [expr {$reach_driver / double($dbu)}]]
  }
}
puts "clock: $moved_leaves leaf buffers moved to their registers"

# FAR CLOCK SINKS
# Where a macro splits a gated group, the tree builder puts its buffers on one side and leaves
# the registers on the other at the end of a long leaf wire, far over the slew limit. Registers
# more than 45 um from their clock driver get a BUFx8 at the centre of each group within 30 um.
# Normal leaves span under 42 um, so only such split groups are touched.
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

# LEAF LATENCY
# The tree builder balances the gated trees only coarsely. Each leaf gets the number of BUFx4
# stages (28 ps each at SS) that brings its registers nearest the mean arrival of all registers
# at SS. Stages go ahead of the highest buffer or gate whose whole branch wants them, and a branch
# with an SRAM buffer takes none, to avoid hold buffers on the SRAM write data. Registers that
# share a net with other branches are split off behind a BUFx8. Up to four rounds are run, since
# the mean rises as the early leaves come up.
# Arrivals are read on a global route, because the placement estimate reads the long branch
# wires of the gated trees much faster at FF, and stages set from it would make those leaves
# the latest of the tree.
# The landing register's leaves aim two stages (56 ps at SS) after the mean. Its data comes from
# the tag compare and way select, whose paths cross the block, while its own paths into the
# output queue and the slot-bank writes have over 400 ps to spare on placement estimates. Its
# hold paths from the fill slot registers have 45 ps at placement, and about 30 ps at FF goes to
# the two stages.
set late_leaves {u_fetch.land_q* 56.0}
source flow/dic/clock_arrivals.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set stage_delay 28.0
set_global_routing_layer_adjustment M2-M7 0.25

# Two free sites on each side of the large clock buffers, because routing violations gather
# where BTB clock buffers abut.
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -left 2 -right 2
detailed_placement
global_route

# Branch stages
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_children {net} {
  set children {}
  if {[$net getSigType] ne "CLOCK"} {
    return $children
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
        && [clock_input $inst] eq $iterm} {
      lappend children $inst
    }
  }
  return $children
}

proc branch_stages {inst} {
  if {[dict exists $::branch $inst]} {
    return [dict get $::branch $inst]
  }
  set net [output_net $inst]
  set stages 1000
  if {$net ne "NULL"} {
    if {[dict exists $::leaf_stages $net]} {
      set stages [dict get $::leaf_stages $net]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set stages 0
      }
    }
    foreach child [clock_children $net] {
      set stages [expr {min($stages, [branch_stages $child])}]
    }
  }
  dict set ::branch $inst $stages
  return $stages
}

proc trim_branch {inst done} {
  set wanted [branch_stages $inst]
  if {$wanted < 1000 && $wanted > $done} {
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    for {} {$done < $wanted} {incr done} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$input getNet] getName]] \
        -load_pins [get_pins [$input getName]] -location $location -buffer_name clktrim_buf -net_name clktrim_net
      [$input getNet] setSigType CLOCK
      incr ::inserted
    }
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return
  }
  set children [clock_children $net]
  if {[dict exists $::leaf_stages $net] && [llength $children] > 0 && [dict get $::leaf_stages $net] > $done} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $::leaf_pins $net] {
      lappend pins [get_pins [$iterm getName]]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    set location [list [expr {$sum_x / $count / double($::dbu)}] [expr {$sum_y / $count / double($::dbu)}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name clktrim_buf -net_name clktrim_net
    [[lindex [dict get $::leaf_pins $net] 0] getNet] setSigType CLOCK
    incr ::inserted
  }
  foreach child $children {
    trim_branch $child $done
  }
}

# Delay stage rounds
set trim_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  report_wns > /dev/null
  lassign [register_clock_pins] flop_pins macro_pins
  set arrivals {}
  set ::leaf_pins {}
  set ::leaf_loads {}
  set sum 0.0
  foreach pin [dict values $flop_pins] {
    set found [clock_rise_arrivals $pin]
    if {![dict exists $found clk slow]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend arrivals [$iterm getNet] [dict get $found clk slow]
    dict lappend ::leaf_pins [$iterm getNet] $iterm
    dict set ::leaf_loads $iterm 1
    set sum [expr {$sum + [dict get $found clk slow]}]
  }
  set mean [expr {$sum / [dict size $::leaf_loads]}]
  set ::leaf_stages {}
  dict for {net times} $arrivals {
    set target $mean
    foreach {pattern offset} $late_leaves {
      set matched 1
      foreach iterm [dict get $::leaf_pins $net] {
        if {![string match $pattern [[$iterm getInst] getName]]} {
          set matched 0
        }
      }
      if {$matched} {
        set target [expr {$mean + $offset}]
      }
    }
    dict set ::leaf_stages $net [expr {round(($target - [tcl::mathop::+ {*}$times] / [llength $times]) / $stage_delay)}]
  }
  set ::branch {}
  set ::inserted 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      trim_branch [$iterm getInst] 0
    }
  }
  puts [format "clock: round %d, register mean %.1f ps at SS, %d delay stages" $round $mean $::inserted]
  incr trim_count $::inserted
  if {$::inserted == 0} {
    break
  }

  # Legalised and routed afresh, not incrementally, because the resizer's own legalisation in an
  # incremental global route can crash (SIGFPE in the placer's macro check).
  detailed_placement
  global_route
}
puts "clock: $trim_count delay stages ahead of early branches"

# INPUT PORTS AND PORT REGISTERS
# Each bare input port gets its buffer before the hold repair. A port register far from the
# register mean moves to another net of its tree, judged on the global-route estimate in a
# window well inside the 58.1 ps limit, so that the routed wires need no move.
source flow/dic/repairs.tcl
estimate_parasitics -global_routing
buffer_bare_ports [bare_input_ports]

# LATE SRAM CLOCKS
# An SRAM whose clock pin arrives over 20 ps after the register mean on this estimate takes its
# feed buffer's input from one buffer level higher, because its read paths into the registers
# lose that skew. The move never crosses a clock gate.
report_wns > /dev/null
lassign [register_clock_pins] flop_pins macro_pins
set sum 0.0
set count 0
foreach pin [dict values $flop_pins] {
  set found [clock_rise_arrivals $pin]
  if {[dict exists $found clk slow]} {
    set sum [expr {$sum + [dict get $found clk slow]}]
    incr count
  }
}
set mean [expr {$sum / $count}]
set advanced 0
foreach pin $macro_pins {
  set found [clock_rise_arrivals $pin]
  if {![dict exists $found clk slow] || [dict get $found clk slow] - $mean <= 20} {
    continue
  }
  set name [string map {. _} [get_full_name [$pin instance]]]
  set feed [$block findInst clkfeed_sram_$name]
  set input [clock_input $feed]
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set higher [[clock_input [$driver getInst]] getNet]
  puts [format "clock: %s arrives %+.1f ps from the register mean, its feed moves from %s to %s" \
    [get_full_name $pin] [expr {[dict get $found clk slow] - $mean}] [[$input getNet] getName] [$higher getName]]
  $input disconnect
  $input connect $higher
  incr advanced
}
if {$advanced > 0} {
  global_route
  estimate_parasitics -global_routing
}

align_port_registers 35 45 40 1

# CONSTRAINTS WITH THE TREE
# The SDC picks the reference register of its port delays when it is read, so it is read again
# on the final tree.
estimate_parasitics -placement
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# TIMING REPAIR
# Hold is repaired again on the global route, so the 5 ps hold margin need only cover most of
# the gap between the placement and the global-route estimates.
repair_design
repair_timing -setup
repair_hold_off_setup_paths 5 100

detailed_placement
check_placement -verbose
global_connect

write_db $pnr_dir/5_cts.odb

set stage_input [expr {[info exists ::env(ECO1_DIR)] ? $::env(ECO1_DIR) : "build/eco1"}]/pnr/7_1_edit.odb
source flow/dic/setup.tcl
source eco/eco1_common.tcl
set block [ord::get_db_block]

# PLACEMENT PROCEDURES
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Every cell that kept its place and size is locked, so that only new and resized cells move.
proc legalise_new {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && [dict exists $before $name]
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach pair $locked {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  return [llength $locked]
}

proc new_cell_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::prefix* [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# FILL OUT OF THE WAY
# Every fill cell is lifted so that the legaliser sees all free sites, and only those that
# overlap a new cell stay out when they are put back.
set fills {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco1: [llength $fills] fill cells lifted"

# LEGALISATION OF THE NEW CELLS
set before [placement_snapshot]
dict for {name place} $before {
  if {[string match $prefix* $name]} {
    dict unset before $name
  }
}
set locked [legalise_new $before]
puts "eco1: new cells legalised, $locked cells locked"

# TIMING ON THE CHANGED NETS
# Nets without a wire are those that the change made or touched, and they get placement
# estimates. Every other net keeps release 1.1's extracted wires, read over the estimates,
# and the SDC follows the SPEF as the flow reads it.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner build/pnr/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts [format "eco1: before repair setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR OF THE CHANGED NETS
# Every cell of release 1.1 and every net that still has its wire is dont_touch, so the resizer
# sizes and buffers only the new cells and the changed nets.
set touched_cells {}
set touched_nets {}
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touched_cells $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched_nets $net
  }
}
set before [placement_snapshot]
repair_design -slew_margin 10 -cap_margin 10

# The new cones' nets read up to 23 ps slower once routed than on placement estimates, so
# setup is repaired to 40 ps. Endpoints of release 1.1 under that margin cannot be mended
# here and are passed over.
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_pin_swap

# The resizer puts no hold buffer ahead of a dont_touch load, so the changed registers are
# released for the hold repair, which only adds buffers.
dict for {register net} [dict get [read_cones $eco_dir/eco1_cones.txt] registers] {
  [find_inst $register] setDoNotTouch 0
}
repair_timing -hold -hold_margin 10
foreach inst $touched_cells {
  $inst setDoNotTouch 0
}
foreach net $touched_nets {
  $net setDoNotTouch 0
}

# Repair buffers and their nets take the prefix
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename ${prefix}repair$buffers
    incr buffers
  }
}
set repair_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![string match $prefix* [$net getName]]
      && [llength [$net getITerms]] > 0} {
    foreach iterm [$net getITerms] {
      if {[string match ${prefix}repair* [[$iterm getInst] getName]]} {
        $net rename ${prefix}repair_net$repair_nets
        incr repair_nets
        break
      }
    }
  }
}
dict for {name place} $before {
  if {[string match $prefix* $name]} {
    dict unset before $name
  }
}
set locked [legalise_new $before]
puts [format "eco1: %d repair buffers, setup WNS %.1f ps, hold WNS %.1f ps" $buffers \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# FILL BACK
set boxes [new_cell_boxes]
set kept 0
set removed {}
foreach fill $fills {
  lassign $fill name master_name x y orient status
  set master [[ord::get_db] findMaster $master_name]
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    if {[$box xMin] < $x_high && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr kept
}
check_placement -verbose
puts "eco1: fill cells removed [llength $removed], kept $kept"
set stream [open $pnr_dir/7_2_fill_removed.txt w]
puts $stream [join $removed "\n"]
close $stream

write_db $pnr_dir/7_2_place.odb

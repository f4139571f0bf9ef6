source build/kit/kit.tcl
source eco/eco1_common.tcl
read_db build/pnr/6_final.odb
set block [ord::get_db_block]
set cones [read_cones $eco_dir/eco1_cones.txt]

# OLD CONES
set dead [dead_cells $cones]
lassign [touched_nets $cones $dead] removed changed
dict for {register net} [dict get $cones registers] {
  [find_iterm [find_inst $register] D] disconnect
}
dict for {name inst} $dead {
  odb::dbInst_destroy $inst
}
dict for {name net} $removed {
  odb::dbNet_destroy $net
}

# NEW CONES
# Boundary nets first, then one net for each net inside the cones.
set nets {}
dict for {name boundary} [dict get $cones boundaries] {
  dict set nets $name [boundary_net $boundary 1 ${prefix}[lindex $boundary 1]_[lindex $boundary 2]]
}
set cells {}
set created 0
dict for {name cell} [dict get $cones cells] {
  lassign $cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: the kit has no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set cells $name $inst
  dict for {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
      incr created
    }
    [find_iterm $inst $pin] connect [dict get $nets $net_name]
  }
}
dict for {register net_name} [dict get $cones registers] {
  if {![dict exists $nets $net_name]} {
    error "eco1: the D net $net_name of $register is neither new nor a boundary"
  }
  [find_iterm [find_inst $register] D] connect [dict get $nets $net_name]
}

# OLD WIRES
# Every net whose pins changed is routed again.
dict for {name net} $changed {
  dict set nets $name $net
}
set unrouted 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco1: [dict size $dead] cells and [dict size $removed] nets removed, [dict size $cells] cells and $created nets\
  added, wires of $unrouted nets removed"

# CENTROID PLACEMENT
# Each new cell goes to the mean of the cells that it connects to, placed ones first. A few
# rounds over all new cells then pull chains of new cells between their ends.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set round 0} {$round < 40} {incr round} {
  set moved 0
  dict for {name inst} $cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $cells [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [cell_centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
    incr moved
  }
  if {$round >= 5 && [dict size $placed] == [dict size $cells]} {
    break
  }
}
if {[dict size $placed] != [dict size $cells]} {
  error "eco1: [expr {[dict size $cells] - [dict size $placed]}] new cells connect to no placed cell"
}

write_db $pnr_dir/7_1_edit.odb

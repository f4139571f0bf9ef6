source build/kit/kit.tcl
source eco/eco1_common.tcl
read_db build/pnr/6_final.odb
set cones [read_cones $eco_dir/eco1_cones.txt]

# OLD CONES
set dead [dead_cells $cones]
lassign [touched_nets $cones $dead] removed changed

# NEW CONES
set added_cells [dict size [dict get $cones cells]]
set added_nets {}
dict for {name cell} [dict get $cones cells] {
  dict for {pin net} [lindex $cell 1] {
    if {[string match $prefix* $net]} {
      dict set added_nets $net 1
    }
  }
}

# COUNTS
# Every changed and every new net is routed again. The router also rips up neighbours where
# the new wires cross them, so the bound allows one neighbour for each routed net.
set masters {}
dict for {name inst} $dead {
  dict incr masters [[$inst getMaster] getName]
}
set report [open $eco_dir/eco1_count.rpt w]
puts $report "registers [dict size [dict get $cones registers]]"
puts $report "cells removed by master:"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "  %-28s %5d" $master [dict get $masters $master]]
}
puts $report "nets changed: [lsort [dict keys $changed]]"
set routed [expr {[dict size $changed] + [dict size $added_nets]}]
set line [format "eco1_count: cells_added %d cells_removed %d nets_added %d nets_removed %d nets_changed %d nets_rerouted_max %d" \
  $added_cells [dict size $dead] [dict size $added_nets] [dict size $removed] [dict size $changed] [expr {2 * $routed}]]
puts $report $line
close $report
puts $line

set stream [open $eco_dir/eco1_removed.txt w]
puts $stream [join [lsort [dict keys $dead]] "\n"]
close $stream

set stage_input [expr {[info exists ::env(ECO1_DIR)] ? $::env(ECO1_DIR) : "build/eco1"}]/pnr/7_2_place.odb
source flow/dic/setup.tcl
source eco/eco1_common.tcl
set block [ord::get_db_block]

# NETS TO ROUTE
# The edit and the repair left every changed and new net without a wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $net
  }
}
puts "eco1: [llength $unrouted] nets to route"

# GLOBAL ROUTE
# An incremental global route in a new session takes only nets whose pins moved while it was
# open, so the nets that lost their wires in the earlier steps would get no guide. The whole
# design is routed globally instead, with release 1.1's adjustment. The detailed router keeps
# the wires that are there and routes the nets without one.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
set guided 0
foreach net $unrouted {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "eco1: $guided of [llength $unrouted] nets have a global route"
if {$guided != [llength $unrouted]} {
  error "eco1: [expr {[llength $unrouted] - $guided}] nets were left without a global route"
}

# DETAILED ROUTE
# The router's settings of release 1.1, on four threads.
detailed_route -droute_end_iter 5 -output_drc $pnr_dir/7_3_route_drc.rpt -verbose 1

puts "eco1: [llength $unrouted] nets routed"

check_antennas -report_file $pnr_dir/7_3_antennas.rpt
write_db $pnr_dir/7_3_route.odb

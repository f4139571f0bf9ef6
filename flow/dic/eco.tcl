set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input $pnr_dir/6_2_route.odb
source flow/dic/setup.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the router's patches (the small shapes that meet minimum area and
# via enclosure) from the database in memory. Pass 1 saved the database after it and met 20,788
# M2 minimum-area and 15,663 V1 enclosure faults at sign-off. So the wires are extracted here
# (ECO_STEP extract) and the ECO session reads the SPEF into an untouched database.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $pnr_dir/6_2_route.spef
  exit
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[7]}]

# EXTRACTED WIRES
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/6_2_route.spef
}

set report $pnr_dir/6_3_eco.rpt
file delete $report
report_corner_slacks $report
report_path_groups $report max
report_path_groups $report min
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# REPAIR
# On unless ECO_REPAIR is 0. In pass 1 the repair itself went well (nine cells resized, two hold
# buffers, 45 nets to route again), but that session had extracted the wires itself, which drops
# the router's patches, and its router met 789,814 violations in the first pass. The wires are
# now extracted in a session of their own. Slew is repaired here too, since the extracted wires
# of pass 1 left 54 pins over the limit at SS that the estimates had not shown.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) != 0}]
if {$repair} {
  # PLACEMENT BEFORE REPAIR
  # Every instance is recorded, so that the wires of each net whose pins were added, resized or
  # moved can be destroyed and routed again.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # REPAIR ON EXTRACTED WIRES
  # The margins are small, because these are the wires that sign-off reads.
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 5

  # Cells that the repair left as they were are locked while the new and resized ones are
  # legalised, so that only those move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $locked] cells kept, [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect

  # DETAILED ROUTE OF THE CHANGES
  # Every pass of the router visits the whole block, about ten minutes here even with a handful
  # of violations left, so the ECO takes passes 0 to 3 at the router's 14 threads and reports
  # what remains.
  if {[dict size $touched] > 0} {
    set_thread_count 14
    detailed_route -droute_end_iter 3 -output_drc $pnr_dir/6_3_eco_drc.rpt -verbose 1
  }
}

write_db $pnr_dir/6_3_eco.odb

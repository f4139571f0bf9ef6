set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# THRESHOLD-VOLTAGE SWAPS AT THE SLOW CORNER (ECO_STEP swap)
# Setup is mended in a session with the slow corner alone, read as sign-off reads it. In pass 2
# the session with both corners read +10.2 ps after its swaps, while sign-off's SS session read
# -22.4 ps (pkt_ready to u_fetch.entry0_q[245]_reg, 38 endpoints). Each round swaps every RVT cell on the data path of each
# setup endpoint with less than 5 ps of slack (the SDC's unit) for its LVT twin, straight in the
# database. An LVT cell has its RVT twin's footprint and pins (the LEFs differ only in the
# implant layer), so no wire changes. The resizer's own swap is not used: it marks the nets for
# the global router, which then drops their detailed wires. On the routed database of pass 1
# one round (in the two-corner session) swapped 73 cells and took setup from -33.1 to +6.9 ps,
# with the DEF's NETS section unchanged.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "swap"} {
  source build/kit/kit.tcl
  define_corners slow
  foreach lib [concat $::kit(libs,SS) $::kit(macro_libs)] {
    read_liberty -corner slow $lib
  }
  read_db $pnr_dir/6_3_eco.odb
  set_dont_use $::kit(dont_use)
  # The SPEF comes before the SDC: the port budgets count from the clock arrival of a reference
  # register that the SDC picks when it is read, and without the wires it picked one 55 ps
  # early in pass 2, so that this session read +10.2 ps where sign-off read -22.4 ps.
  read_spef $pnr_dir/6_3_eco.spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  puts [format "eco: slow corner alone, setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set swapped {}
  for {set round 1} {$round <= 5} {incr round} {
    set twins {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max 5] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match *_75t_R $master]} {
          set twin [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
          if {$twin ne "NULL"} {
            dict set twins [$inst getName] [list $inst $twin]
          }
        }
      }
    }
    if {[dict size $twins] == 0} {
      break
    }
    dict for {name pair} $twins {
      lassign $pair inst twin
      $inst swapMaster $twin
      dict set swapped $name 1
    }
    puts [format "eco: swap round %d, %d cells to LVT, setup WNS %.1f ps" $round [dict size $twins] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  puts [format "eco: %d cells swapped from RVT to LVT, wires unchanged, setup WNS %.1f ps at the slow corner" \
    [dict size $swapped] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  write_db $pnr_dir/6_3_eco.odb
  exit
}

set stage_input [expr {$::env(ECO_STEP) eq "extract_repaired" ? "$pnr_dir/6_3_eco.odb" : "$pnr_dir/6_2_route.odb"}]
source flow/dic/setup.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the router's patches (the small shapes that meet minimum area and
# via enclosure) from the database in memory. Pass 1 saved the database after it and met 20,788
# M2 minimum-area and 15,663 V1 enclosure faults at sign-off. So the wires are extracted here
# (ECO_STEP extract) and the ECO session reads the SPEF into an untouched database.
# The repaired database is extracted the same way (ECO_STEP extract_repaired) for the swaps.
if {$::env(ECO_STEP) in {extract extract_repaired}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef [file rootname $stage_input].spef
  exit
}

# EXTRACTED WIRES
# They are read before the SDC, which picks the reference register of its port budgets.
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/6_2_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[7]}]

set report $pnr_dir/6_3_eco.rpt
file delete $report
report_corner_slacks $report
report_path_groups $report max
report_path_groups $report min
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# REPAIR
# ECO_REPAIR picks the repair:
#   route (the default) first buffers slow clock loads and bare input ports, repairs slew,
#     setup and hold with new and resized cells, and routes the changed nets and those of the
#     router's last violations again in place; the swaps then follow on the wires extracted
#     afresh.
#   swap leaves this session's database as it is, and the swap session that follows
#     (ECO_STEP swap, above) mends setup by threshold-voltage swaps alone. In pass 1 that
#     session had extracted the wires itself, which drops the router's patches, and its router
#     met 789,814 violations in the first pass. With the wires extracted apart, trials on the
#     pass-1 and pass-2 databases met about 1,300 in the first pass and then stopped in the
#     second on DRT-1231 (u_slot_w1_s4.u_ram/rd_out[0] without an access point). That pin lay
#     48 nm above the abutting SRAM below it, which the floorplan no longer allows.
#   0 passes the database through, and no swaps follow.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "route"}]
if {$repair ni {swap route 0}} {
  error "eco: ECO_REPAIR is $repair, not swap, route or 0"
}
set block [ord::get_db_block]
if {$repair eq "route"} {
  # PLACEMENT BEFORE REPAIR
  # Every instance is recorded, so that the wires of each net whose pins were added, resized or
  # moved can be destroyed and routed again.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental

  # SLOW CLOCK WIRES
  # The resizer leaves clock nets alone. The slow loads of each clock net get one buffer at
  # their centre: clock buffers with more than 90 % of the 320 ps slew limit, and flip-flop
  # clock pins over 60 ps at SS (the specification's 60 ps at TT reads about 64 ps at SS). In
  # pass 3 one branch net of the fetch unit's landing clock ran about 120 um to 12 leaf
  # buffers, whose inputs saw 335 to 344 ps, and 23 BTB entry clock pins saw up to 66 ps at TT.
  set slow_loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      set limit [expr {[string match SDF* [$master getName]] ? 60 : 288}]
      if {[get_property [get_pins [$iterm getName]] slew_max] > $limit} {
        dict lappend slow_loads [$net getName] $iterm
      }
    }
  }
  dict for {name iterms} $slow_loads {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [$iterm getName]]
    }
    set count [llength $iterms]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
      -location $location -buffer_name clkslew_buf -net_name clkslew_net
    [[lindex $iterms 0] getNet] setSigType CLOCK
    puts "eco: a buffer at $location um takes $count slow clock loads of $name"
  }

  # PORT BUFFERS
  # Every input port drives buffers (BUF, or HB hold cells) alone. The scan stitch joins each
  # scan_in port straight to the first flip-flop of its chain, and in pass 3 chain 5 got no
  # hold buffer there.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $iterm
      }
    }
    if {[llength $bare] == 0} {
      continue
    }
    lassign [[[lindex $bare 0] getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex $::kit(buffer) 0] -net [get_nets [$net getName]] \
      -load_pins [lmap iterm $bare {get_pins [$iterm getName]}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_buf -net_name port_net
    puts "eco: port [$bterm getName] gets a buffer before [llength $bare] loads"
  }

  # REPAIR ON EXTRACTED WIRES
  # The margins are small, because these are the wires that sign-off reads.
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
  # NETS OF THE ROUTER'S LAST VIOLATIONS
  # They are routed again too, among wires that no longer move. In pass 3 the route left 28
  # violations on nine nets, most of them beside BTB clock gates, three of them shorts to VDD.
  set violations 0
  set report [open $pnr_dir/6_2_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    incr violations
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      # The report escapes brackets as the database does for names that are not buses.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: the router's report names net $name, which the database lacks"
      }
      if {![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  close $report
  puts "eco: $violations violations left by the router"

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
  # of violations left, so the ECO takes passes 0 to 4 at the router's 14 threads and reports
  # what remains.
  if {[dict size $touched] > 0} {
    set_thread_count 14
    detailed_route -droute_end_iter 4 -output_drc $pnr_dir/6_3_eco_drc.rpt -verbose 1
  }
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after the repair (%s) setup WNS %.1f ps, hold WNS %.1f ps" $repair $setup_wns $hold_wns]
write_db $pnr_dir/6_3_eco.odb

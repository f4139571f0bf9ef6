set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# THRESHOLD-VOLTAGE SWAPS (ECO_STEP swap)
# The slow corner is loaded alone, as sign-off reads it, because with both corners loaded the
# slow paths read too well. RVT cells on paths under 5 ps of slack are swapped for their LVT
# twins in the database, which keeps every wire, since the twins share footprint and pins. The
# resizer's swap is not used, because the global router then drops the detailed wires of the
# nets it marks.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "swap"} {
  source build/kit/kit.tcl
  define_corners slow
  foreach lib [concat $::kit(libs,SS) $::kit(macro_libs)] {
    read_liberty -corner slow $lib
  }
  read_db $pnr_dir/6_3_eco.odb
  set_dont_use $::kit(dont_use)
  # SPEF before SDC, because the SDC picks the reference register of its port budgets when it
  # is read, and without the wires it picks another one.
  read_spef $pnr_dir/6_3_eco.spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  puts [format "eco: slow corner alone, setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set swapped {}

  # Swap rounds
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

# ECO_ROUND 2 repeats the routed repair on the repaired database and its fresh extraction, for
# what the first round's new wires left: a slew, load or hold miss read only once they are routed.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set repaired [expr {$::env(ECO_STEP) in {extract_repaired reroute} || $round > 1}]
set stage_input [expr {$repaired ? "$pnr_dir/6_3_eco.odb" : "$pnr_dir/6_2_route.odb"}]
source flow/dic/setup.tcl
source flow/dic/clock_arrivals.tcl
source flow/dic/repairs.tcl

# EXTRACTION (ECO_STEP extract and extract_repaired)
# Extraction runs in a session of its own, because extract_parasitics drops the router's patches
# (minimum area and via enclosure) from the database in memory, and a database saved after it
# fails DRC.
if {$::env(ECO_STEP) in {extract extract_repaired}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef [file rootname $stage_input].spef
  exit
}

# ECO PROCEDURES
# Placement snapshot
proc placement_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Legalisation of changed cells
proc legalise_changes {before blockages} {
  set block [ord::get_db_block]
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
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [llength $locked] cells kept in place"
  return $touched
}

# SLEW LEFT BY THE RESIZER
# The resizer buffers no net whose driver is a scan flip-flop, so such a net with a long branch
# stays over the slew limit. Each net with a pin still over the limit after repair_design takes a
# buffer beside its driver, which drives every load farther than 10 um from it, or every load
# if none is that far.
proc buffer_slew_violations {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_slew_[pid].txt]
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        error "eco: the slew report names $name, which is no pin"
      }
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco: net $name is over the slew limit and has no driving cell"
    }
    lassign [[$driver getInst] getLocation] x y
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 10 * $dbu} {
        lappend far [get_pins [$iterm getName]]
      } else {
        lappend near [get_pins [$iterm getName]]
      }
    }
    set loads [expr {[llength $far] > 0 ? $far : $near}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_slew_buf \
      -net_name eco_slew_net
    puts [format "eco: net %s over the slew limit, a buffer beside its driver %s takes %d of its %d loads" \
      $name [[$driver getInst] getName] [llength $loads] [expr {[llength $near] + [llength $far]}]]
  }
  return [dict size $nets]
}

# Router violations from the DRC report
proc router_violations {file} {
  set block [ord::get_db_block]
  set violations {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        # The report escapes brackets as the database does for names that are not buses.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "eco: the router's report names net $name, which the database lacks"
        }
        lappend nets $net
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer]} {
      lappend violations [list $type $nets [list $x1 $y1 $x2 $y2] $layer]
    }
  }
  close $report
  return $violations
}

# CELLS BESIDE SUPPLY VIA STACKS
# A rail's via stacks block about two M3 tracks, and a pin under one can leave the router no clean
# way out. For each violation between a supply and a signal net, the signal net's cells within two
# rows of the rail move clear of the stack, and a placement blockage keeps them from moving back.
proc clear_supply_stacks {violations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set blockages {}
  foreach violation $violations {
    lassign $violation type nets box layer
    set supply {}
    set signal {}
    foreach net $nets {
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supply $net
      } else {
        lappend signal $net
      }
    }
    if {[llength $supply] != 1 || [llength $signal] != 1} {
      continue
    }
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    # Stack extent at the marker
    set low $x1
    set high $x2
    foreach swire [[lindex $supply 0] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] <= $x && [$shape xMax] >= $x && [$shape yMin] <= $y
            && [$shape yMax] >= $y && [$shape xMax] - [$shape xMin] < $dbu} {
          set low [expr {min($low, [$shape xMin])}]
          set high [expr {max($high, [$shape xMax])}]
        }
      }
    }
    lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
    set rail [expr {$row_y + round(double($y - $row_y) / $row_height) * $row_height}]
    set clear [expr {round(0.3 * $dbu)}]
    set bottom [expr {$rail - 2 * $row_height}]
    set top [expr {$rail + 2 * $row_height}]
    set blockage [odb::dbBlockage_create $block [expr {$low - $clear}] $bottom [expr {$high + $clear}] $top]
    lappend blockages $blockage
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach iterm [[lindex $signal 0] getITerms] {
      set inst [$iterm getInst]
      set bbox [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}
          || [$bbox yMax] <= $bottom || [$bbox yMin] >= $top
          || [$bbox xMax] <= $low - $clear || [$bbox xMin] >= $high + $clear} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set left [expr {$ix - ([$bbox xMax] - ($low - $clear))}]
      set right [expr {$ix + (($high + $clear) - [$bbox xMin])}]
      set left [expr {$left - ($left - $row_x) % $site}]
      set right [expr {$right + ($site - ($right - $row_x) % $site) % $site}]
      set to [expr {$ix - $left <= $right - $ix ? $left : $right}]
      $inst setLocation $to $iy
      puts [format "eco: %s moved from %.3f to %.3f um, clear of the %s stack at %.3f %.3f um (%s short with %s)" \
        [$inst getName] [expr {$ix / double($dbu)}] [expr {$to / double($dbu)}] [[lindex $supply 0] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer [[lindex $signal 0] getName]]
    }
  }
  return $blockages
}

# Reroute of the touched nets
proc route_again {touched drc_report} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
  if {[dict size $touched] > 0} {
    set_thread_count 14
    detailed_route -droute_end_iter 4 -output_drc $drc_report -verbose 1
  }
}

# REROUTE (ECO_STEP reroute)
# ECO_DRC_IN names the router report of the routed repair, and ECO_DRC_OUT the report of this
# route.
if {$::env(ECO_STEP) eq "reroute"} {
  set violations [router_violations $::env(ECO_DRC_IN)]
  puts "eco: [llength $violations] violations left by the routed repair"
  set before [placement_snapshot]
  global_route -start_incremental
  set blockages [clear_supply_stacks $violations]
  set touched [legalise_changes $before $blockages]
  foreach violation $violations {
    foreach net [lindex $violation 1] {
      if {[$net isSpecial]} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  route_again $touched $::env(ECO_DRC_OUT)
  write_db $pnr_dir/6_3_eco.odb
  exit
}

# EXTRACTED WIRES BEFORE THE SDC
set spef [expr {$round > 1 ? "$pnr_dir/6_3_eco.spef" : "$pnr_dir/6_2_route.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[7]}]

# Routed timing reports
set report [expr {$round > 1 ? "$pnr_dir/6_3_eco$round.rpt" : "$pnr_dir/6_3_eco.rpt"}]
file delete $report
report_corner_slacks $report
report_path_groups $report max
report_path_groups $report min
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: round %d, routed setup WNS %.1f ps, hold WNS %.1f ps" $round $setup_wns $hold_wns]

# REPAIR
# ECO_REPAIR is route (the default, a routed repair and then the swaps), swap (the swaps alone)
# or 0 (no repair and no swaps).
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "route"}]
if {$repair ni {swap route 0}} {
  error "eco: ECO_REPAIR is $repair, not swap, route or 0"
}
set block [ord::get_db_block]

# Need for a routed repair
# The router's next run goes over every net again and takes as long as its first pass, so
# the routed repair runs only for what the swaps cannot mend.
set needs {}
if {$repair eq "route"} {
  set violations [router_violations $::env(ECO_DRC_IN)]
  set late_registers [align_port_registers 40 50 45 0]
  set slow_loads [slow_clock_loads]
  set bare_ports [bare_input_ports]
  foreach {count what} [list [llength $violations] "router violations" \
                          [expr {$hold_wns < 0}] "hold miss" \
                          [dict size $late_registers] "port registers off the mean" \
                          [dict size $slow_loads] "clock nets with slow loads" \
                          [dict size $bare_ports] "bare input ports" \
                          [sta::max_slew_violation_count] "slew violations" \
                          [sta::max_capacitance_violation_count] "load violations"] {
    if {$count > 0} {
      lappend needs "$count $what"
    }
  }
  puts "eco: routed repair for [expr {[llength $needs] ? [join $needs {, }] : {nothing}}]"
}

if {[llength $needs] > 0} {
  # PLACEMENT BEFORE REPAIR
  set before [placement_snapshot]
  global_route -start_incremental

  # Port registers first, while every wire is still extracted. The window of 40 ps late and
  # 50 ps early is inside the limit of 58.1 ps.
  set clock_moves [align_port_registers 40 50 45 1]

  # Slow clock loads and bare ports
  buffer_slow_clock_loads $slow_loads
  buffer_bare_ports $bare_ports

  # REPAIR ON EXTRACTED WIRES
  repair_design -slew_margin 5
  buffer_slew_violations
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 5

  # Stack clearance and legalisation
  set touched [legalise_changes $before [clear_supply_stacks $violations]]
  set touched [dict merge $touched $clock_moves]

  # ROUTE AGAIN
  foreach violation $violations {
    foreach net [lindex $violation 1] {
      if {![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [llength $violations] violations left by the router"
  route_again $touched $::env(ECO_DRC_OUT)
}

# Timing after repair
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: round %d, after the repair (%s) setup WNS %.1f ps, hold WNS %.1f ps" $round $repair $setup_wns \
  $hold_wns]
if {$round == 1 || [llength $needs] > 0} {
  write_db $pnr_dir/6_3_eco.odb
}

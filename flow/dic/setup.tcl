set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source build/kit/kit.tcl

# CORNERS
# The SRAM views are typical only, so both corners read the same macro Liberty. Their derate of
# 10 %, against 5 % for everything else, is set in the SDC.
define_corners slow fast
foreach lib [concat $::kit(libs,SS) $::kit(macro_libs)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::kit(libs,FF) $::kit(macro_libs)] {
  read_liberty -corner fast $lib
}

# DESIGN
if {[string match *.odb $stage_input]} {
  read_db $stage_input
} else {
  read_lef $::kit(tech_lef)
  foreach lef [concat $::kit(cell_lefs) $::kit(macro_lefs)] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design dic
}

# Flip-flops without a scan twin stay out of repair.
set_dont_use $::kit(dont_use)

# LAYER PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the IR analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire estimate is far above M5, where the tree runs.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Only on a database, because the layers need the floorplan's tracks.
if {[string match *.odb $stage_input]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# PATH GROUPS
proc report_path_groups {report {type max}} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay $type -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set key {}
    foreach name [list $start $end] {
      regsub {/(CLK|clk)$} $name {} name
      regsub -all {\\?\[[0-9]+\\?\]} $name {} name
      regsub {_reg(/|$)} $name {\1} name
      lappend key $name
    }
    set slack [expr {[sta::time_sta_ui [$path_end slack]]}]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] worst count
      dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set groups $key [list $slack 1]
    }
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $value $key]
  }
  set file [open $report a]
  puts $file [format "%-8s %9s %6s  %s" $type "slack" "count" "start -> end"]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row worst count start end
    puts $file [format "%-8s %9.1f %6d  %s -> %s" $type $worst $count $start $end]
  }
  close $file
}

# SLACK BY CORNER
# A path end lives only until the next path search, so each slack is read at once.
proc report_corner_slacks {report} {
  set file [open $report a]
  foreach corner {slow fast} {
    foreach type {max min} {
      set worst [sta::time_sta_ui [[lindex [find_timing_paths -scenes $corner -path_delay $type \
        -group_path_count 1 -sort_by_slack] 0] slack]]
      set total 0.0
      set count 0
      foreach path_end [find_timing_paths -scenes $corner -path_delay $type -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
        incr count
      }
      puts $file [format "slack %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $corner \
        [expr {$type eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
  close $file
}

# HOLD REPAIR OFF SETUP PATHS
# The resizer puts a hold cell at the first driver of a short path and judges the setup cost by
# the best of its loads, so a register output that also feeds a critical path can take a large
# delay cell ahead of it. Nets on the worst setup path of every endpoint under the setup limit
# are dont_touch for a first hold repair, so that the cells go further down the short paths.
proc repair_hold_off_setup_paths {hold_margin setup_limit} {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_limit -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  puts "hold: [dict size $nets] nets on setup paths under [format %.0f $setup_limit] ps kept out of the hold repair"
  if {[dict size $nets] > 0} {
    set kept [get_nets [dict keys $nets]]
    set_dont_touch $kept
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch $kept
  }

  # Second hold repair, nets free
  repair_timing -hold -hold_margin $hold_margin
}

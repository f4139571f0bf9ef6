set stage_input $::env(CLOCK_DB)
source flow/dic/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set clocks {clk hclk}
set corners {slow fast}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL check_clocks: $message"
}

# TREE PRESENCE
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]]} {
      fail "$clock drives [[$load getInst] getName] without a clock tree"
      break
    }
  }
}

# CLOCK ARRIVALS
source flow/dic/clock_arrivals.tcl

proc collect {name pins} {
  foreach pin $pins {
    set found [clock_rise_arrivals $pin]
    if {[dict exists $found ideal]} {
      fail "[get_full_name $pin] has an ideal clock"
      dict unset found ideal
    }
    dict for {clock corners} $found {
      dict for {corner time} $corners {
        dict lappend ::groups($name) [list $clock $corner] $time
      }
    }
  }
}

report_wns > /dev/null

# REGISTERS
lassign [register_clock_pins] flop_pins macro_pins
array set groups {registers {} port_registers {} sram_pins {}}
collect registers [dict values $flop_pins]

# PORT REGISTERS
collect port_registers [lmap name [port_register_names $flop_pins] {dict get $flop_pins $name}]

# SRAM CLOCK PINS
collect sram_pins $macro_pins

# REPORT
set labels {registers "registers" port_registers "port registers" sram_pins "SRAM clock pins"}
puts "check_clocks: $::env(CLOCK_DB), $parasitics, rising edge midway between early and late, ps"
puts [format "%-5s %-5s %-16s %6s %8s %8s %8s %8s %13s" clock corner group count min mean max skew "off the mean"]
foreach clock $clocks {
  foreach corner $corners {
    set key [list $clock $corner]
    if {![dict exists $groups(registers) $key]} {
      fail "no register arrivals for $clock at $corner"
      continue
    }
    set reference [dict get $groups(registers) $key]
    set mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
    foreach {group label} $labels {
      if {![dict exists $groups($group) $key]} {
        if {$group eq "sram_pins" && $clock ne "clk"} {
          continue
        }
        fail "no $label for $clock at $corner"
        continue
      }
      set times [dict get $groups($group) $key]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set off [expr {max($high - $mean, $mean - $low)}]
      puts [format "%-5s %-5s %-16s %6d %8.1f %8.1f %8.1f %8.1f %13.1f" $clock $corner $label [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] $off]
    }
    if {[dict exists $groups(sram_pins) $key] && [llength [dict get $groups(sram_pins) $key]] != 21} {
      fail "[llength [dict get $groups(sram_pins) $key]] of 21 SRAM clock pins have a $clock arrival at $corner"
    }
  }
}

# RST_N PULSE BUDGET
# func.sdc bounds the two data paths of the four-cycle rst_n rule to 400 and 500 ps without clock
# latency, which leaves this much of a core period for the clock arrivals that the bounds leave out.
set allowance [expr {[info exists ::env(CLOCK_RESET_ALLOWANCE)] ? $::env(CLOCK_RESET_ALLOWANCE) : 262.57}]

proc clock_rise_range {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set range {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        set edge [expr {[[sta::find_clock $clock] time rise]}]
        dict lappend range $corner [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
      }
    }
    $paths finish
  }
  return $range
}

proc spread {late early corner} {
  set late_times [dict get [clock_rise_range $late] $corner]
  set early_times [dict get [clock_rise_range $early] $corner]
  return [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$early_times]}]
}

foreach corner $corners {
  if {[catch {
    set core [spread u_csr_sync.core_ready_launch_reg/CLK u_core_reset_sync.first_stage_reg/CLK $corner]
    set fabric [spread u_csr_sync.u_rst_n_sync.first_stage_reg/CLK u_csr_sync.u_core_ready_sync.first_stage_reg/CLK $corner]
  } message]} {
    fail "rst_n budget at $corner: no clock arrival ($message)"
    continue
  }
  set total [expr {$core + $fabric}]
  puts [format "check_clocks: rst_n budget at %s: clk %.1f + hclk %.1f = %.1f ps of %.2f" $corner $core $fabric $total $allowance]
  if {$total >= $allowance} {
    fail [format "rst_n budget at %s: clock arrivals take %.1f ps, allowed %.2f" $corner $total $allowance]
  }
}

if {[llength $failures]} {
  exit 1
}
puts "PASS check_clocks: clk and hclk at slow and fast"

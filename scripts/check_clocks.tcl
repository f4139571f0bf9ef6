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

if {[llength $failures]} {
  exit 1
}
puts "PASS check_clocks: clk and hclk at slow and fast"

# Rising-edge arrival at a clock pin, midway between early and late, in ps, by clock and
# corner, with the key "ideal" if an ideal clock reaches the pin. Timing must be up to date
# (report_wns updates it).
proc clock_rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set ideal 0
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        if {[regexp {\(clock ideal\)} [$path tag]]} {
          set ideal 1
        }
        continue
      }
      set edge [expr {[[sta::find_clock $clock] time rise]}]
      dict lappend times [list $clock $corner] [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    dict set found {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  if {$ideal} {
    dict set found ideal 1
  }
  return $found
}

# Flip-flop and SRAM clock pins
proc register_clock_pins {} {
  set flops {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] in $::kit(macros)} {
      lappend macros $pin
    } else {
      dict set flops [get_full_name [$pin instance]] $pin
    }
  }
  return [list $flops $macros]
}

# PORT REGISTERS
# Resets and test controls are skipped, because the resets reach only synchronisers and the
# mode holds the test controls.
proc port_register_names {flop_pins} {
  set skip {clk hclk rst_n hresetn scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set names {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[get_property $path_end endpoint] instance]]
    if {[dict exists $flop_pins $name]} {
      dict set names $name 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[get_property $path_end startpoint] instance]]
    if {[dict exists $flop_pins $name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

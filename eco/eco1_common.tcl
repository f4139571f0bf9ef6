set eco_dir [expr {[info exists ::env(ECO1_DIR)] ? $::env(ECO1_DIR) : "build/eco1"}]
set pnr_dir $eco_dir/pnr
set prefix eco1_

# CONE DESCRIPTION
# Lines of the cone file: boundary NET KIND OWNER [PIN], cell NAME MASTER PIN=NET ..., and
# register NAME D NET. NET is a net of the new netlist, or a new net under the prefix.
proc read_cones {file} {
  set cones [dict create boundaries {} cells {} registers {}]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      boundary {
        dict set cones boundaries [lindex $words 1] [lrange $words 2 end]
      }
      cell {
        set pins {}
        foreach pair [lrange $words 3 end] {
          set split [string first = $pair]
          dict set pins [string range $pair 0 [expr {$split - 1}]] [string range $pair [expr {$split + 1}] end]
        }
        dict set cones cells [lindex $words 1] [list [lindex $words 2] $pins]
      }
      register {
        dict set cones registers [lindex $words 1] [lindex $words 3]
      }
      "" {}
      default {
        error "eco1: unparsed line of $file: $line"
      }
    }
  }
  close $stream
  if {[dict size [dict get $cones registers]] == 0} {
    error "eco1: $file names no register"
  }
  return $cones
}

# Names of the netlist escape brackets in the database unless they are bus bits.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco1: the database has no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# BOUNDARY NETS
# A register output, a macro output or an input port, found by its driver. An unconnected
# register output gets a new net, named NEW_NET, only when create is set.
proc boundary_net {boundary {create 0} {new_net ""}} {
  set block [ord::get_db_block]
  lassign $boundary kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco1: the database has no connected port $owner"
    }
    return [$bterm getNet]
  }
  if {$kind ni {register macro}} {
    error "eco1: boundary kind $kind is not register, macro or port"
  }
  set iterm [find_iterm [find_inst $owner] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" && $create} {
    set net [odb::dbNet_create $block $new_net]
    $iterm connect $net
  }
  return $net
}

# CLOCK TREE CELLS
# Every buffer, inverter and gate reached from a clock port through clock pins.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach port {clk hclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}

# DEAD GATES
# Gates whose every load is a released D pin or another dead gate, found back from the D pins.
# Flip-flops, macros, clock tree cells, physical cells and gates that drive a port stay.
proc dead_cells {cones} {
  set block [ord::get_db_block]
  set clock_cells [clock_tree_cells]
  set dead_loads {}
  set nets {}
  dict for {register net} [dict get $cones registers] {
    set iterm [find_iterm [find_inst $register] D]
    dict set dead_loads [$iterm getId] 1
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set dead {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $dead [$inst getName]] || [dict exists $clock_cells [$inst getName]]
        || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
        || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        set live 1
      }
      foreach load [[$output getNet] getITerms] {
        if {$load ne $output && ![dict exists $dead_loads [$load getId]]} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    dict set dead [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        dict set dead_loads [$input getId] 1
        lappend nets [$input getNet]
      }
    }
  }
  return $dead
}

# Nets of the database that the change touches: the D nets, the nets of the dead gates and
# the boundary nets. Each is marked removed (no pin left) or changed.
proc touched_nets {cones dead} {
  set touched {}
  dict for {register net} [dict get $cones registers] {
    set old [[find_iterm [find_inst $register] D] getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
    }
  }
  dict for {name inst} $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name boundary} [dict get $cones boundaries] {
    set net [boundary_net $boundary]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  set released {}
  dict for {register net} [dict get $cones registers] {
    dict set released [[find_iterm [find_inst $register] D] getId] 1
  }
  set removed {}
  set changed {}
  dict for {name net} $touched {
    set left [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![dict exists $dead [[$iterm getInst] getName]] && ![dict exists $released [$iterm getId]]} {
        incr left
      }
    }
    if {$left == 0} {
      dict set removed $name $net
    } else {
      dict set changed $name $net
    }
  }
  return [list $removed $changed]
}

# FILL CELLS
set fill_masters [concat $::kit(fill) [string map {75t_L 75t_R} $::kit(fill)]]

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

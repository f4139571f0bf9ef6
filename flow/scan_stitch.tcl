proc scan_stitch {{chain_file build/pnr/scan_chains.txt}} {
    set block [ord::get_db_block]
    set core_chains 7

    # FLIP-FLOPS BY CLOCK PORT
    set flops [dict create clk {} hclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $flops $root]} {
            error "scan_stitch: [$inst getName] is clocked from $root"
        }
        dict lappend flops $root $inst
    }

    # REGIONS
    # Seven core stripes, one hclk chain
    set core [lsort -command scan_by_x [dict get $flops clk]]
    set total [llength $core]
    set chains {}
    for {set c 0} {$c < $core_chains} {incr c} {
        set first [expr {$c * $total / $core_chains}]
        set last [expr {($c + 1) * $total / $core_chains - 1}]
        lappend chains [scan_order [lrange $core $first $last]]
    }
    lappend chains [scan_order [dict get $flops hclk]]

    # CHAIN ENDS
    # A chain must not end on a synchroniser's first stage, or scan_out becomes a second load on
    # it. The nearest other flop is moved to the end instead.
    set ordered {}
    foreach chain $chains {
        set last [expr {[llength $chain] - 1}]
        set index $last
        while {$index >= 0 && [string match *first_stage* [[lindex $chain $index] getName]]} {
            incr index -1
        }
        if {$index < 0} {
            error "scan_stitch: a chain holds only synchroniser first stages"
        }
        if {$index != $last} {
            set moved [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            lappend chain $moved
        }
        lappend ordered $chain
    }
    set chains $ordered

    # STITCH
    set chain_index 0
    foreach chain $chains {
        set port [$block findBTerm "scan_in\[$chain_index\]"]
        if {$port eq "NULL"} {
            error "scan_stitch: no port scan_in\[$chain_index\]"
        }
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $port connect $previous
        }
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL ties scan_out low, so the tie's load (the port buffer, or the port itself)
        # moves onto the last flop and the tie is removed once nothing else uses it.
        set port [$block findBTerm "scan_out\[$chain_index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan_stitch: no driven port scan_out\[$chain_index\]"
        }
        set load $port
        set net [$port getNet]
        while 1 {
            set driver [scan_driver $net]
            if {$driver eq "NULL"} {
                error "scan_stitch: [$net getName] has no driver"
            }
            set master [[$driver getInst] getMaster]
            if {[string match TIE* [$master getName]]} {
                break
            }
            set inputs [scan_signal_inputs [$driver getInst]]
            if {[llength $inputs] != 1} {
                error "scan_stitch: scan_out\[$chain_index\] is driven by [$master getName], not a tie"
            }
            set load [lindex $inputs 0]
            set net [$load getNet]
        }
        $load disconnect
        $load connect $previous
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
        incr chain_index
    }

    # CHECK
    set seen [dict create]
    set chain_index 0
    foreach chain $chains root [concat [lrepeat $core_chains clk] hclk] {
        set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        foreach inst $chain {
            if {[[$inst findITerm SI] getNet] ne $net} {
                error "scan_stitch: [$inst getName]/SI is not on [$net getName]"
            }
            if {[scan_clock_root [[$inst findITerm CLK] getNet]] ne $root} {
                error "scan_stitch: [$inst getName] in chain $chain_index is not on $root"
            }
            dict incr seen [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        set end [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
        while {$end ne $net} {
            set inputs [scan_signal_inputs [[scan_driver $end] getInst]]
            if {[llength $inputs] != 1} {
                error "scan_stitch: scan_out\[$chain_index\] is not driven by the chain's last flop"
            }
            set end [[lindex $inputs 0] getNet]
        }
        incr chain_index
    }
    set flop_count [expr {[llength [dict get $flops clk]] + [llength [dict get $flops hclk]]}]
    dict for {name count} $seen {
        if {$count != 1} {
            error "scan_stitch: $name is in $count chains"
        }
    }
    if {[dict size $seen] != $flop_count} {
        error "scan_stitch: [dict size $seen] of $flop_count scan flops are in a chain"
    }

    # CHAIN FILE
    file mkdir [file dirname $chain_file]
    set stream [open $chain_file w]
    puts $stream "# Generated by flow/scan_stitch.tcl: chain, position from scan_in, instance"
    set chain_index 0
    foreach chain $chains {
        set position 0
        foreach inst $chain {
            puts $stream "$chain_index $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
        incr chain_index
    }
    close $stream

    # SUMMARY
    set chain_index 0
    foreach chain $chains {
        set length 0
        set previous ""
        foreach inst $chain {
            set location [$inst getLocation]
            if {$previous ne ""} {
                set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0])
                                  + abs([lindex $location 1] - [lindex $previous 1])}]
            }
            set previous $location
        }
        set microns [expr {$length / double([$block getDbUnitsPerMicron])}]
        puts [format "scan_stitch: chain %d has %d flops on %s, %.0f um from flop to flop" \
            $chain_index [llength $chain] [expr {$chain_index < $core_chains ? "clk" : "hclk"}] $microns]
        incr chain_index
    }
    puts "scan_stitch: $flop_count scan flops in [llength $chains] chains, order in $chain_file"
    return $flop_count
}

# Clock port behind a clock net
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "an undriven net"
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return "the undriven net [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [scan_signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "a path deeper than 64 cells"
}

# Driver, inputs and x order
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc scan_by_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# Down the west half in bands and back up the east half, so that the chain starts and ends at
# the top, beside the scan ports. Bands of height sqrt(3 H W / n) balance the runs across each
# band against the steps inside it.
proc scan_order {insts} {
    set count [llength $insts]
    if {$count == 0} {
        error "scan_stitch: a chain has no flops"
    }
    set sorted [lsort -command scan_by_x $insts]
    set middle [expr {$count / 2}]
    set order [scan_bands [lrange $sorted 0 [expr {$middle - 1}]] down]
    return [concat $order [scan_bands [lrange $sorted $middle end] up]]
}

proc scan_bands {insts direction} {
    if {[llength $insts] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, $top - $bottom)}]
    set band [expr {max(1.0, sqrt(3.0 * $height * $width / [llength $insts]))}]

    set keyed {}
    foreach inst $insts x $xs y $ys {
        if {$direction eq "down"} {
            set row [expr {int(($top - $y) / $band)}]
        } else {
            set row [expr {int(($y - $bottom) / $band)}]
        }
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    # lsort is stable, so the second sort keeps the order along each band
    set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $order {lindex $item 2}]
}

# Stitch check on scan_out[0]
proc scan_stitched {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[0\]"] getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return 1
        }
        set inputs [scan_signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

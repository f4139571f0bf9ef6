proc scan_swap {{enable scan_en}} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set port [$block findBTerm $enable]
    if {$port eq "NULL"} {
        error "scan_swap: no port $enable"
    }
    set enable_net [$port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable]
        $port connect $enable_net
    }

    # FLIP-FLOPS AND THEIR TWINS
    set swaps {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF} $master]} {
            continue
        }
        if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_([RL])$} $master -> edge size flavour]} {
            error "scan_swap: [$inst getName] is a $master, which has no scan twin"
        }
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan_swap: no scan twin for $master"
        }
        lappend swaps [$inst getName] $twin
    }

    # SWAP
    foreach {name twin} $swaps {
        set inst [$block findInst $name]
        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" && $pin eq "QN"} {
                set net [odb::dbNet_create $block "${name}__qn"]
            }
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net

        # SI is tied to the cell's own QN until the chains are stitched, so that the pin is driven
        # and no tie cell has to be placed and removed.
        [$scan findITerm SI] connect [[$scan findITerm QN] getNet]

        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setLocation {*}[$inst getLocation]
            $scan setPlacementStatus [$inst getPlacementStatus]
        }
        odb::dbInst_destroy $inst
        if {![$scan rename $name]} {
            error "scan_swap: cannot give the scan flip-flop back the name $name"
        }
    }

    # CHECK
    foreach {name twin} $swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] ne $twin} {
            error "scan_swap: $name did not become a [$twin getName]"
        }
        foreach pin {CLK D SE SI QN} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                error "scan_swap: $name/$pin is unconnected"
            }
        }
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            error "scan_swap: $name/SE is not on $enable"
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            error "scan_swap: [$inst getName] is still a plain flip-flop"
        }
    }

    set count [expr {[llength $swaps] / 2}]
    puts "scan_swap: $count flip-flops swapped for scan flip-flops, SE on [$enable_net getName]"
    return $count
}

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set stage_input build/synth/dic.v
source flow/dic/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Units and snapping
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# DESIGN AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE AND CORE
# Outline fixed at RTL freeze
set die_width 292.68
set die_height 146.34
set margin 2.16
set site [[[ord::get_db] findMaster $::kit(tap)] getSite]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS BY ROLE
set slot_master fakeram_256x64
set tag_master fakeram7_256x32
set btb_data_master fakeram7_64x256
set btb_tag_master fakeram7_64x28
set btb_tag {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $slot_master && [regexp {^u_slot_w([01])_s([0-7])\.} $name -> way slot]} {
    set slot_bank($way,$slot) $inst
  } elseif {$master eq $tag_master && [regexp {^u_tag_w([01])\.} $name -> way]} {
    set tag_bank($way) $inst
  } elseif {$master eq $btb_data_master && [regexp {^u_btb_data_(lo|hi)\.} $name -> half]} {
    set btb_data($half) $inst
  } elseif {$master eq $btb_tag_master && [regexp {^u_btb_tag\.} $name]} {
    lappend btb_tag $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[array size slot_bank] != 16 || [array size tag_bank] != 2 || [array size btb_data] != 2
    || [llength $btb_tag] != 1} {
  error "expected 16 slot banks, 2 tag banks, 2 BTB data banks and 1 BTB tag bank"
}

# Macro sizes and pins
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc signal_pins {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

lassign [master_size $slot_master] bank_width bank_height
lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $btb_data_master] btb_data_width btb_data_height
lassign [master_size $btb_tag_master] btb_tag_width btb_tag_height
set column_width [expr {max($tag_width, $btb_tag_width)}]

# CHANNELS
# Channel widths follow the SRAM signal pins that face each channel, because every SRAM input
# takes several hold buffers near its pin. The read and write data leave over the banks on M5
# to M7.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set site_width [microns [$site getWidth]]
set halo 1.08
set min_row 14.0
set slot_pins [expr {4 * [signal_pins $slot_master]}]
set control_pins [expr {2 * [signal_pins $btb_data_master] + 2 * [signal_pins $tag_master] \
  + [signal_pins $btb_tag_master]}]
set channel_space [expr {$core_right - $core_left - 8 * $bank_width - $btb_data_width - $column_width}]
set slot_channel [snap_down [expr {$channel_space * $slot_pins / (4.0 * $slot_pins + $control_pins)}] $site_width]
set control_channel [expr {$channel_space - 4 * $slot_channel}]
if {$slot_channel - 2 * $halo < $min_row} {
  error "a slot channel of $slot_channel um leaves rows under $min_row um"
}

# BANDS
# Macro origins sit on the M4 pitch, which puts every SRAM pin on an M4 track. Stacked macros
# stand two M4 tracks apart, because an SRAM's lowest read-data pin lies 48 nm above its bottom
# edge, and the M4 obstruction of the macro below counts as wide metal, which needs 72 nm.
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set stack_gap [expr {2 * $m4_pitch}]
set north_band [expr {2 * $btb_data_height - 2 * $bank_height}]
set way1_y [snap_down [expr {$core_top - $north_band - $bank_height}] $m4_pitch]
set way0_y [expr {$way1_y - $bank_height - $stack_gap}]
set south_band [expr {$way0_y - $core_bottom}]
set btb_hi_y [snap_down [expr {$core_top - $btb_data_height}] $m4_pitch]
set tag_w1_y [snap_down [expr {$core_top - $tag_height}] $m4_pitch]

# MACRO PLACEMENT
# Even slots are mirrored, so that each pair faces its channel.
proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set x $core_left
foreach column {0 1 2 3 btb_data tags 4 5 6 7} {
  if {$column eq "btb_data"} {
    place_bank $btb_data(hi) $x $btb_hi_y MY
    place_bank $btb_data(lo) $x [expr {$btb_hi_y - $btb_data_height - $stack_gap}] MY
    set centre_left $x
    set control_left [expr {$x + $btb_data_width}]
    set x [expr {$control_left + $control_channel}]
  } elseif {$column eq "tags"} {
    place_bank $tag_bank(1) $x $tag_w1_y R0
    place_bank $tag_bank(0) $x [expr {$tag_w1_y - $tag_height - $stack_gap}] R0
    place_bank [lindex $btb_tag 0] $x [expr {$tag_w1_y - $tag_height - $btb_tag_height - 2 * $stack_gap}] R0
    set control_right $x
    set x [expr {$x + $column_width}]
    set centre_right $x
  } else {
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    place_bank $slot_bank(1,$column) $x $way1_y $orientation
    place_bank $slot_bank(0,$column) $x $way0_y $orientation
    set x [expr {$x + $bank_width}]
    if {$column % 2 == 0} {
      set x [expr {$x + $slot_channel}]
    }
  }
}
puts [format "floorplan: slot channels %.2f um, control channel %.2f um, north band %.2f um, south band %.2f um" \
  $slot_channel $control_channel $north_band $south_band]

# PINS
# Each group takes the widest pitch of two to four M5 tracks that fits, so that neighbouring
# pins keep a free track between them, and is centred under its column.
set pin_layer M5
set pin_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$pin_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_pitch [microns $track_step]
set pin_width [microns [[$tech findLayer $pin_layer] getWidth]]
set pin_depth 0.48

# Spans by edge and column
set slot_span [expr {($centre_left - $core_left) / 4}]
for {set slot 0} {$slot < 4} {incr slot} {
  set span(south,slot$slot) [list [expr {$core_left + $slot * $slot_span}] [expr {$core_left + ($slot + 1) * $slot_span}]]
  set span(south,slot[expr {$slot + 4}]) [list [expr {$centre_right + $slot * $slot_span}] \
    [expr {$centre_right + ($slot + 1) * $slot_span}]]
}
set span(south,centre) [list $centre_left $centre_right]
set span(north,west) [list $core_left $centre_left]
set span(north,centre) [list $control_left $control_right]
set span(north,east) [list $centre_right $core_right]

# Pin order file
set pin_groups {}
set pin_file [open flow/dic/pin_order.txt]
foreach line [split [read $pin_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set group [lrange $words 0 1]
  if {[lsearch -exact $pin_groups $group] < 0} {
    lappend pin_groups $group
    set group_pins($group) {}
  }
  foreach word [lrange $words 2 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend group_pins($group) "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
      lappend group_pins($group) $word
    } else {
      error "pin order: cannot read '$word'"
    }
  }
}
close $pin_file

# Pin placement
foreach group $pin_groups {
  lassign $group edge column
  if {![info exists span($edge,$column)]} {
    error "pin order: no column $column on the $edge edge"
  }
  lassign $span($edge,$column) left right
  set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
  set count [llength $group_pins($group)]
  set tracks [expr {min(4, int(($right - $left) / $count / $track_pitch))}]
  if {$tracks < 2} {
    error "pin order: $count pins do not fit under $column on the $edge edge"
  }
  set pitch [expr {$tracks * $track_pitch}]
  set x [expr {($left + $right - ($count - 1) * $pitch) / 2}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  foreach name $group_pins($group) {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order: $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
    set x [expr {$x + $pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# ROWS AND TAPS
# A row shorter than 14 um is removed, because it would get no tap. Taps at the row ends and
# every 25 um keep every cell within 30 um of one along either well.
tapcell -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row \
  -distance 25 -tapcell_master $::kit(tap) -endcap_master $::kit(tap)

file mkdir $pnr_dir
write_db $pnr_dir/2_floorplan.odb

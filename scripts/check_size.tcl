set planned 48000
set tolerance 0.10
set design $::env(DESIGN)

if {![file exists $design]} {
  puts "FAIL check_size: no file $design"
  exit 1
}

if {[string match *.odb $design]} {
  read_db $design
} else {
  source build/kit/kit.tcl
  read_lef $::kit(tech_lef)
  foreach lef [concat $::kit(cell_lefs) $::kit(macro_lefs)] {
    read_lef $lef
  }
  read_def $design
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL check_size: $design holds no design"
  exit 1
}

# COUNT
set logic 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    incr logic
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } else {
    incr logic
  }
}

set low [expr {int($planned * (1 - $tolerance))}]
set high [expr {int($planned * (1 + $tolerance))}]
set verdict [expr {$logic >= $low && $logic <= $high ? "PASS" : "FAIL"}]
puts "$verdict check_size: $logic instances ($macros macros), $physical physical cells, planned $planned within $low to $high"
exit [expr {$verdict eq "PASS" ? 0 : 1}]

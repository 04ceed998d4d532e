# B-stepping timing ECO

source [file join [file dirname [info script]] .. flow load.tcl]

set eco_start [clock seconds]
proc report_progress {step} {
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+) kB} [read $channel] -> peak
  close $channel
  puts [format "eco: %s done at %d s, peak memory %.1f GB" $step \
    [expr {[clock seconds] - $::eco_start}] [expr {$peak / 1048576.0}]]
}

# Find the base
# openroad passes no arguments to a script, so the routed base database
# comes in ECO_BASE and its parasitics in ECO_BASE_SPEF.
foreach name {ECO_BASE ECO_BASE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name does not name a file" }
}
set base_db [file normalize $::env(ECO_BASE)]
set base_spef [file normalize $::env(ECO_BASE_SPEF)]
puts "eco: base $base_db, parasitics $base_spef, output in $build_dir"

# Load the base with the B constraints
load_stage $base_db {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_checked_constraints
read_sdc $project_dir/eco/b_stepping.sdc
set_parasitics
foreach corner $corners { read_spef -corner $corner $base_spef }
report_corners base
report_check_types -max_slew -violators > $build_dir/base.slew.rpt
report_progress load

# Take out the filler
remove_fillers

# Note every instance and the pins of every net
set masters {}
set statuses {}
set places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set statuses $name [$inst getPlacementStatus]
  dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
}
set base_instances [dict size $masters]

proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $terms
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [net_terms $net]
}
puts "eco: $base_instances instances in the base, filler aside"

# Open an incremental global route
# Clock nets above the leaves take M6 and M7, as in the base.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Upsize the drivers of slew violations
# Each violating net's driver is tried at the larger drives of its function
# and threshold voltage, smallest first. The first that brings the net 5%
# under its limit, without pushing its own inputs over theirs, is kept. The
# margin covers the new route of each changed net.
# Clock gates and clock buffers are included, because repair_design does
# not touch clock nets, and no clock cell may be added.
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc input_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets $net }
  }
  return $nets
}

proc drive_candidates {cell} {
  set name [get_name $cell]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+[A-Za-z]*(_ASAP7_75t_[A-Z]+)$} $name -> family flavour]} { return {} }
  set area [get_property $cell area]
  set candidates {}
  foreach other [get_lib_cells */${family}x*$flavour] {
    set other_name [get_name $other]
    if {[dict exists $candidates $other_name]} continue
    if {[string match *x1p* $other_name] || [string match *xp* $other_name]} continue
    if {[get_property $other area] <= $area || ![sta::equiv_cells $cell $other]} continue
    dict set candidates $other_name [list [get_property $other area] $other]
  }
  lmap entry [lsort -real -index 0 [dict values $candidates]] { lindex $entry 1 }
}

sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set limits {}
foreach {line pin_name limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $slew_report] {
  set pattern [string map {[ \\[ ] \\]} $pin_name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set net_name [get_full_name $net]
  if {![dict exists $limits $net_name] || $limit < [lindex [dict get $limits $net_name] 0]} {
    dict set limits $net_name [list $limit $net]
  }
}
set upsized 0
dict for {net_name entry} $limits {
  lassign $entry limit net
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_memory]} continue
  set inputs [lmap input [input_nets $inst] { list $input [worst_slew $input] }]
  set kept ""
  foreach candidate [drive_candidates $cell] {
    replace_cell $inst $candidate
    if {[worst_slew $net] > 0.95 * $limit} continue
    set inputs_met 1
    foreach input_entry $inputs {
      lassign $input_entry input before
      if {[worst_slew $input] > max($before, $limit)} { set inputs_met 0 }
    }
    if {$inputs_met} {
      set kept $candidate
      break
    }
  }
  if {$kept eq ""} {
    replace_cell $inst $cell
  } else {
    puts "eco: [get_full_name $inst] [get_name $cell] -> [get_name $kept]"
    incr upsized
  }
}
puts "eco: [dict size $limits] nets over the slew limit, $upsized drivers upsized"
report_progress upsize

# Buffer the remaining slew violations
set repair_slew_margin_pct 5
repair_design -slew_margin $repair_slew_margin_pct -cap_margin 0

# Repair hold with the HB delay cells
# The repair aims 5 ps over the hold uncertainty, as the base's post-route
# repair does, because the new wires take some hold back.
set repair_hold_margin_ps 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $repair_hold_margin_ps -setup_margin 0
report_progress repair

# Sort the changed instances
proc changed_cells {} {
  global masters
  set added {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set added $name 1
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
      dict set resized $name 1
    }
  }
  list $added $resized
}

# Legalize the resized cells, then the new ones
# Every other instance is locked each time, so that routed cells stay in
# place. A resized cell may move 3 um across and 2 um up or down, which
# keeps every base cell within 5 um of its place.
proc legalize {movable args} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setPlacementStatus [expr {[dict exists $movable [$inst getName]] ? "PLACED" : "LOCKED"}]
  }
  detailed_placement {*}$args
}

# Give a resized cell that finds no room within reach its base size back,
# keep it from being resized again, and let the repairs buffer instead.
set held {}
for {set round 1} {1} {incr round} {
  lassign [changed_cells] added resized
  set placement_log $build_dir/b_stepping.placement.log
  if {![catch {tee -file $placement_log [list legalize $resized -max_displacement {3 2}]} message]} break
  set channel [open $placement_log]
  set stuck [lmap {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} [read $channel]] { set name }]
  close $channel
  if {![llength $stuck] || $round > 3} { error "legalization failed: $message" }
  foreach name $stuck {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    $inst setDoNotTouch 1
    lappend held $inst
    puts "eco: $name keeps its base size, no room within reach"
  }
  repair_design -slew_margin $repair_slew_margin_pct -cap_margin 0
  repair_timing -hold -hold_margin $repair_hold_margin_ps -setup_margin 0
}
legalize $added
foreach inst $held { $inst setDoNotTouch 0 }
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
foreach name [dict keys $added] { [$block findInst $name] setPlacementStatus PLACED }
check_placement -verbose

# Count added and resized instances
set added [dict keys $added]
set resized [dict keys $resized]
set share [expr {100.0 * ([llength $added] + [llength $resized]) / $base_instances}]
puts [format "eco: %d instances added, %d resized, %.2f%% of %d" [llength $added] [llength $resized] $share $base_instances]

# Measure the moves of the base's cells
set moved {}
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x == $x && $new_y == $y && [$inst getOrient] eq $orient} continue
  lappend moved $name
  set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  if {$distance > $largest} {
    set largest $distance
    set farthest $name
  }
}
puts [format "eco: %d base cells moved, largest move %.2f um (%s)" [llength $moved] $largest $farthest]
report_progress legalize

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build_dir/b_stepping.congestion.rpt

# Remove the wires of every net whose pins changed or moved
set changed_insts {}
foreach name [concat $added $resized $moved] { dict set changed_insts $name 1 }
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $net_pins $name] || [net_terms $net] ne [dict get $net_pins $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  dict set rerouted $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rerouted] nets to route, the wires of every other net kept"

# Hand the placed database to the route
save_stage b_stepping_placed
set channel [open $build_dir/b_stepping.rerouted.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
report_progress repair_and_placement
puts [format "eco: %d instances added, %d resized, %.2f%% of %d" [llength $added] [llength $resized] $share $base_instances]
puts [format "eco: largest move of a base cell %.2f um" $largest]

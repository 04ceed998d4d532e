# B-stepping timing ECO

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] progress.tcl]

# Pick the pass and its input
# The first pass repairs slew on the base. The second repairs hold, and
# any slew left, on the routed and extracted result of the first. A net
# that a repair splits keeps its old parasitics until it is routed again,
# which hid hold misses of up to 37 ps when both were repaired at once.
# The third pass mends the few endpoints that the second pass's new wires
# took back below 2 ps, so that it touches little else.
# openroad passes no arguments to a script, so the base comes in ECO_BASE
# and ECO_BASE_SPEF, and the pass in ECO_PASS.
foreach name {ECO_BASE ECO_BASE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name does not name a file" }
}
set pass $::env(ECO_PASS)
switch $pass {
  slew {
    set input_db [file normalize $::env(ECO_BASE)]
    set input_spef [file normalize $::env(ECO_BASE_SPEF)]
  }
  hold {
    set input_db $build_dir/b_stepping_slew.odb
    set input_spef $build_dir/b_stepping_slew.spef
    set repair_hold_margin_ps 5
  }
  trim {
    set input_db $build_dir/b_stepping_hold.odb
    set input_spef $build_dir/b_stepping_hold.spef
    set repair_hold_margin_ps 2
  }
  default { error "ECO_PASS is $pass, not slew, hold or trim" }
}
puts "eco: $pass pass on $input_db, output in $build_dir"

# Load the input with the B constraints
load_stage $input_db {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_checked_constraints
read_sdc $project_dir/eco/b_stepping.sdc
set_parasitics
foreach corner $corners { read_spef -corner $corner $input_spef }
report_corners ${pass}_input
report_check_types -max_slew -violators > $build_dir/b_stepping_${pass}.input_slew.rpt
report_progress load

# Note the base's cells
# Moves and changes are counted from the base in every pass.
set base_cells {}
set base_database [odb::dbDatabase_create]
odb::read_db $base_database [file normalize $::env(ECO_BASE)]
foreach inst [[[$base_database getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}
odb::dbDatabase_destroy $base_database
set base_instances [dict size $base_cells]
puts "eco: $base_instances instances in the base, filler aside"

# Take out the filler
remove_fillers

# Note every instance of the input and the pins of every net
set masters {}
set statuses {}
set places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set statuses $name [$inst getPlacementStatus]
  dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
}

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

# List the cells that keep their size
# A cell that the first pass moved could be moved again by a second resize,
# beyond reach of its base place. repair_design swaps hold delay cells for
# buffers of the same function, which took 37 ps of hold from the SRAM
# data inputs at FF. dont_touch would also bar buffers at their pins, so
# any resize of these cells is undone after each repair instead.
set fixed_size {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved_before [expr {[dict exists $base_cells $name] && [lrange [dict get $base_cells $name] 1 2] ne [$inst getLocation]}]
  if {$moved_before || [string match HB* [[$inst getMaster] getName]]} { dict set fixed_size $name 1 }
}
puts "eco: [dict size $fixed_size] cells keep their size"

proc restore_sizes {} {
  global fixed_size masters
  set block [ord::get_db_block]
  set restored 0
  dict for {name flag} $fixed_size {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq [dict get $masters $name]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
  if {$restored} { puts "eco: $restored resizes undone" }
}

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

# List the nets over their slew limit, each with its tightest limit
proc slew_violations {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  set limits {}
  foreach {line pin_name limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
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
  return $limits
}

set limits [slew_violations]
set upsized 0
dict for {net_name entry} $limits {
  lassign $entry limit net
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_memory] || [dict exists $fixed_size [[sta::sta_to_db_inst $inst] getName]]} continue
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

# Repair with the tools
# repair_design buffers what upsizing left. It passes over some nets that
# the extracted parasitics show over the limit, and some of their drivers
# have no larger size, so each net still over the limit then gets one
# buffer after its driver, the smallest that brings both nets 10% under the
# limit, because the buffer's own net has no wires yet. Hold is repaired
# with the HB delay cells after the first pass. The second pass aims 5 ps
# over the uncertainty, as the base's post-route repair does, because the
# new wires take some hold back.
set repair_slew_margin_pct 5
set buffer_sizes {x2 x3 x4 x6f x8 x12f}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

proc buffer_remaining {} {
  global buffer_sizes
  set inserted 0
  dict for {net_name entry} [slew_violations] {
    lassign $entry limit net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: note: $net_name stays over its slew limit"
      continue
    }
    regexp {_ASAP7_75t_[A-Z]+$} [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]] flavour
    incr inserted
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUF[lindex $buffer_sizes 0]$flavour] 0] -net $net \
      -buffer_name eco_slew_buffer -net_name eco_slew_net]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    foreach size $buffer_sizes {
      replace_cell $buffer [lindex [get_lib_cells */BUF$size$flavour] 0]
      if {max([worst_slew $net], [worst_slew $output]) <= 0.9 * $limit} break
    }
    puts "eco: $net_name buffered with [get_name [get_lib_cells -of_objects $buffer]]"
  }
  puts "eco: $inserted nets buffered after repair_design"
}

proc repair_slew_and_hold {} {
  global pass repair_slew_margin_pct repair_hold_margin_ps
  repair_design -slew_margin $repair_slew_margin_pct -cap_margin 0
  restore_sizes
  buffer_remaining
  if {$pass ne "slew"} {
    repair_timing -hold -hold_margin $repair_hold_margin_ps -setup_margin 0
    restore_sizes
  }
}
repair_slew_and_hold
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

# Give a resized cell that finds no room within reach its input size back,
# keep it at that size, and repair again.
for {set round 1} {1} {incr round} {
  lassign [changed_cells] added resized
  set placement_log $build_dir/b_stepping_$pass.placement.log
  if {![catch {tee -file $placement_log [list legalize $resized -max_displacement {3 2}]} message]} break
  set channel [open $placement_log]
  set stuck [lmap {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} [read $channel]] { set name }]
  close $channel
  if {![llength $stuck] || $round > 3} { error "legalization failed: $message" }
  foreach name $stuck {
    dict set fixed_size $name 1
    puts "eco: $name keeps its input size, no room within reach"
  }
  restore_sizes
  repair_slew_and_hold
}
legalize $added
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
foreach name [dict keys $added] { [$block findInst $name] setPlacementStatus PLACED }
check_placement -verbose

# Count the changes from the base
set base_added 0
set base_resized 0
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr base_added
    continue
  }
  lassign [dict get $base_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} { incr base_resized }
  lassign [$inst getLocation] new_x new_y
  set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  if {$distance > $largest} {
    set largest $distance
    set farthest $name
  }
}
set share [expr {100.0 * ($base_added + $base_resized) / $base_instances}]
set summary [format "eco: %d instances added and %d resized since the base, %.2f%% of %d, largest move %.2f um (%s)" \
  $base_added $base_resized $share $base_instances $largest $farthest]
puts $summary

# Find the cells of this pass that moved
set added [dict keys $added]
set resized [dict keys $resized]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { lappend moved $name }
}
puts "eco: this pass added [llength $added], resized [llength $resized] and moved [llength $moved] instances"
report_progress legalize

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build_dir/b_stepping_$pass.congestion.rpt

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
save_stage b_stepping_${pass}_placed
set channel [open $build_dir/b_stepping_$pass.rerouted.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
report_progress placement
puts $summary

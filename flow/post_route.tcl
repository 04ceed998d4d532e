# Post-route hold and slew repair

source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/9_route.odb {SS FF}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_checked_constraints
set_parasitics

extract_corners 9_route
report_corners 9_route

# Note every instance before repair
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Repair slew and hold
# Repair times the untouched nets with their extracted parasitics. The nets
# it creates carry no wire load until they are routed and extracted.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin 0
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
# The new detailed route below took up to 2.5 ps of hold back in run r13,
# so this repair aims 5 ps over the hold uncertainty.
set hold_margin_after_route_ps 5
repair_timing -hold -hold_margin $hold_margin_after_route_ps -setup_margin $setup_margin_ps

# Count added and resized instances
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    incr resized
  }
}
puts "repair added $added instances and resized $resized"

# Legalize the new and resized cells alone
# Every unchanged instance is locked, so that the clock tree and the
# routed cells stay where they are.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [[$inst getMaster] getName] eq [dict get $masters $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement -verbose
global_connect

# Route the changed nets globally
# The incremental global route gives new guides to the nets whose pins
# changed or moved. Every other net keeps its guide from the global route
# stage.
global_route -end_incremental -congestion_report_file $build_dir/9_repaired.congestion.rpt

# Route every signal net again along its guide
# Routing only the changed nets beside the kept wires took the router past
# 26 GB, because each worker of its first passes copies every kept wire. A
# whole detailed route from the guides took 22 minutes and 14 GB.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route \
  -output_drc $build_dir/9_repaired.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $build_dir/9_repaired.antenna.rpt

# Count the router's remaining violations
set channel [open $build_dir/9_repaired.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detailed route: $markers violations"

# Save before extraction
# extract_parasitics drops the router's patches, which left 14,515 M2
# minimum-area markers in the saved database.
save_stage 9_repaired

extract_corners 9_repaired
report_corners 9_repaired
puts "repair added $added instances and resized $resized"

# B-stepping ECO route and outputs

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] progress.tcl]

# Pick the pass
# The last pass ends in the B database, the others in b_stepping_PASS.
set pass $::env(ECO_PASS)
set result [expr {$pass eq "trim" ? "b_stepping" : "b_stepping_$pass"}]
load_stage $build_dir/b_stepping_${pass}_placed.odb {SS FF}
set block [ord::get_db_block]

# Read the nets to route
set channel [open $build_dir/b_stepping_$pass.rerouted.txt]
set rerouted {}
foreach name [split [string trim [read $channel]] \n] { dict set rerouted $name 1 }
close $channel

# Add the nets of pins that an earlier attempt could not reach
# The router can stop on a pin without an access point (DRT-1231) on a
# net whose wires were kept. Each such pin is noted, and its net's wires
# are removed in every later attempt. A new process is needed, because
# the router keeps its state after the error.
set no_access_file $build_dir/b_stepping.no_access.txt
set no_access {}
if {[file exists $no_access_file]} {
  set channel [open $no_access_file]
  set no_access [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}
foreach pin $no_access {
  set net NULL
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $mterm_name] getNet]
  } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} { error "no net found for $pin" }
  puts "eco: $pin had no access point, routing [$net getName] too"
  dict set rerouted [$net getName] 1
}

# Route the whole block again from the guides, when asked
# This is the last resort after the changed nets alone could not be routed.
set whole_block [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
if {$whole_block} {
  puts "eco: routing every signal net from its guide, because [llength $no_access] pins had no access point beside the kept wires"
  set rerouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set rerouted [$net getName] 1 }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rerouted] nets to route[expr {$whole_block ? { (whole block)} : {}}]"

# Route with the level's pinned thread count
# The router's result was seen to be the same at 6 and 8 threads on this
# block, but that is not assured, so the count never follows the free
# memory. At 8 threads the route needs up to 26 GB, which make signoff
# leaves it.
puts "eco: routing with $threads threads"
report_progress load

# Route the changed nets
set_routing_layers -signal [join $signal_layers -]
set route_log $build_dir/$result.route.log
set route_command [list detailed_route -output_drc $build_dir/$result.drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[catch {tee -file $route_log $route_command} message]} {
  set channel [open $route_log]
  set pins [lmap {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] { set pin }]
  close $channel
  if {![llength $pins] || $whole_block} { error "detailed route failed: $message" }
  set channel [open $no_access_file a]
  foreach pin $pins {
    puts "eco: $pin has no access point"
    puts $channel $pin
  }
  close $channel
  report_progress failed_route
  exit 1
}
report_progress detailed_route

check_antennas -report_file $build_dir/$result.antenna.rpt
set channel [open $build_dir/$result.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: detailed route left $markers violations"

# Fill every empty site again
fill_rows

# Save before extraction
# extract_parasitics drops the router's patches.
save_stage $result
if {$pass eq "trim"} {
  write_def $build_dir/$result.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/$result.v
}

# Time the B layout with the B constraints
set ::clock_tree_built 1
read_checked_constraints
read_sdc $project_dir/eco/b_stepping.sdc
set_parasitics
extract_corners $result
report_stage $result none
report_check_types -max_slew -violators > $build_dir/$result.slew.rpt
report_clock_arrivals
report_progress timing
puts "eco: [dict size $rerouted] nets rerouted[expr {$whole_block ? { (whole block)} : {}}], $markers router violations left"

# Metal-only route of the changed nets beside held wiring

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] progress.tcl]
source [file join [file dirname [info script]] metal_names.tcl]

# Read the scratch layout
# Every net but the changed ones is special wiring here, with the shapes
# it has in the base, so the router treats it as fixed and can neither move nor
# rip it up. Only the changed nets are left to route.
read_libraries
read_def $build_dir/$scratch.def
set block [ord::get_db_block]
set routable {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routable [$net getName] }
}
puts "$label: [llength $routable] nets to route: [lsort $routable]"
report_progress load

# Route on M2 to M4
# V4 and every layer above stay as in the base, and M1 takes only V1 landings.
set_routing_layers -signal M2-M4
global_route -verbose
report_progress global_route
set route_log $build_dir/$result.route.log
# Land vias inside pins. The scratch layout's V1 keep-outs hold them off
# pin bars too low for a whole landing, because the M1 mask must stay as
# in the base, and make check_m1 confirms it.
tee -file $route_log [list detailed_route -output_drc $build_dir/$result.drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]

# Count the violations between different nets
# A branch and the held wiring of its own net touch on purpose, because
# they are one net again once merged.
set channel [open $build_dir/$result.drc.rpt]
set markers 0
set same_net 0
foreach marker [lrange [split [string map [list "violation type:" \x01] [read $channel]] \x01] 1 end] {
  set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $marker] { regsub {__branch[0-9]+$} $name {} }]]
  if {[llength $nets] == 1 && [regexp {__branch[0-9]+} $marker]} { incr same_net } else { incr markers }
}
close $channel
puts "$label: detailed route left $markers violations, and $same_net between a branch and its own net"
if {$markers > 0} { error "$label: the route left $markers violations, listed in $build_dir/$result.drc.rpt" }
report_progress detailed_route

# Check that every changed net is routed
foreach name $routable {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "$label: net $name has no wiring after the route" }
}
write_def $build_dir/$routed_scratch.def
report_progress saved

# Clock arrivals at the register and SRAM clock pins

if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 2 }
source [file join [file dirname [info script]] .. flow load.tcl]

proc fail {message} {
  puts "clock_arrivals: FAILED, $message"
  exit 1
}

# Read the settings
# openroad passes no arguments to a script, so the database, corner,
# parasitics and any revision SDC (such as eco/b_stepping.sdc) come in
# ARRIVAL_DB, ARRIVAL_CORNER, ARRIVAL_SPEF and ARRIVAL_SDC. The SPEF
# defaults to the one beside the database.
foreach name {ARRIVAL_DB ARRIVAL_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database [file normalize $::env(ARRIVAL_DB)]
set corner $::env(ARRIVAL_CORNER)
set spef [file rootname $database].spef
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} { set spef [file normalize $::env(ARRIVAL_SPEF)] }
set revision_sdc {}
if {[info exists ::env(ARRIVAL_SDC)]} { set revision_sdc $::env(ARRIVAL_SDC) }
if {$corner ni {SS TT FF}} { fail "ARRIVAL_CORNER is $corner, not SS, TT or FF" }
foreach file [list $database $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}
set period_ps 888.9
if {[info exists ::env(CORE_PERIOD_PS)]} { set period_ps $::env(CORE_PERIOD_PS) }
puts "clock_arrivals: $database at $corner, core period $period_ps ps"

# Load the database at the corner
if {[catch { load_stage $database $corner } message]} { fail "loading $database: $message" }
puts "clock_arrivals: read $database with the $corner libraries"

# Read the corner's parasitics, then the constraints
# The order is sign-off's. The constraints are read after the tree, so the
# clocks are propagated and the port budgets count from the mean arrival.
if {[catch { read_spef $spef } message]} { fail "reading $spef: $message" }
puts "clock_arrivals: read $spef"
set ::clock_tree_built 1
foreach file [concat constraints/func.sdc constraints/tangiero_fa.sdc $revision_sdc] {
  if {[catch { read_sdc $project_dir/$file } message]} { fail "reading $file: $message" }
  puts "clock_arrivals: read $file"
}
set_propagated_clock [all_clocks]

# Measure every clock pin of a register or SRAM
# Each pin's active edge is taken as sign-off takes it. The late arrival
# is the insertion delay that the 350 ps target holds, derate included,
# and the midway between early and late is the one whose mean the port
# budgets count from.
set macro_masters [::clock_arrival::macros]
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set group register
  if {[[[$pin instance] cell] name] in $macro_masters} { set group SRAM }
  set late {}
  set early {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] { dict lappend late [lindex $key 0] $time }
  dict for {key time} [::clock_arrival::edges $vertex $edge min] { dict lappend early [lindex $key 0] $time }
  dict for {clock times} $late {
    if {![dict exists $early $clock]} { fail "no early arrival of $clock at [get_full_name $pin]" }
    set late_ps [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    set early_ps [sta::time_sta_ui [tcl::mathfunc::min {*}[dict get $early $clock]]]
    dict lappend arrivals [list $clock $group] [list $late_ps $early_ps [get_full_name $pin]]
  }
}
if {![dict size $arrivals]} { fail "no clock reaches a register" }

# Report each clock and group
proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set entries [dict get $arrivals $key]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set late [lmap entry $entries { lindex $entry 0 }]
  set midway [lmap entry $entries { expr {([lindex $entry 0] + [lindex $entry 1]) / 2} }]
  set order [lsort -real -index 0 $entries]
  lassign [lindex $order 0] earliest_ps - earliest_pin
  lassign [lindex $order end] latest_ps - latest_pin
  puts [format "clock_arrivals: %s %s (%s) %s pins %d: late mean %.1f latest %.2f earliest %.1f ps, skew %.1f ps, midway mean %.1f ps" \
    $corner $clock $port $group [llength $entries] [average $late] $latest_ps $earliest_ps \
    [expr {$latest_ps - $earliest_ps}] [average $midway]]
  puts "clock_arrivals:   latest $latest_pin, earliest $earliest_pin"
}
puts "clock_arrivals: done"

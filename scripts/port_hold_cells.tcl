# Delay and hold cells on port paths

if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 2 }
source [file join [file dirname [info script]] .. flow load.tcl]

proc fail {message} {
  puts "port_hold_cells: FAILED, $message"
  exit 1
}

# Read the settings
# The database, corner, parasitics and any revision SDC come in PORT_DB,
# PORT_CORNER, PORT_SPEF and PORT_SDC, as in clock_arrivals.tcl. A table
# of every port with a delay cell goes to PORT_REPORT when it is set.
foreach name {PORT_DB PORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database [file normalize $::env(PORT_DB)]
set corner $::env(PORT_CORNER)
set spef [file rootname $database].spef
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} { set spef [file normalize $::env(PORT_SPEF)] }
set revision_sdc {}
if {[info exists ::env(PORT_SDC)]} { set revision_sdc $::env(PORT_SDC) }
set report ""
if {[info exists ::env(PORT_REPORT)]} { set report $::env(PORT_REPORT) }
if {$corner ni {SS TT FF}} { fail "PORT_CORNER is $corner, not SS, TT or FF" }
foreach file [list $database $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}
set period_ps 888.9
if {[info exists ::env(CORE_PERIOD_PS)]} { set period_ps $::env(CORE_PERIOD_PS) }
puts "port_hold_cells: $database at $corner, core period $period_ps ps"

# Load the database, parasitics and constraints
if {[catch { load_stage $database $corner } message]} { fail "loading $database: $message" }
puts "port_hold_cells: read $database with the $corner libraries"
if {[catch { read_spef $spef } message]} { fail "reading $spef: $message" }
puts "port_hold_cells: read $spef"
set ::clock_tree_built 1
foreach file [concat constraints/func.sdc constraints/tangiero_fa.sdc $revision_sdc] {
  if {[catch { read_sdc $project_dir/$file } message]} { fail "reading $file: $message" }
  puts "port_hold_cells: read $file"
}
set_propagated_clock [all_clocks]

# Find the delay cells
# Hold repair names its cells hold1, hold2 and so on, and takes the HB
# delay cells that the flow frees for it, so either mark counts.
set block [ord::get_db_block]
set delay_cells {}
set by_master {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match HB* $master] || [regexp {(^|/)hold[0-9]+$} $name]} {
    dict set delay_cells $name $master
    dict incr by_master $master
  }
}
puts "port_hold_cells: [dict size $delay_cells] delay and hold cells in the design"
dict for {master count} $by_master { puts "port_hold_cells:   $master $count" }

# Find the delay cells in each port's cone
# Forward from each input to the first registers, and back from each
# output to the last ones, through combinational cells only.
proc is_register {master} {
  expr {[$master isBlock] || [$master isSequential]}
}

proc cone_cells {bterm forward} {
  set found {}
  set seen {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} continue
      set name [string map {\\ ""} [$inst getName]]
      if {[dict exists $::delay_cells $name]} { dict set found $name 1 }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [$other getNet] }
      }
    }
  }
  dict keys $found
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} continue
  set cells [cone_cells $bterm [expr {$direction eq "INPUT"}]]
  if {[llength $cells]} { dict set ports $name [list $direction $cells] }
}
set cone_total [llength [lsort -unique [concat {*}[lmap {name entry} $ports { lindex $entry 1 }]]]]
puts "port_hold_cells: [dict size $ports] ports have delay cells in their cones, $cone_total cells in all"

# Time the worst setup and hold path of a port
# The report's Time column gives each pin's arrival. A delay cell's share
# is its output's arrival less that of the pin before its input, so it
# holds the wire into the cell, as the report's increments do.
proc path_cells {port direction min_max} {
  set side [expr {$direction eq "INPUT" ? "-from" : "-to"}]
  sta::with_output_to_variable text [list report_checks $side [get_ports $port] -path_delay $min_max \
    -format full -fields {input_pin} -digits 3]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { return {} }
  set previous ""
  set cells {}
  set delay 0.0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} break
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin cell]} continue
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [string map {\\ ""} $inst]
    if {[dict exists $::delay_cells $inst] && [string match */Y $pin] && $previous ne ""} {
      lappend cells $inst
      set delay [expr {$delay + $time - $previous}]
    }
    if {![string match */A $pin] || ![dict exists $::delay_cells $inst]} { set previous $time }
  }
  list $slack $cells $delay
}

# Time every port with delay cells
set hold_margin_ps 5
set rows {}
set setup_cells {}
set hold_cells {}
set count 0
set unconstrained {}
dict for {port entry} $ports {
  lassign $entry direction cone
  lassign [path_cells $port $direction max] setup_slack setup_path setup_delay
  lassign [path_cells $port $direction min] hold_slack hold_path hold_delay
  if {$setup_slack eq "" || $hold_slack eq ""} {
    lappend unconstrained $port
    continue
  }
  foreach cell $setup_path { dict set setup_cells $cell 1 }
  foreach cell $hold_path { dict set hold_cells $cell 1 }
  set bare [expr {$hold_slack - $hold_delay}]
  lappend rows [list $port $direction [llength $cone] [llength $setup_path] $setup_delay $setup_slack \
    [llength $hold_path] $hold_delay $hold_slack $bare [expr {max(0.0, $hold_margin_ps - $bare)}] \
    [join [lmap cell $setup_path { dict get $delay_cells $cell }] +]]
  if {[incr count] % 100 == 0} { puts "port_hold_cells: timed $count of [dict size $ports] ports" }
}
if {[llength $unconstrained]} {
  puts "port_hold_cells: note: [llength $unconstrained] ports have no constrained path, first [lrange $unconstrained 0 4]"
}
if {![llength $rows]} { fail "no port with delay cells could be timed" }

# Write the table
# Slacks and delays in ps. Hold slack bare is the slack less the delay
# cells' share on the hold path, an estimate that keeps every other delay.
# Need is the delay that brings the bare slack to the 5 ps margin of the
# repair after routing.
set header [format "%-18s %-6s %4s | %5s %8s %8s | %5s %8s %8s %8s %8s | %s" port dir cone \
  setup delay slack hold delay slack bare need cells]
if {$report ne ""} {
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel "# Delay cells on port paths, $database at $corner"
  puts $channel $header
  foreach row [lsort -real -index 5 $rows] {
    puts $channel [format "%-18s %-6s %4d | %5d %8.1f %8.1f | %5d %8.1f %8.1f %8.1f %8.1f | %s" {*}$row]
  }
  close $channel
  puts "port_hold_cells: wrote $report"
}

# Summarize
proc summary {label rows} {
  if {![llength $rows]} {
    puts "port_hold_cells: $label: no port"
    return
  }
  set setup_delays [lmap row $rows { lindex $row 4 }]
  set hold_delays [lmap row $rows { lindex $row 7 }]
  set carrying [lmap row $rows { if {[lindex $row 3] == 0} continue; set row }]
  set bare [lmap row $rows { lindex $row 9 }]
  set need [lmap row $rows { lindex $row 10 }]
  puts [format "port_hold_cells: %s: %d ports, %d with delay cells on the worst setup path (%d cells), setup slack worst %.1f ps" \
    $label [llength $rows] [llength $carrying] [tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]] \
    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 5 }]]]
  puts [format "port_hold_cells: %s: delay on the worst setup paths %.1f ps in all, %.1f ps at most on one path, %.1f ps mean over those carrying cells" \
    $label [tcl::mathop::+ {*}$setup_delays] [tcl::mathfunc::max {*}$setup_delays] \
    [expr {[llength $carrying] ? [tcl::mathop::+ {*}[lmap row $carrying { lindex $row 4 }]] / [llength $carrying] : 0}]]
  puts [format "port_hold_cells: %s: hold slack worst %.1f ps, with the cells' %.1f ps at most taken off %.1f ps worst, need %.1f ps at most" \
    $label [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 8 }]] [tcl::mathfunc::max {*}$hold_delays] \
    [tcl::mathfunc::min {*}$bare] [tcl::mathfunc::max {*}$need]]
}
foreach direction {INPUT OUTPUT} {
  summary [string tolower $direction]s [lmap row $rows { if {[lindex $row 1] ne $direction} continue; set row }]
}
foreach kind {rx_ ahb_ dec_ sb_ scan_} {
  set subset [lmap row $rows { if {![string match $kind* [lindex $row 0]]} continue; set row }]
  if {[llength $subset]} { summary ${kind}* $subset }
}
puts "port_hold_cells: [dict size $setup_cells] distinct delay cells on worst setup paths, [dict size $hold_cells] on worst hold paths"
puts "port_hold_cells: done"

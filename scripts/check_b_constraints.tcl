# B-stepping constraints

# Limits
set hold_uncertainty_ps 10.0
set max_transition_ps 100.0

set check_name check_b_constraints
source [file join [file dirname [info script]] check_verdicts.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

# Inputs
# The sign-off configuration cannot restate the B figures as limits,
# since the locked file that it includes sets them first. The B bars
# therefore live only in each mode's SDC, and this check reads them
# back as the timer holds them.
foreach name {ECO_DB B_MODE B_SDC CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict inputs "$name is not set" "database, mode and SDC list" 0
    finish
  }
}
set mode $::env(B_MODE)
puts "check_b_constraints: mode $mode, SDC $::env(B_SDC)"

# Load the database and the mode's SDC in order
load_stage $::env(ECO_DB)
set ::clock_tree_built 1
foreach file $::env(B_SDC) { read_sdc $project_dir/$file }

# Write back what was read
file mkdir $::env(CHECK_WORK)
set written [file join $::env(CHECK_WORK) b_constraints_$mode.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel

# Hold uncertainty of every clock
run_check hold_uncertainty/$mode "at least $hold_uncertainty_ps ps on every clock" {
  set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
  if {![llength $clocks]} { error "no clock is defined" }
  set least ""
  set short {}
  foreach clock $clocks {
    set value ""
    foreach line [split $text \n] {
      if {[regexp {^set_clock_uncertainty\s+(?:-setup\s+)?-hold\s+([0-9.eE+-]+)\s+(.*)$} $line -> amount target]
          && [regexp "\\m$clock\\M" $target]} {
        set value $amount
      }
    }
    if {$value eq ""} {
      lappend short "$clock (none)"
      continue
    }
    if {$least eq "" || $value < $least} { set least $value }
    if {$value < $hold_uncertainty_ps} { lappend short "$clock ($value ps)" }
  }
  foreach entry $short { puts "check_b_constraints: hold uncertainty short: $entry" }
  verdict hold_uncertainty/$mode "least [expr {$least eq {} ? {none} : "$least ps"}] on [llength $clocks] clocks" \
    "at least $hold_uncertainty_ps ps on every clock" [expr {![llength $short]}]
}

# Design-wide transition limit
run_check max_transition/$mode "at most $max_transition_ps ps on the design" {
  set value ""
  foreach line [split $text \n] {
    if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> amount]} { set value $amount }
  }
  if {$value eq ""} { error "no design-wide set_max_transition was read" }
  verdict max_transition/$mode "$value ps" "at most $max_transition_ps ps on the design" \
    [expr {$value <= $max_transition_ps}]
}

finish

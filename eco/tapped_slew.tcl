# Transition of the tapped nets at SS

source [file join [file dirname [info script]] .. flow load.tcl]

# Read one layout with its parasitics
foreach name {SLEW_DB SLEW_SPEF SLEW_NETS SLEW_REPORT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
load_stage [file normalize $::env(SLEW_DB)]
set ::clock_tree_built 1
read_checked_constraints
foreach sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : {}}] { read_sdc $project_dir/$sdc }
set_parasitics
read_spef [file normalize $::env(SLEW_SPEF)]

# Report each net's driver, load pins and worst transition
set channel [open $::env(SLEW_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set report [open $::env(SLEW_REPORT) w]
foreach name $names {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set line [format "%-18s %-20s %2d loads %6.1f ps" $name [get_property [get_cells -of_objects $driver] ref_name] \
    [expr {[llength [get_pins -of_objects $net]] - 1}] $worst]
  puts $line
  puts $report $line
}
close $report

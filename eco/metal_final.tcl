# Metal-only ECO database, netlist, parasitics and reports

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] progress.tcl]
source [file join [file dirname [info script]] metal_names.tcl]

# Read the patched layout and add the routed wiring
# The patched database keeps the base's hierarchy and every other net's wiring.
# Each changed net gets its wiring here, statement by statement: a new
# net as routed, a base net as cut plus its routed branches.
load_stage $build_dir/$patched.odb {SS FF}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $build_dir/$result.wiring.txt]
set encoder [odb::dbWireEncoder]
set nets 0
foreach line [split [string trim [read $channel]] \n] {
  set words [split $line]
  switch -- [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} { error "$label: no net [lindex $words 1]" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    path { $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED }
    point { $encoder addPoint {*}[lrange $words 1 end] }
    via { $encoder addTechVia [$tech findVia [lindex $words 1]] }
    rect { $encoder addRect {*}[lrange $words 1 end] }
    end { $encoder end }
    default { error "$label: unparsed wiring line: $line" }
  }
}
close $channel
puts "$label: wiring added to $nets nets"
save_stage $result
write_def $build_dir/$result.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/$result.v
report_progress saved

# Time the layout with the level's constraints
# ECO_SDC adds the revision's constraints, the B figures for the B, C and
# D steppings.
set ::clock_tree_built 1
read_checked_constraints
foreach sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : {}}] { read_sdc $project_dir/$sdc }
set_parasitics
extract_corners $result
report_stage $result none
report_check_types -max_slew -violators > $build_dir/$result.slew.rpt
report_clock_arrivals

report_progress timing

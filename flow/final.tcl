# Filler, final netlist and timing

source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/9_repaired.odb {SS FF}
set block [ord::get_db_block]

# Fill every empty site
# Filler carries only rails, so it goes in after routing. Each gap is
# filled in the flavour of its neighbours, so all three are listed.
set fillers {}
foreach flavour {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

save_stage 10_final
write_def $build_dir/10_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/10_final.v

# Time the routed layout
set ::clock_tree_built 1
read_checked_constraints
set_parasitics
extract_corners 10_final
report_stage 10_final none
report_clock_arrivals

# Deliberate test fault for scripts/check_spares.tcl, never for the design.
# It removes the XOR of the first spare group from a copy of SPARES_DB and
# writes the copy to SPARES_BAD_DB, on which the check must fail.

foreach name {SPARES_DB SPARES_BAD_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set database [odb::dbDatabase_create]
odb::read_db $database [file normalize $::env(SPARES_DB)]
set block [[$database getChip] getBlock]

# Find the first group's XOR
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_xor2 [$inst getName]]} { lappend names [$inst getName] }
}
set names [lsort -dictionary $names]
if {![llength $names]} { error "$::env(SPARES_DB) holds no spare XOR" }
set victim [lindex $names 0]

# Remove it and save the copy
# The logic spares are dont_touch, which bars their removal (ODB-0362).
set inst [$block findInst $victim]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
puts "spares_bad: removed $victim of [llength $names] spare XORs"
file mkdir [file dirname [file normalize $::env(SPARES_BAD_DB)]]
odb::write_db $database [file normalize $::env(SPARES_BAD_DB)]
puts "spares_bad: saved $::env(SPARES_BAD_DB)"

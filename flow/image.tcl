# Boxes for the layout pictures
#
# IMAGE_DB is the database drawn. For the ECO picture, IMAGE_BASE_DB names
# the database the ECO started from, and each cell is compared with it by
# instance name and master: a name missing from the base is an added cell,
# and a name whose master differs is a resized cell. Both databases are
# read in full, so no list of changes has to be kept by the ECO run.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Name each instance's unit by its place in the hierarchy
# The clock tree and the repair steps' buffers are other, even where they
# were given a name inside a unit.
proc unit {inst} {
  if {[$inst getSourceType] eq "TIMING"} { return other }
  set name [$inst getName]
  foreach {pattern unit} {
    u_input/* input
    u_search/* search
    u_lock/* lock
    gen_lane*.u_lane_buffer/* buffer u_buffer_ctrl/* buffer
    u_crossbar/* crossbar
    u_remap/* remap
    u_regs/* registers u_cdc/* registers u_core_reset/* registers u_fabric_reset/* registers
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return other
}

# Note the base's masters for the ECO picture
set fill_types {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
set base_masters {}
set compare [expr {[info exists ::env(IMAGE_BASE_DB)] && $::env(IMAGE_BASE_DB) ne ""}]
if {$compare} {
  puts "reading the base $::env(IMAGE_BASE_DB)"
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(IMAGE_BASE_DB)
  foreach inst [[[$base getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $fill_types} continue
    dict set base_masters [$inst getName] [$master getName]
  }
  odb::dbDatabase_destroy $base
  if {[dict size $base_masters] == 0} {
    error "the base $::env(IMAGE_BASE_DB) has no instances"
  }
}

# Write the die, then one box a placed cell
# Fill and tap cells are left out, because they would cover the rows.
set channel [open $::env(IMAGE_BOXES) w]
puts $channel "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
array set count {}
array set marks {added 0 resized 0 removed 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] in $fill_types} continue
  set name [$inst getName]
  set mark -
  if {$compare} {
    if {![dict exists $base_masters $name]} {
      set mark added
    } elseif {[dict get $base_masters $name] ne [$master getName]} {
      set mark resized
    }
    if {$mark ne "-"} { incr marks($mark) }
    dict unset base_masters $name
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    # Label each SRAM by its lane
    if {![regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} { set lane ? }
    puts $channel "sram [$box xMin] [$box yMin] [$box xMax] [$box yMax] $mark $lane"
    incr count(sram)
    continue
  }
  set unit [unit $inst]
  puts $channel "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] $mark"
  incr count($unit)
}

foreach unit [lsort [array names count]] {
  puts [format "%-10s %6d cells" $unit $count($unit)]
}
if {$compare} {
  set marks(removed) [dict size $base_masters]
  puts $channel "eco $marks(added) $marks(resized) $marks(removed)"
  puts "ECO against the base: $marks(added) added, $marks(resized) resized, $marks(removed) removed"
}
close $channel

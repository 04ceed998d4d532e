# ECO limits against the base

# Limits
# The B stepping's are the defaults. A functional ECO gives its own in
# ECO_CHANGE_LIMIT_PCT and ECO_MOVE_LIMIT_UM, names cells that do not
# count (its spares) in ECO_IGNORE, and allows new registers on the clock
# leaves with ECO_NEW_SINKS=1.
set change_limit_pct 3.0
set move_limit_um 5.0
set ignored {}
set new_sinks 0
if {[info exists ::env(ECO_CHANGE_LIMIT_PCT)]} { set change_limit_pct $::env(ECO_CHANGE_LIMIT_PCT) }
if {[info exists ::env(ECO_MOVE_LIMIT_UM)]} { set move_limit_um $::env(ECO_MOVE_LIMIT_UM) }
if {[info exists ::env(ECO_IGNORE)]} { set ignored $::env(ECO_IGNORE) }
if {[info exists ::env(ECO_NEW_SINKS)]} { set new_sinks $::env(ECO_NEW_SINKS) }

set check_name check_eco
source [file join [file dirname [info script]] check_verdicts.tcl]

# Find the databases
# openroad passes no arguments to a script, so the base comes in BASE_DB
# and the ECO's database in ECO_DB.
foreach name {BASE_DB ECO_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict inputs "$name is not set" "two databases" 0
    finish
  }
  if {![file exists $::env($name)]} {
    verdict inputs "$::env($name) does not exist" "two databases" 0
    finish
  }
}

proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL"} { error "$path holds no design" }
  return [$chip getBlock]
}
set base [open_block [file normalize $::env(BASE_DB)]]
set eco [open_block [file normalize $::env(ECO_DB)]]
set dbu [$base getDbUnitsPerMicron]
if {[$eco getDbUnitsPerMicron] != $dbu} { error "the databases have different units" }
puts "check_eco: base $::env(BASE_DB)"
puts "check_eco: ECO $::env(ECO_DB)"

# Sort the instances
# Filler goes in again after every ECO, under new names, so it is left out.
proc is_filler {master} {
  expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}
}

proc cell_table {block} {
  global ignored
  set table {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    if {$ignored ne "" && [string match $ignored [$inst getName]]} continue
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  return $table
}
set base_cells [cell_table $base]
set eco_cells [cell_table $eco]
puts "check_eco: [dict size $base_cells] instances in the base and [dict size $eco_cells] in the ECO, filler aside"

# Macros
run_check macros_fixed "no macro moved, turned, added or removed" {
  set faults {}
  set count 0
  dict for {name entry} $base_cells {
    lassign $entry master x y orient block
    if {!$block} continue
    incr count
    if {![dict exists $eco_cells $name]} {
      lappend faults "$name removed"
      continue
    }
    lassign [dict get $eco_cells $name] new_master new_x new_y new_orient
    if {$new_x != $x || $new_y != $y} {
      lappend faults [format "%s moved by %.3f, %.3f um" $name [expr {double($new_x - $x) / $dbu}] [expr {double($new_y - $y) / $dbu}]]
    }
    if {$new_orient ne $orient} { lappend faults "$name turned from $orient to $new_orient" }
    if {$new_master ne $master} { lappend faults "$name changed from $master to $new_master" }
  }
  dict for {name entry} $eco_cells {
    if {[lindex $entry 4] && ![dict exists $base_cells $name]} { lappend faults "$name added" }
  }
  if {$count == 0} { error "the base holds no macro" }
  foreach fault $faults { puts "check_eco: macro $fault" }
  verdict macros_fixed "[llength $faults] of $count macros changed" \
    "no macro moved, turned, added or removed" [expr {![llength $faults]}]
}

# Clock networks
# Each network is traced from its clock port through buffers, inverters,
# delay cells and clock gates, and ends at any other cell. The two
# databases must reach the same cells. A resized clock cell is listed
# but allowed.
proc clock_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend ports [$bterm getName] }
  }
  lsort $ports
}

proc clock_network {block ports} {
  set reached {}
  set seen {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port is missing or unconnected" }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set tree [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
      dict set reached [$inst getName] [list $master $tree]
      if {!$tree} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  return $reached
}

run_check clock_tree_cells "no cell added to or removed from a clock network" {
  set ports [clock_ports $base]
  if {![llength $ports]} { error "the base has no clock port" }
  set base_clock [clock_network $base $ports]
  set eco_clock [clock_network $eco $ports]
  set added [lmap name [dict keys $eco_clock] { if {[dict exists $base_clock $name]} continue; set name }]
  if {$new_sinks} {
    set sinks [lmap name $added { expr {[regexp {^(SDF|DFF)} [lindex [dict get $eco_clock $name] 0]] ? $name : [continue]} }]
    foreach name $sinks { puts "check_eco: note: new register on a clock leaf: $name" }
    set added [lmap name $added { expr {$name in $sinks ? [continue] : $name} }]
  }
  set removed [lmap name [dict keys $base_clock] { if {[dict exists $eco_clock $name]} continue; set name }]
  set resized [lmap name [dict keys $base_clock] {
    if {![dict exists $eco_clock $name] || ![lindex [dict get $base_clock $name] 1]} continue
    if {[lindex [dict get $eco_clock $name] 0] eq [lindex [dict get $base_clock $name] 0]} continue
    set name
  }]
  foreach name $added { puts "check_eco: clock cell added: $name ([lindex [dict get $eco_clock $name] 0])" }
  foreach name $removed { puts "check_eco: clock cell removed: $name ([lindex [dict get $base_clock $name] 0])" }
  foreach name $resized {
    puts "check_eco: note: clock cell resized: $name ([lindex [dict get $base_clock $name] 0] to [lindex [dict get $eco_clock $name] 0])"
  }
  verdict clock_tree_cells [format "%d added, %d removed, %d clock cells resized, of %d cells reached from %s" \
      [llength $added] [llength $removed] [llength $resized] [dict size $base_clock] [join $ports {, }]] \
    "no cell added to or removed from a clock network" [expr {![llength $added] && ![llength $removed]}]
}

# Moves of the base's cells
# The distance is the sum of the x and y moves, so that no diagonal move
# passes under the limit.
run_check largest_move "at most $move_limit_um um" {
  set largest 0.0
  set farthest ""
  set moved 0
  dict for {name entry} $base_cells {
    if {![dict exists $eco_cells $name]} continue
    lassign $entry master x y
    lassign [dict get $eco_cells $name] new_master new_x new_y
    if {$new_x == $x && $new_y == $y} continue
    incr moved
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    if {$distance > $largest} {
      set largest $distance
      set farthest $name
    }
  }
  if {$moved} { puts [format "check_eco: %d base cells moved, the farthest %s" $moved $farthest] }
  verdict largest_move [format "%.2f um" $largest] "at most $move_limit_um um" [expr {$largest <= $move_limit_um}]
}

# Changed instances
run_check changed_share "at most ${change_limit_pct}% of the base's instances" {
  set added 0
  set resized 0
  set removed 0
  dict for {name entry} $eco_cells {
    if {![dict exists $base_cells $name]} {
      incr added
    } elseif {[lindex $entry 0] ne [lindex [dict get $base_cells $name] 0]} {
      incr resized
    }
  }
  dict for {name entry} $base_cells {
    if {![dict exists $eco_cells $name]} { incr removed }
  }
  if {$removed} { puts "check_eco: note: $removed base instances removed" }
  set share [expr {100.0 * ($added + $resized) / [dict size $base_cells]}]
  verdict changed_share [format "%.2f%% (%d added, %d resized, of %d)" $share $added $resized [dict size $base_cells]] \
    "at most ${change_limit_pct}% of the base's instances" [expr {$share <= $change_limit_pct}]
}

finish

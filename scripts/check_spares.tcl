# Spare cell check

# Limits
set reach_um 20.0
set area_limit_pct 2.0

set check_name check_spares
source [file join [file dirname [info script]] check_verdicts.tcl]

# Give the verdict
proc conclude {} {
  global checks misses
  if {$misses} {
    puts "check_spares: FAIL, $misses of $checks checks missed"
    exit 1
  }
  puts "check_spares: PASS, all $checks checks met"
  exit 0
}

# Read the database
# openroad passes no arguments to a script, so the database comes in
# SPARES_DB.
if {![info exists ::env(SPARES_DB)] || $::env(SPARES_DB) eq ""} {
  verdict inputs "SPARES_DB is not set" "a final database" 0
  conclude
}
set path [file normalize $::env(SPARES_DB)]
if {![file exists $path]} {
  verdict inputs "$path does not exist" "a final database" 0
  conclude
}
set database [odb::dbDatabase_create]
if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL"} {
  verdict inputs "$path could not be read" "a final database" 0
  conclude
}
set block [[$database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: $path"

# Sort the instances
# Tap cells carry no logic, so no spare is needed near them.
set spares {}
set cells {}
set cell_area 0
set filler_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr filler_count
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr tap_count
  } elseif {![$master isBlock]} {
    lappend cells $inst
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
puts "check_spares: [llength $spares] spare cells, [llength $cells] standard cells, $filler_count filler and $tap_count tap cells set aside"
if {![llength $spares]} {
  verdict inputs "no instance named spare_*" "spare cells present" 0
  conclude
}
if {![llength $cells]} {
  verdict inputs "no standard cells" "a placed design" 0
  conclude
}

# Kinds of a group, each with the masters that may fill it
set kinds {
  inv {^INV}
  buf {^BUF}
  nand2 {^NAND2x}
  nor2 {^NOR2x}
  aoi21 {^AOI21x}
  xor2 {^XOR2x}
  dff {^(DFF|SDF)}
  tie {^TIE(LO|HI)}
}

proc is_tie {inst} {
  regexp {^TIE(LO|HI)} [[$inst getMaster] getName]
}

# A net that only a tie cell drives, and no port
proc is_tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![is_tie [$iterm getInst]]} { return 0 }
    incr drivers
  }
  expr {$drivers > 0}
}

# Names
set groups {}
run_check names "spare_<row>_<col>_<kind>, tied by spare_<row>_<col>_low" {
  set faults {}
  foreach inst $spares {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z0-9]+)$} $name -> prefix kind] || ![dict exists $kinds $kind]} {
      lappend faults "$name is not spare_<row>_<col>_<kind>"
      continue
    }
    dict set groups $prefix $kind $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$net getName] ne "${prefix}_low"} { lappend faults "$name/[[$iterm getMTerm] getName] is on [$net getName]" }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: $fault" }
  verdict names "[llength $faults] misnamed of [llength $spares] spare cells" \
    "spare_<row>_<col>_<kind>, tied by spare_<row>_<col>_low" [expr {![llength $faults]}]
}

# Complete groups
set complete {}
run_check groups_complete "every group holds [join [dict keys $kinds] {, }]" {
  set incomplete {}
  dict for {prefix members} $groups {
    set missing {}
    dict for {kind pattern} $kinds {
      if {![dict exists $members $kind] || ![regexp $pattern [[[dict get $members $kind] getMaster] getName]]} {
        lappend missing $kind
      }
    }
    if {[llength $missing]} {
      lappend incomplete "$prefix lacks [join $missing {, }]"
    } else {
      dict set complete $prefix [dict values $members]
    }
  }
  foreach fault [lrange $incomplete 0 9] { puts "check_spares: $fault" }
  verdict groups_complete "[dict size $complete] complete of [dict size $groups] groups" \
    "every group holds [join [dict keys $kinds] {, }]" [expr {![llength $incomplete] && [dict size $complete]}]
}

# Tied inputs and open outputs
run_check inputs_tied "every input on a net driven only by a tie cell" {
  set inputs 0
  set faults {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      incr inputs
      if {![is_tied [$iterm getNet]]} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: input not tied: $fault" }
  verdict inputs_tied "[llength $faults] of $inputs inputs not tied" \
    "every input on a net driven only by a tie cell" [expr {![llength $faults] && $inputs}]
}

run_check outputs_open "every output of a logic spare unconnected" {
  set outputs 0
  set faults {}
  foreach inst $spares {
    if {[is_tie $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      if {[$iterm getNet] ne "NULL"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]" }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: output connected: $fault" }
  verdict outputs_open "[llength $faults] of $outputs outputs connected" \
    "every output of a logic spare unconnected" [expr {![llength $faults]}]
}

# Flops
# A scan flop is off the chain only with its scan enable and scan input
# tied.
set flops {}
foreach inst $spares {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { lappend flops $inst }
}
run_check flops_off_scan "non-scan, or scan with SE and SI tied" {
  set scan 0
  set faults {}
  foreach inst $flops {
    set pins [lmap mterm [[$inst getMaster] getMTerms] { $mterm getName }]
    if {"SE" ni $pins && "SI" ni $pins} continue
    incr scan
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ![is_tied [$iterm getNet]]} { lappend faults "[$inst getName]/$pin" }
    }
  }
  foreach fault $faults { puts "check_spares: scan pin not tied: $fault" }
  verdict flops_off_scan "[llength $flops] flops, $scan scan flops, [llength $faults] scan pins not tied" \
    "non-scan, or scan with SE and SI tied" [expr {![llength $faults] && [llength $flops]}]
}

run_check flop_clocks_tied "every spare flop's CLK tied" {
  set faults {}
  foreach inst $flops {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || ![is_tied [$iterm getNet]]} { lappend faults [$inst getName] }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: clock not tied: $fault" }
  verdict flop_clocks_tied "[llength $faults] of [llength $flops] clocks not tied" \
    "every spare flop's CLK tied" [expr {![llength $faults] && [llength $flops]}]
}

# Placement status
# The database keeps DEF's FIXED as FIRM. The ECO's legalization locks
# every cell it does not move, so LOCKED passes as well.
run_check placement_fixed "every spare FIXED" {
  set statuses {}
  set faults {}
  foreach inst $spares {
    set status [$inst getPlacementStatus]
    dict incr statuses $status
    if {$status ni {FIRM LOCKED}} { lappend faults "[$inst getName] is $status" }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: $fault" }
  verdict placement_fixed "[llength $faults] not fixed, statuses $statuses" "every spare FIXED" [expr {![llength $faults]}]
}

# Reach
# A group is as far from a cell as its farthest member, centre to centre.
# Groups are binned by the mean of their members, at the reach, so a group
# within reach of a cell is in the cell's bin or one of the eight around it.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_distance {point centres} {
  lassign $point x y
  set farthest 0.0
  foreach member $centres {
    set farthest [expr {max($farthest, hypot([lindex $member 0] - $x, [lindex $member 1] - $y))}]
  }
  return $farthest
}

proc nearest_group {point bins bin} {
  set bin_x [expr {[lindex $point 0] / $bin}]
  set bin_y [expr {[lindex $point 1] / $bin}]
  set nearest inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach centres [dict get $bins $key] {
        set nearest [expr {min($nearest, [group_distance $point $centres])}]
      }
    }
  }
  return $nearest
}

run_check reach "every standard cell within $reach_um um of a complete group" {
  if {![dict size $complete]} { error "no complete group" }
  set bin [expr {int(ceil($reach_um * $dbu))}]
  set bins {}
  dict for {prefix members} $complete {
    set centres [lmap inst $members { centre $inst }]
    set x 0
    set y 0
    foreach point $centres {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set count [llength $centres]
    dict lappend bins [list [expr {$x / $count / $bin}] [expr {$y / $count / $bin}]] $centres
  }
  set worst 0.0
  set farthest ""
  set beyond 0
  foreach inst $cells {
    set distance [nearest_group [centre $inst] $bins $bin]
    if {$distance > $reach_um * $dbu} { incr beyond }
    if {$distance > $worst} {
      set worst $distance
      set farthest [$inst getName]
    }
  }
  set worst_text [expr {$worst == Inf ? "over $reach_um um" : [format "%.2f um" [expr {$worst / $dbu}]]}]
  puts "check_spares: worst cell $farthest, $worst_text from the nearest complete group"
  verdict reach "$beyond of [llength $cells] cells out of reach, worst $worst_text ($farthest)" \
    "every standard cell within $reach_um um of a complete group" [expr {!$beyond}]
}

# Area
# The standard cell area leaves out filler, tap cells, macros and the
# spares themselves.
run_check spare_area "at most ${area_limit_pct}% of the standard cell area" {
  set spare_area 0
  foreach inst $spares {
    set master [$inst getMaster]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set share [expr {100.0 * $spare_area / $cell_area}]
  verdict spare_area [format "%.2f um2 of spares, %.2f%% of %.2f um2 of standard cells" \
      [expr {double($spare_area) / $dbu / $dbu}] $share [expr {double($cell_area) / $dbu / $dbu}]] \
    "at most ${area_limit_pct}% of the standard cell area" [expr {$share <= $area_limit_pct}]
}

conclude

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
set spare_by_name {}
set cells {}
set cell_area 0
set filler_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    dict set spare_by_name $name $inst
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

# Read the used spares
# A D-stepping database names its used spares in SPARES_USED, one a line
# as NAME MASTER PIN NET ..., and those are held to the list instead of
# the spare rules. Without SPARES_USED every spare is taken as unused.
set used_mode [info exists ::env(SPARES_USED)]
set used_entries {}
if {$used_mode} {
  set used_path [file normalize $::env(SPARES_USED)]
  if {$::env(SPARES_USED) eq "" || ![file isfile $used_path]} {
    verdict inputs "SPARES_USED names no file" "a list of used spares" 0
    conclude
  }
  set channel [open $used_path]
  set lines [split [read $channel] \n]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count < 2} {
      verdict inputs "$used_path line $number could not be parsed" "a list of used spares" 0
      conclude
    }
    set connections [lassign $line name master]
    if {[llength $connections] == 1} { set connections [lindex $connections 0] }
    if {![llength $connections] || [llength $connections] % 2} {
      verdict inputs "$used_path line $number could not be parsed" "a list of used spares" 0
      conclude
    }
    lappend used_entries [list $name $master $connections]
  }
  puts "check_spares: [llength $used_entries] used spares listed in $used_path"
}
set used {}
foreach entry $used_entries { dict set used [lindex $entry 0] 1 }
set unused {}
foreach inst $spares {
  if {![dict exists $used [$inst getName]]} { lappend unused $inst }
}

# Check the used spares
if {$used_mode} {
  run_check used_spares "each listed spare present, not a flop, wired as listed, other inputs tied" {
    set faults {}
    set seen {}
    foreach entry $used_entries {
      lassign $entry name master connections
      if {[dict exists $seen $name]} {
        lappend faults "$name is listed twice"
        continue
      }
      dict set seen $name 1
      if {![dict exists $spare_by_name $name]} {
        lappend faults "$name matches no spare"
        continue
      }
      set inst [dict get $spare_by_name $name]
      set actual [[$inst getMaster] getName]
      if {[string match *_dff $name] || [regexp {^(DFF|SDF)} $actual]} {
        lappend faults "$name is a flop"
        continue
      }
      if {$actual ne $master} { lappend faults "$name is $actual, listed as $master" }
      set listed {}
      foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          lappend faults "$name has no pin $pin"
          continue
        }
        dict set listed $pin 1
        set net [$iterm getNet]
        set actual_net [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$actual_net ne $net_name} { lappend faults "$name/$pin is on $actual_net, listed on $net_name" }
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $listed $pin]} continue
        if {[$iterm isInputSignal] && ![is_tied [$iterm getNet]]} { lappend faults "$name/$pin is neither listed nor tied" }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend faults "$name/$pin is connected but not listed" }
      }
    }
    set faulty [lsort -unique [lmap fault $faults { regexp -inline {^[^ /]+} $fault }]]
    foreach fault [lrange $faults 0 9] { puts "check_spares: $fault" }
    verdict used_spares "[llength $faulty] of [llength $used_entries] listed spares at fault" \
      "each listed spare present, not a flop, wired as listed, other inputs tied" \
      [expr {![llength $faults] && [llength $used_entries]}]
  }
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
    if {[dict exists $used $name]} continue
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
      if {[dict exists $used ${prefix}_$kind]} continue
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
  set figure "[dict size $complete] complete of [dict size $groups] groups"
  if {$used_mode} {
    set touched {}
    foreach name [dict keys $used] {
      if {[dict exists $spare_by_name $name]} { dict set touched [regsub {_[a-z0-9]+$} $name ""] 1 }
    }
    append figure ", [dict size $touched] with used members"
  }
  foreach fault [lrange $incomplete 0 9] { puts "check_spares: $fault" }
  verdict groups_complete $figure \
    "every group holds [join [dict keys $kinds] {, }]" [expr {![llength $incomplete] && [dict size $complete]}]
}

# Tied inputs and open outputs
set scope [expr {$used_mode ? "every input of an unused spare" : "every input"}]
run_check inputs_tied "$scope on a net driven only by a tie cell" {
  set inputs 0
  set faults {}
  foreach inst $unused {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      incr inputs
      if {![is_tied [$iterm getNet]]} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: input not tied: $fault" }
  verdict inputs_tied "[llength $faults] of $inputs inputs not tied" \
    "$scope on a net driven only by a tie cell" [expr {![llength $faults] && $inputs}]
}

set scope [expr {$used_mode ? "every output of an unused logic spare" : "every output of a logic spare"}]
run_check outputs_open "$scope unconnected" {
  set outputs 0
  set faults {}
  foreach inst $unused {
    if {[is_tie $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      if {[$iterm getNet] ne "NULL"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]" }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "check_spares: output connected: $fault" }
  verdict outputs_open "[llength $faults] of $outputs outputs connected" \
    "$scope unconnected" [expr {![llength $faults]}]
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

if {!$used_mode} {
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
}

# Reach by kind
# A used spare leaves a gap in its group, so on D the reach is given for
# each kind from the unused spares alone, with no bar. Bins are searched
# in rings until no farther bin can hold a nearer spare.
proc nearest_spare {point bins bin rings} {
  set bin_x [expr {[lindex $point 0] / $bin}]
  set bin_y [expr {[lindex $point 1] / $bin}]
  lassign $point x y
  set nearest inf
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set step [expr {abs($dx) == $ring ? 1 : 2 * $ring}]
      for {set dy -$ring} {$dy <= $ring} {incr dy $step} {
        set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $bins $key]} continue
        foreach centre [dict get $bins $key] {
          set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
      }
    }
    if {$nearest <= $ring * $bin} break
  }
  return $nearest
}

if {$used_mode} {
  run_check kind_reach "a figure for each kind, with no bar" {
    set bin [expr {int(ceil($reach_um * $dbu))}]
    set die [$block getDieArea]
    set rings [expr {max([$die dx], [$die dy]) / $bin + 1}]
    set cell_centres [lmap inst $cells { centre $inst }]
    foreach kind {inv buf nand2 nor2 aoi21 xor2 dff} {
      set bins {}
      set count 0
      set total 0
      dict for {prefix members} $groups {
        if {![dict exists $members $kind]} continue
        incr total
        if {[dict exists $used ${prefix}_$kind]} continue
        set point [centre [dict get $members $kind]]
        dict lappend bins [list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]] $point
        incr count
      }
      puts "check_spares: measuring $kind, $count unused of $total"
      if {!$count} {
        puts "FIGURE reach_$kind: no unused $kind left (no bar)"
        continue
      }
      set worst 0.0
      set farthest ""
      foreach inst $cells point $cell_centres {
        set distance [nearest_spare $point $bins $bin $rings]
        if {$distance > $worst} {
          set worst $distance
          set farthest [$inst getName]
        }
      }
      puts [format "FIGURE reach_%s: worst %.2f um (%s) to the nearest unused %s, %d unused of %d (no bar)" \
        $kind [expr {$worst / $dbu}] $farthest $kind $count $total]
    }
  }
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

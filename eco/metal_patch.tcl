# Metal-only patch

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] progress.tcl]
source [file join [file dirname [info script]] metal_names.tcl]

# Read the base database
if {![info exists ::env(ECO_BASE)] || ![file exists $::env(ECO_BASE)]} { error "ECO_BASE does not name a file" }
if {![file exists $patch_script]} { error "ECO_PATCH does not name a file" }
puts "$::label: base $::env(ECO_BASE), patch $patch_script, output in $build_dir"
load_stage [file normalize $::env(ECO_BASE)]
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
report_progress load

# Spare kinds that a metal-only change may use
# Spare flops would add a clock sink and a scan cell, so only the
# combinational members and the tie cells serve.
set spare_kinds {inv buf nand2 nor2 aoi21 xor2 tie}
set changed {}
set gained {}
set lost {}
set used {}

proc find_net_or_create {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "$::label: new net $name"
  }
  return $net
}

# Connect a pin to a net, noting what each net gains and loses
proc reconnect {iterm net_name} {
  global changed gained lost
  set pin "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    dict lappend lost [$old getName] $pin
    $iterm disconnect
  }
  set net [find_net_or_create $net_name]
  $iterm connect $net
  dict set changed $net_name 1
  dict lappend gained $net_name $pin
}

# Take a spare gate into use
# Every input of an unused spare is on its group's tie net and its
# output is open. Each pin named is moved to the net given, and an input
# not named stays tied low.
proc use_spare {name connections} {
  global spare_kinds used
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$::label: no spare $name" }
  if {![regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)$} $name -> kind] || $kind ni $spare_kinds} {
    error "$::label: $name is not a combinational spare"
  }
  set tie [$block findNet [regsub {_[a-z0-9]+$} $name _low]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne $tie} { error "$::label: $name/$pin is not on its tie net" }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"} { error "$::label: the output $name/$pin is not open" }
  }
  # Lift the spare's hold for the change, and set it again after
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$::label: $name has no pin $pin" }
    reconnect $iterm $net_name
  }
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
  dict set used $name [list [[$inst getMaster] getName] $connections]
  puts "$::label: $name ([[$inst getMaster] getName]) takes $connections"
}

# Move a pin of an existing cell to another net
proc move_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "$::label: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [[$iterm getNet] getName]
  reconnect $iterm $net_name
  puts "$::label: $inst_name/$pin moves from $old to $net_name"
}

# Apply the patch
source $patch_script
if {[llength [$block getInsts]] != $instances_before} { error "$::label: the patch changed the number of instances" }
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} { error "$::label: net $name is left with $pins pins" }
}

# Plan the route
# A new net is routed whole. A base net keeps its base wiring: a pin that it
# lost is cut away on M2 to M4, and each pin that it gained is reached by
# a branch routed to the nearest of its existing pins.
set plan {}
set tapped {}
foreach name [lsort [dict keys $changed]] {
  if {[string match ${new_prefix}* $name]} {
    lappend plan "new $name"
    continue
  }
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} { error "$::label: base net $name has a port, which the plan does not handle" }
  foreach pin [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}] { lappend plan "lose $name $pin" }
  if {![dict exists $gained $name]} continue
  set new_pins [dict get $gained $name]
  foreach pin $new_pins {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Prefer an input, whose upright M1 bar takes a landing wholly inside
    set best {}
    foreach iterm [$net getITerms] {
      set anchor "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      if {$anchor in $new_pins} continue
      set other [$iterm getBBox]
      set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { set distance [expr {$distance + 1000000}] }
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $anchor] }
    }
    lappend plan "tap $name $pin [lindex $best 1]"
    dict set tapped $name 1
    puts [format "%s: %s gains %s, reached from %s, %.1f um away" $::label $name $pin [lindex $best 1] [expr {fmod([lindex $best 0], 1000000) / 1000.0}]]
  }
}
puts "$::label: [dict size $used] spares used, [dict size $changed] nets changed, [dict size $tapped] base nets tapped"
report_progress patch

# Write the plan, the tapped nets and the spares used
set channel [open $build_dir/$result.plan.txt w]
puts $channel [join $plan \n]
close $channel
foreach {file items} [list changed $changed tapped $tapped] {
  set channel [open $build_dir/$result.$file.txt w]
  puts $channel [join [lsort [dict keys $items]] \n]
  close $channel
}
set channel [open $build_dir/$result.spares.txt w]
dict for {name entry} $used { puts $channel "$name [lindex $entry 0] [lindex $entry 1]" }
close $channel
save_stage $patched
write_def $build_dir/$patched.def
report_progress saved

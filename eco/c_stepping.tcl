# C-stepping functional ECO

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] progress.tcl]

# Read the inputs
# The base is the routed B database. The patch is the Tcl data that
# eco/c_patch.py wrote from the synthesized C netlist.
foreach name {ECO_BASE ECO_BASE_SPEF C_PATCH} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name does not name a file" }
}
puts "eco_c: base $::env(ECO_BASE), output in $build_dir"
load_stage [file normalize $::env(ECO_BASE)] {SS FF}
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_checked_constraints
read_sdc $project_dir/eco/b_stepping.sdc
set_parasitics
foreach corner $corners { read_spef -corner $corner [file normalize $::env(ECO_BASE_SPEF)] }
source $::env(C_PATCH)
report_progress load

# Note the base's cells and the pins of every net
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $terms
}
set base_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco_c: [dict size $base_cells] instances in the base, filler aside"
remove_fillers
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set net_pins [$net getName] [net_terms $net] }
}
global_route -start_incremental

# Index the registers by their RTL name
# Netlist and database spell hierarchy and brackets differently, and the
# cell-type suffix after $ can differ where synthesis mapped a register
# anew, so names are compared without either.
proc rtl_name {name} {
  set name [string map {\\ "" / .} $name]
  lindex [split $name $] 0
}
proc sequential {master} { regexp {^(DFF|SDF|ICG|fakeram)} [$master getName] }
set registers {}
foreach inst [$block getInsts] {
  if {[sequential [$inst getMaster]]} { dict lappend registers [rtl_name [$inst getName]] $inst }
}
proc find_register {name} {
  global registers
  set key [rtl_name $name]
  if {![dict exists $registers $key]} { return NULL }
  set matches [dict get $registers $key]
  if {[llength $matches] != 1} { error "[llength $matches] registers named $key in the base" }
  return [lindex $matches 0]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm getNet
}

# Mark the old cones
# Every gate between a changed register's D pin and the registers, ports
# and cut nets behind it. A leaf is joined where the old cone read it, so
# that the new gates see the same buffers, hold cells included.
set old_cone {}
set old_d_nets {}
foreach entry $patch_registers {
  lassign $entry name master d_bit qn_bit
  set inst [find_register $name]
  if {$inst eq "NULL"} continue
  set net [pin_net $inst D]
  lappend old_d_nets $net
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[sequential [$driver getMaster]] || [dict exists $old_cone [$driver getName]]} continue
      dict set old_cone [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
}
puts "eco_c: [dict size $old_cone] gates in the old cones"

# Pick the net that the old cone read, along the leaf's buffers
# The leaf's net and every net behind buffers and delay cells from it are
# candidates. The deepest one that an old-cone gate reads wins, else the
# leaf's own net.
proc leaf_segment {net} {
  global old_cone
  set best $net
  set best_depth -1
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current depth]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $old_cone [$load getName]] && $depth > $best_depth} {
        set best $current
        set best_depth $depth
      }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] [expr {$depth + 1}] }
        }
      }
    }
  }
  return $best
}

# Pick the output of a port's input buffer
# In the base every input port feeds logic only through its buffer, and
# sign-off checks that. A port that no old-cone gate read (ahb_hwdata[0]
# for the new COMMAND bit in run r29) is read behind that buffer too.
proc port_segment {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
    }
  }
  error "port net [$net getName] feeds no buffer"
}

# Name a new register as the base names its registers
proc base_register_name {name} {
  set parts [split $name .]
  set path [lindex $parts 0]
  string cat $path / [string map {[ \\[ ] \\]} [join [lrange $parts 1 end] .]]
}

# Create the new registers
# Each is a scan flop of the flavour that synthesis chose, clocked from
# the leaf of its neighbour in the same register (the bit below), and
# stitched into that neighbour's chain just ahead of it.
set new_registers {}
set bit_nets {}
set added_nets {}
foreach entry $patch_registers {
  lassign $entry name master d_bit qn_bit
  if {[find_register $name] ne "NULL"} continue
  if {![regexp {^(.*)\[([0-9]+)\]$} [rtl_name $name] -> bus bit]} { error "new register $name has no neighbour bit" }
  set neighbour [find_register "$bus\[[expr {$bit - 1}]\]"]
  if {$neighbour eq "NULL"} { error "new register $name has no neighbour in the base" }
  regexp {_ASAP7_75t_[A-Z]+$} $master flavour
  set inst [odb::dbInst_create $block [$database findMaster SDFHx1$flavour] [base_register_name $name]]
  foreach pin {CLK SE} { [$inst findITerm $pin] connect [pin_net $neighbour $pin] }

  # Check the chain neighbours
  # Neither side of the new hop may be a synchronizer's first stage.
  set chain_net [pin_net $neighbour SI]
  set previous [lmap iterm [$chain_net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }]
  foreach other [concat $previous [list [$neighbour getName]]] {
    if {[string match *stage1* $other]} { error "$name would sit beside the synchronizer stage $other" }
  }
  [$inst findITerm SI] connect $chain_net
  set qn_net [odb::dbNet_create $block "eco_c_net_$qn_bit"]
  dict set added_nets [$qn_net getName] 1
  [$inst findITerm QN] connect $qn_net
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $qn_net
  dict set bit_nets $qn_bit $qn_net
  dict set new_registers $name $inst
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  puts "eco_c: new register [$inst getName] on [[pin_net $neighbour CLK] getName], ahead of [$neighbour getName] in its chain"
}

# Resolve the leaves
foreach entry $patch_leaves {
  lassign $entry bit kind reference pin
  switch $kind {
    register {
      if {[dict exists $new_registers $reference]} continue
      set inst [find_register $reference]
      if {$inst eq "NULL"} { error "leaf register $reference is not in the base" }
      set net [pin_net $inst $pin]
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} { error "leaf port $reference is not in the base" }
      set net [$bterm getNet]
    }
    net {
      set net [$block findNet $reference]
      if {$net eq "NULL"} { error "cut net $reference is not in the base" }
    }
    default { error "leaf kind $kind" }
  }
  if {$net eq "NULL"} { error "leaf $reference has no net" }
  set segment [leaf_segment $net]
  if {$kind eq "port" && $segment eq $net} { set segment [port_segment $net] }
  dict set bit_nets $bit $segment
}

# Create the gates
# Each takes its netlist name under its unit, with an eco_c_ prefix, so
# that the unit's queries find it and no base name is reused.
proc bit_net {bit} {
  global bit_nets block added_nets
  if {$bit in {0 1}} { error "constant input in the patch" }
  if {![dict exists $bit_nets $bit]} {
    set net [odb::dbNet_create $block "eco_c_net_$bit"]
    dict set added_nets [$net getName] 1
    dict set bit_nets $bit $net
  }
  dict get $bit_nets $bit
}
set new_gates {}
set new_gate_masters {}
foreach entry $patch_gates {
  lassign $entry name master pins
  set parts [split $name .]
  set inst_name "[lindex $parts 0]/eco_c_[string map {. _} [join [lrange $parts 1 end] .]]"
  set master_object [$database findMaster $master]
  if {$master_object eq "NULL"} { error "no cell $master" }
  set inst [odb::dbInst_create $block $master_object $inst_name]
  foreach {pin bit} $pins { [$inst findITerm $pin] connect [bit_net $bit] }
  dict set new_gates $inst_name $inst
  dict set new_gate_masters $inst_name $master
}
puts "eco_c: [dict size $new_gates] gates and [dict size $new_registers] registers created"

# Move the changed registers to their new cones
foreach entry $patch_registers {
  lassign $entry name master d_bit qn_bit
  set inst [expr {[dict exists $new_registers $name] ? [dict get $new_registers $name] : [find_register $name]}]
  set d_pin [$inst findITerm D]
  if {[$d_pin getNet] ne "NULL"} { $d_pin disconnect }
  $d_pin connect [bit_net $d_bit]
}

# Sweep the dead gates
# A gate whose outputs reach no pin and no port is removed, then its
# drivers are tried in turn. Registers and macros stay.
set removed {}
set queue $old_d_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net isSpecial]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  foreach driver $drivers {
    if {[sequential [$driver getMaster]] || [[$driver getMaster] isBlock]} continue
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$pin_net getBTerms]] || [llength [$pin_net getITerms]] > 1} { set live 1 }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {$live} continue
    dict set removed [$driver getName] 1
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    lappend queue {*}$inputs
  }
}
puts "eco_c: [dict size $removed] dead gates swept"
report_progress patch

# Legalize the movable cells with every other cell locked, then give the
# base cells their own status back
proc legalize_new_cells {} {
  global block movable base_cells
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $entry 3] }
  }
  check_placement -verbose
}

# Place the new cells
# Each starts at the mean place of the placed cells it connects to, over
# a few rounds so that gates behind other new gates find their place, and
# the legalizer then moves only the new cells.
set new_insts [concat [dict values $new_gates] [dict values $new_registers]]
set placed_new {}
foreach inst [dict values $new_registers] { dict set placed_new [$inst getName] 1 }
foreach round {1 2 3 4 5} {
  foreach inst [dict values $new_gates] {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst || !([dict exists $base_cells $other_name] || [dict exists $placed_new $other_name])} continue
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed_new [$inst getName] 1
    }
  }
}
set movable {}
foreach inst $new_insts { dict set movable [$inst getName] 1 }
legalize_new_cells
report_progress placement

# Repair the slew of what the patch changed
# The patch's gates keep synthesis's small drives and buffers, and base
# drivers that now feed new gates carry more load: run r29 left 65 pins
# over the 100 ps limit on such nets. Every net whose pins did not change
# is marked dont_touch for the repair, so that repair_design buffers only
# new and changed nets, timed with placement estimates for every wire. A
# base cell that it resizes gets its own size back, since a larger base
# cell would need to move; a dont_touch mark on base cells would also bar
# their pins from the new buffers (RSZ-3006). The margin covers the
# detours of the route. New buffers take an eco_c_ name under the unit of
# the net's driver and are legalized with the base locked, and the marks
# are taken off again.
set repair_slew_margin_pct 20
proc changed_net {net} {
  global net_pins
  set name [$net getName]
  expr {![dict exists $net_pins $name] || [net_terms $net] ne [dict get $net_pins $name]}
}
proc changed_slew_violations {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![[sta::sta_to_db_net $net] isDoNotTouch]} { dict set nets [get_full_name $net] 1 }
  }
  dict keys $nets
}
set marked_nets {}
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[changed_net $net]} {
    incr open_nets
  } else {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
estimate_parasitics -placement
puts "eco_c: before repair, [llength [changed_slew_violations]] of $open_nets changed nets over the slew limit with placement estimates"
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
set restored 0
dict for {name entry} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $entry 0]} continue
  $inst swapMaster [$database findMaster [lindex $entry 0]]
  incr restored
}
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] || [dict exists $movable $name]} continue
  set unit ""
  foreach iterm [$inst getITerms] {
    if {$unit ne ""} break
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [regexp {^(.*)/[^/]+$} [[$other getInst] getName] -> unit]} break
      }
    }
  }
  set new_name [expr {$unit eq "" ? "" : "$unit/"}]eco_c_repair_$repair_count
  if {[$block findInst $new_name] ne "NULL" || ![$inst rename $new_name]} { error "cannot name the repair cell $name $new_name" }
  incr repair_count
  lappend new_insts $inst
  dict set movable $new_name 1
}
set resized_new 0
dict for {name inst} $new_gates {
  if {[[$inst getMaster] getName] ne [dict get $new_gate_masters $name]} { incr resized_new }
}
puts "eco_c: repair_design added $repair_count cells and resized $resized_new new gates; $restored base resizes undone"
legalize_new_cells
estimate_parasitics -placement
set left [changed_slew_violations]
puts "eco_c: after repair, [llength $left] changed nets over the slew limit with placement estimates[expr {[llength $left] ? ": [join [lrange $left 0 9] { }]" : ""}]"
foreach net $marked_nets { $net setDoNotTouch 0 }
report_progress repair

# Add the spare groups in the free sites
source $project_dir/eco/c_spares.tcl
set spare_groups [insert_spare_groups 20]
puts "eco_c: $spare_groups spare groups placed"
check_placement -verbose
report_progress spares

# Count the patch
set channel [open $build_dir/c_stepping_patch.txt w]
puts $channel "added [join [lsort [lmap inst $new_insts { $inst getName }]] " "]"
puts $channel "removed [join [lsort [dict keys $removed]] " "]"
close $channel
puts [format "eco_c: %d cells added and %d removed, spares aside, against %d base instances (%.2f%%)" \
  [llength $new_insts] [dict size $removed] [dict size $base_cells] \
  [expr {100.0 * [llength $new_insts] / [dict size $base_cells]}]]

# Route the new nets globally
global_route -end_incremental -congestion_report_file $build_dir/c_stepping.congestion.rpt

# List every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $net_pins $name] && [net_terms $net] eq [dict get $net_pins $name]} continue
  dict set rerouted $name 1
}
set changed_nets [dict size $rerouted]

# Add the nets of the new cells' neighbours
# A kept wire to a pin beside a new cell or spare can leave that pin
# without an access point (DRT-1231), and each such stop costs a whole
# route attempt, so every net of a base cell within half a micron of a
# new cell in its row is routed again.
set reach [expr {round(0.5 * $dbu)}]
set bin [expr {2 * $dbu}]
set cells_by_bin {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
    continue
  }
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend cells_by_bin "[$box yMin],$x" $inst
  }
}
set neighbours {}
foreach inst $new_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    if {![dict exists $cells_by_bin "[$box yMin],$x"]} continue
    foreach other [dict get $cells_by_bin "[$box yMin],$x"] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} { dict set neighbours [$other getName] $other }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { dict set rerouted [$net getName] 1 }
  }
}
puts "eco_c: $changed_nets nets changed, [dict size $neighbours] base cells beside new ones"

# Remove the wires of the nets to route
dict for {name flag} $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_c: [dict size $rerouted] nets to route, the wires of every other net kept"

# Hand the placed database to the route
save_stage c_stepping_placed
set channel [open $build_dir/c_stepping.rerouted.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
report_progress placement

# Clock tree

source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/6_placed.odb {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_checked_constraints
set_parasitics

# Estimate clock wires on M5
# The platform's clock wire resistance of 51 ohm/um is that of the lower
# layers, while the tree is routed on M4 and above (M5 has 19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so each pin joins the register tree after the build.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}
puts "took [llength $sram_pins] SRAM clock pins off the tree"

# Drive the trunk from the corner
# A root buffer beside the clk pin drives the trunk to the middle of the
# core. Driven by the port alone, the trunk added about 60 ps of insertion
# delay and 20 ps of skew.
set port_net [[$block findBTerm clk] getNet]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set root [odb::dbInst_create $block $root_master clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk_net
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {max([$core xMin], [$pin_box xMin])}] [$core yMin]
$root setPlacementStatus PLACED

# Build the trees
# The tree builder runs from the root buffer to the middle of the core
# sinks, where the balanced tree starts, and from the hclk pin on the
# east edge for the fabric domain.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_options {}
if {[info exists cts_balance_levels] && $cts_balance_levels} { lappend tree_options -balance_levels }
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -apply_ndr none \
  {*}$tree_options


# Give each SRAM clock pin a buffer on the register tree
# The pin loads 25 fF, as much as fifty flops, so each SRAM gets its own
# buffer beside its pin. The buffer is fed by the net that feeds the
# nearest ungated leaf buffer, so it sits at the leaves' depth. A level
# that sets sram_clock_levels_up feeds it that many buffers nearer the
# root instead, because the SRAM pins were the latest sinks.
proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} { return $root_of_net($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root gated
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set root_of_net($net) $root
  return $root
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[clock_root $net] ne "clk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_buffers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
if {![info exists sram_clock_levels_up]} { set sram_clock_levels_up 0 }
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [dict values $leaf_buffers] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
  }
  set feed [[[lindex $nearest 1] findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
    set driver ""
    foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
  }
  set name "[[$pin getInst] getName]_clock_buffer"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$sram_buffer_master getWidth] / 2}] [expr {$y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s beside leaf %s, %.1f um away" [[$pin getInst] getName] [$feed getName] \
    [[lindex $nearest 1] getName] [expr {double([lindex $nearest 0]) / $dbu}]]
}

# Give the trunk a non-default rule
# The nets from the clk port down to the first branch point are widened on
# M6 and M7 only. The kit allows only the widths of its width table there,
# so the next one up (0.16 um) is used, and the rule stays off M4 and M5,
# where a wide wire's vias broke the router's rules at the clk pin.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
set net [[$block findBTerm clk] getNet]
set trunk {}
while {1} {
  lappend trunk $net
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} break
  set outputs [lmap iterm [[[lindex $loads 0] getInst] getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }]
  if {[llength $outputs] != 1 || [lindex $outputs 0] eq "NULL"} break
  set net [lindex $outputs 0]
}
foreach net $trunk { $net setNonDefaultRule [$block findNonDefaultRule clock_trunk] }
puts "trunk of [llength $trunk] nets: [lmap net $trunk { $net getName }]"

# Legalize the clock buffers
detailed_placement

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers,
# so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_checked_constraints
estimate_parasitics -placement
report_clock_arrivals

# Speed up the latest gated branches
# The tree builder balances the clock gates' subtrees only coarsely, and
# in run r11 the registers behind a few gates arrived up to 37 ps after
# the mean, which set both the insertion delay and the skew. Each gate
# whose registers arrive more than 15 ps after the mean at SS becomes an
# SLVT gate of twice the drive, which takes about 7 ps off its branch.
proc gate_of_pin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Mean arrival of the core_clk registers, and the arrivals behind each gate
proc gate_arrivals {} {
  set arrivals {}
  set by_gate {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks core_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} continue
    lappend arrivals $arrival
    set gate [gate_of_pin [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} { dict lappend by_gate $gate $arrival }
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  return [list $mean $by_gate]
}

lassign [gate_arrivals] mean_arrival by_gate
set fast_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
dict for {gate list} $by_gate {
  set latest [tcl::mathfunc::max {*}$list]
  if {$latest - $mean_arrival <= 15} continue
  $gate swapMaster $fast_gate
  puts [format "clock gate %s: registers up to %.1f ps, %.1f ps after the mean, now %s" \
    [$gate getName] $latest [expr {$latest - $mean_arrival}] [$fast_gate getName]]
}
estimate_parasitics -placement
report_clock_arrivals

# Delay the earliest gated branches
# The tree builder joins each clock gate's clock pin to the tree at the
# depth that its own short subtree leaves, and at 714.3 ps the registers
# behind some gates arrived 50 ps before the mean, while those behind one
# gate spread over 5 ps at most. A level that sets early_gate_limit_ps
# puts a buffer ahead of the clock pin of every gate whose registers'
# mean arrival lies further than that before the mean of all registers,
# one buffer a round, until every gate is within the limit.
proc delay_gate_clock {gate master round} {
  set block [ord::get_db_block]
  set pin [$gate findITerm CLK]
  set feed [$pin getNet]
  set name "[$gate getName]_delay$round"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  $pin disconnect
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {[info exists early_gate_limit_ps]} {
  set delay_master [[ord::get_db] findMaster $early_gate_buffer]
  for {set round 1} {$round <= $early_gate_rounds} {incr round} {
    lassign [gate_arrivals] mean_arrival by_gate
    set delayed 0
    dict for {gate list} $by_gate {
      set gate_mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
      if {$mean_arrival - $gate_mean <= $early_gate_limit_ps} continue
      delay_gate_clock $gate $delay_master $round
      incr delayed
    }
    puts [format "early gates, round %d: mean %.1f ps, %d gates delayed" $round $mean_arrival $delayed]
    if {!$delayed} break
    estimate_parasitics -placement
  }
  report_clock_arrivals
}

# Feed the latest ungated leaves one level nearer the root
# In run r23 the seven registers on one ungated leaf buffer arrived 36.5 ps
# after the mean at SS, 12 ps after those of any other leaf, and set the
# insertion delay 1.7 ps over its limit once routed. The leaf sits in the
# southwest corner, about 100 um from the buffer that feeds it, and that
# long wire also slowed the feeding buffer's other leaves. A level that
# sets late_leaf_limit_ps feeds every ungated leaf whose latest register
# arrives more than that after the mean from the net that feeds its
# feeding buffer, one tree level nearer the root. Run r25's trials on the
# tree of r23's placement gave this 354.4 ps latest and 28.9 ps skew at the
# stage's estimate, against 370.8 and 45.3 ps, where taking the leaf buffer
# out gave 379.9 ps, and moving it beside its feeding buffer 396.1 ps.
proc leaf_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}
if {[info exists late_leaf_limit_ps]} {
  lassign [gate_arrivals] mean_arrival by_gate
  set by_leaf {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks core_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[gate_of_pin $iterm] ne ""} continue
    set leaf [leaf_driver $iterm]
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
    dict lappend by_leaf [$leaf getName] $arrival
  }
  set moved 0
  dict for {name list} $by_leaf {
    set latest [tcl::mathfunc::max {*}$list]
    if {$latest - $mean_arrival <= $late_leaf_limit_ps} continue
    set pin [[$block findInst $name] findITerm A]
    set feeder [leaf_driver $pin]
    if {$feeder eq "" || ![regexp {^BUF} [[$feeder getMaster] getName]]} {
      puts [format "late leaf %s: %.1f ps after the mean, kept, it is not fed by a buffer" $name [expr {$latest - $mean_arrival}]]
      continue
    }
    set upper [[$feeder findITerm A] getNet]
    $pin disconnect
    $pin connect $upper
    incr moved
    puts [format "late leaf %s: %d registers up to %.1f ps, %.1f ps after the mean, now fed from %s" \
      $name [llength $list] $latest [expr {$latest - $mean_arrival}] [$upper getName]]
  }
  puts "late leaves: $moved fed one level nearer the root"
  estimate_parasitics -placement
  report_clock_arrivals
}

# Repair against the tree
repair_design -slew_margin $slew_margin_pct -cap_margin 0
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Free the delay cells for hold repair
# The platform bars every thin cell, the HB delay cells among them. With
# buffers alone, the SRAM inputs, which need about 50 ps of hold at FF,
# took 11,230 hold buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps

# Legalize
detailed_placement
check_placement -verbose
global_connect

check_constraints
check_macros
check_supplies

report_stage 7_cts
report_clock_arrivals
save_stage 7_cts

# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

# The database comes in PLACED_DB, and the floorplan beside it unless
# FLOORPLAN_DB names another.
if {![info exists ::env(PLACED_DB)]} {
  puts "FAIL: set PLACED_DB to the placed database"
  exit 1
}
set placed_db $::env(PLACED_DB)
set floorplan_db [file dirname $placed_db]/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} { set floorplan_db $::env(FLOORPLAN_DB) }
foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

set misses 0
proc result {ok text} {
  global misses
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  MISS  $text"
    incr misses
  }
}

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Area of a block's cells and macros, taps and end caps aside
proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

puts "checking $placed_db"

# Outline
puts "outline"
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 1.0 / $aspect_ratio) < 0.01}] [format "core %.2f x %.2f um, width to height %.3f" $core_width $core_height $ratio]

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set start_utilization [expr {[used_area $floorplan_block] / ([$floorplan_core dx] * double([$floorplan_core dy]))}]

# Hold the utilization unless the outline is inherited
# A level that keeps another level's outline, as the grade keeps the A
# stepping's, sets outline_inherited in its settings file. Its figure is
# only reported, because the outline was sized for the other netlist.
if {![info exists outline_inherited]} { set outline_inherited 0 }
if {$outline_inherited} {
  puts [format "  note  utilization at the floorplan %.1f%% in the inherited outline, reported and not held to %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
} else {
  result [expr {abs($start_utilization - $target_utilization) <= 0.005}] \
    [format "utilization at the floorplan %.1f%%, target %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
}
set same_core [expr {[$floorplan_core xMin] == [$core xMin] && [$floorplan_core yMin] == [$core yMin] && [$floorplan_core xMax] == [$core xMax] && [$floorplan_core yMax] == [$core yMax]}]
result $same_core "placed core equals the floorplan's"
set utilization [expr {[used_area $block] / ([$core dx] * double([$core dy]))}]
puts [format "  note  utilization now %.1f%%" [expr {100 * $utilization}]]

# Macros
puts "macros"
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {lane[^\[]*\[([0-9]+)\]} $name -> lane]} { set lane -1 }
  lappend macros [list $lane $inst]
}
result [expr {[llength $macros] == $sram_count}] "[llength $macros] SRAM macros, expected $sram_count"
set orientations_ok 1
foreach entry $macros {
  lassign $entry lane inst
  if {[$inst getOrient] ni {R0 MY}} {
    set orientations_ok 0
    puts "        [$inst getName] is [$inst getOrient]"
  }
}
result $orientations_ok "every macro is R0 or MY"

# Facing pairs: in each row, sorted west to east, MY then R0 around a channel
set rows {}
foreach entry $macros {
  lassign $entry lane inst
  dict lappend rows [[$inst getBBox] yMin] $entry
}
result [expr {[dict size $rows] == 2}] "[dict size $rows] macro rows, expected 2"
set pairs_ok 1
set order_ok 1
set channels {}
dict for {y entries} $rows {
  set entries [lsort -command {apply {{a b} {expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}}}} $entries]
  set lanes [lmap entry $entries {lindex $entry 0}]
  if {$lanes ne [lsort -integer $lanes]} { set order_ok 0 }
  if {[llength $entries] % 2} {
    set pairs_ok 0
    continue
  }
  foreach {west east} $entries {
    set west [lindex $west 1]
    set east [lindex $east 1]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { set pairs_ok 0 }
    set x1 [[$west getBBox] xMax]
    set x2 [[$east getBBox] xMin]
    lappend channels [list $x1 $x2 $y [[$west getBBox] yMax]]
  }
}
result $pairs_ok "macros stand in facing pairs, MY to the west and R0 to the east"
result $order_ok "lanes rise from west to east in each row"
set widths [lmap channel $channels {format %.2f [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]}]
set widths_ok [expr {[llength $widths] == $sram_count / 2}]
foreach width $widths { if {abs($width - $channel_width) > 1.0} { set widths_ok 0 } }
result $widths_ok "channel widths $widths um, target $channel_width"

# Keep-outs
# Cells are held out of the halos only once they stand on legal sites,
# because global placement spreads them without regard to rows.
puts "keep-outs"
set row_origin [[lindex [$block getRows] 0] getOrigin]
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {($x - [lindex $row_origin 0]) % [$site getWidth] || ($y - [lindex $row_origin 1]) % [$site getHeight]} {
    set legal 0
    break
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set halos_ok 1
set rows_ok 1
set cells_ok 1
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set keepout [$inst getHalo]
  if {$keepout eq "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo || [$keepout xMax] < $halo || [$keepout yMax] < $halo} {
    set halos_ok 0
  }
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} { set rows_ok 0 }
  }
  foreach other [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && $x1 < [$o xMax] && [$o yMin] < $y2 && $y1 < [$o yMax]} {
      set cells_ok 0
      puts "        [$other getName] is inside the keep-out of [$inst getName]"
      break
    }
  }
}
result $halos_ok "every macro has a halo of at least $macro_halo um"
result $rows_ok "no row enters a macro or its halo"
if {$legal} {
  result $cells_ok "no cell stands in a macro or its halo"
} else {
  puts "  note  cells are not legalized yet, so the halos are judged by rows alone"
}

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set band_top 0
set band_bottom [$core yMax]
foreach channel $channels {
  set band_top [expr {max($band_top, [lindex $channel 3])}]
  set band_bottom [expr {min($band_bottom, [lindex $channel 2])}]
}
set mouths_ok 1
foreach channel $channels {
  lassign $channel x1 x2
  foreach y [list $band_top $band_bottom] {
    set found 0
    foreach box $soft {
      if {[$box xMin] <= $x1 + $halo && [$box xMax] >= $x2 - $halo && [$box yMin] <= $y && [$box yMax] >= $y} { set found 1 }
    }
    if {!$found} { set mouths_ok 0 }
  }
}
set open_mouths [expr {$mouths_ok ? "" : ", some without"}]
result [expr {$mouths_ok && [llength $channels] > 0}] "soft blockages over all [expr {2 * [llength $channels]}] channel mouths$open_mouths"

# Pins
puts "pins"
set die [$block getDieArea]
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]
}
proc pin_edge {name} {
  global die
  lassign [pin_place $name] x y layer
  if {$x eq ""} { return none }
  if {$y >= [$die yMax] - 500} { return north }
  if {$y <= [$die yMin] + 500} { return south }
  if {$x >= [$die xMax] - 500} { return east }
  if {$x <= [$die xMin] + 500} { return west }
  return inside
}
proc check_side {pattern edge} {
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]]
  set wrong [lmap name $names { if {[pin_edge $name] eq $edge} continue; set name }]
  result [expr {[llength $names] && ![llength $wrong]}] "[llength $names] pins $pattern on the $edge edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
}
proc check_order {bus width} {
  set previous -1
  set ok 1
  for {set bit 0} {$bit < $width} {incr bit} {
    set x [lindex [pin_place "$bus\[$bit\]"] 0]
    if {$x eq "" || $x <= $previous} { set ok 0 }
    set previous $x
  }
  result $ok "$bus bit 0 at the west end, rising eastward"
}
check_side rx_* north
check_order rx_data 512
check_side sb_* north
set middle 1
foreach bterm [$block getBTerms] {
  if {![string match sb_* [$bterm getName]]} continue
  set x [lindex [pin_place [$bterm getName]] 0]
  if {abs($x - ([$die xMin] + [$die xMax]) / 2.0) > [$die dx] / 10.0} { set middle 0 }
}
result $middle "sideband pins in the middle tenth of the north edge"
check_side dec_* south
check_order dec_data 512
check_side ahb_* east
check_side hclk east
check_side hresetn east
check_side rst_n west
check_side test_mode west
check_side scan_* west
lassign [pin_place clk] clock_x clock_y
set corner [expr {([pin_edge clk] eq "south" && $clock_x - [$die xMin] < [$die dx] / 20.0) || ([pin_edge clk] eq "west" && $clock_y - [$die yMin] < [$die dy] / 10.0)}]
result $corner [format "clk at the southwest corner (%.2f, %.2f um)" [um $clock_x] [um $clock_y]]

# Layers
puts "layers"
lassign $signal_layers lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
result [expr {$lowest_level >= 1 && $highest_level <= [[$tech findLayer M7] getRoutingLevel]}] "signal routing $lowest to $highest, within M1 to M7"
set pin_layers_ok 1
set supply_ok 1
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} { set supply_ok 0 }
      } elseif {$level > $highest_level} {
        set pin_layers_ok 0
      }
    }
  }
}
result $pin_layers_ok "signal pins at or below $highest"
result [expr {$supply_ok && $supply_pins > 0}] "$supply_pins supply pin shapes, all on $supply_pin_layer"

# Reference
# A level that inherits another level's floorplan is compared with that
# level's database, named in REFERENCE_DB. The comparison is in database
# units, so the reference must use the same.
proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set places [list [$inst getName] {*}[$inst getOrigin] [$inst getOrient]] 1
  }
  return $places
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  return $shapes
}

# Count each supply net's special boxes by layer, and key each box by its
# net, its layer or via, and its corners. A via is counted under the two
# layers that it joins.
proc grid_boxes {block} {
  set counts {}
  set boxes {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
          set shape [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
          set shape $layer
        }
        dict incr counts "$name $layer"
        dict set boxes [list $name $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  list $counts $boxes
}

# Describe a key in microns
proc macro_text {key} {
  lassign $key name x y orient
  format "%s origin (%.3f, %.3f) %s" [string map {\\ ""} $name] [um $x] [um $y] $orient
}

proc shape_text {key} {
  lassign [lrange $key end-3 end] x1 y1 x2 y2
  format "%s (%.3f, %.3f) to (%.3f, %.3f)" [join [lrange $key 0 end-4]] [um $x1] [um $y1] [um $x2] [um $y2]
}

# List the keys that one database has and the other lacks
proc key_differences {here there describe} {
  set differences {}
  foreach {from to where} [list $here $there "only in this database" $there $here "only in the reference"] {
    dict for {key value} $from {
      if {![dict exists $to $key]} { lappend differences "[$describe $key] $where" }
    }
  }
  return $differences
}

# Print the first few differences above the result
proc compare_result {differences text} {
  foreach difference [lrange $differences 0 4] { puts "        $difference" }
  if {[llength $differences] > 5} { puts "        and [expr {[llength $differences] - 5}] more differences" }
  result [expr {![llength $differences]}] $text
}

# Read the reference
set reference_block ""
if {[info exists ::env(REFERENCE_DB)] || $outline_inherited} {
  puts "reference"
  set reference_db ""
  if {[info exists ::env(REFERENCE_DB)]} { set reference_db $::env(REFERENCE_DB) }
  if {$reference_db eq ""} {
    result 0 "the outline is inherited, but REFERENCE_DB names no database to compare the floorplan with"
  } elseif {![file isfile $reference_db]} {
    result 0 "reference $reference_db does not exist"
  } elseif {[file normalize $reference_db] eq [file normalize $placed_db]} {
    result 0 "reference $reference_db is the checked database itself"
  } elseif {[catch {
    set reference [odb::dbDatabase_create]
    odb::read_db $reference $reference_db
    set reference_block [[$reference getChip] getBlock]
  } message]} {
    result 0 "reference $reference_db could not be read: [lindex [split $message \n] 0]"
  } else {
    puts "  note  reference $reference_db"
  }
}

if {$reference_block ne ""} {
  # Compare the die and the core
  set differences {}
  if {[$reference_block getDbUnitsPerMicron] != $dbu} {
    lappend differences "$dbu database units per micron, in the reference [$reference_block getDbUnitsPerMicron]"
  }
  foreach {label here there} [list die $die [$reference_block getDieArea] core $core [$reference_block getCoreArea]] {
    set box [list $label {*}[lmap side {xMin yMin xMax yMax} { $here $side }]]
    set reference_box [list $label {*}[lmap side {xMin yMin xMax yMax} { $there $side }]]
    if {$box ne $reference_box} { lappend differences "[shape_text $box], in the reference [shape_text $reference_box]" }
  }
  compare_result $differences [format "die %.2f x %.2f um and core %.2f x %.2f um as in the reference" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

  # Compare the SRAM origins and orientations
  set here [macro_places $block]
  set differences [key_differences $here [macro_places $reference_block] macro_text]
  compare_result $differences "[dict size $here] SRAM macros at the reference's origins and orientations"

  # Compare the port pins
  set here [pin_shapes $block]
  set differences [key_differences $here [pin_shapes $reference_block] shape_text]
  compare_result $differences "[dict size $here] port pin shapes on the reference's layers and boxes"

  # Compare the grid
  # The special wiring is compared as it stands in each database, so the
  # stage of each is named by its file.
  set stage [file rootname [file tail $placed_db]]
  set reference_stage [file rootname [file tail $reference_db]]
  lassign [grid_boxes $block] counts here
  lassign [grid_boxes $reference_block] reference_counts there
  set differences {}
  foreach name {VDD VSS} {
    if {![llength [dict filter $counts key "$name *"]]} { lappend differences "$name has no special wiring in this database" }
  }
  foreach key [lsort -dictionary [dict keys [dict merge $counts $reference_counts]]] {
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set reference_count [expr {[dict exists $reference_counts $key] ? [dict get $reference_counts $key] : 0}]
    if {$count != $reference_count} { lappend differences "$key: $count boxes, in the reference $reference_count" }
  }
  lappend differences {*}[key_differences $here $there shape_text]
  foreach name {VDD VSS} {
    set layers [lmap {key count} [lsort -dictionary -stride 2 $counts] {
      if {[lindex $key 0] ne $name} continue
      format "%s %d" [lindex $key 1] $count
    }]
    puts "  note  $name special boxes by layer at $stage: [join $layers ", "]"
  }
  compare_result $differences "VDD and VSS special wiring at $stage equals the reference's at $reference_stage, [dict size $here] boxes"
}

# Scan
puts "scan"
set scan_flops 0
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue

  # Set spare flops aside, which stay off the chains with their clock tied
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {![string match DFFASRHQN* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {$spare_flops} { puts "  note  $spare_flops spare flops set aside" }
result [expr {![llength $plain]}] "$scan_flops scan flops, [llength $plain] plain flops besides the reset synchronizer[expr {[llength $plain] ? " ([lrange $plain 0 2])" : ""}]"
result [expr {$scan_flops <= $scan_chains * $scan_chain_limit}] "$scan_flops flops fit $scan_chains chains of $scan_chain_limit"
if {$scan_stitched} {
  # Follow a net through buffers, delay cells and inverters to the scan
  # inputs and scan_out ports that it reaches, with the inversions on the way
  proc scan_loads {net} {
    set loads {}
    set queue [list $net 0]
    while {[llength $queue]} {
      set queue [lassign $queue net inverted]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName] $inverted] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [lindex [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }] 0]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inverted + [string match INV* $master]}]
          }
        }
      }
    }
    return $loads
  }

  set lengths {}
  set inversions {}
  set ends_ok 1
  set sync_ok 1
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set last ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind load path_inversions
      incr inverted $path_inversions
      if {$kind eq "port"} {
        set end $load
        break
      }
      incr length
      incr inverted
      set last $load
      set net [[$load findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      set ends_ok 0
      puts "        chain $chain ends at $end"
    }
    if {$last ne "" && [regexp {_sync/stage1} [$last getName]]} {
      set sync_ok 0
      puts "        chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    lappend inversions $inverted
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  result $ends_ok "every chain runs from scan_in to its own scan_out"
  result [expr {$longest <= $scan_chain_limit && [tcl::mathop::+ {*}$lengths] == $scan_flops}] "chain lengths $lengths"
  result $sync_ok "no chain ends on a synchronizer's first stage"
  puts "  note  inversions from scan_in to scan_out per chain: $inversions"
} else {
  puts "  note  chains are not stitched by the flow yet, so their lengths are not judged"
}

if {$misses} {
  puts "check_floorplan: $misses MISSES"
  exit 1
}
puts "check_floorplan: all checks met"
exit 0

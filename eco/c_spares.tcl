# C-stepping spare cells

# Insert spare groups within reach of every standard cell
# One group goes to each grid tile that holds standard cells, in the free
# run nearest to the tile's cell closest to the tile centre, so that a tile
# over an SRAM gets its group in the channel beside it. A cell that is
# still out of reach, as in a full channel, then gets a group of its own
# in the free run nearest to it. Every input of a group is tied low by the
# group's TIELO, the flop's clock and data included, and every output is
# left open. Expects the libraries and a placed database, with the filler
# already removed; returns the number of groups.
proc insert_spare_groups {{pitch_um 20.0} {reach_um 20.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Look up the members
  set members {
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    dff DFFHQNx1_ASAP7_75t_R
  }
  set group_area 0
  foreach {kind name} $members {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name, read the cell LEF first" }
    dict set masters $kind $master
    incr group_area [expr {[$master getWidth] * [$master getHeight]}]
  }

  # List the rows by their height
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getSpacing] [$row getOrient] [$site getHeight]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set grid [list [$core xMin] [$core yMin] [$site getWidth] [$site getHeight]]

  # Note the taken spans of each row
  # Macros with their halos and every blockage, soft ones too, are taken
  # in full. Filler still in the rows counts as taken.
  set taken {}
  set blocked {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: the block already holds spare cells" }
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
      lappend blocked [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
        [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
      continue
    }
    if {![$inst isPlaced]} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "spares: [llength $cells] standard cells to cover, [llength $blocked] macro and blockage areas kept clear"

  # Sort the cells into tiles
  set pitch [expr {round($pitch_um * $dbu)}]
  set tiles {}
  foreach cell $cells {
    lassign $cell x y
    dict lappend tiles [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]] $cell
  }

  # Place a group for each tile
  set groups {}
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    lassign $tile row column
    set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set centre_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set target ""
    set nearest inf
    foreach cell [dict get $tiles $tile] {
      set distance [expr {hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target $cell
      }
    }
    lappend groups [add_spare_group $block $masters $grid $rows taken $blocked $target]
  }
  puts "spares: [llength $groups] groups on the $pitch_um um grid, of [dict size $tiles] tiles with cells"

  # Bin the cells and groups by the reach
  set reach [expr {$reach_um * $dbu}]
  set bin [expr {int(ceil($reach))}]
  set group_bins {}
  foreach centres $groups { dict lappend group_bins [bin_of [group_centre $centres] $bin] $centres }
  set cell_bins {}
  set distances {}
  set index 0
  foreach cell $cells {
    dict lappend cell_bins [bin_of $cell $bin] $index
    lappend distances [nearest_group_distance $cell $group_bins $bin]
    incr index
  }

  # Add a group beside each cell still out of reach, the farthest first
  set added 0
  while {1} {
    set worst [tcl::mathfunc::max {*}$distances]
    if {$worst <= $reach} break
    set index [lsearch -exact -real $distances $worst]
    set cell [lindex $cells $index]
    set centres [add_spare_group $block $masters $grid $rows taken $blocked $cell]
    lappend groups $centres
    dict lappend group_bins [bin_of [group_centre $centres] $bin] $centres
    lassign [bin_of [group_centre $centres] $bin] bin_x bin_y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $cell_bins $key]} continue
        foreach other [dict get $cell_bins $key] {
          set distance [group_distance [lindex $cells $other] $centres]
          if {$distance < [lindex $distances $other]} { lset distances $other $distance }
        }
      }
    }
    if {[lindex $distances $index] > $reach} {
      error [format "spares: no free run within %.1f um of the cell at %.3f, %.3f um" $reach_um \
        [expr {[lindex $cell 0] / double($dbu)}] [expr {[lindex $cell 1] / double($dbu)}]]
    }
    incr added
  }
  puts "spares: $added groups added for cells out of reach of the grid"

  # Connect the supplies, then mark the logic cells
  # An instance marked dont_touch takes no new connection, supplies
  # included (ODB-0369), so the mark comes last. The flop stays unmarked,
  # because the tree builder stops on a dont_touch flop (ODB-0370).
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} { $inst setDoNotTouch 1 }
  }

  # Report the groups
  set worst [tcl::mathfunc::max {*}$distances]
  set farthest [lindex $cells [lsearch -exact -real $distances $worst]]
  puts [format "spares: %d groups of %d cells, %.2f um2, worst reach %.2f um from the cell at %.3f, %.3f um" \
    [llength $groups] [dict size $masters] [expr {double($group_area) * [llength $groups] / $dbu / $dbu}] \
    [expr {$worst / $dbu}] [expr {[lindex $farthest 0] / double($dbu)}] [expr {[lindex $farthest 1] / double($dbu)}]]
  return [llength $groups]
}

# Place one group around a point
# Each member takes the free run nearest to the point, the widest first,
# because a full channel has room only in gaps of a few sites. The group
# is named after the row and first site of its flop, counted from the
# core's lower left corner, which keeps every name unique.
proc add_spare_group {block masters grid rows taken_name blocked target} {
  upvar 1 $taken_name taken
  set dbu [$block getDbUnitsPerMicron]
  set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {kind master} $masters { list $kind [$master getWidth] }]]]
  set spots {}
  foreach {kind width} $order {
    set spot ""
    foreach window {10 40} {
      set spot [nearest_free_run $rows $taken $blocked $target $width [expr {$window * $dbu}]]
      if {$spot ne ""} break
    }
    if {$spot eq ""} {
      error [format "spares: no free run of %.3f um near %.3f, %.3f um" [expr {double($width) / $dbu}] \
        [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}]]
    }
    lassign $spot x y
    dict lappend taken $y [list $x [expr {$x + $width}]]
    dict set spots $kind $spot
  }
  lassign $grid origin_x origin_y site_width row_height
  lassign [dict get $spots dff] x y
  set prefix spare_[expr {($y - $origin_y) / $row_height}]_[expr {($x - $origin_x) / $site_width}]

  # Create the cells and tie their inputs
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set centres {}
  dict for {kind master} $masters {
    lassign [dict get $spots $kind] x y orient
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$kind eq "tie" || [$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend centres [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
  return $centres
}

# Free run of the given width nearest to a point, as x, y and orientation
proc nearest_free_run {rows taken blocked target width window} {
  lassign $target target_x target_y
  set best ""
  set best_distance inf
  dict for {y segments} $rows {
    foreach segment $segments {
      lassign $segment start end spacing orient height
      set centre_y [expr {$y + $height / 2}]
      if {abs($centre_y - $target_y) > $window} continue
      set low [expr {max($start, $target_x - $window)}]
      set high [expr {min($end, $target_x + $window)}]
      if {$high - $low < $width} continue

      # Gather the taken spans within reach
      set spans {}
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {[lindex $span 1] > $low && [lindex $span 0] < $high} { lappend spans $span }
        }
      }
      foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$y1 < $y + $height && $y < $y2 && $x2 > $low && $x1 < $high} { lappend spans [list $x1 $x2] }
      }

      # Try the gap before each taken span and after the last
      set free $low
      foreach span [concat [lsort -integer -index 0 $spans] [list [list $high $high]]] {
        lassign $span span_start span_end
        set gap_start [expr {$start + (($free - $start + $spacing - 1) / $spacing) * $spacing}]
        set gap_end [expr {min($span_start, $high)}]
        if {$gap_end - $gap_start >= $width} {
          set x [expr {$start + (($target_x - $width / 2 - $start) / $spacing) * $spacing}]
          set last [expr {$start + (($gap_end - $width - $start) / $spacing) * $spacing}]
          set x [expr {min(max($x, $gap_start), $last)}]
          set distance [expr {hypot($x + $width / 2 - $target_x, $centre_y - $target_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y $orient]
          }
        }
        set free [expr {max($free, $span_end)}]
      }
    }
  }
  return $best
}

proc bin_of {point bin} {
  list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]
}

proc group_centre {centres} {
  set x 0
  set y 0
  foreach centre $centres {
    incr x [lindex $centre 0]
    incr y [lindex $centre 1]
  }
  list [expr {$x / [llength $centres]}] [expr {$y / [llength $centres]}]
}

# Distance from a cell to the farthest member of a group
proc group_distance {cell centres} {
  lassign $cell x y
  set farthest 0.0
  foreach centre $centres {
    set farthest [expr {max($farthest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  return $farthest
}

# Distance from a cell to the nearest group in its bin and the eight
# around it, or infinity when none is there
proc nearest_group_distance {cell group_bins bin} {
  lassign [bin_of $cell $bin] bin_x bin_y
  set nearest inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $group_bins $key]} continue
      foreach centres [dict get $group_bins $key] {
        set nearest [expr {min($nearest, [group_distance $cell $centres])}]
      }
    }
  }
  return $nearest
}

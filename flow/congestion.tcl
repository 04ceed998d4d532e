# Routing demand map from the global route

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Read the gcell grid that the global router saved
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(IMAGE_DB) has no gcell grid, so it was not saved after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}

# Find each gcell's column and row by bisection
proc gcell_index {grid_lines coordinate} {
  set low 0
  set high [expr {[llength $grid_lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $grid_lines $middle] <= $coordinate} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}

# Count the wires that cross each gcell edge from the route guides
# The grid keeps only the taken tracks, which add the tracks lost to
# blockages and to the layer derating to the wires. A guide on a layer
# spans the gcells of one wire, so it crosses every edge inside its span,
# and the edge on the right or top of a gcell is stored with that gcell.
array set wires {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set first_column [gcell_index $grid_x [$box xMin]]
    set last_column [gcell_index $grid_x [expr {[$box xMax] - 1}]]
    set first_row [gcell_index $grid_y [$box yMin]]
    set last_row [gcell_index $grid_y [expr {[$box yMax] - 1}]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        for {set column $first_column} {$column < $last_column} {incr column} {
          incr wires($level,$column,$row)
        }
      }
    } else {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row < $last_row} {incr row} {
          incr wires($level,$column,$row)
        }
      }
    }
    incr guides
  }
}
puts "read $guides guides"
if {$guides == 0} {
  error "$::env(IMAGE_DB) has no route guides"
}

# Write one box a gcell with the wires over the usable tracks in percent
# Usable tracks are the wires and the free tracks, so a gcell reaches 100%
# exactly when the router has no free track left in it. The busier of the
# two directions is written, and -1 where no track is usable.
set channel [open $::env(IMAGE_BOXES) w]
puts $channel "dbu [$block getDbUnitsPerMicron]"
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
array set layer_wires {}
array set layer_usable {}
set peak 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    array set used {HORIZONTAL 0 VERTICAL 0}
    array set usable {HORIZONTAL 0 VERTICAL 0}
    foreach layer $layers {
      set level [$layer getRoutingLevel]
      set direction [$layer getDirection]
      set layer_name [$layer getName]
      set count [expr {[info exists wires($level,$column,$row)] ? $wires($level,$column,$row) : 0}]
      set free [expr {[$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row]}]
      set used($direction) [expr {$used($direction) + $count}]
      set usable($direction) [expr {$usable($direction) + max(0, $count + $free)}]
      set layer_wires($layer_name) [expr {[info exists layer_wires($layer_name)] ? $layer_wires($layer_name) + $count : $count}]
      set layer_usable($layer_name) [expr {[info exists layer_usable($layer_name)] ? $layer_usable($layer_name) + max(0, $count + $free) : max(0, $count + $free)}]
    }
    set percent -1
    foreach direction {HORIZONTAL VERTICAL} {
      if {$usable($direction) > 0} {
        set percent [expr {max($percent, int(round(100.0 * $used($direction) / $usable($direction))))}]
      }
    }
    set peak [expr {max($peak, $percent)}]
    puts $channel "$percent [lindex $grid_x $column] [lindex $grid_y $row] [lindex $grid_x $column+1] [lindex $grid_y $row+1]"
  }
}

# Outline the SRAMs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel "sram [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Report each layer as the global router does
set used_layers {}
foreach layer $layers {
  set layer_name [$layer getName]
  if {![info exists layer_usable($layer_name)] || $layer_usable($layer_name) == 0} continue
  lappend used_layers $layer_name
  puts [format "%-4s %7.0f wires over %7.0f usable tracks, %5.1f%%" $layer_name $layer_wires($layer_name) \
    $layer_usable($layer_name) [expr {100.0 * $layer_wires($layer_name) / $layer_usable($layer_name)}]]
}
puts $channel "layers [lindex $used_layers 0] [lindex $used_layers end]"
close $channel
puts "[expr {$columns * $rows}] gcells, peak $peak% of the usable tracks"

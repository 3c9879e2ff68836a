read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(MAP_FILE) w]

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 940 "$::env(ODB_FILE) holds no global route"
}
set layers {}
for {set level 2} {$level <= 7} {incr level} {
  lappend layers [$tech findLayer M$level]
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "layers [lmap layer $layers {list [$layer getName] [string tolower [$layer getDirection]]}]"
puts $out "gcells_x [lmap x $grid_x {format %.3f [expr {$x * $to_um}]}]"
puts $out "gcells_y [lmap y $grid_y {format %.3f [expr {$y * $to_um}]}]"

# Capacity and usage per layer, one line a gcell
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set line "g $i $j"
    foreach layer $layers {
      append line " [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]"
    }
    puts $out $line
  }
}

# MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] [$inst getOrient] \
    [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
}

# MACRO NETS
# Signal nets with a pin on a memory, for the pin-edge counts.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
}

# ROUTE GUIDES
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$guide getLayer] getName] [expr {[$box xMin] * $to_um}] \
      [expr {[$box yMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
  }
  if {[llength $boxes]} {
    puts $out "guide [$net getName] [join $boxes { ; }]"
  }
}
close $out

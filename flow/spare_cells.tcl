set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUP PLACES
# Groups start on a grid over the core. A grid point where a group does not fit moves to the nearest
# place where it does, outside macros, their keep-outs and the routing channels between stacked
# macros. More groups are then added near the placeable point farthest from every group, until none
# lies farther than SPARE_REACH. The strips in front of macro pins may take a group, since registers
# stand there too.
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set reach $::env(SPARE_REACH)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign [list $core_x0 $core_y0 $core_x1 $core_y1] ::spare_core_x0 ::spare_core_y0 ::spare_core_x1 ::spare_core_y1

proc microns {box margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]
}

# Macros with their keep-outs take no register; routing channels, wider than tall, take no group.
set ::spare_macros {}
set ::spare_channels {}
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_macros [microns [$inst getBBox] $halo]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box dx] > [$box dy]} {
    lappend ::spare_channels [microns $box 0.0]
  }
}

proc inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

proc group_fits {x y} {
  if {$x < $::spare_core_x0 + 4.5 || $x > $::spare_core_x1 - 4.5 || $y < $::spare_core_y0 + 2.5 || $y > $::spare_core_y1 - 2.5} {
    return 0
  }
  foreach {dx dy} {-4.25 -2.0 4.25 -2.0 -4.25 2.0 4.25 2.0 0 0} {
    set px [expr {$x + $dx}]
    set py [expr {$y + $dy}]
    if {[inside $px $py $::spare_macros 1.0] || [inside $px $py $::spare_channels 1.0]} {
      return 0
    }
  }
  return 1
}

# Points every 2 um, 4 um inside the core edge: where a register may stand, and where a group of
# 8.5 by 4 um fits around it
set ::spare_points {}
set ::spare_places {}
for {set x [expr {$core_x0 + 4.0}]} {$x <= $core_x1 - 4.0} {set x [expr {$x + 2.0}]} {
  for {set y [expr {$core_y0 + 4.0}]} {$y <= $core_y1 - 4.0} {set y [expr {$y + 2.0}]} {
    if {![inside $x $y $::spare_macros 0.0]} {
      lappend ::spare_points [list $x $y]
    }
    if {[group_fits $x $y]} {
      lappend ::spare_places [list $x $y]
    }
  }
}
if {[llength $::spare_places] == 0} {
  utl::error FLW 970 "No free place for spare cells."
}

proc nearest_place {x y} {
  set best ""
  set best_distance 1e9
  foreach place $::spare_places {
    lassign $place px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

set groups {}
for {set x [expr {$core_x0 + $pitch_x / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
  for {set y [expr {$core_y0 + $pitch_y / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch_y}]} {
    set place [nearest_place $x $y]
    if {[lsearch -exact $groups $place] < 0} {
      lappend groups $place
    }
  }
}

proc farthest_point {groups} {
  set worst ""
  set worst_distance -1
  foreach point $::spare_points {
    lassign $point px py
    set distance 1e9
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {min($distance, hypot($px - $gx, $py - $gy))}]
    }
    if {$distance > $worst_distance} {
      set worst $point
      set worst_distance $distance
    }
  }
  return [list $worst $worst_distance]
}

while {1} {
  lassign [farthest_point $groups] point distance
  if {$distance <= $reach} break
  set place [nearest_place {*}$point]
  if {[lsearch -exact $groups $place] >= 0} {
    utl::warn FLW 976 "A point at [format {%.1f %.1f} {*}$point] um stays [format %.1f $distance] um from every spare group."
    break
  }
  lappend groups $place
}
utl::info FLW 971 "[llength $groups] spare groups, every placeable point within [format %.1f $distance] um of one."

# CELLS
# Inputs go to a tie cell of the group and outputs stay open. Gates and ties are kept from every repair.
# A flop's clock pin is tied low too until the tree is built (flow/spare_clocks.tcl), so that no branch
# of the tree is built for spares alone.
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 974 "No cell $name for the spares."
  }
  return $master
}

# A group stands in rows of four cells, every other cell row and 1.6 um apart, so that its pins do not
# crowd one spot, and each row has a tie cell of its own.
set row_pitch [expr {round(0.54 * $dbu)}]
set column_pitch [expr {round(1.6 * $dbu)}]
set count 0
set index 0
foreach group $groups {
  lassign $group gx gy
  set prefix [format "spare_g%02d" $index]
  incr index
  set cells {}
  lappend cells [list flop_core SDFHx1_ASAP7_75t_L] [list flop_link SDFHx1_ASAP7_75t_L]
  foreach {kind number} $::env(SPARE_GATES) {
    for {set copy 0} {$copy < $number} {incr copy} {
      lappend cells [list [string tolower [regsub {x.*$} $kind {}]]_$copy ${kind}_ASAP7_75t_L]
    }
  }

  set x [expr {round(($gx - 4.25) * $dbu)}]
  set y [expr {round(($gy - 1.9) * $dbu)}]
  for {set row 0} {$row * 4 < [llength $cells]} {incr row} {
    set tie [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_L] ${prefix}_tie_$row]
    set tie_net [odb::dbNet_create $block ${prefix}_low_$row]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x [expr {$y + $row * $row_pitch}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr count

    set column 1
    foreach cell [lrange $cells [expr {$row * 4}] [expr {$row * 4 + 3}]] {
      lassign $cell kind master_name
      set inst [odb::dbInst_create $block [spare_master $master_name] ${prefix}_$kind]
      $inst setLocation [expr {$x + $column * $column_pitch}] [expr {$y + $row * $row_pitch}]
      $inst setPlacementStatus PLACED
      incr column
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
      incr count
    }
    $tie_net setDoNotTouch 1
  }
}
global_connect
utl::info FLW 975 "$count spare cells in [llength $groups] groups."

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fraction $::env(CLOCK_ROOT_FRACTION)

# CLOCK ROOT CELLS
# Each OCC's gate and mux, and the APB test mux, are fixed once the registers have a global place.
# A group stands on the line from the mean of its clock port pins toward the mean of the registers
# that it clocks, at CLOCK_ROOT_FRACTION of the way, in the nearest row and on free sites.
proc group_cells {block prefixes} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match "${prefix}*" [$inst getName]]} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 930 "No clock root cells match $prefixes."
  }
  return $cells
}

# Clock ports that feed the group, through buffers.
proc port_pins {cells} {
  set points {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
          if {[string match *_clk [$bterm getName]]} {
            set box [$bterm getBBox]
            dict set points [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
              [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $points
}

proc register_centre {block root} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 933 "No registers below $root."
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# Row segments stop at macros and their halos, so the nearest segment to the point is taken and
# the group is kept inside it. Only fixed cells (taps, macros, groups already placed) block sites.
proc place_group {block cells x y} {
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row ""
  set best 0
  foreach candidate $rows {
    set box [$candidate getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax] + 1)}]
    if {$row eq "" || $dx + $dy < $best} {
      set row $candidate
      set best [expr {$dx + $dy}]
    }
  }
  if {$row eq ""} {
    utl::error FLW 931 "No row near ($x, $y) for [[lindex $cells 0] getName]."
  }
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set x [expr {max($origin, min([$row_box xMax] - $width, $x))}]
  set cursor [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        if {$cursor < [lindex $span 1] && $cursor + $cell_width > [lindex $span 0]} {
          set cursor [expr {$origin + int(ceil(double([lindex $span 1] - $origin) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
    if {$cursor + $cell_width > [$row_box xMax]} {
      utl::error FLW 934 "No free sites in the row at [expr {double([$row_box yMin]) / [$block getDbUnitsPerMicron]}] um for [$inst getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $cursor [expr {$cursor + $cell_width}]]
    set cursor [expr {$cursor + $cell_width}]
  }
  list [[lindex $cells 0] getLocation] [$row_box yMin]
}

foreach {root prefixes} {
  u_test_ctl.u_occ_core.u_mux.u_out {u_test_ctl.u_occ_core.u_gate u_test_ctl.u_occ_core.u_mux}
  u_test_ctl.u_occ_link.u_mux.u_out {u_test_ctl.u_occ_link.u_gate u_test_ctl.u_occ_link.u_mux}
  u_test_ctl.u_apb_mux.u_out u_test_ctl.u_apb_mux.u_
} {
  set cells [group_cells $block $prefixes]
  set pins [port_pins $cells]
  if {[dict size $pins] == 0} {
    utl::error FLW 935 "No clock port reaches $prefixes."
  }
  set pin_x 0
  set pin_y 0
  foreach point [dict values $pins] {
    incr pin_x [lindex $point 0]
    incr pin_y [lindex $point 1]
  }
  set pin_x [expr {$pin_x / [dict size $pins]}]
  set pin_y [expr {$pin_y / [dict size $pins]}]
  lassign [register_centre $block $root] centre_x centre_y count
  set x [expr {round($pin_x + $fraction * ($centre_x - $pin_x))}]
  set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y))}]
  lassign [lindex [place_group $block $cells $x $y] 0] placed_x placed_y
  utl::info FLW 932 [format "%s at (%.2f, %.2f): pins %s at (%.1f, %.1f), %d registers centred at (%.1f, %.1f)." \
    $prefixes [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] [dict keys $pins] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] $count \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}

# M6 OVER THE REGISTER FILES
# Wires that cross a history or staging column have only M6 above the macros' M1 to M4, and the M6
# straps took about a sixth of its tracks there, up to the pin edges. The M6 straps and their vias are
# cut out over each register file and its keep-out. The M5 straps still cross the macros' M4 supplies
# and reach M6 and M7 beyond the macro.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set areas {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
}

proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set cut 0
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {"M6" ni [via_layers $sbox]} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
        continue
      }
      if {[[$sbox getTechLayer] getName] ne "M6"} continue
      set pieces [list [list [$sbox xMin] [$sbox xMax]]]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
        set next {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $x0 || $low >= $x1} {
            lappend next $piece
            continue
          }
          if {$low < $x0} {
            lappend next [list $low $x0]
          }
          if {$high > $x1} {
            lappend next [list $x1 $high]
          }
        }
        set pieces $next
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$sbox xMin] [$sbox xMax]]} continue
      set layer [$sbox getTechLayer]
      set type [$sbox getWireShapeType]
      set y_low [$sbox yMin]
      set y_high [$sbox yMax]
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer [lindex $piece 0] $y_low [lindex $piece 1] $y_high $type
      }
      incr cut
    }
  }
}
utl::info FLW 987 "M6 straps cut $cut times and $removed vias to M6 removed over [llength $areas] register files."

# Places the banks of one macro kind in name order, fixes them and gives each its keep-out.
proc place_bank_group {master spots} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  if {[llength $banks] != [llength $spots]} {
    utl::error FLW 901 "$master: [llength $banks] instances for [llength $spots] places"
  }
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  foreach bank [lsort -dictionary -index 0 $banks] spot $spots {
    lassign $bank name inst
    lassign $spot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo

    # The pins sit on the west edge of the unturned macro. Global placement leaves a strip in front
    # of them, outside the keep-out, so that the pins' wires have room to leave. Taps, repairs and
    # the legalizer may still use it.
    set box [$inst getBBox]
    set strip [ord::microns_to_dbu [expr {[info exists ::env(MACRO_PIN_STRIP)] ? $::env(MACRO_PIN_STRIP) : 2.0}]]
    if {$orient eq "R0"} {
      set x_high [expr {[$box xMin] - $halo}]
      set x_low [expr {$x_high - $strip}]
    } else {
      set x_low [expr {[$box xMax] + $halo}]
      set x_high [expr {$x_low + $strip}]
    }
    set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
    $blockage setSoft
  }
}

# A routing channel between stacked macros is kept free of cells by global placement, so that wires can
# cross the stack below M6. It is soft, because the taps of its rows stand in it.
proc routing_channel {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]]
  $blockage setSoft
}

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
  }
}

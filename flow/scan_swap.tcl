set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

source $::env(FLOW_DIR)/clock_root.tcl

# SCAN TWINS
# Flops clocked straight from a clock port (the OCC sequencers) and the reset synchronizers,
# which have no twin, keep their cells. Scan inputs are left open for the stitch.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "port"} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "$master has no scan twin"
  }
  # The twin has more pins, so it takes the flop's name and nets in a new instance.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_swapped"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 912 "Scan swap: $swapped flops swapped, $kept left on their functional clock ports."

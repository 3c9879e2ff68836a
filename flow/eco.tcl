set block [ord::get_db_block]

# ROUTED TIMING
# Setup and hold are repaired on parasitics extracted from the routed wires, at SS and FF, in up to
# three rounds. Only the nets whose cells were added, resized or moved are routed again.
set spef $::env(RESULTS_DIR)/5_2_eco.spef
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# A release may repair hold on the routed wires to a wider margin than the 3 ps of release 1.0, and go
# on until the flow's own hold slack reaches ROUTE_HOLD_TARGET, where the sign-off read a few ps less.
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 3}]
set hold_target [expr {[info exists ::env(ROUTE_HOLD_TARGET)] ? $::env(ROUTE_HOLD_TARGET) : 0}]

for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 951 "ECO round $round: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps."
  if {($setup >= 0 && $hold >= $hold_target) || $round == 4} {
    break
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 2
  # The route step does not receive HOLD_SLACK_MARGIN, so the margin of the earlier steps is repeated.
  if {[info exists ::env(HOLD_DELAY_CELLS_ONLY)]} {
    set_dont_use [get_lib_cells {*/BUFx*}]
  }
  repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists ::env(HOLD_DELAY_CELLS_ONLY)] && [info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  if {[info exists ::env(HOLD_DELAY_CELLS_ONLY)]} {
    unset_dont_use [get_lib_cells {*/BUFx*}]
  }
  detailed_placement

  # Wires of changed nets go, so that the router lays them anew from the incremental global routes.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 950 "ECO round $round: [dict size $changed] nets routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}

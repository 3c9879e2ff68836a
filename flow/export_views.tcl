set kind $::env(VIEW_KIND)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# ABSTRACT
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/trg.lef
  exit
}

# PARASITICS
if {$kind eq "spef"} {
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $out/trg.spef
  exit
}

# TIMING
# One corner a session, so that no view takes another corner's delays. The extraction reaches the
# timer only through read_spef, and it must come before the constraints, whose port budgets are
# taken against the clock arrivals of the routed tree.
read_spef $::env(VIEW_SPEF)
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$kind eq "lib"} {
  # CLOCK MUX SELECTS
  # The select pins of the clock mux legs get a transition of 0, because the timer keeps one slew a pin
  # and would give the clock at each mux output the slew of its slow, free select net. That added about
  # 10 ps of clock latency behind the link OCC at SS. Every sign-off mode holds the selects by case
  # analysis, and the gating checks on them do not depend on that slew.
  set mux_legs [get_cells {u_test_ctl.u_occ_*.u_mux.u_leg* u_test_ctl.u_apb_mux.u_leg*}]
  if {[llength $mux_legs] != 6} {
    error "Found [llength $mux_legs] clock mux legs, not 6."
  }
  set selects [get_pins [lmap leg $mux_legs { string cat [get_full_name $leg] /B }]]
  foreach pin $selects {
    if {[sta::is_clock $pin]} {
      error "[get_full_name $pin] carries a clock, so it is no mux select."
    }
  }
  set_assigned_transition 0 $selects
  write_timing_model -library_name trg_$::env(VIEW_CORNER) $out/trg_$::env(VIEW_CORNER).lib
} elseif {$kind eq "sdc"} {
  write_sdc -no_timestamp $out/trg_$::env(VIEW_MODE).sdc
} elseif {$kind eq "sdf"} {
  write_sdf -divider . -digits 4 $out/trg_$::env(VIEW_CORNER).sdf
} else {
  error "Unknown view $kind."
}

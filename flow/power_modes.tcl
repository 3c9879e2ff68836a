foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# One mode a session. With no simulation, every net toggles on the given share of the clock
# periods, so these figures are estimates for the chip's budget.
set ::clock_tree_built 1
read_sdc constraints/trg_$::env(POWER_MODE).sdc
set_propagated_clock [all_clocks]
set_power_activity -global -activity $::env(POWER_ACTIVITY) -duty 0.5
set_power_activity -input -activity $::env(POWER_ACTIVITY) -duty 0.5
puts "MODE $::env(POWER_MODE) activity $::env(POWER_ACTIVITY)"
report_power

# Setup repair that leaves a clock missed goes on and closes the ends within reach. The setting is kept
# in the database, so the repairs on the routed wires use it too.
set_opt_config -close_reachable 1

# Routes a placed case DEF of make_spare_cases.py, for the route-stage cases: LEFS, IN_DEF and OUT_DEF.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route
write_def $::env(OUT_DEF)

lassign $argv out_dir sdc_file top
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir $out_dir/stages

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES
# The first library read gives the flops, so LVT comes before SLVT. Memories come last.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
set macros {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram_256x128}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells, clock gates, latches and
# asynchronous flops come only where the RTL or the scan step places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* DFFASRHQN*}

# REGISTERS
# Every register of the RTL stays under its own name, for the register-by-register checks. Release 1.0
# also keeps each one at the RTL's polarity; SYNTH_POLARITY=free lets a register store the complement,
# so that the inverter behind a flop with only QN goes.
if {[info exists ::env(SYNTH_POLARITY)] && $::env(SYNTH_POLARITY) eq "free"} {
  set_register_policy free
  set_keep_registers
} else {
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity
}

# CLOCK GATES
# SYNTH_CLOCK_GATE names the gate cell that turns register enables into clock gates, for sets of at
# least SYNTH_CLOCK_GATE_BITS bits. Layout ties each new gate's test enable to scan_en.
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""}]
if {$gating} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# EFFORT
# SYNTH_TRIES builds so many times from other seeds and keeps the best by the estimate; SYNTH_EFFORT
# raises the effort.
set options {}
if {[info exists ::env(SYNTH_TRIES)] && $::env(SYNTH_TRIES) ne ""} {
  lappend options -tries $::env(SYNTH_TRIES)
}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend options -effort $::env(SYNTH_EFFORT)
}
synthesize -stages $out_dir/stages {*}$options
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out_dir/$top.v
write_register_record -flat -stored $out_dir/registers.txt
if {$gating} {
  write_hints $out_dir/hints
}

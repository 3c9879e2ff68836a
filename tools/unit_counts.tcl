lassign $argv out_file top
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* DFFASRHQN*}

# Each unit keeps its boundary, so its cells can be counted. Cells that flat synthesis shares
# or moves across a boundary are counted here in one unit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/trg_flow.sdc
synthesize
report_cell_usage > $out_file

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# DESIGN
# The block's own model under a top that passes every port straight through, or the routed block.
if {$::env(CHECK_SIDE) eq "model"} {
  read_verilog $::env(CHECK_TOP)
  link_design trg_top
} else {
  read_db $::env(ODB_FILE)
  read_spef $::env(CHECK_SPEF)
}

# Port budgets stay on the clock port on both sides, since the model has no register to refer them to.
set ::sdc_views 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PORT SLACKS
set out [open $::env(CHECK_OUT) w]
foreach name $::env(CHECK_PORTS) {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    puts $out "$name - missing"
    continue
  }
  set direction [get_property $port direction]
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $out "$name $direction $check none"
    } else {
      set path [lindex $paths 0]
      puts $out "$name $direction $check [get_property $path slack] [get_name [get_property $path endpoint_clock]]"
    }
  }
}
close $out

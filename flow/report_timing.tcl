source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]

# WORST SLACK BY CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -endpoint_path_count 1]
    set slack($side) none
    foreach path $paths {
      set slack($side) [format %.1f [get_property $path slack]]
    }
  }
  puts $report "clock $name setup $slack(max) hold $slack(min)"
}
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 1 -digits 1 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -violators >> $::env(TIMING_REPORT)

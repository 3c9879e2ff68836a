set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "none"}]
set stages {floorplan place cts route final}
if {[lsearch $stages $stage] < 0} {
  puts "FAIL  layout_report: stage $stage is not one of $stages"
  exit 1
}
set tree_built [expr {[lsearch $stages $stage] >= [lsearch $stages cts]}]

# LIMITS
set insertion_limit 350.0             ;# ps from the clock pin, OCC included, every mode
set skew_limit 80.0                   ;# ps under one root, and over a clock's whole domain
set utilization_target 56.0           ;# percent of the core, at the floorplan
set utilization_tolerance 2.0
set slvt_limit 32.0                   ;# percent of instances

# RELEASE TARGETS
# Judged only when REPORT_TARGETS is 1.2, 1.3 or 1.4, so earlier releases keep their verdicts. Release
# 1.3 judges release 1.2's targets, its lockup latches and the arrivals of scan_en and test_mode.
# Release 1.4 judges the same, with the setup time of each scan enable added to its arrival.
set targets [expr {[info exists ::env(REPORT_TARGETS)] ? $::env(REPORT_TARGETS) : ""}]
if {$targets ni {"" 1.2 1.3 1.4}} {
  puts "FAIL  layout_report $stage: REPORT_TARGETS $targets is not 1.2, 1.3 or 1.4"
  exit 1
}
set test_targets [expr {$targets in {1.3 1.4}}]
set inverter_limit 10000              ;# after routing
set hold_buffer_limit 2000
set r11_hold_area 257.69              ;# um2 of hold buffers in R11's final database (release 1.1)
set hold_area_share 60.0              ;# percent of R11's area, to stay below
set spare_share_low 0.8               ;# percent of the other standard cells
set spare_share_high 2.0
set spare_reach 30.0                  ;# um from a register's centre to the nearest group's centre
set lockup_reach 20.0                 ;# um from a lockup latch's centre to its clock driver's, x plus y

# Bounds of the test protocol, in ps from the pin (Maturin-TRG integration notes, Test)
set scan_enable_bound 1000.0          ;# scan_en to every scan enable and OCC clock-mux select
set occ_start_bound 8700.0            ;# scan_en to an OCC register
set test_mode_bound 10000.0           ;# test_mode to every input of the OCCs and the APB mux

# Ten thousand inverters make no small test case, so a case can lower the limit.
if {[info exists ::env(REPORT_INVERTER_LIMIT)]} {
  set inverter_limit $::env(REPORT_INVERTER_LIMIT)
  if {![string is integer -strict $inverter_limit]} {
    puts "FAIL  layout_report $stage: REPORT_INVERTER_LIMIT $inverter_limit is not a count"
    exit 1
  }
}

# A release target that is missed after its attempts stands as a listed miss (REPORT_MISSES, from
# the release's rows in signoff/pending): it is printed as MISS and fails nothing. A listed miss that
# is met fails, so that its row goes. From release 1.3 on, a report whose only shortfalls are listed
# misses ends OPEN rather than PASS. Release 1.2's records cite its PASS lines, so they stay.
set misses [expr {[info exists ::env(REPORT_MISSES)] ? $::env(REPORT_MISSES) : ""}]
set missed {}

set failures {}
set checks {}
proc judge_target {name ok figure} {
  set key [string map {" " _} $name]
  if {$key ni $::misses} {
    return [judge $name $ok $figure]
  }
  if {$ok} {
    return [judge $name 0 "$figure, met but listed as a miss"]
  }
  lappend ::checks $name
  lappend ::missed "$name $figure"
  return MISS
}

proc judge {name ok figure} {
  lappend ::checks $name
  if {!$ok} {
    lappend ::failures "$name $figure"
  }
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# A run of this script for one mode's clocks or one test pin hands its verdicts to the report that
# started it.
proc hand_back {} {
  puts "checks [llength $::checks]"
  foreach failure $::failures {
    puts "failure $failure"
  }
  foreach miss $::missed {
    puts "miss $miss"
  }
  exit 0
}

# A tool error anywhere below is a failure with its message, never a silent stop.
if {[catch {
  # DESIGN
  foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(REPORT_DEF)]} {
    foreach lef $::env(REPORT_LEFS) {
      read_lef $lef
    }
    read_def $::env(REPORT_DEF)
  } else {
    read_db $::env(REPORT_DB)
  }
  source $::env(REPORT_RC)
  source [file join [file dirname [info script]] .. flow clock_root.tcl]

  # Clock wires are priced as the flow prices them before routing (flow/pre_cts.tcl).
  if {[info exists ::env(REPORT_CLOCK_WIRE_LAYER)] && $::env(REPORT_CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(REPORT_CLOCK_WIRE_LAYER)
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ONE MODE'S CLOCKS
  # Run by the report itself, once a mode. Latency is the late arrival at each register's clock pin
  # at the slow corner, with the mode's derates, and skew is the spread of those arrivals under one root.
  if {[info exists ::env(REPORT_CLOCK_MODE)]} {
    set mode $::env(REPORT_CLOCK_MODE)

    # The mode's constraints source their common part by a path from the project root, where the run starts.
    read_sdc [lindex $::env(REPORT_SDCS) 1]
    if {[info exists ::env(REPORT_SPEF)]} {
      read_spef $::env(REPORT_SPEF)
    } else {
      estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    if {[llength [all_clocks]] == 0} {
      judge "$mode clocks" 0 none
      puts "  $mode has no clock"
    }
    foreach clock [all_clocks] {
      set clock_name [get_full_name $clock]
      set arrivals [dict create]
      set shared 0
      # Release 1.3 counts the memories' clock pins too; a write clock pin has no clock-to-output arc,
      # so all_registers leaves it out.
      set sinks [all_registers -clock $clock -clock_pins]
      if {$test_targets} {
        foreach inst [$block getInsts] {
          if {![[$inst getMaster] isBlock]} continue
          foreach iterm [$inst getITerms] {
            if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
              lappend sinks [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            }
          }
        }
        set sinks [lsort -unique $sinks]
      }
      foreach pin $sinks {
        # A pin that two clocks reach has one arrival for both, so it is only counted.
        set reaching [lmap other [get_property $pin clocks] {get_full_name $other}]
        if {$clock_name ni $reaching} {
          continue
        }
        if {[llength $reaching] > 1} {
          incr shared
          continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set root [clock_root [[$inst findITerm [get_property $pin name]] getNet]]
        dict lappend arrivals $root $late
      }
      if {$shared} {
        set verdict [judge "$mode $clock_name shared" 0 "$shared pins"]
        puts [format "  %-8s %-10s %d register pins see another clock too   %s" $mode $clock_name $shared $verdict]
      }
      if {[dict size $arrivals] == 0} {
        set verdict [judge "$mode $clock_name reach" 0 "no register"]
        puts [format "  %-8s %-10s reaches no register   %s" $mode $clock_name $verdict]
        continue
      }
      # A clock that reaches several roots, such as scan_clk in shift, is judged over its whole domain too.
      if {[dict size $arrivals] > 1} {
        set lates [concat {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}$lates]
        set latest [tcl::mathfunc::max {*}$lates]
        set skew [expr {$latest - $earliest}]
        set verdict [judge "$mode $clock_name domain skew" [expr {$skew <= $skew_limit}] [format "%.0f ps" $skew]]
        puts [format "  %-8s %-10s %-36s %6d %8.1f %8.1f %6.1f %s" $mode $clock_name "(whole domain)" [llength $lates] \
          $earliest $latest $skew $verdict]
      }
      dict for {root lates} $arrivals {
        set earliest [tcl::mathfunc::min {*}$lates]
        set latest [tcl::mathfunc::max {*}$lates]
        set skew [expr {$latest - $earliest}]
        set insertion [judge "$mode $clock_name $root insertion" [expr {$latest <= $insertion_limit}] \
          [format "%.0f ps" $latest]]
        set spread [judge "$mode $clock_name $root skew" [expr {$skew <= $skew_limit}] [format "%.0f ps" $skew]]
        set verdict [expr {$insertion eq "PASS" && $spread eq "PASS" ? "PASS" : "FAIL"}]
        puts [format "  %-8s %-10s %-36s %6d %8.1f %8.1f %6.1f %s" $mode $clock_name $root [llength $lates] \
          $earliest $latest $skew $verdict]
      }
    }
    hand_back
  }

  # ONE TEST PIN'S ARRIVALS
  # Run by the report itself for scan_en and for test_mode. The mode's constraints give the derates and the
  # pin's driving cell. Both test pins are freed from case analysis, the clocks are dropped and every other
  # input is disabled, so that each arrival is the latest of this pin alone, launched at 0 ps.
  if {[info exists ::env(REPORT_CONTROL_PIN)]} {
    set port $::env(REPORT_CONTROL_PIN)
    read_sdc [lindex $::env(REPORT_SDCS) 1]
    if {[info exists ::env(REPORT_SPEF)]} {
      read_spef $::env(REPORT_SPEF)
    } else {
      estimate_parasitics -placement
    }
    if {[$block findBTerm $port] eq "NULL"} {
      set verdict [judge_target "$port port" 0 missing]
      puts [format "  %-9s %-30s %6d %9s %8s %-4s %s" $port - 0 n/a - $verdict "no such pin in the design"]
      hand_back
    }
    foreach test_pin {scan_en test_mode} {
      if {[$block findBTerm $test_pin] ne "NULL"} {
        unset_case_analysis [get_ports $test_pin]
      }
    }
    if {[llength [all_clocks]]} {
      delete_clock [all_clocks]
    }
    foreach input [all_inputs] {
      if {[get_full_name $input] ne $port} {
        set_disable_timing $input
      }
    }
    create_clock -name ${port}_launch -period 10000
    set_input_delay 0 -clock ${port}_launch [get_ports $port]

    # Latest arrival over both edges, empty where the pin does not reach
    proc latest {pin} {
      set times {}
      foreach property {arrival_max_rise arrival_max_fall} {
        set time [get_property $pin $property]
        if {[string is double -strict $time] && abs($time) < 1e30} {
          lappend times $time
        }
      }
      return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
    }

    # Latest arrival plus the pin's setup time, edge by edge, from the setup arcs of its cell at the
    # loaded corner. A pin without a setup arc gives no time, so its group fails.
    proc latest_with_setup {pin} {
      set setup_rise ""
      set setup_fall ""
      foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] ne "setup"} continue
        foreach {property name} {delay_max_rise setup_rise delay_max_fall setup_fall} {
          set value [get_property $edge $property]
          if {[set $name] eq "" || $value > [set $name]} {
            set $name $value
          }
        }
      }
      if {$setup_rise eq "" || $setup_fall eq ""} {
        lappend ::no_setup [get_full_name $pin]
        return ""
      }
      set times {}
      foreach {property setup} [list arrival_max_rise $setup_rise arrival_max_fall $setup_fall] {
        set time [get_property $pin $property]
        if {[string is double -strict $time] && abs($time) < 1e30} {
          lappend times [expr {$time + $setup}]
        }
      }
      return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
    }

    # One group's worst pin against its bound. A group that the pin does not reach fails.
    proc show_group {group pins bound {note ""} {add_setup 0}} {
      set worst ""
      set worst_pin ""
      set reached 0
      foreach pin $pins {
        set time [expr {$add_setup ? [latest_with_setup $pin] : [latest $pin]}]
        if {$time eq ""} continue
        incr reached
        if {$worst eq "" || $time > $worst} {
          set worst $time
          set worst_pin [get_full_name $pin]
        }
      }
      set name "$::port at $group"
      if {$worst eq ""} {
        set verdict [judge_target $name 0 "not reached[expr {$note eq "" ? "" : " ($note)"}]"]
        puts [format "  %-9s %-30s %6d %9s %8.0f %-4s %s" $::port $group 0 n/a $bound $verdict \
          [expr {$note eq "" ? "not reached" : $note}]]
        return
      }
      set ok [expr {$worst <= $bound}]
      set verdict [judge_target $name $ok [format "%.0f ps at %s (bound %.0f ps)" $worst $worst_pin $bound]]
      puts [format "  %-9s %-30s %6d %9.1f %8.0f %-4s %s" $::port $group $reached $worst $bound $verdict \
        [expr {$note eq "" ? $worst_pin : "$worst_pin ($note)"}]]
    }

    # Clock roots: each OCC and the APB mux, with the input pins that come from outside it
    set roots [dict create]
    foreach cell [get_cells -quiet {*u_occ_* *u_apb_mux*}] {
      if {![regexp {^(.*?u_(?:occ_[A-Za-z0-9]+|apb_mux))[./]} [get_full_name $cell] -> root]} continue
      dict lappend roots $root
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set outside [llength [get_ports -quiet -of_objects $net]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set source [get_full_name [get_property $driver instance]]
          if {[string first "$root." $source] != 0 && [string first "$root/" $source] != 0} {
            incr outside
          }
        }
        if {$outside} {
          set register [regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG)} [get_property $cell ref_name]]
          dict lappend roots $root [list $pin $register]
        }
      }
    }
    set occs [lsearch -all -inline -regexp [dict keys $roots] {u_occ_}]

    if {$port eq "scan_en"} {
      # Scan enables of the scan flops and clock gates. Spare flops have theirs tied low.
      set enables {}
      set flops 0
      set gates 0
      set unreached {}
      foreach pin [get_pins -quiet */SE] {
        set cell [get_property $pin instance]
        set master [get_property $cell ref_name]
        if {[regexp {^spare_g\d+_} [get_full_name $cell]]} continue
        if {[string match SDF* $master]} {
          incr flops
          if {[latest $pin] eq ""} {
            lappend unreached [get_full_name $pin]
            continue
          }
        } elseif {![string match ICG* $master] || [latest $pin] eq ""} {
          continue
        } else {
          incr gates
        }
        lappend enables $pin
      }
      set ::no_setup {}
      set add_setup [expr {$::targets eq "1.4"}]
      set note "scan flops $flops, clock gates $gates[expr {$add_setup ? ", setup added" : ""}]"
      if {$flops == 0} {
        show_group "scan enables" {} $scan_enable_bound "no scan flop"
      } else {
        show_group "scan enables" $enables $scan_enable_bound $note $add_setup
      }
      if {[llength $::no_setup]} {
        set verdict [judge_target "scan_en setup arcs" 0 \
          "[llength $::no_setup] scan enables without a setup arc, the first [lindex $::no_setup 0]"]
        puts [format "  %-9s %-30s %6d %9s %8s %-4s %s" scan_en "scan enables without setup" [llength $::no_setup] \
          n/a - $verdict [lindex $::no_setup 0]]
      }
      if {[llength $unreached]} {
        set verdict [judge_target "scan_en at scan flops" 0 \
          "[llength $unreached] of $flops not reached, the first [lindex $unreached 0]"]
        puts [format "  %-9s %-30s %6d %9s %8s %-4s %s" scan_en "scan flops not reached" [llength $unreached] n/a - \
          $verdict [lindex $unreached 0]]
      }

      # The OCC's clock-mux select, and its registers that take scan_en
      if {[llength $occs] == 0} {
        show_group "OCC select" {} $scan_enable_bound "no OCC"
      }
      set registers {}
      foreach root $occs {
        set selects {}
        foreach entry [dict get $roots $root] {
          lassign $entry pin register
          if {$register} {
            lappend registers $pin
          } else {
            lappend selects $pin
          }
        }
        show_group "$root select" $selects $scan_enable_bound
      }
      if {[llength $occs]} {
        show_group "OCC registers" $registers $occ_start_bound
      }
    } else {
      if {[llength $occs] == 0} {
        show_group OCC {} $test_mode_bound "no OCC"
      }
      dict for {root entries} $roots {
        show_group $root [lmap entry $entries {lindex $entry 0}] $test_mode_bound
      }
    }
    hand_back
  }

  # INSTANCES BY CLASS
  proc instance_class {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} { return macros }
    if {[regexp {^spare_g\d+_} $name]} { return spares }
    if {[regexp {^TAPCELL} $cell]} { return taps }
    if {[regexp {^(FILLER|DECAP)} $cell]} { return fill }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} { return flops }
    if {[regexp {^(DLL|DHL)} $cell]} { return latches }
    if {[regexp {^ICG} $cell]} { return "clock gates" }
    if {[regexp {^TIE} $cell]} { return ties }
    set buffer [regexp {^(BUF|HB|CKBUF|INV|CKINV)} $cell]
    if {$buffer} {
      set output [$inst getFirstOutput]
      if {[regexp {^(clkbuf|clkload|clknet|cts)} $name]
          || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
        return "clock tree buffers"
      }
    }
    if {[regexp {^hold\d} $name]} { return "hold buffers" }
    if {[regexp {^(input|output)\d} $name]} { return "port buffers" }
    if {$buffer && [regexp {^(BUF|HB|CKBUF)} $cell]} { return "other buffers" }
    if {$buffer} { return inverters }
    return logic
  }

  set classes {logic flops latches "clock gates" ties "clock tree buffers" "hold buffers" "port buffers"
    "other buffers" inverters spares macros taps fill}
  set count [dict create]
  foreach class $classes {
    dict set count $class 0
  }
  set placed_area 0.0
  set design_area 0.0
  set standard 0
  set slvt 0
  set hold_area 0.0
  set spares {}
  set registers {}
  set lockups {}
  foreach inst [$block getInsts] {
    set class [instance_class $inst]
    dict incr count $class
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend lockups $inst
    }
    set master [$inst getMaster]
    if {$class in {spares flops}} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$class eq "flops"} {
        lappend registers [list [$inst getName] $x $y]
      } else {
        lappend spares [list $inst $x $y]
      }
    }
    if {$class eq "hold buffers"} {
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {$class ne "fill"} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set placed_area [expr {$placed_area + $area}]
      if {$class ne "taps"} {
        set design_area [expr {$design_area + $area}]
      }
    }
    if {$class ni {macros taps fill}} {
      incr standard
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0 || $standard == 0} {
    puts "FAIL  layout_report: no core or no standard cells in the design"
    exit 1
  }
  set utilization [expr {100.0 * $placed_area / $core_area}]
  set starting [expr {100.0 * $design_area / $core_area}]
  set slvt_share [expr {100.0 * $slvt / $standard}]

  puts "INSTANCES AFTER $stage"
  foreach class $classes {
    puts [format "  %-20s %8d" $class [dict get $count $class]]
  }
  puts [format "  %-20s %8d" total [llength [$block getInsts]]]
  puts [format "  %-20s %8d" "flop count" [dict get $count flops]]
  puts [format "  %-20s %8.1f" "hold buffers, um2" $hold_area]

  puts "LIMITS"
  set verdict [judge "SLVT share" [expr {$slvt_share <= $slvt_limit}] [format "%.1f%%" $slvt_share]]
  puts [format "  %-34s %8.1f %%  at most %.0f       %s" "SLVT share of $standard cells" $slvt_share $slvt_limit $verdict]
  # Starting utilization: the cells and macros placed at the floorplan, scan flops, spares and gates included
  if {$stage eq "floorplan"} {
    set ok [expr {abs($starting - $utilization_target) <= $utilization_tolerance}]
    set verdict [judge_target utilization $ok [format "%.1f%%" $starting]]
    puts [format "  %-34s %8.1f %%  %.0f +- %.0f       %s" "utilization, cells and macros" $starting \
      $utilization_target $utilization_tolerance $verdict]
  }
  puts [format "  %-34s %8.1f %%  (cells, taps and macros)" "utilization of the core" $utilization]

  # One line of the target tables, with its verdict when it is judged
  proc show {label figure note {verdict ""}} {
    puts [string trimright [format "  %-34s %8s    %-44s %s" $label $figure $note $verdict]]
  }

  if {$targets ne ""} {
    puts "RELEASE $targets TARGETS"
    set inverters [dict get $count inverters]
    if {$stage in {route final}} {
      set verdict [judge_target inverters [expr {$inverters <= $inverter_limit}] "$inverters (limit $inverter_limit)"]
      show inverters $inverters "at most $inverter_limit" $verdict
    } else {
      show inverters $inverters "judged after routing"
    }
    set holds [dict get $count "hold buffers"]
    set verdict [judge_target "hold buffers" [expr {$holds <= $hold_buffer_limit}] "$holds (limit $hold_buffer_limit)"]
    show "hold buffers" $holds "at most $hold_buffer_limit" $verdict
    set hold_area_limit [expr {$r11_hold_area * $hold_area_share / 100.0}]
    set verdict [judge_target "hold buffer area" [expr {$hold_area < $hold_area_limit}] \
      [format "%.1f um2 (limit %.1f)" $hold_area $hold_area_limit]]
    show "hold buffer area, um2" [format %.1f $hold_area] \
      [format "below %.1f, %.0f %% of R11's %.1f" $hold_area_limit $hold_area_share $r11_hold_area] $verdict
  }

  # SPARE CELLS
  # A group is every spare with the same token after spare_. Its centre is the mean of its cells'
  # centres, and every register must lie within reach of some group's centre.
  set spare_count [dict get $count spares]
  set spares_shown [expr {$spare_count > 0 || $targets ne ""}]
  if {$spares_shown} {
    puts "SPARES AFTER $stage"
  }
  if {$spares_shown && $stage eq "floorplan"} {
    show spares $spare_count "not judged before placement"
  } elseif {$spares_shown} {
    set others [expr {$standard - $spare_count}]
    set spare_share [expr {$others > 0 ? 100.0 * $spare_count / $others : 0.0}]
    set verdict ""
    if {$targets ne ""} {
      set ok [expr {$spare_share >= $spare_share_low && $spare_share <= $spare_share_high}]
      set verdict [judge "spare share" $ok [format "%.2f%% of %d cells" $spare_share $others]]
    }
    show spares $spare_count [format "%.2f %% of %d cells, %.1f to %.1f %%" $spare_share $others \
      $spare_share_low $spare_share_high] $verdict

    set groups [dict create]
    foreach spare $spares {
      regexp {^spare_(g\d+)_} [[lindex $spare 0] getName] -> group
      dict lappend groups $group $spare
    }
    set verdict ""
    if {$targets ne ""} {
      set verdict [judge "spare groups" [expr {[dict size $groups] > 0}] none]
    }
    show "spare groups" [dict size $groups] "" $verdict

    # A spare flop counts for the clock that the timer brings to its clock pin in func mode. One far
    # from its domain's tree has its clock pin tied low instead, and counts for the domain that its
    # name gives. Buffers, inverters and the tie cell are not the group's logic gate.
    if {$targets ne "" && [dict size $groups]} {
      set func_sdc ""
      foreach {mode sdc} $::env(REPORT_SDCS) {
        if {$mode eq "func"} {
          set func_sdc $sdc
        }
      }
      if {$func_sdc eq ""} {
        error "no func mode among REPORT_SDCS to clock the spare flops"
      }
      read_sdc $func_sdc
      set lacking [dict create gate {} core_clk {} link_clk {}]
      set tied_flops 0
      proc tied_low {net} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
          }
        }
        return 0
      }
      dict for {group members} $groups {
        set found [dict create gate 0 core_clk 0 link_clk 0]
        foreach spare $members {
          set inst [lindex $spare 0]
          set cell [[$inst getMaster] getName]
          if {[regexp {^SDF} $cell]} {
            foreach iterm [$inst getITerms] {
              if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
              set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
              set reaching [lmap clock [get_property $pin clocks] {get_full_name $clock}]
              if {[llength $reaching] == 1 && [lindex $reaching 0] in {core_clk link_clk}} {
                dict incr found [lindex $reaching 0]
              } elseif {[llength $reaching] == 0 && [regexp {_flop_(core|link)$} [$inst getName] -> domain]
                  && [$iterm getNet] ne "NULL" && [tied_low [$iterm getNet]]} {
                dict incr found ${domain}_clk
                incr tied_flops
              }
            }
          } elseif {![regexp {^(DFF|ASYNC_DFF|DLL|DHL|ICG|TIE|BUF|HB|CKBUF|INV|CKINV)} $cell]} {
            dict incr found gate
          }
        }
        dict for {kind number} $found {
          if {$number == 0} {
            dict lappend lacking $kind $group
          }
        }
      }
      foreach {kind label} {gate "logic gate" core_clk "core_clk flop" link_clk "link_clk flop"} {
        set missing [dict get $lacking $kind]
        set verdict [judge "spare $label" [expr {[llength $missing] == 0}] \
          "missing in [llength $missing] of [dict size $groups] groups, the first [lindex $missing 0]"]
        show "groups without a $label" [llength $missing] [lrange $missing 0 4] $verdict
      }
      show "spare flops with a tied clock" $tied_flops "far from their domain's tree, not judged" ""
    }

    # Centres are binned by the reach, so a register looks only at the nine bins around its own
    # unless none of them holds a group within reach.
    set bins [dict create]
    dict for {group members} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap spare $members {lindex $spare 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap spare $members {lindex $spare 2}]] / [llength $members]}]
      dict lappend bins [list [expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]] \
        [list $x $y]
    }
    set centres [concat {*}[dict values $bins]]
    set worst_register ""
    set worst_distance 0.0
    foreach register [expr {[llength $centres] ? $registers : {}}] {
      lassign $register name x y
      set column [expr {int(floor($x / $spare_reach))}]
      set row [expr {int(floor($y / $spare_reach))}]
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set bin [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {[dict exists $bins $bin]} {
            lappend near {*}[dict get $bins $bin]
          }
        }
      }
      set nearest [tcl::mathfunc::min Inf {*}[lmap centre $near {
        expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}}]]
      if {$nearest > $spare_reach} {
        set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
          expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}}]]
      }
      if {$worst_register eq "" || $nearest > $worst_distance} {
        set worst_distance $nearest
        set worst_register $name
      }
    }
    if {[llength $registers] == 0} {
      set ok 1
      set figure "no register"
    } elseif {$worst_register eq ""} {
      set ok 0
      set figure "no group"
    } else {
      set ok [expr {$worst_distance <= $spare_reach}]
      set figure [format "%s %.1f um" $worst_register $worst_distance]
    }
    set verdict ""
    if {$targets ne ""} {
      set verdict [judge "register distance" $ok $figure]
    }
    if {$worst_register eq ""} {
      show "worst register to a group, um" n/a $figure $verdict
    } else {
      show "worst register to a group, um" [format %.1f $worst_distance] \
        [format "at most %.0f, %s" $spare_reach $worst_register] $verdict
    }
  }

  # LOCKUP LATCHES
  # A lockup latch is clocked by a leaf of the domain that launches into it. A long wire from that leaf
  # gave one latch of release 1.2 a slow clock edge, so each must stand within reach of its driver.
  if {$test_targets} {
    puts "LOCKUP LATCHES AFTER $stage"
    if {!$tree_built} {
      show "lockup latches" [llength $lockups] "judged after the clock tree"
    } else {
      proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      }
      set rows {}
      set far {}
      foreach latch [lsort -dictionary -index 0 [lmap inst $lockups {list [$inst getName] $inst}]] {
        lassign $latch name inst
        set net ""
        set driver ""
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne ""} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
        }
        if {$driver eq ""} {
          lappend far "$name [expr {$net eq "" ? "no clock net" : "no driving cell"}]"
          lappend rows [list $name [expr {$net eq "" ? "-" : [$net getName]}] - ""]
          continue
        }
        lassign [centre $inst] x y
        lassign [centre $driver] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $lockup_reach} {
          lappend far [format "%s %.1f um" $name $distance]
        }
        lappend rows [list $name [$net getName] [$driver getName] $distance]
      }
      set verdict [judge_target "lockup latch distance" [expr {[llength $far] == 0}] \
        [expr {[llength $far] ? "[join $far {, }] (at most [format %.0f $lockup_reach])" : "[llength $lockups] latches within reach"}]]
      puts [format "  %-24s %-32s %-32s %8s" latch "clock net" driver um]
      foreach row $rows {
        lassign $row name net driver distance
        set mark [expr {$distance ne "" && $distance <= $lockup_reach ? "PASS" : $verdict}]
        set figure [expr {$distance eq "" ? "n/a" : [format %.1f $distance]}]
        puts [format "  %-24s %-32s %-32s %8s %s" $name $net $driver $figure $mark]
      }
      show "lockup latches over [format %.0f $lockup_reach] um" [llength $far] "of [llength $lockups], centre to driver" $verdict
    }
  }

  # ROUTED PARASITICS
  # Extracted once here and read by each run below.
  if {$stage in {route final}} {
    extract_parasitics -ext_model_file $::env(REPORT_RCX)
    close [file tempfile spef /tmp/layout_report.spef]
    write_spef $spef
    set ::env(REPORT_SPEF) $spef
  }
  set threads [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : 1}]
  set sdc_pairs $::env(REPORT_SDCS)

  # Runs this script with the given environment and takes over its table lines and verdicts. A run that
  # hands back no verdict fails with its last words.
  proc measure {label settings} {
    set saved [array get ::env]
    foreach {name value} $settings {
      set ::env($name) $value
    }
    catch {exec [info nameofexecutable] -exit -no_splash -threads $::threads [file normalize [info script]] 2>@1} output
    foreach {name value} $settings {
      unset ::env($name)
    }
    array set ::env $saved
    set measured 0
    set reason ""
    foreach line [split $output "\n"] {
      if {[regexp {^  \S} $line]} {
        puts $line
      } elseif {[regexp {^checks (\d+)$} $line -> number]} {
        set measured 1
        for {set index 0} {$index < $number} {incr index} {
          lappend ::checks $label
        }
      } elseif {[regexp {^failure (.*)$} $line -> failure]} {
        lappend ::failures $failure
      } elseif {[regexp {^miss (.*)$} $line -> miss]} {
        lappend ::missed $miss
      } elseif {[regexp {^FAIL\s+layout_report[^:]*: (.*)$} $line -> cause]} {
        set reason $cause
      }
    }
    if {!$measured} {
      if {$reason eq ""} {
        set reason [lindex [lsearch -all -inline -not -regexp [split $output "\n"] {^\s*$}] end]
      }
      judge $label 0 "not measured: $reason"
      puts "  $label not measured: $reason"
    }
  }

  # CLOCKS BY MODE
  # The timer takes a pin's arrival over every mode that is loaded, which hid one mode's skew behind
  # another's, so each mode is measured by a run of this script that reads that mode alone.
  if {!$tree_built} {
    puts "CLOCKS: not measured before the clock tree is built (stage $stage)"
  } else {
    puts "CLOCKS AT THE SLOW CORNER"
    puts [format "  %-8s %-10s %-36s %6s %8s %8s %6s" mode clock root sinks "min ps" "max ps" skew]
    foreach {mode sdc} $sdc_pairs {
      measure "$mode clocks" [list REPORT_CLOCK_MODE $mode REPORT_SDCS [list $mode $sdc]]
    }
    puts "  (latest arrivals, derates included; limits: insertion at most [format %.0f $insertion_limit] ps,\
      skew at most [format %.0f $skew_limit] ps)"
  }

  # TEST PINS
  # Every mode holds scan_en and test_mode by case analysis, so no mode times their trees. Release 1.3
  # bounds their arrivals at the scan enables and clock roots, in the shift mode's constraints where
  # there is a shift mode.
  if {$test_targets && !$tree_built} {
    puts "TEST PINS: judged after the clock tree (stage $stage)"
  } elseif {$test_targets} {
    set control_sdc [lrange $sdc_pairs 0 1]
    foreach {mode sdc} $sdc_pairs {
      if {$mode eq "shift"} {
        set control_sdc [list $mode $sdc]
      }
    }
    puts "TEST PINS AT THE SLOW CORNER"
    puts [format "  %-9s %-30s %6s %9s %8s %-4s %s" pin "reaching" pins "max ps" "bound" "" "latest pin"]
    foreach pin {scan_en test_mode} {
      measure "$pin arrivals" [list REPORT_CONTROL_PIN $pin REPORT_SDCS $control_sdc]
    }
    puts "  (from the pin at 0 ps with the [lindex $control_sdc 0] mode's driving cell and derates, both test pins\
      free, [expr {[info exists spef] ? "extracted wires" : "wires estimated from placement"}])"
  }
  if {[info exists spef]} {
    file delete $spef
  }

  # VERDICT
  set summary [format "%d instances, %d flops, SLVT %.1f%%, utilization %.1f%%" [llength [$block getInsts]] \
    [dict get $count flops] $slvt_share $utilization]
  if {[llength $failures]} {
    puts "FAIL  layout_report $stage: [llength $failures] of [llength $checks] checks failed, the first: [lindex $failures 0]; $summary"
    exit 1
  }
  if {[llength $missed] && $test_targets} {
    puts "OPEN  layout_report $stage: [llength $checks] checks, listed misses open: [join $missed {, }]; $summary"
    exit 0
  }
  if {[llength $missed]} {
    append summary "; listed misses: [join $missed {, }]"
  }
  puts "PASS  layout_report $stage: [llength $checks] checks, $summary"
} message]} {
  if {[info exists spef]} {
    file delete $spef
  }
  puts "FAIL  layout_report $stage: $message"
  exit 1
}

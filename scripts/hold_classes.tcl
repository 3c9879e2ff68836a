set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "none"}]
set classes {scan_shift lockup functional memory ports}

# A tool error anywhere below is a failure with its message, never a silent stop.
if {[catch {
  # DESIGN
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(HOLD_DEF)]} {
    foreach lef $::env(HOLD_LEFS) {
      read_lef $lef
    }
    read_def $::env(HOLD_DEF)
  } else {
    read_db $::env(HOLD_DB)
  }
  source $::env(HOLD_RC)
  set_wire_rc -clock -layer M5
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The layout's own constraints, as the repair after the tree reads them.
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # ENDPOINT CLASS
  # A scan input is classed by the cell that drives it, through buffers: a lockup latch, a scan
  # port's buffer or another flop. Any other register pin is functional unless its worst hold path
  # starts at a port.
  proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
  }

  proc scan_source {net} {
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return port
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return none
      }
      set name [$driver getName]
      if {[string match scan_lockup_* $name]} {
        return lockup
      }
      if {[string match scan_in_buffer_* $name]} {
        return port
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return flop
      }
      set net [[$driver findITerm A] getNet]
    }
    return none
  }

  proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      return memory
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      return lockup
    }
    if {$pin eq "SI"} {
      switch [scan_source [$iterm getNet]] {
        lockup { return lockup }
        port { return ports }
        default { return scan_shift }
      }
    }
    if {$pin eq "SE"} {
      return ports
    }
    set path [find_timing_paths -to [get_pins [sta_name $iterm]] -path_delay min]
    if {[llength $path] && [get_property [get_property [lindex $path 0] startpoint] is_port]} {
      return ports
    }
    return functional
  }

  proc sta_name {iterm} {
    string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc is_endpoint {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    set cell [$master getName]
    regexp {^(SDF|DFF|DLL|DHL)} $cell
  }

  # HOLD BUFFERS
  # Each chain of hold buffers is followed forward to the pins that it feeds. A pin of logic is
  # followed on to the endpoints of its fan-out. The buffer takes the class of its endpoint with
  # the worst hold slack, which is the one that the repair served.
  set endpoint_classes {}
  set endpoint_slacks {}
  proc endpoint_info {iterm} {
    set key [sta_name $iterm]
    if {![dict exists $::endpoint_classes $key]} {
      dict set ::endpoint_classes $key [endpoint_class $iterm]
      set slack [get_property [get_pins $key] slack_min]
      dict set ::endpoint_slacks $key [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
    }
    list $key [dict get $::endpoint_classes $key] [dict get $::endpoint_slacks $key]
  }

  set buffer_count [dict create]
  set buffer_area [dict create]
  set served [dict create]
  set unclassed 0
  set unclassed_area 0.0
  set hold_buffers 0
  foreach class $classes {
    dict set buffer_count $class 0
    dict set buffer_area $class 0.0
    dict set served $class {}
  }
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr hold_buffers
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set pending [list [[$inst getFirstOutput] getNet]]
    set ends {}
    set port_end 0
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[llength [$net getBTerms]]} {
        set port_end 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load] || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend pending [[$load getFirstOutput] getNet]
        } elseif {[is_endpoint $iterm]} {
          lappend ends [endpoint_info $iterm]
        } else {
          foreach pin [get_fanout -from [get_pins [sta_name $iterm]] -endpoints_only] {
            set name [get_full_name $pin]
            if {[get_property $pin is_port]} {
              set port_end 1
              continue
            }
            set end [$block findITerm $name]
            if {$end ne "NULL"} {
              lappend ends [endpoint_info $end]
            }
          }
        }
      }
    }
    if {[llength $ends] == 0} {
      if {$port_end} {
        dict incr buffer_count ports
        dict set buffer_area ports [expr {[dict get $buffer_area ports] + $area}]
      } else {
        incr unclassed
        set unclassed_area [expr {$unclassed_area + $area}]
      }
      continue
    }
    set worst [lindex [lsort -real -index 2 $ends] 0]
    set class [lindex $worst 1]
    dict incr buffer_count $class
    dict set buffer_area $class [expr {[dict get $buffer_area $class] + $area}]
    dict set served $class [lindex $worst 0] 1
  }

  # REPORT
  # Endpoints are those that the class's buffers serve, with their slack as the design stands.
  puts [format "hold classes at %s: %d hold buffers, worst setup %.1f ps, worst hold %.1f ps" \
    $corner $hold_buffers [worst_slack -max] [worst_slack -min]]
  puts [format "  %-12s %8s %10s %10s %14s" class buffers "area um2" endpoints "worst hold ps"]
  foreach class $classes {
    set lows [lmap key [dict keys [dict get $served $class]] {dict get $endpoint_slacks $key}]
    set worst [expr {[llength $lows] ? [tcl::mathfunc::min {*}$lows] : "n/a"}]
    puts [format "  %-12s %8d %10.2f %10d %14s" $class [dict get $buffer_count $class] [dict get $buffer_area $class] \
      [dict size [dict get $served $class]] [expr {$worst eq "n/a" ? $worst : [format %.1f $worst]}]]
  }
  puts [format "  %-12s %8d %10.2f" unclassed $unclassed $unclassed_area]
  set total [tcl::mathop::+ {*}[dict values $buffer_count]]
  set total_area [expr {[tcl::mathop::+ {*}[dict values $buffer_area]] + $unclassed_area}]
  puts [format "  %-12s %8d %10.2f" total [expr {$total + $unclassed}] $total_area]
  if {$total + $unclassed != $hold_buffers} {
    error "$hold_buffers hold buffers, but $total classed and $unclassed unclassed"
  }
} message]} {
  puts "FAIL  hold_classes: $message"
  exit 1
}
exit 0

set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_root.tcl

# SPARE FLOPS
# Free while the tree was built, kept from the repairs from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# MACRO CLOCK PINS
# Each SRAM clock pin gets a buffer of its own before its pin, driven by the net that feeds the
# leaf buffer nearest to it, so that it is clocked with the registers of that leaf. The leaf
# descends through tree buffers alone from the net that the pin was taken from, so it stays
# behind the same clock gate.
proc tree_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A leaf net drives flop clock pins; one that drives clock gates alone lies higher in the tree.
proc leaf_buffers {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $driver [tree_source $net]]
  }
  return $leaves
}

set leaves [leaf_buffers $block]
set ::macro_clock_taps {}
set macro_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set index 0
foreach {iterm old_name} $::macro_clock_pins {
  set root [tree_source [$block findNet $old_name]]
  set inst [$iterm getInst]
  set pin_x [[$iterm getBBox] xMin]
  set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_root
    if {$leaf_root ne $root} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # A memory port's own clock gate stands in for its pin on the tree.
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set tree_pin $iterm
  if {[dict exists $::macro_clock_gates $pin_name]} {
    set gate [$block findInst [dict get $::macro_clock_gates $pin_name]]
    set tree_pin [$gate findITerm CLK]
  }

  # A gate that clocks memories alone has no register tree below it, so its net takes them back.
  if {$best eq ""} {
    $tree_pin connect [$block findNet $old_name]
    utl::warn FLW 942 "No leaf buffer below $root for [$inst getName]: back on $old_name."
    continue
  }
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $tree_pin connect $net
  # The buffer stands before the pin edge, so the long wire is its input, on the trunk layers.
  set offset [ord::microns_to_dbu 3.0]
  set buffer_x [expr {[$inst getOrient] eq "R0" ? $pin_x - $offset : $pin_x + $offset}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  if {$tree_pin ne $iterm} {
    set gate_offset [ord::microns_to_dbu 1.5]
    set offset [ord::microns_to_dbu 5.0]
    $gate setLocation [expr {[$inst getOrient] eq "R0" ? $pin_x - $gate_offset - [[$gate getMaster] getWidth] : $pin_x + $gate_offset}] $pin_y
    $gate setPlacementStatus PLACED
    $buffer setLocation [expr {[$inst getOrient] eq "R0" ? $pin_x - $offset - [$macro_buffer getWidth] : $pin_x + $offset}] $pin_y
  }
  lappend ::macro_clock_taps "[$inst getName]/[[$iterm getMTerm] getName]" clknet_macro_$index $best
  utl::info FLW 943 "[$inst getName] [[$iterm getMTerm] getName] beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away."
  incr index
}

# TRUNKS
# Nets of the upper tree levels, those that drive tree buffers only, get the double-width,
# double-spacing rule. The router keeps them on M6 and M7 (MIN_CLK_ROUTING_LAYER).
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 944 "$trunks clock trunk nets with the double rule."

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists once the tree is
# built, so the constraints are read again before timing repair. Hold is repaired at the fast
# corner with the delay cells, which are barred everywhere else.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS BY LEAF
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# MACRO CLOCK PLACE
# A memory needs 50 ps of hold at its inputs, which the registers of its leaf do not give. Its
# clock buffer is therefore fed from higher up the tree, one tree buffer at a time, until its inputs
# meet hold or their setup slack falls to the guard. A memory whose own buffer drives a long wire
# gets a stronger buffer first. One whose inputs fall below the guard, or that is clocked more than
# the skew room ahead of the latest register of its domain, is padded after its own buffer.
set setup_guard 40.0                  ;# ps of setup slack left at the memory inputs, for routing
set hold_goal 3.0                     ;# ps, HOLD_SLACK_MARGIN
set skew_room [expr {[info exists ::env(MACRO_SKEW_ROOM)] ? $::env(MACRO_SKEW_ROOM) : 50.0}] ;# ps below the latest register (70 gave 89 ps of skew in R9)

proc clock_arrival {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    utl::error FLW 946 "No pin $name."
  }
  return [get_property $pin arrival_max_rise]
}

proc leaf_arrival {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return [clock_arrival "[[$iterm getInst] getName]/CLK"]
    }
  }
  return ""
}

# Worst setup and hold slack over the inputs that a memory clock pin captures. A two-clock
# memory's read inputs begin with r and its write inputs with w, as its clocks do.
proc input_slacks {pin} {
  lassign [split $pin /] name clock
  set inst [[ord::get_db_block] findInst $name]
  set prefix [expr {$clock eq "clk" ? "" : [string index $clock 0]}]
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set term [[$iterm getMTerm] getName]
    if {[regexp {^[rw]?clk$} $term] || ![string match "$prefix*" $term]} continue
    set input [get_pins [string map {[ \\[ ] \\]} "$name/$term"]]
    set late [get_property $input slack_max]
    set early [get_property $input slack_min]
    if {$late ne "" && $late ne "INF" && $late < $setup} { set setup $late }
    if {$early ne "" && $early ne "INF" && $early < $hold} { set hold $early }
  }
  if {[dict exists $::macro_clock_gates $pin]} {
    set enable [get_pins [string map {[ \\[ ] \\]} "[dict get $::macro_clock_gates $pin]/ENA"]]
    set late [get_property $enable slack_max]
    set early [get_property $enable slack_min]
    if {$late ne "" && $late ne "INF" && $late < $setup} { set setup $late }
    if {$early ne "" && $early ne "INF" && $early < $hold} { set hold $early }
  }
  list $setup $hold
}

set domain_latest {}
dict for {leaf root} $leaf_root {
  set arrival [dict get $leaf_arrival $leaf]
  if {![dict exists $domain_latest $root] || $arrival > [dict get $domain_latest $root]} {
    dict set domain_latest $root $arrival
  }
}

# Where the release gives MACRO_INSERTION_LIMIT in ps, a step up the tree that makes the latest register
# of the memory's domain later than that, or than it was, is taken back: the memory's buffer then hangs
# on a net high in the tree, and its wire slows every register below that net.
set keep_insertion [info exists ::env(MACRO_INSERTION_LIMIT)]
# Where the release also sets MACRO_INSERTION_WITH_PIN, the memory's own pin counts with the registers,
# so that a step which makes the memory earlier than the registers it delays is kept.
set insertion_with_pin [expr {[info exists ::env(MACRO_INSERTION_WITH_PIN)] && $::env(MACRO_INSERTION_WITH_PIN)}]
set buffer_at_tap [expr {[info exists ::env(MACRO_BUFFER_AT_TAP)] && $::env(MACRO_BUFFER_AT_TAP)}]
set ::leaf_pins {}
if {$keep_insertion} {
  dict for {name root} $leaf_root {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend ::leaf_pins $root "[[$iterm getInst] getName]/CLK"
        break
      }
    }
  }
}

proc domain_arrival {root} {
  set latest 0.0
  foreach pin [dict get $::leaf_pins $root] {
    set arrival [clock_arrival $pin]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set insertion {}
dict for {root pins} $::leaf_pins {
  dict set insertion $root [expr {max($::env(MACRO_INSERTION_LIMIT), [domain_arrival $root] + 1.0)}]
}

foreach {pin net leaf} $::macro_clock_taps {
  set target [leaf_arrival $leaf]
  if {$target eq ""} continue
  set buffer [$block findInst [string map {clknet clkbuf} $net]]
  # A gated memory's buffer drives its gate's clock pin alone, so it keeps its size.
  set gated [dict exists $::macro_clock_gates $pin]
  if {!$gated && [clock_arrival $pin] > $target + 10} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    estimate_parasitics -placement
  }
  set floor [expr {[dict get $domain_latest [clock_root [[$leaf findITerm Y] getNet]]] - $skew_room}]

  # A memory behind its own gate also climbs while it is clocked later than its leaf.
  set climbed 0
  while {1} {
    lassign [input_slacks $pin] setup hold
    set late [expr {$gated && [clock_arrival $pin] > $target + 10}]
    if {($hold >= $hold_goal && !$late) || $setup < $setup_guard} break
    set tap [[$buffer findITerm A] getNet]
    set parent ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
    set domain [clock_root [[$leaf findITerm Y] getNet]]
    if {$insertion_with_pin} {
      set latest_before [expr {max([domain_arrival $domain], [clock_arrival $pin])}]
    }
    lassign [$buffer getLocation] old_x old_y
    set old_master [$buffer getMaster]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    # Where the release asks (MACRO_BUFFER_AT_TAP), the memory's buffer moves beside the tree buffer whose
    # input it now shares, and drives the long wire itself, so that the net high in the tree gains one
    # pin and no wire.
    if {$buffer_at_tap} {
      lassign [$parent getLocation] tap_x tap_y
      $buffer setLocation $tap_x $tap_y
      $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    }
    estimate_parasitics -placement
    if {$keep_insertion && $insertion_with_pin} {
      set latest [expr {max([domain_arrival $domain], [clock_arrival $pin])}]
      set too_late [expr {$latest > max($::env(MACRO_INSERTION_LIMIT), $latest_before)}]
    } else {
      set too_late [expr {$keep_insertion && [domain_arrival $domain] > [dict get $insertion $domain]}]
    }
    if {[clock_arrival $pin] < $floor || [lindex [input_slacks $pin] 0] < $setup_guard || $too_late} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap
      $buffer setLocation $old_x $old_y
      $buffer swapMaster $old_master
      estimate_parasitics -placement
      break
    }
    incr climbed
  }

  set added 0
  while {([lindex [input_slacks $pin] 0] < $setup_guard || [clock_arrival $pin] < $floor)
      && [clock_arrival $pin] < $target - 10 && $added < 8} {
    insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clkbuf_macro_delay -net_name clknet_macro_delay
    estimate_parasitics -placement
    incr added
  }
  lassign [input_slacks $pin] setup hold
  utl::info FLW 947 "$pin at [format %.1f [clock_arrival $pin]] ps, its leaf at [format %.1f $target] ps,\
    $climbed levels up, $added buffers added, inputs at [format %.1f $setup] ps setup and [format %.1f $hold] ps hold."
}

# A later release's own changes to the tree and the ports, ahead of the repairs
if {[info exists ::env(POST_TREE_TCL)]} {
  source $::env(POST_TREE_TCL)
}

report_clock_skew -digits 1
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[info exists ::env(HOLD_DELAY_CELLS_ONLY)]} {
  repair_timing_helper -setup
  set_dont_use [get_lib_cells {*/BUFx*}]
  repair_timing_helper -hold {*}[expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  unset_dont_use [get_lib_cells {*/BUFx*}]
} else {
  repair_timing_helper
}

# A later release gives the setup slack that is left to power, by smaller and slower cells.
if {[info exists ::env(RECOVER_POWER_PERCENT)]} {
  repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(RECOVER_POWER_MARGIN)
}
detailed_placement

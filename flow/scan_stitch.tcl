set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set gate_master [$db findMaster $::env(SCAN_OUTPUT_GATE)]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

source $::env(FLOW_DIR)/clock_root.tcl
source $::env(FLOW_DIR)/clock_cells.tcl

proc place_beside {inst box} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders a run of flops up its west half and down its east half, so it starts and ends near the south edge.
proc up_and_down {run} {
  set by_x [lsort -integer -index 2 $run]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lsort -integer -index 3 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 3 [lrange $by_x $half end]]
  concat $west $east
}

# SCAN FLOPS BY DOMAIN
# Domains are taken in order from west to east, and each one's flops from west to east, so that a chain
# holds one domain unless it carries the end of one into the start of the next.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  dict lappend flops $root [list [$inst getName] $root $x $y]
}
set domains {}
dict for {root members} $flops {
  set sum 0
  foreach member $members {
    incr sum [lindex $member 2]
  }
  lappend domains [list $root [expr {$sum / [llength $members]}] [llength $members]]
}
set sequence {}
foreach domain [lsort -integer -index 1 $domains] {
  lassign $domain root mean count
  utl::info FLW 920 "Scan domain $root: $count flops."
  lappend sequence {*}[lsort -integer -index 2 [dict get $flops $root]]
}
set total [llength $sequence]
if {$total > $chain_count * $chain_limit} {
  utl::error FLW 921 "$total scan flops do not fit $chain_count chains of $chain_limit"
}

# CHAINS
# The first stage of a synchronizer is followed at once by its second, so that no chain ends on it
# and the first stage feeds nothing but the second.
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set size [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  set part [lrange $sequence $start [expr {$start + $size - 1}]]
  incr start $size
  set ordered {}
  set run {}
  foreach flop $part {
    if {[llength $run] && [lindex $run end 1] ne [lindex $flop 1]} {
      lappend ordered {*}[up_and_down $run]
      set run {}
    }
    lappend run $flop
  }
  lappend ordered {*}[up_and_down $run]
  lappend chains [lmap flop $ordered { lindex $flop 0 }]
}

set second_of {}
foreach chain $chains {
  foreach name $chain {
    if {[regexp {^(.*\.)meta(\$.*|\[.*)?$} $name -> head tail]} {
      set partner "${head}q$tail"
      if {[$block findInst $partner] eq "NULL"} {
        utl::error FLW 922 "$name has no second stage $partner"
      }
      dict set second_of $name $partner
    }
  }
}
set seconds [dict values $second_of]
set chains [lmap chain $chains {
  set paired {}
  foreach name $chain {
    if {$name in $seconds} continue
    lappend paired $name
    if {[dict exists $second_of $name]} {
      lappend paired [dict get $second_of $name]
    }
  }
  set paired
}]

# STITCHING
set latches 0
set open_outputs 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]

  # Each scan port gets a buffer of its own beside the pin, as every switching port does. The
  # later repairs would take out a buffer that times nothing in their constraints, so it is kept.
  set scan_in_term [$block findBTerm "scan_in\[$index\]"]
  set scan_in [odb::dbNet_create $block "scan_in_buffered_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$scan_in_term getNet]
  [$buffer findITerm Y] connect $scan_in
  place_beside $buffer [$scan_in_term getBBox]
  $buffer setDoNotTouch 1
  set scan_out_term [$block findBTerm "scan_out\[$index\]"]
  set previous ""
  set source $scan_in
  set changes 0
  foreach name $chain {
    set inst [$block findInst $name]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $root ne [lindex $previous 1]} {
      set launch [$block findInst [lindex $previous 0]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$changes"]
      set latch_out [odb::dbNet_create $block "scan_lockup_${index}_${changes}_q"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      [$latch findITerm Q] connect $latch_out
      lassign [centre $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set source $latch_out
      incr changes
      incr latches
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_open_[incr open_outputs]"]
      [$inst findITerm QN] connect $source
    }
    set previous [list $name $root]
  }

  # The chain's output is gated by scan_en, so that the port holds still outside shift.
  set scan_out [$scan_out_term getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  lassign [centre [$block findInst [lindex $chain end]]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $scan_out
  place_beside $buffer [$scan_out_term getBBox]
  $buffer setDoNotTouch 1
  puts $record "chain $index flops [llength $chain] lockups $changes first [lindex $chain 0] last [lindex $chain end]"
}
close $record

# Tie cells that fed only the scan outputs go with them.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}
global_connect
utl::info FLW 923 "Scan stitch: $total flops in $chain_count chains, $latches lockup latches."

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set latch_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  expr {$arrival eq "" ? 0.0 : $arrival}
}

# FLOPS BY LEAF
# Each flop's leaf is the tree net at its clock pin. A leaf's place is the mean of its flops, and
# its arrival that of its first flop.
set leaves {}
set leaf_root {}
set leaf_arrival {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  lassign [centre $inst] x y
  dict lappend leaves $leaf [list [$inst getName] $leaf $x $y]
  if {![dict exists $leaf_root $leaf]} {
    dict set leaf_root $leaf [clock_root $net]
    dict set leaf_arrival $leaf [pin_arrival $inst CLK]
  }
}

set domains {}
dict for {leaf members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 2]
    incr sum_y [lindex $member 3]
  }
  set count [llength $members]
  dict lappend domains [dict get $leaf_root $leaf] \
    [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [dict get $leaf_arrival $leaf]]
}

# SEQUENCE
# Domains go from west to east by the mean of their leaves, and within a domain the leaves by
# place, so that a run of the sequence holds few leaves close together.
set domain_order {}
dict for {root domain_leaves} $domains {
  set sum 0
  foreach leaf $domain_leaves {
    incr sum [lindex $leaf 1]
  }
  lappend domain_order [list $root [expr {$sum / [llength $domain_leaves]}]]
}
set sequence {}
foreach domain [lsort -integer -index 1 $domain_order] {
  set root [lindex $domain 0]
  set domain_leaves [dict get $domains $root]
  utl::info FLW 960 "Scan domain $root: [llength $domain_leaves] leaves."
  foreach leaf [lsort -integer -index 1 $domain_leaves] {
    foreach flop [lsort -integer -index 3 [dict get $leaves [lindex $leaf 0]]] {
      lappend sequence [list {*}$flop [lindex $leaf 3]]
    }
  }
}
set total [llength $sequence]
if {$total > $chain_count * $chain_limit} {
  utl::error FLW 961 "$total scan flops do not fit $chain_count chains of $chain_limit"
}

# CHAINS
# Within a chain, each domain's leaves are taken from the latest clock arrival to the earliest.
# Every shift between leaves then launches no earlier than it captures, so it needs no hold delay.
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set size [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  set part [lrange $sequence $start [expr {$start + $size - 1}]]
  incr start $size
  set ordered {}
  set run {}
  foreach flop [concat $part {{}}] {
    if {[llength $run] && ($flop eq "" || [dict get $leaf_root [lindex $run end 1]] ne [dict get $leaf_root [lindex $flop 1]])} {
      lappend ordered {*}[lsort -real -decreasing -index 4 $run]
      set run {}
    }
    if {$flop ne ""} {
      lappend run $flop
    }
  }
  lappend chains [lmap flop $ordered { lindex $flop 0 }]
}

# The first stage of a synchronizer is followed at once by its second, so that no chain ends on it.
set second_of {}
foreach chain $chains {
  foreach name $chain {
    if {[regexp {^(.*\.)meta(\$.*|\[.*)?$} $name -> head tail]} {
      set partner "${head}q$tail"
      if {[$block findInst $partner] eq "NULL"} {
        utl::error FLW 962 "$name has no second stage $partner"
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
foreach chain $chains {
  if {[llength $chain] > $chain_limit} {
    utl::error FLW 963 "A chain of [llength $chain] flops is longer than $chain_limit."
  }
}

# OLD LINKS
# Scan inputs and lockup latches of the first stitch go. A buffer that fed only scan inputs goes
# with them, since the new links are placed apart from it.
set freed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![string match spare_* [$inst getName]]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      dict set freed [[$iterm getNet] getName] 1
    }
    $iterm disconnect
  }
}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
set removed 0
set pending [dict keys $freed]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}

# STITCHING
set latches 0
set crossings 0
set open_outputs 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set source [$block findNet "scan_in_buffered_$index"]
  if {$source eq "NULL"} {
    utl::error FLW 964 "No net scan_in_buffered_$index from the first stitch."
  }
  set previous ""
  set changes 0
  foreach name $chain {
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      set launch [$block findInst $previous]
      set launch_leaf [[$launch findITerm CLK] getNet]
      if {$leaf ne $launch_leaf} {
        incr crossings
      }
      if {[dict get $leaf_root [$leaf getName]] ne [dict get $leaf_root [$launch_leaf getName]]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$changes"]
        set latch_out [odb::dbNet_create $block "scan_lockup_${index}_${changes}_q"]
        [$latch findITerm CLK] connect $launch_leaf
        [$latch findITerm D] connect $source
        [$latch findITerm Q] connect $latch_out
        lassign [centre $inst] x y
        if {[info exists ::env(LOCKUP_AT_LEAF)]} {
          foreach iterm [$launch_leaf getITerms] {
            if {[$iterm isOutputSignal]} {
              lassign [centre [$iterm getInst]] x y
            }
          }
        }
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set source $latch_out
        incr changes
        incr latches
      }
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_restitch_open_[incr open_outputs]"]
      [$inst findITerm QN] connect $source
    }
    set previous $name
  }

  set gate [$block findInst "scan_out_gate_$index"]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $source
  puts $record "chain $index flops [llength $chain] lockups $changes first [lindex $chain 0] last [lindex $chain end]"
}
close $record
global_connect
utl::info FLW 965 "Scan stitched again by leaf: $total flops, $crossings leaf crossings, $latches lockup latches,\
  $removed scan buffers removed."

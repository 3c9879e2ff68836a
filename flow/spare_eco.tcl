source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 961 $text
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}

# Slack before the ECO at the registers whose data changes, from the start's own parasitics
source $::env(ECO_PLAN)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
note [format "before: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set endpoints [lsort -unique [lmap entry $eco_rewires {
  lassign $entry inst pin net
  if {$pin ne "D"} continue
  set inst
}]]
foreach name $endpoints {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {[llength $pin] == 0} continue
  note [format "before: %s/D setup %.1f ps, hold %.1f ps" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}

# REWIRING
# Every pin of the plan leaves its net, a tie net for a spare input, and joins its new one. No cell is
# added, removed, moved or resized.
global_route -start_incremental
set kept_nets {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach entry $eco_rewires {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin or no net $net_name"
  }
  set old [$iterm getNet]
  touch $old
  # Spares and their tie nets are kept from every repair; the plan's own pins are released for the rewiring.
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend kept_nets $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  touch $net
  note "rewired $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}

# ROUTING
# Only the touched nets lose their wires, and the router lays them again from incremental global
# routes on the layers that the ECO may change. The detailed router keeps the design's whole layer
# range: bounded to the ECO's layers in the first trial, it took every wire above them for a fault and
# began to route the whole block again (162,824 violations after 30 minutes).
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again [dict size $touched_nets]: [lsort [dict keys $touched_nets]]"
global_route -end_incremental
write_db $::env(ECO_GRT_DB)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

# TIMING
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
note [format "after: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
foreach name $endpoints {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {[llength $pin] == 0} continue
  note [format "after: %s/D setup %.1f ps, hold %.1f ps" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach name $endpoints {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {[llength $pin] == 0} continue
  report_checks -path_delay max -to $pin -digits 1 -fields {net cap slew}
  report_checks -path_delay min -to $pin -digits 1 -fields {net cap slew}
}

# SCAN CHAINS
# A new register stands ahead of its follower in the follower's chain. The chain that reaches the
# follower is found from its end, past the buffers and inverters on the chain.
proc chain_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        return [list flop $load]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        return [list latch $load]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[$load getFirstOutput] getNet]
      }
    }
  }
  return ""
}

proc chain_end {inst} {
  set last [$inst getName]
  set net [[$inst findITerm QN] getNet]
  while {1} {
    set next [chain_next $net]
    if {$next eq ""} {
      return $last
    }
    lassign $next kind load
    if {$kind eq "flop"} {
      set last [$load getName]
      set net [[$load findITerm QN] getNet]
    } else {
      set net [[$load findITerm Q] getNet]
    }
  }
}

set chains {}
set file [open $::env(ECO_START_CHAINS)]
foreach line [split [string trim [read $file]] "\n"] {
  if {![regexp {^chain (\d+) flops (\d+) lockups (\d+) first (\S+) last (\S+)$} $line -> index flops lockups first last]} {
    error "chain list line not understood: $line"
  }
  lappend chains [list $index $flops $lockups [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $file
foreach entry $eco_chain_moves {
  lassign $entry key spare follower
  set inst [$block findInst $spare]
  set last [string map {\\ {}} [chain_end $inst]]
  set found 0
  set chains [lmap chain $chains {
    lassign $chain index flops lockups first chain_last
    if {$chain_last eq $last} {
      incr flops
      incr found
      if {$first eq $follower} {
        set first $spare
      }
      note "register $key ($spare) is on chain $index ahead of $follower, now $flops flops"
    }
    list $index $flops $lockups $first $chain_last
  }]
  if {$found != 1} {
    error "$spare leads to $last, which ends [expr {$found ? "several chains" : "no chain"}]"
  }
}
set file [open $::env(ECO_CHAINS) w]
foreach chain $chains {
  lassign $chain index flops lockups first last
  puts $file "chain $index flops $flops lockups $lockups first [string map {[ {\[} ] {\]}} $first] last [string map {[ {\[} ] {\]}} $last]"
}
close $file

# FIGURES
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    note "ADDED $name"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName] || $orient ne [$inst getOrient]} {
    incr changed
    note "CHANGED $name"
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
note "cells added $added, removed $removed, moved or resized $changed, nets routed again [dict size $touched_nets]"
close $report
if {$added || $removed || $changed} {
  error "the ECO changed the base layers"
}

write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)

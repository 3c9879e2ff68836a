set block [ord::get_db_block]

# SPARE FLOP CLOCKS
# A spare flop joins the leaf net of its domain's ungated tree that has the nearest register, so that
# a fix that uses it needs no clock wire. A leaf net drives register clock pins from a tree buffer and
# reaches the domain's OCC through tree buffers alone. A spare flop farther than SPARE_CLOCK_REACH from
# every register of its domain keeps its clock pin tied low: its wire would set the domain's skew and
# insertion, so a fix that uses it brings the clock from the nearest leaf.
set leaves {core {} link {}}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set root [tree_source $net]
  set source_driver ""
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_driver [[$iterm getInst] getName]
    }
  }
  foreach {domain pattern} {core *u_occ_core* link *u_occ_link*} {
    if {[string match $pattern $source_driver]} {
      dict lappend leaves $domain [list $net $sinks]
    }
  }
}

set hung 0
set tied 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_flop_(core|link)$} [$inst getName] -> domain]} continue
  if {[llength [dict get $leaves $domain]] == 0} {
    utl::error FLW 990 "No leaf net of the $domain domain for [$inst getName]."
  }
  lassign [$inst getLocation] x y
  set tie [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign $sink sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best_distance > [ord::microns_to_dbu $::env(SPARE_CLOCK_REACH)]} {
    incr tied
    continue
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  [$inst findITerm CLK] disconnect
  $tie setDoNotTouch 1
  [$inst findITerm CLK] connect $best
  $inst setDoNotTouch 1
  set farthest [expr {max($farthest, $best_distance / 1000.0)}]
  incr hung
}
estimate_parasitics -placement
utl::info FLW 991 "$hung spare flops on the nearest leaf of their domain, the farthest [format %.1f $farthest] um\
  from a register of it; $tied far from their domain keep a tied clock."

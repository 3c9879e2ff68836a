set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is twice the resistance of the M5 to M7 wires that the tree uses.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers that feed them. Their clock pins are taken off here and hung on the register tree
# after it is built.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 940 "[$inst getName] has no clock net."
    }

    # A memory port behind a clock gate of its own keeps it, and the gate's clock pin comes off instead.
    if {[info exists ::env(MEMORY_CLOCK_GATES)]} {
      set gate ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
          set gate [$other getInst]
        }
      }
      if {$gate eq "" || [llength [$net getITerms]] != 2} {
        utl::error FLW 949 "[$inst getName] [[$iterm getMTerm] getName] has no clock gate of its own."
      }
      if {[info exists ::env(MEMORY_GATE_CELL)]} {
        $gate swapMaster [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
      }
      set gate_clock [$gate findITerm CLK]
      dict set ::macro_clock_gates "[$inst getName]/[[$iterm getMTerm] getName]" [$gate getName]
      lappend ::macro_clock_pins $iterm [[$gate_clock getNet] getName]
      $gate_clock disconnect
      continue
    }
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
utl::info FLW 941 "[expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off before the tree."

# PORT BUFFERS
# Every data port keeps a buffer of its own. The repairs after the tree would take out one that
# they find of no use for timing, as they did at core_rst_n, so each is kept from here on.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match *_clk [$bterm getName]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 948 "$kept port buffers kept."

# TOOL SETTINGS
# A release may add the layout tool's own repair settings from the tree on (tools/).
if {[info exists ::env(PRE_CTS_TOOL_TCL)]} {
  source $::env(PRE_CTS_TOOL_TCL)
}

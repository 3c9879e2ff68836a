set block [ord::get_db_block]

# INPUT PORT BUFFERS AS DELAY CELLS
# An input's hold path starts at the mean clock arrival and reaches a register that the tree clocks
# later still, so it needed two or three hold buffers in release 1.1. Where the port's paths miss hold
# and have setup slack to spare, its own port buffer becomes a delay cell of the same area, which
# takes the place of most of them.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set setup_floor 150.0                 ;# ps of setup slack behind the port, for the slower cell at SS
set swapped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  if {[string match *_clk $name] || [string match *_rst_n $name] || [regexp {^(scan_|test_mode)} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/Y"]
    if {$output eq ""} continue
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= 3.0 || $setup eq "" || $setup eq "INF" || $setup < $setup_floor} continue
    $inst setDoNotTouch 0
    $inst swapMaster $delay_cell
    $inst setDoNotTouch 1
    incr swapped
  }
}
estimate_parasitics -placement
utl::info FLW 986 "$swapped input port buffers swapped for delay cells."

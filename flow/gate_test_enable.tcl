set block [ord::get_db_block]

# TEST ENABLE OF INFERRED CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. Each is moved to the net that
# most of the RTL's own gates take (scan_en), so that shift clocks every flop, as the RTL's gates do.
set users {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict incr users [$net getName]
  }
}
set test_enable ""
set most 0
dict for {name count} $users {
  if {$count > $most} {
    set test_enable $name
    set most $count
  }
}
if {$test_enable eq ""} {
  utl::error FLW 980 "No clock gate has a test enable."
}

set patterns [expr {[info exists ::env(GATE_TEST_ENABLE_NAMES)] ? $::env(GATE_TEST_ENABLE_NAMES) : "clockgate*"}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} continue
  set iterm [$inst findITerm SE]
  $iterm disconnect
  $iterm connect [$block findNet $test_enable]
  incr moved
}
utl::info FLW 981 "$moved clock gates take their test enable from $test_enable."

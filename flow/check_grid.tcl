if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set problems 0

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr problems
    }
  }
}

# SUPPLY NETS
set stage [expr {$::env(CHECK_PLACEMENT) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$stage} message]} {
    puts "power grid: $net: $message"
    incr problems
  }
}

# PLACEMENT
# Standard cells are placed only from the placement stage on.
if {$::env(CHECK_PLACEMENT) && [catch {check_placement -verbose} message]} {
  puts "placement: $message"
  incr problems
}

if {$problems} {
  utl::error FLW 930 "$problems supply or placement problems"
}
utl::info FLW 931 "Supplies and placement are clean."

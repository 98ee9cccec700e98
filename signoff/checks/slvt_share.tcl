# SLVT share of the placed standard cells, against the specification's 35%

set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
set odb $::env(SLVT_ODB)
if {![file exists $odb]} {
  puts "FAIL SLVT share: no database at $odb"
  exit 1
}
read_db $odb

# Cells that do logic: taps, fillers and decaps aside, macros aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
  puts "FAIL SLVT share: no standard cells in $odb"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set status [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %d of %d cells, %.1f%% (at most %.1f%%)" $status $slvt $cells $share $limit_pct]
exit [expr {$status eq "PASS" ? 0 : 1}]

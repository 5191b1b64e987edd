read_db $::env(FLOW_OUT)/5_place.odb
set block [ord::get_db_block]

# one row per box: kind, group, corners in database units
set channel [open $::env(FLOW_OUT)/5_place.boxes.tsv w]
set die [$block getDieArea]
puts $channel "die\tdie\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set group [$master getName]
  } else {
    set kind cell
    set group [lindex [split [$inst getName] /] 0]
    if {[string first / [$inst getName]] < 0} {
      set group top
    }
  }
  puts $channel "$kind\t$group\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $channel "pin\t[$bterm getSigType]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $channel

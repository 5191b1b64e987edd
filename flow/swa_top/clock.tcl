set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each partition's root gate stands in the middle region in front of the partition's clk_core pin, so that
# its output needs no buffer, and the command gate stands at the centre of the registers that it clocks.
# Each enable register stands beside its gate on the balanced tree, with its inverter between them.
set streams [instances_of swa_stream]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $streams {[$inst getBBox] yMin}]]
set south_top [tcl::mathfunc::min {*}[lmap inst $streams {[$inst getBBox] yMax}]]
set middle [expr {($north_bottom + $south_top) / 2}]
set offset [expr {round(45.0 * $dbu)}]

set gates {}
foreach inst [instances_of sg13g2_slgcp_1] {
  if {[string match u_clkctl/* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 5} {
  error "clock: [llength $gates] root gates found, 5 expected"
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

foreach gate $gates {
  set target ""
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] getName] eq "swa_stream"} {
      set target [list $x [expr {$y > $middle ? $y - $offset : $y + $offset}]]
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$target eq ""} {
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set chain [list $gate]
  set inst [driver_of [$gate findITerm GATE]]
  while {[string match {sg13g2_inv_*} [[$inst getMaster] getName]] || [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
    lappend chain $inst
    set inst [driver_of [$inst findITerm A]]
  }
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    error "clock: [$gate getName] is enabled by [$inst getName], not by a register"
  }
  lappend chain $inst

  lassign $target left y
  foreach cell $chain {
    set left [expr {$left - [[$cell getMaster] getWidth]}]
    $cell setLocation $left $y
    $cell setPlacementStatus PLACED
  }
  puts "clock: [$gate getName] and [$inst getName] at [expr {$left / $dbu}] [expr {$y / $dbu}] um"
}
detailed_placement

# Liberty limits every net to a fanout of 8, the clock tree too, so leaves are clustered by 8 at most.
# Buffers 300 um apart carry the top's millimetres of trunk with a third of the delay that 100 um gave.
set_wire_rc -clock -layers {Metal4 Metal5}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none
set_propagated_clock [all_clocks]

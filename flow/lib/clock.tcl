# A clock buffer that drives more loads than the limit gets a twin of the same cell beside it, which
# takes the loads of one half of their box, so that the level keeps its cell and depth. Returns the
# number of buffers added.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  set pending 1
  while {$pending} {
    set pending 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $iterm]
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]

      set suffix _twin
      set k 0
      while {[$block findInst "[$inst getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {
        incr k
        set suffix _twin$k
      }
      set twin [odb::dbInst_create $block $master "[$inst getName]$suffix"]
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      set twin_net [odb::dbNet_create $block "[$net getName]$suffix"]
      $twin_net setSigType CLOCK
      [$twin findITerm X] connect $twin_net
      set sum_x 0
      set sum_y 0
      foreach load $moved {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
      }
      $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $twin setPlacementStatus PLACED
      incr added
      set pending 1
    }
  }
  return $added
}

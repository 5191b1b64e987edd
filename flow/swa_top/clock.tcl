set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each partition's root gate stands in the middle region in front of the partition's clk_core pin, and the
# command gate stands at the centre of the registers that it clocks.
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

# A gate inside a unit stands at the centre of the registers that it clocks. Placement left u_cmd's gate of
# its tail registers at one end of their 555 um column, and they became the latest registers of the design.
set moved 0
foreach inst [instances_of sg13g2_slgcp_1] {
  if {[string match u_clkctl/* [$inst getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock: $moved unit gates moved to the centre of their registers"
detailed_placement

# Liberty limits every net to a fanout of 8, the clock tree too, so leaves are clustered by 8 at most.
# Buffers 300 um apart carry the top's millimetres of trunk with a third of the delay that 100 um gave.
set_wire_rc -clock -layers {Metal4 Metal5}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder gives a gate whose clock reaches both an SRAM and registers a clone for one of the two
# (clone_1_u_ahb/_2891_ for u_ahb's register file in the release build of commit 752aa63). Its names put the
# module path after the prefix, which a SPEF reader takes for a path to a module that does not exist, so the
# clone and its clock net were timed without parasitics (STA-1650). They are renamed into their module.
proc clone_name {name} {
  if {[regexp {^(clone(?:net)?_[0-9]+_)(.*)/([^/]*)$} $name -> prefix path leaf]} {
    return "$path/$prefix$leaf"
  }
  return ""
}
set renamed 0
foreach inst [$block getInsts] {
  set name [clone_name [$inst getName]]
  if {$name ne ""} {
    $inst rename $name
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [clone_name [$net getName]]
  if {$name ne ""} {
    $net rename $name
    incr renamed
  }
}
puts "clock: $renamed clone names moved into their module"

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The tree builder's delay chains are strings of buf_16, which burn most of the idle clock power, and they
# follow its coarse estimate of the gated branches. They are taken out, and the balance below puts smaller
# delay cells where the arrivals need them.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set removed 0
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    remove_clock_buffer $inst
    incr removed
  }
}
puts "clock: $removed delay buffers of the tree builder removed"

puts "clock: [split_clock_fanout 8] clock buffers split to keep the fanout limit"

# The gate cell is weak, and its delay followed its routed load by up to 0.4 ns against the estimate. Each
# gate therefore drives its branch through a buffer beside it.
set added 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [sta_pin $iterm]
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [$output getAvgXY] found x y
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkgate_drive
  incr added
}
puts "clock: $added gates drive their branches through a buffer"
detailed_placement

proc branch_output {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
    return [[$iterm getInst] findITerm GCLK]
  }
  if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
    return [[$iterm getInst] findITerm X]
  }
  if {[string match sg13g2_inv_* $master] && $pin eq "A"} {
    return [[$iterm getInst] findITerm Y]
  }
  return ""
}

# The tree builder leaves registers up to 1.8 mm from their leaf buffer, the enable registers beside the
# gates among them. Registers more than 120 um from their driver are grouped, at most eight within 60 um,
# behind a buffer of their own, so that the clock pins keep their slew and the balance below reaches them.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set output [branch_output $iterm]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

proc repeat_far_sinks {net reach span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set origin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set origin [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {$origin eq ""} {
    return 0
  }
  lassign $origin x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]
        || [branch_output $iterm] ne ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $x0) + abs($y - $y0) > $reach * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  set added 0
  set far [lsort -integer -index 1 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] first sx sy
    set group {}
    set rest {}
    foreach load $far {
      lassign $load iterm x y
      if {[llength $group] < 8 && abs($x - $sx) + abs($y - $sy) <= $span * $dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
    insert_buffer -load_pins [lmap load $group {sta_pin [lindex $load 0]}] -buffer_cell sg13g2_buf_4 \
      -location [list $cx $cy] -buffer_name clkfar
    incr added
  }
  return $added
}

set port_net [[$block findBTerm clk_core] getNet]
set added 0
foreach net [tree_nets $port_net] {
  incr added [repeat_far_sinks $net 120 60]
}
puts "clock: $added buffers for registers far from their leaf"
detailed_placement

# The tree builder puts buf_16 at every level, leaves included, and those on the free branches took most of
# the idle clock power. Every buffer of the tree takes the smallest size that keeps the slew at its loads
# within 0.12 ns at the slow corner, leaves first, so that each size sees the loads below it as final. Leaves
# start from buf_4 and buffers that drive the tree from buf_8: with buf_2 allowed at every level the
# registers came 1.3 ns later, beyond the insertion limit.
proc clock_load_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [sta_pin $iterm]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

proc size_clock_driver {inst sizes} {
  foreach master $sizes {
    replace_cell [$inst getName] $master
    if {[clock_load_slew $inst] <= 0.12} {
      return $master
    }
  }
  return $master
}

estimate_parasitics -placement
set buffers {}
foreach net [tree_nets $port_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
}
proc drives_tree {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [branch_output $iterm] ne ""} {
      return 1
    }
  }
  return 0
}

set sized {}
foreach inst [lreverse $buffers] {
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  if {[drives_tree $inst]} {
    set sizes {sg13g2_buf_8 sg13g2_buf_16}
  }
  dict incr sized [size_clock_driver $inst $sizes]
}
puts "clock: [llength $buffers] tree buffers sized to [join [lmap {master count} $sized {list $count $master}] {, }]"
detailed_placement

# balance
proc view_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  set text [string range $text $start [expr {$start + 3000}]]
  if {$start < 0 || ![regexp {min_clock_tree_path;\s*cell_rise[^\}]*values\("([0-9.]+)"} $text -> low]
      || ![regexp {max_clock_tree_path;\s*cell_rise[^\}]*values\("([0-9.]+)"} $text -> high]} {
    error "clock: $file gives no clock tree latency at clk_core"
  }
  return [list $low $high]
}

proc pin_arrival {iterm} {
  set time [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $time]} {
    return ""
  }
  return $time
}

# Cells put in front of a branch, longest first, with their delay at the slow corner into one buffer, the
# 0.03 to 0.04 ns that their slow edge adds to that buffer included. A gate is delayed at its buffer. Any
# other load that is not a buffer gets a buffer after the delay cells, because their slew would reach its
# delay.
set ::clock_delays {sg13g2_dlygate4sd3_1 0.61 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.20
  sg13g2_buf_2 0.16}

proc delay_branch {iterm amount} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    set loads {}
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set iterm [lindex $loads 0]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  set buffered [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
  set added 0.0
  if {!$buffered} {
    if {$amount < 0.3} {
      return 0.0
    }
    set amount [expr {$amount - 0.14}]
    set added 0.14
  }
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach {master delay} $::clock_delays {
    while {$amount > $delay - 0.04} {
      insert_buffer -load_pins [sta_pin $iterm] -buffer_cell $master -location $location -buffer_name clkdelay
      set amount [expr {$amount - $delay}]
      set added [expr {$added + $delay}]
      incr ::clock_delay_cells
    }
  }
  if {!$buffered} {
    insert_buffer -load_pins [sta_pin $iterm] -buffer_cell sg13g2_buf_8 -location $location -buffer_name clkdelay
    incr ::clock_delay_cells
  }
  return $added
}

# Earliest and latest arrival below a net in ns, and the delay that it can still take, after each branch
# below it is delayed to end with the latest (without change, as it stands). A partition counts with the
# latency inside it, and its pin is held to pin_limit.
proc balance_net {net inner pin_limit {change 1}} {
  set ranges {}
  set branches {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[[$iterm getMTerm] getName] eq "clk_core"} {
        set time [pin_arrival $iterm]
        if {$time ne ""} {
          lappend branches [list $iterm [expr {$time + [lindex $inner 0]}] [expr {$time + [lindex $inner 1]}] \
            [expr {$pin_limit - $time}]]
        }
      }
      continue
    }
    set output [branch_output $iterm]
    if {$output ne ""} {
      if {[$output getNet] ne "NULL"} {
        set below [balance_net [$output getNet] $inner $pin_limit $change]
        if {[llength $below]} {
          lappend branches [list $iterm {*}$below]
        }
      }
      continue
    }
    set time [pin_arrival $iterm]
    if {$time ne ""} {
      lappend sinks [list $iterm $time]
    }
  }

  set latest -1e9
  foreach range [concat [lmap sink $sinks {lindex $sink 1}] [lmap branch $branches {lindex $branch 2}]] {
    set latest [expr {max($latest, $range)}]
  }

  # registers beside early branches get a buffer of their own, which can then be delayed
  if {$change && [llength $sinks] && [llength $branches]
      && [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] < $latest - 0.1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs [lmap sink $sinks {lindex [[lindex $sink 0] getAvgXY] 1}]
    set ys [lmap sink $sinks {lindex [[lindex $sink 0] getAvgXY] 2}]
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [lmap sink $sinks {sta_pin [lindex $sink 0]}] \
      -buffer_cell sg13g2_buf_4 -buffer_name clkdelay -location [list \
      [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]]]
    incr ::clock_delay_cells
    set times [lmap sink $sinks {lindex $sink 1}]
    lappend branches [list [$buffer findITerm A] [expr {[tcl::mathfunc::min {*}$times] + 0.16}] \
      [expr {[tcl::mathfunc::max {*}$times] + 0.16}] 1e9]
    set sinks {}
  }
  foreach sink $sinks {
    lappend ranges [list [lindex $sink 1] [lindex $sink 1] 1e9]
  }
  foreach branch $branches {
    lassign $branch iterm low high room
    set amount [expr {min($latest - $high, $room)}]
    set added [expr {$change && $amount > 0.07 ? [delay_branch $iterm $amount] : 0.0}]
    lappend ranges [list [expr {$low + $added}] [expr {$high + $added}] [expr {$room - $added}]]
  }
  if {![llength $ranges]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]] \
    [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]] [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 2}]]]
}

# A branch that ends early against the latest of the whole tree is delayed where it starts, and a branch
# that starts early is searched for the early branches inside it. One that holds a partition takes what
# its pin allows.
proc push_net {net target inner pin_limit} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set output [branch_output $iterm]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [balance_net [$output getNet] $inner $pin_limit 0]
    if {![llength $below]} {
      continue
    }
    lassign $below low high room
    set amount [expr {min($target - $high, $room)}]
    set added [expr {$amount > 0.08 ? [delay_branch $iterm $amount] : 0.0}]
    if {$target - $added - $low > 0.08} {
      push_net [$output getNet] [expr {$target - $added}] $inner $pin_limit
    }
  }
}

# The partition's timing view gives about 0.1 ns less latency inside than its routed report, so the report
# is read where it exists.
set corner [lindex $corners 0]
set report $partition_views/final_func_$corner.txt
set text ""
if {[file readable $report]} {
  set channel [open $report]
  set text [read $channel]
  close $channel
}
if {[regexp "clk_core $corner: registers \\d+, (\[0-9.\]+) to (\[0-9.\]+) ns" $text -> low high]} {
  set inner [list $low $high]
  puts "clock: latency inside the partition $low to $high ns, from $report"
} else {
  set inner [view_latency $partition_views/${partition}_$corner.lib]
  puts "clock: latency inside the partition [join $inner { to }] ns, from its timing view"
}

# The placement estimate on Metal4 and Metal5 came within 0.08 ns (one sigma) of the routed arrivals and
# about 0.13 ns early, so partition pins are held 0.2 ns under their limit of 2.5 ns. The balance runs
# without the derates, which belong to the timing checks. The step reads the constraints again after the
# tree, and that sets them back.
unset_timing_derate
foreach pass {1 2 3 4 5 6 7 8} {
  set ::clock_delay_cells 0
  estimate_parasitics -placement
  lassign [balance_net $port_net $inner 2.3] low high
  puts [format "clock: pass %d, %d delay cells added for %.3f to %.3f ns" $pass $::clock_delay_cells $low $high]
  if {!$::clock_delay_cells} {
    break
  }
  detailed_placement
}
foreach pass {1 2} {
  set ::clock_delay_cells 0
  estimate_parasitics -placement
  lassign [balance_net $port_net $inner 2.3 0] low high
  push_net $port_net $high $inner 2.3
  puts [format "clock: push %d, %d delay cells added below %.3f ns" $pass $::clock_delay_cells $high]
  detailed_placement
}
estimate_parasitics -placement

# A leaf buffer that gives a clock pin more than 0.12 ns of slew at the slow corner after the balance takes the
# next size that keeps it, since clock pins are held to 0.15 ns at typical on the routed wires.
set resized 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 0.12} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      size_clock_driver $inst {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
      incr resized
    }
  }
}
puts "clock: $resized leaf drivers sized up for their slew"
detailed_placement

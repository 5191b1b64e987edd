# The tree is balanced on placement estimates, and the routed arrivals at the slow corner came out up to
# 0.5 ns away from them (the command branch late, the partition pins early). The routed tree is therefore
# balanced once more on the extracted wires: the registers of each clock net that arrive early, and each
# partition clock pin whose registers inside arrive early, get delay cells in front of them at the net's
# driver, up to a window below the latest register of both levels.
set corner [lindex $corners 0]
set report $partition_views/final_func_$corner.txt
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp "clk_core $corner: registers \\d+, (\[0-9.\]+) to (\[0-9.\]+) ns" $text -> inner_low inner_high]} {
  error "eco: $report gives no clk_core latency at $corner"
}
puts "eco: latency inside the partition $inner_low to $inner_high ns"

proc eco_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_arrival {iterm} {
  set time [get_property [eco_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $time]} {
    error "eco: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $time
}

# Delay cells with their delay at the slow corner into one buffer, longest first.
set eco_clock_delays {sg13g2_dlygate4sd3_1 0.61 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.20
  sg13g2_buf_2 0.16}

# A buf_8 at the driver takes over the given loads of the net, and the delay cells go in front of it.
proc eco_delay_loads {net loads amount} {
  set location ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {$location eq ""} {
    return 0.0
  }
  insert_buffer -load_pins [lmap iterm $loads {eco_sta_pin $iterm}] -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name clkbalance
  set buffer ""
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set added 0.12
  foreach {master delay} $::eco_clock_delays {
    while {$amount - $added > $delay - 0.04} {
      insert_buffer -load_pins [eco_sta_pin [$buffer findITerm A]] -buffer_cell $master -location $location \
        -buffer_name clkbalance
      set added [expr {$added + $delay}]
    }
  }
  return $added
}

proc eco_register {inst} {
  return [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]
}

# The latest register of both levels, or a partition clock pin with the latest register inside counted,
# as {iterm arrival}.
proc eco_latest {} {
  global block partition inner_high
  set latest {"" -1e9}
  foreach inst [$block getInsts] {
    if {[eco_register $inst]} {
      set pin [$inst findITerm CLK]
      set time [eco_arrival $pin]
    } elseif {[[$inst getMaster] getName] eq $partition} {
      set pin [$inst findITerm clk_core]
      set time [expr {[eco_arrival $pin] + $inner_high}]
    } else {
      continue
    }
    if {$time > [lindex $latest 1]} {
      set latest [list $pin $time]
    }
  }
  return $latest
}

# Flat timing across the levels counts the input budgets from the register nearest the mean clock arrival
# over the registers of both levels, and the top's constraints from its own registers. eco_input_shift
# returns the difference, by which flat timing reads every core input later, in ns, and keeps the top's mean
# in ::eco_top_mean.
if {![regexp "clk_core $corner: registers (\\d+), \[0-9.\]+ to \[0-9.\]+ ns \\(mean (\[0-9.\]+)," $text -> inner_count \
       inner_mean]} {
  error "eco: $report gives no mean clk_core latency at $corner"
}
proc eco_input_shift {} {
  global block partition inner_count inner_mean
  set top_sum 0.0
  set top_count 0
  set flat_sum 0.0
  set flat_count 0
  foreach inst [$block getInsts] {
    if {[eco_register $inst]} {
      set time [eco_arrival [$inst findITerm CLK]]
      set top_sum [expr {$top_sum + $time}]
      incr top_count
    } elseif {[[$inst getMaster] getName] eq $partition} {
      set time [expr {[eco_arrival [$inst findITerm clk_core]] + $inner_mean}]
      set flat_sum [expr {$flat_sum + $inner_count * $time}]
      incr flat_count $inner_count
    }
  }
  set top_mean [expr {$top_sum / $top_count}]
  set flat_mean [expr {($top_sum + $flat_sum) / ($top_count + $flat_count)}]
  set ::eco_top_mean $top_mean
  set shift [expr {max(0.0, $flat_mean - $top_mean)}]
  puts [format "eco: mean clk_core arrival %.3f ns at the top's registers, %.3f ns over both levels, inputs %.3f ns later" \
    $top_mean $flat_mean $shift]
  return $shift
}

# The tree stage delayed branches that ended early on placement estimates, and on the routed wires some of
# them end the latest of all: six command registers of u_cmd 0.2 ns behind any other register, and the
# gated branch of u_index, which captured a hold path 0.3 ns after its launch. Before any delay is added,
# the tree stage's delay buffers (buf_1 and buf_2 named clkdelay) on the clock path of the latest register
# take a buf_8, the slowest first, as long as each swap makes the latest arrival earlier.
set tried {}
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  lassign [eco_latest] iterm time
  set best ""
  set best_delay 0.0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    if {[string match clkdelay* [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}
        && ![dict exists $tried [$inst getName]]} {
      set delay [expr {[eco_arrival $driver] - [eco_arrival $input]}]
      if {$delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set net [$input getNet]
  }
  if {$best eq ""} {
    break
  }
  dict set tried [$best getName] 1
  set master [[$best getMaster] getName]
  replace_cell [$best getName] sg13g2_buf_8
  set now [lindex [eco_latest] 1]
  if {$now < $time - 0.005} {
    puts [format "eco: %s %s to buf_8, latest %.3f to %.3f ns" [$best getName] $master $time $now]
    incr swapped
  } else {
    replace_cell [$best getName] $master
  }
}
puts "eco: $swapped delay buffers on the latest clock paths sized to buf_8"

# Arrivals include the derates of the constraints, so the window is about 5% wider than the skew script
# reads without them.
foreach pass {1 2} {
  # registers by clock net, and the partitions' clock pins
  set groups {}
  set latest 0.0
  foreach inst [$block getInsts] {
    if {![eco_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set time [eco_arrival $clock]
    set latest [expr {max($latest, $time)}]
    dict lappend groups [[$clock getNet] getName] [list $clock $time]
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      set pin [$inst findITerm clk_core]
      set time [eco_arrival $pin]
      lappend pins [list $pin $time]
      set latest [expr {max($latest, $time + $inner_high)}]
    }
  }
  set target [expr {$latest - $clock_balance_window}]

  # Only the registers of a net are delayed, so that clock gates and buffers on the same net keep their
  # arrival.
  set cells 0
  dict for {name group} $groups {
    set times [lmap entry $group {lindex $entry 1}]
    set amount [expr {min($target - [tcl::mathfunc::min {*}$times], $latest - [tcl::mathfunc::max {*}$times])}]
    if {$amount >= 0.1} {
      set net [$block findNet $name]
      eco_delay_loads $net [lmap entry $group {lindex $entry 0}] $amount
      dict set touched $name $net
      incr cells
    }
  }
  foreach entry $pins {
    lassign $entry pin time
    set amount [expr {min($target - $time - $inner_low, $latest - $time - $inner_high, $partition_pin_limit - $time)}]
    if {$amount >= 0.1} {
      set net [$pin getNet]
      eco_delay_loads $net [list $pin] $amount
      dict set touched [$net getName] $net
      incr cells
    }
  }
  puts [format "eco: clock pass %d, latest %.3f ns, %d nets delayed toward %.3f ns" $pass $latest $cells $target]
}

# Useful skew for registers that capture from a core input. The input budgets count from the mean clock
# arrival, and a register whose clock comes earlier has that much less of the period. In build K of commit
# 7faadf3 the AHB-Lite address-phase decode into u_ahb/read_select, a 12-cell cone placed under the pins,
# missed setup by 0.163 ns at sign-off and by 0.328 ns in flat timing, with its registers clocked 0.1 to 0.3
# ns before the mean, 1.2 ns of slack on the paths that they launch and 0.3 ns of hold at fast on their
# inputs. Each register whose worst setup path starts at an input port and reads under useful_skew_margin
# in flat timing (the slack less the input shift) gets a delay cell chain of its own in front of its clock
# pin. The delay is the least of what the margin needs, the slack of its launched paths less
# useful_skew_launch_keep, its hold slack at fast less useful_skew_hold_keep over the fast-to-slow ratio of
# the delay cells, the room below the latest register, so that the skew stays as balanced above, and the
# room below useful_skew_port_window after the mean.
# The input budgets count from the register that was nearest the mean when the constraints were read, and
# the balance above has moved the arrivals, so the constraints are read again first.
read_constraints constraints/$::env(LEVEL)/func.sdc
unset_case_analysis [get_ports scan_en]
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]
# A net without a global route has no parasitics, so each pass first routes the nets that the balance or the
# pass before it made. In build L, a single pass on build K's routed top, a chain read on such nets came out
# 0.13 ns later at sign-off than the ECO had read it.
# The delay cells' table above reads about a quarter more than the chains give, so a second pass measures
# again and adds to the chains of the first, within the same bounds. The clocks of registers on port paths
# stay within useful_skew_port_window of the mean (nominal, as sign-off reads it; the ECO's arrivals carry
# the 5% late derate). Even on routed estimates the ECO read each chain about 0.13 ns shorter than sign-off
# and the skew script did in build M, so both upper bounds keep useful_skew_chain_allowance below them.
foreach pass {1 2} {
  global_route -end_incremental
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  eco_read_parasitics $out/final_CORNER.spef
  set shift [eco_input_shift]
  set port_limit [expr {$::eco_top_mean + 1.05 * $useful_skew_port_window - $useful_skew_chain_allowance}]
  set latest [lindex [eco_latest] 1]
  set skewed {}
  foreach inst [$block getInsts] {
    if {![eco_register $inst]} {
      continue
    }
    set name [$inst getName]
    set data [get_pins $name/D]
    set worst [get_property $data slack_max]
    if {![string is double -strict $worst] || $worst - $shift >= $useful_skew_margin} {
      continue
    }
    set setup_end [lindex [find_timing_paths -to $data -path_delay max -corner $slow_corner] 0]
    if {$setup_end eq ""} {
      continue
    }
    set setup [expr {1e9 * [$setup_end slack]}]
    set start [get_property $setup_end startpoint]
    if {$setup - $shift >= $useful_skew_margin || ![$start is_top_level_port]} {
      continue
    }
    set hold_end [lindex [find_timing_paths -to $data -path_delay min -corner $fast_corner] 0]
    set hold [expr {$hold_end eq "" ? 0.0 : 1e9 * [$hold_end slack]}]
    # the worst path through Q, since find_timing_paths -from a register's clock pin stopped on signal 11
    set launch [get_property [get_pins $name/Q] slack_max]
    if {![string is double -strict $launch]} {
      set launch 0.0
    }
    set clock [$inst findITerm CLK]
    set arrival [eco_arrival $clock]
    set amount [expr {min($useful_skew_margin - $setup + $shift, $launch - $useful_skew_launch_keep,
                          ($hold - $useful_skew_hold_keep) / $useful_skew_fast_ratio,
                          $latest - 0.02 - $useful_skew_chain_allowance - $arrival,
                          $port_limit - $arrival)}]
    puts [format "eco: skew pass %d, %s setup %.3f ns (%.3f flat), hold %.3f at fast, launch %.3f, clock %.3f, delay %.3f" \
      $pass $name $setup [expr {$setup - $shift}] $hold $launch $arrival $amount]
    # A chain starts with a buf_8, 0.12 ns by the table. In build P the second pass asked 0.077 ns for
    # u_ahb/read_select[11] and added nothing under a threshold of 0.1 ns, and flat timing missed by 0.061 ns.
    if {$amount >= 0.06} {
      lappend skewed $clock $amount
    }
  }
  # The paths are all read before the first cell goes in, since a change to the graph invalidates them.
  foreach {clock amount} $skewed {
    set net [$clock getNet]
    dict set touched [$net getName] $net
    set added [eco_delay_loads $net [list $clock] $amount]
    puts [format "eco: skew pass %d, %s clocked %.3f ns later by the table" $pass [[$clock getInst] getName] $added]
  }
  puts "eco: skew pass $pass, useful skew on [expr {[llength $skewed] / 2}] registers that capture from inputs"
}

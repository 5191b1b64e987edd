# slew and load margins, which a level's own settings can raise
set slew_margin 0
set cap_margin 0
set repair_on_routes 0

source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$::env(LEVEL)/eco.tcl
# Setup margin of the paths into clock gates' enables, which a level can raise above its setup margin.
if {![info exists gating_margin]} {
  set gating_margin $setup_margin
}
# rounds on the routed level at most
if {![info exists last_round]} {
  set last_round 5
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

# Round 1 starts from the routed level with the parasitics of its final report, one SPEF for each corner.
# Each later round, and the writing of the result, runs in a session of its own on the database that the
# round before it wrote (ECO_ROUND and ECO_DB).
set round 1
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
}
if {$round eq "1"} {
  read_db $out/final.odb
} else {
  read_db $::env(ECO_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$round eq "1"} {
  foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
  }
}
set ::clock_tree_built 1
read_constraints constraints/$::env(LEVEL)/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the router left with a violation. The report gives the database's names with their escapes
# (u_index/mem_wdata\[13\]), and the name without them is tried as well.
set touched {}
if {$round eq "1"} {
  set report [open $out/8_route.drc.rpt]
  foreach name [regexp -all -inline {net:\S+} [read $report]] {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
  close $report
  puts "eco: [dict size $touched] nets with routing violations"
}

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return $nets
}

# cells and nets as routed
set before [eco_cells]
set routed_nets [eco_nets]

# Sign-off scales the capacitance of its extraction by 1.12 at the slow corner and by 0.88 at the fast one,
# and the ECO reads its parasitics the same way (cap_scale of flow/lib/rc.tcl). Only nets whose pins are
# still those they had when routed take the routed parasitics. A net that repair split keeps its name on the
# driver's side, and the whole routed wire read back onto it hid a hold miss of 0.3 ns on a scan hop, so
# such a net keeps the estimate of its new global route instead.
proc eco_read_parasitics {spef} {
  global block corners out routed_nets cap_scale
  # The database escapes a bracket inside a name (u_clkctl/g_branch\[0\].idle_count\[3\]) and the SPEF
  # escapes dots as well, so both sides are compared without their backslashes. Compared as written, such
  # nets lost their routed parasitics (6,357 of 27,435 on the last extraction of a trial ECO), and the ECO
  # read a register in u_clkctl driving 18 fF where sign-off read 202 fF.
  set kept {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [eco_net_pins $net]} {
      dict set kept [string map {\\ {}} $name] 1
    }
  }
  foreach corner $corners {
    set source [open [string map [list CORNER $corner] $spef]]
    set target [open $out/9_eco_$corner.spef w]
    set names {}
    set skip 0
    set nets 0
    set written 0
    while {[gets $source line] >= 0} {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set skip [expr {![dict exists $kept [dict get $names $index]]}]
        incr nets
        incr written [expr {!$skip}]
      } elseif {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT [dict get $cap_scale $corner] PF"
      }
      if {!$skip} {
        puts $target $line
      }
      if {$skip && $line eq "*END"} {
        set skip 0
      }
    }
    close $source
    close $target
    read_spef -corner $corner $out/9_eco_$corner.spef
  }
  puts "eco: routed parasitics read for [dict size $kept] of [dict size $routed_nets] nets, $written of $nets in the SPEF"
}

# repair_design and repair_timing stop with RSZ-0074 on a net whose restored global route misses one of
# its pins. Such a net is kept as it is and the repair run again.
proc eco_repair {args} {
  set block [ord::get_db_block]
  set kept {}
  while {[catch {
    utl::teeStringBegin
    {*}$args
  } message]} {
    set log [utl::teeStringEnd]
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $log -> name] || [llength $kept] >= 20} {
      error $message
    }
    set net [$block findNet $name]
    $net setDoNotTouch 1
    lappend kept $net
  }
  utl::teeStringEnd
  foreach net $kept {
    $net setDoNotTouch 0
  }
  puts "eco: [llength $kept] nets kept out of [lindex $args 0]"
}

# the next size of a cell's own family, or NULL
proc eco_larger {inst} {
  global dont_use_cells
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
    return NULL
  }
  set master [[ord::get_db] findMaster $family[expr {2 * $size}]]
  if {$master ne "NULL" && [$master getName] in $dont_use_cells} {
    return NULL
  }
  return $master
}

# Design repair left drivers over their load limit on the extracted wires (buf_2 on a pair of partition
# inputs at 0.69 pF, buf_1 in a chain to the CQ macro at 0.32 pF at sign-off), so every driver over the load
# margin takes the next size of its own family. The kit's limit is 0.3 pF for each unit of drive.
proc eco_size_loaded_drivers {} {
  global cap_margin
  set scene [sta::cmd_scene]
  set resized 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    if {[$db_net getSigType] ne "SIGNAL" || $driver eq "NULL"
        || ![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> size]} {
      continue
    }
    if {[$net capacitance $scene max] <= 0.3e-12 * $size * (1.0 - $cap_margin / 100.0)} {
      continue
    }
    set master [eco_larger [$driver getInst]]
    if {$master ne "NULL"} {
      replace_cell [[$driver getInst] getName] [$master getName]
      incr resized
    }
  }
  puts "eco: $resized drivers sized up for their load"
}

# The next size of a driver's own family, or else a buf_4 beside it that drives its loads.
proc eco_speed_up {iterm} {
  global dbu
  set inst [$iterm getInst]
  set master [eco_larger $inst]
  if {$master ne "NULL"} {
    replace_cell [$inst getName] [$master getName]
    return
  }
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slowdriver
}

# Timing repair left an a221oi_1, which has no larger size in the kit, driving 0.1 pF of routed wire at
# 1.9 ns of slew on the path that still missed. Every cell on a path under the setup margin whose output
# slew is over slow_driver_slew is sped up.
proc eco_size_slow_drivers {margin} {
  global slow_driver_slew
  foreach pass {1 2 3} {
    set sized {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                        -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] ne "SIGNAL"
            || max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $slow_driver_slew} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $sized [$inst getName]] || ![regexp {^sg13g2_} [[$inst getMaster] getName]]} {
          continue
        }
        eco_speed_up $iterm
        dict set sized [$inst getName] 1
      }
    }
    puts "eco: pass $pass, [dict size $sized] slow drivers sized up or buffered"
    if {[dict size $sized] == 0} {
      break
    }
  }
}

# Standard-cell drivers whose slew is within slew_margin of the library's limit. The later rounds repair no
# design rule, and a u_router o21ai_1 that round 1 had left at 2.46 ns of slew read 2.523 ns at sign-off,
# over the limit of 2.507 ns. The SRAM inputs have their own limit and are sized as macro drivers.
proc eco_slewed_drivers {} {
  global slew_margin kit corners
  set library [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $corners 0].lib]
  set found [regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] -> limit]
  close $library
  if {!$found} {
    error "eco: no default_max_transition in the standard-cell library"
  }
  set limit [expr {$limit * (1.0 - $slew_margin / 100.0)}]
  set found {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$driver getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      lappend found $driver
    }
  }
  return $found
}

proc eco_repair_slew {} {
  set drivers [eco_slewed_drivers]
  foreach iterm $drivers {
    eco_speed_up $iterm
  }
  puts "eco: [llength $drivers] drivers near the slew limit sized up or buffered"
}

# Timing repair leaves the clock gates' enable checks alone, and u_ahb's register-file gate, whose enable
# compares partition status outputs with their copies, missed by 0.07 ns at sign-off's capacitance. Every
# cell on a gating path under the margin is sped up.
proc eco_gating_paths {margin} {
  set gates [get_pins -quiet -of_objects [get_cells -hier -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE"]
  return [find_timing_paths -path_delay max -to $gates -group_path_count 50 -endpoint_path_count 1 -slack_max $margin]
}

proc eco_size_gating_paths {margin} {
  global slow_driver_slew
  set sized {}
  foreach path_end [eco_gating_paths $margin] {
    puts [format "eco: gating path to %s from %s, slack %.3f ns" [get_full_name [$path_end pin]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
    # A path's pins run from its endpoint back to the clock source. Only the data path, up to the
    # startpoint, is sized: the build of commit 7eb71a0, with a gating margin of 0.45 ns at the top, sized the
    # launch and capture clock buffers of these paths too, which moved u_ahb's registers 0.13 ns earlier and
    # the skew over both levels from 0.621 to 0.797 ns.
    set start [get_full_name [get_property $path_end startpoint]]
    set data 0
    foreach pin [[$path_end path] pins] {
      if {[get_full_name $pin] eq $start} {
        set data 1
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [dict exists $sized [[$iterm getInst] getName]]} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_} [[$inst getMaster] getName]]} {
        continue
      }
      # A cell with no larger size is buffered only where it drives its wire slowly, as the nand4_1 of
      # u_ahb's register-file enable did (1.64 ns over 430 um in the build of commit 305830a).
      if {[eco_larger $inst] ne "NULL"
          || max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slow_driver_slew} {
        eco_speed_up $iterm
        dict set sized [$inst getName] 1
      }
    }
    if {!$data} {
      error "eco: no startpoint on the path to [get_full_name [$path_end pin]]"
    }
  }
  puts "eco: [dict size $sized] cells on gating paths under $margin ns sized up"
}

# A scan hop from one register's Q straight to the next one's SCD missed hold by 0.023 ns at sign-off,
# because the two registers sat on branches 0.3 ns apart. A hop carries no functional path and shifts at
# 40 ns, so every hop under scan_hold_margin gets a delay cell beside its SCD pin.
proc eco_delay_scan_hops {} {
  global scan_hold_margin dbu
  set hops 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $scan_hold_margin] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scanhold
    incr hops
  }
  puts "eco: $hops scan hops under $scan_hold_margin ns of hold slack delayed"
}

# Hold repair left the top's fetch address inputs at -0.07 ns (RSZ-0064) at commit e81326f. A register's D
# pin still under the margin gets a delay cell beside it where its setup slack covers the cell's slow delay
# of about 0.6 ns (sd3) or 0.3 ns (sd1). Repair re-estimates the nets it reads, and after it the same inputs
# read +0.08 ns against -0.018 ns on the extraction at commit d066437, so in the later rounds this runs
# before any repair, while every net is still timed on the extraction.
proc eco_delay_hold_misses {margin {pins registers}} {
  global dbu
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    if {[catch {get_property $pin lib_pin_name} name]} {
      continue
    }
    set macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    if {($pins eq "registers" && $name eq "D") || ($pins eq "macros" && $macro)} {
      lappend found [get_full_name $pin]
    }
  }

  # The slacks are all read before the first cell goes in, since a change to the graph invalidates the
  # path ends found above.
  set cells {}
  set left 0
  foreach name $found {
    set setup [expr {1e9 * [[lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0] slack]}]
    if {$setup > 1.5} {
      lappend cells $name sg13g2_dlygate4sd3_1
    } elseif {$setup > 0.6} {
      lappend cells $name sg13g2_dlygate4sd1_1
    } else {
      incr left
    }
  }
  foreach {name cell} $cells {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_xy x y
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name holdmiss
  }
  puts "eco: [expr {[llength $cells] / 2}] data pins under $margin ns of hold slack delayed, $left without the setup slack for it"
}

# An SRAM output has no larger size, so one whose load exceeds macro_output_cap gets a buffer beside its pin
# that drives every load. Repair on the global routes left u_cpl's A_DOUT[35] at 71.7 fF at sign-off (at most
# 64) at commit d066437. This runs on the extraction, before any repair re-estimates the nets.
proc eco_buffer_macro_outputs {} {
  global macro_output_cap dbu
  set scene [sta::cmd_scene]
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[get_nets [$net getName]] capacitance $scene max] <= $macro_output_cap * 1e-12} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macroout
      incr buffered
    }
  }
  puts "eco: $buffered SRAM outputs over $macro_output_cap pF buffered"
}

# Each driver of an SRAM input over macro_input_slew takes the next size of its own family, and no buffer
# is added.
proc eco_size_macro_drivers {} {
  global macro_input_slew
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend macro_pins $iterm
      }
    }
  }

  while 1 {
    set over 0
    set sized 0
    foreach iterm $macro_pins {
      set pin [get_pins [$iterm getName]]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $macro_input_slew} {
        continue
      }
      incr over
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set master [eco_larger [$driver getInst]]
      if {$master ne "NULL"} {
        puts "eco: [[$driver getInst] getName] now [$master getName]"
        replace_cell [[$driver getInst] getName] [$master getName]
        incr sized
      }
    }
    puts "eco: $over macro input pins over $macro_input_slew ns, $sized drivers sized up"
    if {$sized == 0} {
      break
    }
  }
}

# Every buffer in the tree below a net, with the tree's depth.
proc eco_buffer_tree {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [list $inst $depth]
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[eco_buffer_tree $output [expr {$depth + 1}]]
    }
  }
  return $found
}

# Sizes every buffer below each of the nets up to tree_buffer_cell, and the net's driver one size.
proc eco_size_buffer_trees {names} {
  global tree_buffer_cell
  set block [ord::get_db_block]
  set size [regexp -inline {[0-9]+$} $tree_buffer_cell]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name for its buffer tree"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: net $name has no driving cell"
    }
    set master [eco_larger [$driver getInst]]
    if {$master ne "NULL"} {
      replace_cell [[$driver getInst] getName] [$master getName]
    }
    set sized 0
    set deepest 0
    set tree [eco_buffer_tree $net 1]
    foreach entry $tree {
      lassign $entry inst depth
      set deepest [expr {max($deepest, $depth)}]
      if {[regexp -inline {[0-9]+$} [[$inst getMaster] getName]] < $size} {
        replace_cell [$inst getName] $tree_buffer_cell
        incr sized
      }
    }
    puts "eco: $name, [llength $tree] buffers [expr {$deepest}] deep, $sized sized up to $tree_buffer_cell"
  }
}

# Legalise new and resized cells only, route every net of a changed cell and every net in touched again,
# then add diodes for any antenna that remains, as in the route stage. A round of diodes and routing can
# leave a net over the ratio, as one reset net at the top was, so up to five rounds are run.
proc eco_route {} {
  global before touched fill_cells diode_cell out
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/9_eco.drc.rpt -verbose 1
  set round 0
  while {[check_antennas -report_file $out/9_eco.antenna.rpt] && $round < 5} {
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin 20
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/9_eco.drc.rpt -verbose 1
    incr round
  }
  puts "eco: [detailed_route_num_drvs] routing violations"
}

# What a round leaves on its extraction: setup or hold misses (a clock gate's enable check among them), SRAM
# inputs over macro_input_slew and drivers near the slew limit, or none. A gating path between zero and its
# margin is no miss: u_ahb's ahb_hready path reads about 0.08 ns with every cell at its largest size, and
# counting it made every build run a third round, whose detailed route stopped without a message in a trial
# on build C's routed top.
proc eco_misses {} {
  global macro_input_slew
  set found {}
  set setup [worst_slack -max]
  if {$setup < 0.0} {
    lappend found [format "setup %.3f ns" $setup]
  }
  set hold [worst_slack -min]
  if {$hold < 0.0} {
    lappend found [format "hold %.3f ns" $hold]
  }
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set pin [get_pins [$iterm getName]]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $macro_input_slew} {
          incr over
        }
      }
    }
  }
  if {$over} {
    lappend found "$over SRAM input pins over $macro_input_slew ns"
  }
  set slewed [llength [eco_slewed_drivers]]
  if {$slewed} {
    lappend found "$slewed drivers near the slew limit"
  }
  if {![llength $found]} {
    return none
  }
  return [join $found ", "]
}

# The extraction of the ECO's own routes, as the final report makes it.
# extract_parasitics drops the detailed router's patches from the database it reads, and sign-off then
# counted 9,854 Min_Area faults on Metal2 to Metal4 in the top of commit 752aa63. The routes are extracted
# from a copy, in a session of their own.
proc eco_extract {} {
  global out routed_nets
  write_db $out/9_eco_extract.odb
  exec env LEVEL=$::env(LEVEL) FLOW_OUT=$out EXTRACT_DB=$out/9_eco_extract.odb EXTRACT_SPEF=$out/9_eco_routed.spef \
    openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) flow/steps/eco_extract.tcl \
    > $out/9_eco_extract.log 2>@1
  file delete $out/9_eco_extract.odb
  set routed_nets [eco_nets]
  eco_read_parasitics $out/9_eco_routed.spef
}

# Nets that the ECO routes again keep off Metal5 over the macros. A net led there by the global router
# could only leave across a strap of the macro grid, which left a short to VSS at the top's SQ.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ([info exists partition] && [[$inst getMaster] getName] eq $partition)} {
    continue
  }
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
}

# The later rounds and the result run in sessions of their own. The incremental global route of a second
# round in the session of the first parted from its earlier runs on the same routed top (builds N, O, Q
# and R), while the first round, which starts from a database read in, always repeated.
proc eco_session {round db drvs} {
  global out input_shift
  set shift {}
  if {[info exists input_shift]} {
    set shift ECO_INPUT_SHIFT=[format %.3f $input_shift]
  }
  exec env LEVEL=$::env(LEVEL) FLOW_OUT=$out NUM_THREADS=$::env(NUM_THREADS) ECO_ROUND=$round ECO_DB=$db \
    ECO_DRVS=$drvs {*}$shift openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) flow/steps/eco.tcl \
    |& tee $out/9_eco_round$round.log >@stdout 2>@stderr
  set log [open $out/9_eco_round$round.log]
  set found [regexp -all -inline {eco: ([0-9]+) routing violations} [read $log]]
  close $log
  if {[llength $found]} {
    return [lindex $found end]
  }
  return $drvs
}

# what the last round left, written and read on its own extraction
proc eco_result {drvs extracted} {
  global out fill_cells
  puts "9_eco: $drvs routing violations"
  write_db $out/eco.odb
  write_def $out/eco.def
  write_verilog -remove_cells $fill_cells $out/eco.v
  if {!$extracted} {
    eco_extract
  }
  read_constraints constraints/$::env(LEVEL)/func.sdc
  puts "eco: after the last round, [eco_misses]"
  set_case_analysis 0 [get_ports scan_en]
  report_stage 9_eco $out/9_eco.txt
}

if {$round ne "1"} {
  # A later round first reads the routes of the round before it. From the third round on, it ends the ECO
  # where those routes leave no setup or hold miss, no SRAM input over macro_input_slew and no driver near
  # the slew limit.
  set drvs $::env(ECO_DRVS)
  eco_extract
  if {$round eq "final"} {
    eco_result $drvs 1
    exit
  }
  if {[info exists ::env(ECO_INPUT_SHIFT)] && [file exists flow/$::env(LEVEL)/eco_ports.tcl]} {
    source flow/$::env(LEVEL)/eco_ports.tcl
  }
  if {$round > 2} {
    set misses [eco_misses]
    puts "eco: after round [expr {$round - 1}], $misses"
    if {$misses eq "none"} {
      eco_result $drvs 1
      exit
    }
  }
  set before [eco_cells]
  remove_fillers

  # insert_buffer legalises each new cell on the detailed placer's grid, which a new session builds only in
  # a detailed placement, so one runs with every placed cell locked.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  eco_read_parasitics $out/9_eco_routed.spef

  # Gating paths are sized first, while every net is still timed on the extraction. Each cell that a
  # later step sizes gets the global routes' estimate on its nets, on which the flat-timing path of
  # build C read +0.42 ns against +0.015 ns extracted, so that the step found nothing under its margin.
  # On the extraction the final setup margin serves, as for timing repair. At the first round's 0.2 ns,
  # build D's third round sized five u_router cells of a path at +0.199 ns.
  eco_size_gating_paths $final_setup_margin
  eco_delay_hold_misses $final_hold_margin
  eco_buffer_macro_outputs
  eco_size_loaded_drivers
  eco_repair_slew
  # Pin swaps are left out here. In build E of commit 7992f15 each later round mended its worst path by
  # pin swaps alone, and the round's own routes then left u_router's credit[3] or stage_data[75] at a
  # similar miss (-0.137, -0.184 and -0.118 ns after rounds 2, 3 and 4).
  eco_repair repair_timing -setup -setup_margin $final_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
  # Sign-off read a register, a nor3_1 and a nand3_1 at 1.1 to 1.2 ns of slew 0.12 ns worse than this
  # round did, so slow drivers are sized up to the first round's margin.
  eco_size_slow_drivers $setup_margin
  eco_repair repair_timing -hold -hold_margin $final_hold_margin -setup_margin 0.0
  eco_delay_scan_hops
  eco_size_macro_drivers
  eco_route
  write_db $out/9_eco_round$round.odb
  exit
}

file delete -force {*}[glob -nocomplain $out/9_eco_round*] $out/eco.odb $out/eco.def $out/eco.v
remove_fillers
global_route -start_incremental -allow_congestion

# The incremental router keeps a net's stored guide unless the net changes, so a net with a violation is
# reconnected to send it through the global router again, under the adjustment above.
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] end]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# A level that sets repair_on_routes repairs slew, load and timing on the routed wires in two rounds, the
# second on the extraction of the first one's routes. Without it, only the drivers of the SRAM macros'
# inputs are sized, so that the timing of the level's ports stays as routed.
if {!$repair_on_routes} {
  if {[info exists buffer_tree_nets]} {
    eco_size_buffer_trees $buffer_tree_nets
  }

  # SRAM input pins under the hold margin get a delay cell, which changes no port path either. Flat timing on
  # build I read -0.018 ns at fast on a partition's A_DIN[28] behind its hold cell. The drivers are sized
  # first, since a larger driver took back 0.025 ns of such a delay.
  eco_size_macro_drivers
  eco_delay_hold_misses $hold_margin macros
  eco_route
} else {
  # The stored guides follow the detailed routes round the macros, so their estimate gives the router a tree
  # for each new buffer, and the routed parasitics then replace it on every net that repair leaves as it
  # was.
  estimate_parasitics -global_routing
  eco_read_parasitics $out/final_CORNER.spef

  # Design repair skips constant nets, so test_mode, which the functional constraints hold low, is released
  # while its long net is repaired.
  unset_case_analysis [get_ports test_mode]
  eco_repair repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
  set_case_analysis 0 [get_ports test_mode]
  eco_size_loaded_drivers

  # a level's own clock balance on the extracted wires
  if {[file exists flow/$::env(LEVEL)/eco_clock.tcl]} {
    source flow/$::env(LEVEL)/eco_clock.tcl
  }

  # The nets that repair and the clock balance made have no wire yet, and without one timing repair saw the
  # delayed partition clock pins 0.1 ns early. They are routed globally here.
  global_route -end_incremental
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  eco_read_parasitics $out/final_CORNER.spef

  # a level's own port budgets for timing repair
  if {[file exists flow/$::env(LEVEL)/eco_ports.tcl]} {
    source flow/$::env(LEVEL)/eco_ports.tcl
  }

  # Timing repair only sizes cells here. Buffer removal undid a buffer on the router's fetch_req_ready path
  # and left it 0.17 ns worse than it found it, and new buffers need a tree from the restored global routes,
  # which one u_router net lacks (RSZ-0074), so that the repair stopped on it.
  eco_repair repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
  eco_size_slow_drivers $setup_margin
  eco_size_gating_paths $gating_margin
  eco_repair repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  eco_delay_hold_misses $hold_margin
  eco_delay_scan_hops
  eco_size_macro_drivers
  eco_route

  # The second round sees the first one's detailed routes, which differ from their global routes most where
  # they detour round the macros (an index macro data pin at 0.72 ns after the first round). It only sizes
  # cells and delays hops, so few nets are routed again. Another round runs while the last one's routes leave
  # a setup or hold miss, an SRAM input over macro_input_slew or a driver near the slew limit on its own
  # extraction, up to last_round. The second round of commit 6758210 rerouted that data pin round the macro
  # after sizing its driver, and sign-off read 0.717 ns on it. In build D of commit 53c0bd4 the third round
  # left u_router's credit[3] at -0.180 ns, which had met timing before it, and no round followed.
  set drvs [detailed_route_num_drvs]
  write_db $out/9_eco_round1.odb
  set last 1
  for {set next 2} {$next <= $last_round} {incr next} {
    set drvs [eco_session $next $out/9_eco_round$last.odb $drvs]
    if {[file exists $out/eco.odb]} {
      break
    }
    set last $next
  }
  if {![file exists $out/eco.odb]} {
    eco_session final $out/9_eco_round$last.odb $drvs
  }
  if {![file exists $out/eco.odb]} {
    error "eco: no session wrote $out/eco.odb"
  }
  exit
}
puts "9_eco: [detailed_route_num_drvs] routing violations"

write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells $fill_cells $out/eco.v
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage 9_eco $out/9_eco.txt

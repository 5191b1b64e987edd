proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: $message"
  puts "flat_timing FAIL"
  exit 1
}

set out [setting FLAT_OUT build/scripts/flat_timing]
set levels {swa_stream swa_top}
set modes [setting FLAT_MODES "func shift"]
set corners [setting FLAT_CORNERS "slow_1p08V_125C fast_1p32V_m40C"]
set threads [setting NUM_THREADS 2]
set netlists [dict create \
  swa_stream [setting FLAT_STREAM_V build/swa_stream/eco.v] \
  swa_top [setting FLAT_TOP_V build/swa_top/eco.v]]
set parasitics [dict create \
  swa_stream [setting FLAT_STREAM_SPEF build/swa_stream/eco_CORNER.spef] \
  swa_top [setting FLAT_TOP_SPEF build/swa_top/eco_CORNER.spef]]
set databases [dict create \
  swa_stream [setting FLAT_STREAM_DB ""] \
  swa_top [setting FLAT_TOP_DB ""]]
foreach level $levels {
  if {[dict get $databases $level] ne ""} {
    dict set netlists $level $out/$level.v
    dict set parasitics $level $out/${level}_CORNER.spef
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_stream0 u_stream1 u_stream2 u_stream3}

# Sign-off extracts with the flow's rules and via resistances, then scales the capacitance (C_UNIT) by
# 1.12 at slow and 0.88 at fast and keeps the resistance. The flow's SPEF is that extraction unscaled, so
# each corner reads a copy with sign-off's scale.
set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

proc scaled_spef {source target corner} {
  if {![dict exists $::cap_scale $corner]} {
    fail "no capacitance scale for corner $corner"
  }
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      if {$value ne "1" || $unit ne "PF"} {
        close $input
        close $output
        fail "$source has C_UNIT $value $unit, expected the unscaled 1 PF"
      }
      puts $output "*C_UNIT [dict get $::cap_scale $corner] PF"
      set found 1
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
    puts $output $line
  }
  if {!$found} {
    close $input
    close $output
    fail "$source has no C_UNIT in its header"
  }
  fcopy $input $output
  close $input
  close $output
}

# loaded nets whose driver the SPEF leaves out in part or whole
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $text]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      # a port's net carries the port's name
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "no net of port $name"
      }
    } else {
      error "no driver $name"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare [get_full_name $net]
    }
  }
  if {$partial} {
    lappend bare "$partial partly annotated"
  }
  return $bare
}

# Before routing there is no SPEF: a level's database then gives its netlist and parasitics
# estimated from placement, and every result says so.
if {[info exists ::env(FLAT_ESTIMATE)]} {
  set level $::env(FLAT_ESTIMATE)
  source flow/$level/setup.tcl
  read_db [dict get $databases $level]
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  write_verilog $out/$level.v
  estimate_parasitics -placement -spef_file $out/$level.spef
  exit 0
}

# One session for each mode and corner, the flat design being the top's netlist with each partition
# linked to the partition's netlist, and each level's own parasitics.
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set macro_corner [dict create slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C]
  define_corners $corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $macro_corner $corner].lib
  }
  read_verilog [dict get $netlists swa_stream]
  read_verilog [dict get $netlists swa_top]
  link_design swa_top
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == swa_stream" *] {get_full_name $cell}]]
  if {$found ne $partitions} {
    error "the top holds partitions [join $found {, }], expected [join $partitions {, }]"
  }

  # the SDC places its port budgets against the propagated tree
  set ::clock_tree_built 1
  read_sdc constraints/swa_top/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/spef/swa_top_$corner.spef
  foreach partition $partitions {
    read_spef -path $partition $out/spef/swa_stream_$corner.spef
  }
  set bare [unannotated_nets]
  if {[llength $bare]} {
    error "[llength $bare] loaded nets without parasitics, [join [lrange $bare 0 4] {, }]"
  }

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set channel [open $out/$mode.$corner.txt w]
  puts $channel "setup $setup"
  puts $channel "hold $hold"
  puts $channel "setup_tns [total_negative_slack -max]"
  puts $channel "hold_tns [total_negative_slack -min]"
  close $channel

  # paths between the levels, then the worst of each kind
  set report $out/$mode.$corner.rpt
  report_checks -path_delay max -through [get_pins u_stream*/*] -group_path_count 3 -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -through [get_pins u_stream*/*] -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_check_types -violators >> $report
  puts "$mode $corner: setup $setup ns, hold $hold ns"
  exit 0
}

proc session {name log variables} {
  foreach {key value} $variables {
    set ::env($key) $value
  }
  set program [expr {[dict exists $variables FLAT_ESTIMATE] ? "openroad -exit -no_init -no_splash -threads $::threads" : "sta -no_init -no_splash -exit -threads $::threads"}]
  set failed [catch {exec timeout 3600 {*}$program [info script] > $log 2>@1}]
  foreach {key value} $variables {
    unset ::env($key)
  }
  if {$failed} {
    puts [exec tail -n 15 $log]
    fail "$name failed, see $log"
  }
}

file mkdir $out
foreach level $levels {
  set database [dict get $databases $level]
  if {$database eq ""} {
    continue
  }
  if {![file readable $database]} {
    fail "$database not found"
  }
  session "estimate for $level" $out/$level.estimate.log [list FLAT_ESTIMATE $level]
}

foreach level $levels {
  if {![file readable [dict get $netlists $level]]} {
    fail "[dict get $netlists $level] not found"
  }
  foreach corner $corners {
    set spef [string map [list CORNER $corner] [dict get $parasitics $level]]
    if {![file readable $spef]} {
      fail "$spef not found"
    }
  }
}

file mkdir $out/spef
foreach corner $corners {
  foreach level $levels {
    scaled_spef [string map [list CORNER $corner] [dict get $parasitics $level]] $out/spef/${level}_$corner.spef $corner
  }
  foreach mode $modes {
    session "$mode at $corner" $out/$mode.$corner.log [list FLAT_MODE $mode FLAT_CORNER $corner]
    puts [exec tail -n 1 $out/$mode.$corner.log]
  }
  foreach level $levels {
    file delete $out/spef/${level}_$corner.spef
  }
}

# Setup counts at the slow corner and hold at both, in every mode.
set failures {}
puts [format "%-6s %-16s %10s %10s %10s %10s" mode corner setup "setup tns" hold "hold tns"]
foreach mode $modes {
  foreach corner $corners {
    set file $out/$mode.$corner.txt
    if {![file readable $file]} {
      fail "$file not written"
    }
    set channel [open $file]
    set figures [dict create]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        close $channel
        fail "$file: cannot read '$line'"
      }
      dict set figures {*}$line
    }
    close $channel
    foreach key {setup hold setup_tns hold_tns} {
      if {![dict exists $figures $key]} {
        fail "$file has no $key"
      }
    }
    dict with figures {
      puts [format "%-6s %-16s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup $setup_tns $hold $hold_tns]
      puts [format "FIGURE flat_setup_slack_ns_%s_%s %.3f" $mode $corner $setup]
      puts [format "FIGURE flat_hold_slack_ns_%s_%s %.3f" $mode $corner $hold]
      if {[string match slow* $corner] && $setup < 0} {
        lappend failures [format "%s %s: setup slack %.3f ns" $mode $corner $setup]
      }
      if {$hold < 0} {
        lappend failures [format "%s %s: hold slack %.3f ns" $mode $corner $hold]
      }
    }
  }
}

set scales [join [lmap corner $corners {format "x%.2f at %s" [dict get $cap_scale $corner] $corner}] ", "]
foreach level $levels {
  if {[dict get $databases $level] ne ""} {
    puts "$level: estimate, netlist and parasitics from placement of [dict get $databases $level], capacitance $scales"
  } else {
    puts "$level: [dict get $netlists $level] with [dict get $parasitics $level], capacitance $scales"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: $failure"
  }
  puts "flat_timing FAIL"
  exit 1
}
puts "flat_timing PASS"

# Utilization as the floorplan defines it: standard cells, macros and blocks over the core.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {100.0 * $used / $core_area}]
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

# One line of figures and the worst paths of each kind, written to a file.
proc report_stage {stage file} {
  set summary [format "%s: cells %d, utilization %.1f%%, WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" \
    $stage [cell_count] [utilization] [expr {min(0.0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min]]
  puts $summary
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Clock arrival at each register and macro clock pin, midway between early and late, for every clock and
# corner. The spread over registers is the skew that the specification limits.
proc report_clock_arrival {stage file} {
  set block [ord::get_db_block]
  set channel [open $file a]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    set times {}
    dict for {pin corners} $pins {
      set inst [$block findInst [sta::get_full_name [$pin instance]]]
      set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macros" : "registers"}]
      dict for {corner time} $corners {
        dict lappend times $corner $kind [expr {$time * 1e9}]
      }
    }
    dict for {corner kinds} $times {
      set line "$stage $clock $corner:"
      foreach kind {registers macros} {
        set values {}
        foreach {k v} $kinds {
          if {$k eq $kind} {
            lappend values $v
          }
        }
        set values [lsort -real $values]
        if {![llength $values]} {
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append line [format " %s %d, %.3f to %.3f ns (mean %.3f, spread %.3f)" $kind [llength $values] \
          [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
      }
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "skew: $message"
  puts "skew FAIL"
  exit 1
}

set out [setting SKEW_OUT build/scripts/skew]
set corners [setting SKEW_CORNERS "slow_1p08V_125C fast_1p32V_m40C"]
set threads [setting NUM_THREADS 2]
set levels {swa_stream swa_top}
set databases [dict create \
  swa_stream [setting SKEW_STREAM_DB build/swa_stream/eco.odb] \
  swa_top [setting SKEW_TOP_DB build/swa_top/eco.odb]]
set parasitics [dict create \
  swa_stream [setting SKEW_STREAM_SPEF build/swa_stream/eco_CORNER.spef] \
  swa_top [setting SKEW_TOP_SPEF build/swa_top/eco_CORNER.spef]]
set estimate [expr {[setting SKEW_ESTIMATE 0] eq "1"}]

# Sign-off extracts with the flow's rules and via resistances, then scales the capacitance (C_UNIT) by
# 1.12 at slow and 0.88 at fast and keeps the resistance. The flow's SPEF is that extraction unscaled, so
# each corner reads a copy with sign-off's scale.
set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# A copy of the SPEF with sign-off's capacitance scale for its corner, and with each name of renamed
# (written name, name read) replaced in the name map.
proc scaled_spef {source target corner {renamed {}}} {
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
  while {[llength $renamed] && [gets $input line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $renamed $name]} {
      set line "$index [dict get $renamed $name]"
    } elseif {[string match {\*D_NET*} $line]} {
      puts $output $line
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
}

# The clock tree builder names a gate's clone after a name of the hierarchy (clone_1_u_ahb/_2256_), which
# puts a slash into a name of the top module. The SPEF reader takes that slash for a divider and leaves the
# clone and its clock net without parasitics. Such names are escaped in the database and in the SPEF alike,
# as the builder's own buffer names are. Returns them as {written escaped ...}.
proc escape_literal_slashes {} {
  set block [ord::get_db_block]
  set modules {}
  foreach child [[$block getTopModule] getChildren] {
    dict set modules [$child getName] 1
  }
  set renamed {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^((?:[^\\/]|\\.)+)/} $name -> head] && ![dict exists $modules $head]} {
      set escaped [regsub -all {([^\\])/} $name {\1\\/}]
      $object rename $escaped
      dict set renamed $name $escaped
    }
  }
  return $renamed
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

# One session for each level writes the placement estimate of its parasitics, as the flow's SPEF would be.
if {[info exists ::env(SKEW_ESTIMATE_LEVEL)]} {
  set level $::env(SKEW_ESTIMATE_LEVEL)
  source flow/$level/setup.tcl
  read_db [dict get $databases $level]
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # with both corners defined, the file of each corner is named LEVEL_CORNER.spef
  estimate_parasitics -placement -spef_file $out/estimate/$level.spef
  exit 0
}

# One session for each level and corner writes the late rise arrival of clk_core at every register
# clock pin, and at the top also at each partition's clk_core pin.
if {[info exists ::env(SKEW_LEVEL)]} {
  set level $::env(SKEW_LEVEL)
  set corner $::env(VIEW_CORNER)
  source flow/$level/setup.tcl
  read_db [dict get $databases $level]
  set renamed [escape_literal_slashes]
  set spef $out/spef/${level}_$corner.spef
  scaled_spef $::env(SKEW_SPEF) $spef $corner $renamed
  read_sdc constraints/$level/func.sdc
  read_spef $spef
  file delete $spef
  set_propagated_clock [all_clocks]
  # the tree as built: the SDC's on-chip-variation derates belong to the timing checks, not to skew
  unset_timing_derate

  # Every loaded net must carry parasitics. A net that the SPEF misses is timed as a lumped pin load.
  set bare [unannotated_nets]
  if {[llength $bare]} {
    error "[llength $bare] loaded nets without parasitics, [join [lrange $bare 0 4] {, }]"
  }

  # macros and partitions are no registers of the tree
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [[$inst getMaster] getName]
    }
  }
  set channel [open $out/$level.$corner.tsv w]
  puts $channel "# $::env(SKEW_SOURCE)"
  set registers 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts $channel "register\t[get_full_name $pin]\t$arrival"
    incr registers
  }
  if {$level eq "swa_top"} {
    foreach pin [get_pins -quiet u_stream*/clk_core] {
      puts $channel "partition\t[get_full_name [get_cells -of_objects $pin]]\t[get_property $pin arrival_max_rise]"
    }
  }
  close $channel
  puts "$level $corner: $registers registers, $::env(SKEW_SOURCE)"
  exit 0
}

proc session {name log variables} {
  foreach {key value} $variables {
    set ::env($key) $value
  }
  set failed [catch {exec timeout 1800 openroad -exit -no_init -no_splash -threads $::threads [info script] > $log 2>@1}]
  foreach {key value} $variables {
    unset ::env($key)
  }
  if {$failed} {
    puts [exec tail -n 15 $log]
    fail "$name failed, see $log"
  }
}

foreach level $levels {
  set database [dict get $databases $level]
  if {![file readable $database]} {
    fail "$database not found"
  }
}
file mkdir $out/spef

# Only SKEW_ESTIMATE=1 times a stage before routing on placement estimates. Otherwise a missing SPEF fails.
if {$estimate} {
  file mkdir $out/estimate
  foreach level $levels {
    session "the estimate of $level" $out/$level.estimate.log [list SKEW_ESTIMATE_LEVEL $level]
    dict set parasitics $level $out/estimate/${level}_CORNER.spef
  }
}
foreach level $levels {
  foreach corner $corners {
    set spef [string map [list CORNER $corner] [dict get $parasitics $level]]
    if {![file readable $spef]} {
      fail "$spef not found"
    }
  }
}

# sessions
foreach corner $corners {
  foreach level $levels {
    set source [string map [list CORNER $corner] [dict get $parasitics $level]]
    set described [format "%s with capacitance x%.2f" $source [dict get $cap_scale $corner]]
    if {$estimate} {
      set described "estimate from placement of [dict get $databases $level], capacitance x[dict get $cap_scale $corner]"
    }
    session "the $level session at $corner" $out/$level.$corner.log \
      [list SKEW_LEVEL $level VIEW_CORNER $corner SKEW_SPEF $source SKEW_SOURCE $described]
    puts [exec tail -n 1 $out/$level.$corner.log]
  }
}

proc read_arrivals {file} {
  if {![file readable $file]} {
    fail "$file not written"
  }
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      close $channel
      fail "$file: cannot read '$line'"
    }
    dict lappend found [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
  }
  close $channel
  return $found
}

# the latest or earliest entry of a name and time list, as {name time}
proc extreme {pairs function} {
  set best {}
  foreach {name time} $pairs {
    if {$best eq "" || [expr {$function eq "max" ? $time > [lindex $best 1] : $time < [lindex $best 1]}]} {
      set best [list $name $time]
    }
  }
  return $best
}

# limits of the specification, in ns
set skew_limit 0.7
set insertion_limit 5.1
set pin_limit 2.5
set partition_limit 2.6

set failures {}
foreach corner $corners {
  set top [read_arrivals $out/swa_top.$corner.tsv]
  set partition [read_arrivals $out/swa_stream.$corner.tsv]
  foreach key {register partition} {
    if {![dict exists $top $key]} {
      fail "swa_top at $corner: no $key arrivals"
    }
  }
  if {![dict exists $partition register]} {
    fail "swa_stream at $corner: no register arrivals"
  }
  set pins [dict get $top partition]
  if {[llength $pins] != 8} {
    fail "swa_top at $corner: [expr {[llength $pins] / 2}] partition clock pins, expected 4"
  }

  # segments: port to the top's registers, port to each partition pin, pin to the partition's registers
  set top_latest [extreme [dict get $top register] max]
  set top_earliest [extreme [dict get $top register] min]
  set pin_latest [extreme $pins max]
  set pin_earliest [extreme $pins min]
  set inside_latest [extreme [dict get $partition register] max]
  set inside_earliest [extreme [dict get $partition register] min]

  # every core register of both levels, a partition's through each of its pins
  set all [list {*}$top_latest {*}$top_earliest]
  foreach {pin time} $pins {
    lappend all $pin/[lindex $inside_latest 0] [expr {$time + [lindex $inside_latest 1]}]
    lappend all $pin/[lindex $inside_earliest 0] [expr {$time + [lindex $inside_earliest 1]}]
  }
  set latest [extreme $all max]
  set earliest [extreme $all min]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

  puts "$corner:"
  puts [format "  %-40s %8s %8s %8s" segment earliest latest limit]
  puts [format "  %-40s %8.3f %8.3f %8.1f" "port to the top's registers" [lindex $top_earliest 1] [lindex $top_latest 1] \
    $insertion_limit]
  puts [format "  %-40s %8.3f %8.3f %8.1f" "port to a partition's clk_core pin" [lindex $pin_earliest 1] \
    [lindex $pin_latest 1] $pin_limit]
  puts [format "  %-40s %8.3f %8.3f %8.1f" "partition pin to its registers" [lindex $inside_earliest 1] \
    [lindex $inside_latest 1] $partition_limit]
  puts [format "  %-40s %8.3f %8.3f %8.1f" "port to any core register" [lindex $earliest 1] [lindex $latest 1] \
    $insertion_limit]
  puts [format "  skew %.3f ns, limit %.1f, earliest %s, latest %s" $skew $skew_limit [lindex $earliest 0] [lindex $latest 0]]
  puts [format "FIGURE clock_skew_ns_%s %.3f" $corner $skew]
  puts [format "FIGURE clock_insertion_ns_%s %.3f" $corner [lindex $latest 1]]
  puts [format "FIGURE clock_insertion_top_registers_ns_%s %.3f" $corner [lindex $top_latest 1]]
  puts [format "FIGURE clock_insertion_partition_pin_ns_%s %.3f" $corner [lindex $pin_latest 1]]
  puts [format "FIGURE clock_insertion_inside_partition_ns_%s %.3f" $corner [lindex $inside_latest 1]]

  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.3f ns over all core registers, limit %.1f" $corner $skew $skew_limit]
  }
  if {[lindex $latest 1] > $insertion_limit} {
    lappend failures [format "%s: %.3f ns to %s, limit %.1f" $corner [lindex $latest 1] [lindex $latest 0] $insertion_limit]
  }
  if {[lindex $pin_latest 1] > $pin_limit} {
    lappend failures [format "%s: %.3f ns to %s/clk_core, limit %.1f" $corner [lindex $pin_latest 1] \
      [lindex $pin_latest 0] $pin_limit]
  }
  if {[lindex $inside_latest 1] > $partition_limit} {
    lappend failures [format "%s: %.3f ns from the partition pin to %s, limit %.1f" $corner \
      [lindex $inside_latest 1] [lindex $inside_latest 0] $partition_limit]
  }
}

foreach level $levels {
  set channel [open $out/$level.[lindex $corners 0].tsv]
  puts "$level: [string trimleft [gets $channel] {# }]"
  close $channel
}
if {$estimate} {
  puts "skew: estimate, parasitics from placement"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "skew: $failure"
  }
  puts "skew FAIL"
  exit 1
}
puts "skew PASS"

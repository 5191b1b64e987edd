set stream_db [expr {[info exists ::env(STREAM_DB)] ? $::env(STREAM_DB) : "build/swa_stream/5_place.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/swa_top/5_place.odb"}]
set total_target 77000
set total_tolerance_pct 10.0
set utilization_target {swa_stream 52.0 swa_top 50.0}

proc fail {message} {
  puts "count_cells: $message"
  puts "count_cells FAIL"
  exit 1
}

# ceilings from the locked limits
proc ceiling {level} {
  set file signoff/$level.limits.toml
  if {![file readable $file]} {
    fail "$file not found"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*cells\s*=\s*(\d+)\s*$} $text -> cells]} {
    fail "no cells ceiling in $file"
  }
  return $cells
}

# Fill, decap and tap cells carry no function and are left out of the count and the area.
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  return [string match -nocase {*_fill*} [$master getName]] || [string match -nocase {*_decap*} [$master getName]]
}

proc measure {level path} {
  if {![file readable $path]} {
    fail "$path not found"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$path holds [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$path has no core area"
  }

  set cells 0
  set unplaced 0
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$unplaced} {
    fail "$unplaced instances of $level are not placed in $path"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  return [dict create cells $cells macros $macros cell_area $cell_area macro_area $macro_area \
    core_area $core_area utilization $utilization]
}

set levels [dict create swa_stream [measure swa_stream $stream_db] swa_top [measure swa_top $top_db]]

# the partition is placed as a block of the top, four times
set copies [dict get [dict get $levels swa_top] macros]
if {![dict exists $copies swa_stream]} {
  fail "$top_db places no swa_stream"
}
set partitions [dict get $copies swa_stream]
if {$partitions != 4} {
  fail "$top_db places $partitions copies of swa_stream, expected 4"
}

set failures {}
puts [format "%-11s %8s %8s %12s %12s %12s %7s %7s  %s" level cells ceiling "cells um2" "macros um2" "core um2" util target macros]
dict for {level figures} $levels {
  dict with figures {
    set limit [ceiling $level]
    set target [dict get $utilization_target $level]
    set listed [join [lmap {name count} $macros {format "%d %s" $count $name}] ", "]
    puts [format "%-11s %8d %8d %12.0f %12.0f %12.0f %6.1f%% %6.1f%%  %s" \
      $level $cells $limit $cell_area $macro_area $core_area $utilization $target $listed]
    puts [format "FIGURE placed_cells_%s %d" $level $cells]
    puts [format "FIGURE utilization_pct_%s %.1f" $level $utilization]
    if {$cells > $limit} {
      lappend failures "$level has $cells placed cells, over its ceiling of $limit"
    }
  }
}

set total [expr {[dict get $levels swa_top cells] + $partitions * [dict get $levels swa_stream cells]}]
set deviation [expr {100.0 * ($total - $total_target) / $total_target}]
set macro_count 0
foreach level {swa_stream swa_top} {
  dict for {name count} [dict get $levels $level macros] {
    if {$name ne "swa_stream"} {
      incr macro_count [expr {$level eq "swa_stream" ? $partitions * $count : $count}]
    }
  }
}
puts [format "all levels: %d placed cells (swa_top + %d x swa_stream), %+.1f%% against %d, %d SRAM macros" \
  $total $partitions $deviation $total_target $macro_count]
puts "FIGURE all_levels_placed_cells $total"
if {abs($deviation) > $total_tolerance_pct} {
  lappend failures [format "all levels hold %d placed cells, more than %.0f%% from %d" $total $total_tolerance_pct $total_target]
}
if {$macro_count != 11} {
  lappend failures "all levels hold $macro_count SRAM macros, expected 11"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "count_cells: $failure"
  }
  puts "count_cells FAIL"
  exit 1
}
puts "count_cells PASS"

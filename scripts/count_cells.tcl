proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "count_cells: $message"
  puts "count_cells FAIL"
  exit 1
}

set paths [dict create \
  swa_stream [dict create placed [setting STREAM_PLACED_DB build/swa_stream/5_place.odb] \
    final [setting STREAM_DB build/swa_stream/eco.odb]] \
  swa_top [dict create placed [setting TOP_PLACED_DB build/swa_top/5_place.odb] \
    final [setting TOP_DB build/swa_top/eco.odb]]]
set sizes [setting SIZES_DOC doc/architecture.rst]
set placed_tolerance_pct 10.0
set utilization_target {swa_stream 52.0 swa_top 50.0}

# planned sizes from the size table of the architecture document, as {row {column value ...} ...}
proc size_table {file} {
  if {![file readable $file]} {
    fail "$file not found"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines Sizes]
  if {$start < 0} {
    fail "$file has no section Sizes"
  }
  set start [lsearch -start $start -regexp $lines {^\.\. list-table::}]
  if {$start < 0} {
    fail "$file: no table under Sizes"
  }
  set rows {}
  set row {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\S} $line]} {
      break
    }
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list $cell]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row $cell
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  if {[llength $rows] < 2} {
    fail "$file: no table under Sizes"
  }
  set header [lindex $rows 0]
  set table {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $header]} {
      fail "$file: size row '[lindex $row 0]' has [llength $row] cells, the header [llength $header]"
    }
    set entry {}
    foreach column $header cell $row {
      dict set entry $column $cell
    }
    dict set table [lindex $row 0] $entry
  }
  return $table
}

proc planned {table row column} {
  global sizes
  if {![dict exists $table $row $column]} {
    fail "$sizes: no '$column' for '$row' in the size table"
  }
  set text [string map {, {}} [dict get $table $row $column]]
  if {![string is integer -strict $text]} {
    fail "$sizes: '$column' of '$row' is '[dict get $table $row $column]', not a cell count"
  }
  return $text
}

set table [size_table $sizes]
set placed_column "placed cells"
set final_column "final cells, after clock tree, repair and routing"
set plan_rows {swa_stream {``swa_stream``, each} swa_top {``swa_top``, without partitions} all {all levels}}
set plan {}
foreach key {swa_stream swa_top all} {
  dict set plan $key placed [planned $table [dict get $plan_rows $key] $placed_column]
  dict set plan $key final [planned $table [dict get $plan_rows $key] $final_column]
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

# Cells that a stage adds after global placement, by the name or cell that the stage gives them. A
# pattern matches the name within its module, so also after a slash.
set kinds {
  clock   "clock tree buffers and inverters"
  balance "clock-balance delay cells"
  hold    "hold buffers"
  scan    "scan-hop delay cells"
  repair  "setup and slew repair buffers"
  diode   "antenna diodes"
  tie     "tie cells"
  port    "scan input buffers"
}
set patterns {
  clock   {(^|/)(clkbuf_|clkload[0-9]+$|clone_[0-9]+_|clkfar[0-9]+$|clkgate_drive[0-9]+$)}
  balance {(^|/)(delaybuf_|clkdelay[0-9]+$|clkbalance[0-9]+$)}
  hold    {(^|/)(hold|holdmiss)[0-9]+$}
  scan    {(^|/)scanhold[0-9]+$}
  repair  {(^|/)(wire|max_cap|max_length|load_slew|fanout|split|rebuffer|clone|slowdriver|macroout|place|input|output)[0-9]+$}
  diode   {(^|/)(ANTENNA_|partition_diode_|macro_diode_|port_diode_)}
  port    {^scan_in_[0-9]+_buffer$}
}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc kind_of {name master} {
  global patterns tie_masters
  if {$master in $tie_masters} {
    return tie
  }
  dict for {kind pattern} $patterns {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc open_block {level path} {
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
  return [list $db $block]
}

# cells by name with their master, macros and partitions by master, areas and utilization
proc measure {level path} {
  lassign [open_block $level $path] db block
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$path has no core area"
  }

  set cells {}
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
      dict set cells [$inst getName] [$master getName]
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$unplaced} {
    fail "$unplaced instances of $level are not placed in $path"
  }
  odb::dbDatabase_destroy $db
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  return [dict create cells $cells macros $macros cell_area $cell_area macro_area $macro_area \
    core_area $core_area utilization $utilization]
}

set figures {}
foreach level {swa_stream swa_top} {
  foreach stage {placed final} {
    dict set figures $level $stage [measure $level [dict get $paths $level $stage]]
  }
}

# the partition is placed as a block of the top, four times
foreach stage {placed final} {
  set path [dict get $paths swa_top $stage]
  set copies [dict get $figures swa_top $stage macros]
  if {![dict exists $copies swa_stream]} {
    fail "$path places no swa_stream"
  }
  if {[dict get $copies swa_stream] != 4} {
    fail "$path places [dict get $copies swa_stream] copies of swa_stream, expected 4"
  }
}
set partitions 4

# Every final cell is either placed at global placement or added later by a stage of the flow.
set failures {}
set totals {}
set figure_lines {}
foreach level {swa_stream swa_top} {
  set placed [dict get $figures $level placed cells]
  set final [dict get $figures $level final cells]
  set count [dict create kept 0 removed 0 resized 0]
  dict for {kind label} $kinds {
    dict set count $kind 0
  }
  set unknown {}
  dict for {name master} $final {
    if {[dict exists $placed $name]} {
      dict incr count kept
      if {[dict get $placed $name] ne $master} {
        dict incr count resized
      }
      continue
    }
    set kind [kind_of $name $master]
    if {$kind eq ""} {
      lappend unknown "$name ($master)"
    } else {
      dict incr count $kind
    }
  }
  dict for {name master} $placed {
    if {![dict exists $final $name]} {
      dict incr count removed
    }
  }

  puts "$level, [dict get $paths $level final] against [dict get $paths $level placed]:"
  puts [format "  %-44s %8d" "placed at global placement" [dict size $placed]]
  puts [format "  %-44s %8d" "removed after placement" [expr {-[dict get $count removed]}]]
  set added 0
  dict for {kind label} $kinds {
    puts [format "  %-44s %8d" $label [dict get $count $kind]]
    lappend figure_lines [format "FIGURE cells_%s_%s %d" $kind $level [dict get $count $kind]]
    incr added [dict get $count $kind]
  }
  puts [format "  %-44s %8d" final [dict size $final]]
  puts [format "  %-44s %8d" "placed cells resized later (counted above)" [dict get $count resized]]
  if {[llength $unknown]} {
    puts [format "  %-44s %8d" "named by no stage of the flow" [llength $unknown]]
    lappend failures "[llength $unknown] cells of $level named by no stage of the flow, [join [lrange $unknown 0 4] {, }]"
  }
  if {[dict size $placed] - [dict get $count removed] + $added + [llength $unknown] != [dict size $final]} {
    fail "$level: the kinds do not add up to the final count"
  }
  dict set totals $level placed [dict size $placed]
  dict set totals $level final [dict size $final]
}

# levels against the plan
puts ""
puts [format "%-11s %8s %8s %8s %8s %8s %7s %7s %7s" level placed plan final plan ceiling placed final target]
puts [format "%-11s %8s %8s %8s %8s %8s %7s %7s %7s" "" cells "" cells "" "" util util util]
foreach level {swa_stream swa_top} {
  set limit [ceiling $level]
  set final [dict get $totals $level final]
  puts [format "%-11s %8d %8d %8d %8d %8d %6.1f%% %6.1f%% %6.1f%%" $level [dict get $totals $level placed] \
    [dict get $plan $level placed] $final [dict get $plan $level final] $limit \
    [dict get $figures $level placed utilization] [dict get $figures $level final utilization] \
    [dict get $utilization_target $level]]
  lappend figure_lines [format "FIGURE placed_cells_%s %d" $level [dict get $totals $level placed]]
  lappend figure_lines [format "FIGURE final_cells_%s %d" $level $final]
  lappend figure_lines [format "FIGURE utilization_pct_%s %.1f" $level [dict get $figures $level final utilization]]
  if {$final > $limit} {
    lappend failures "$level has $final final cells, over its ceiling of $limit"
  }
}

set macro_count 0
foreach level {swa_stream swa_top} {
  dict for {name count} [dict get $figures $level final macros] {
    if {$name ne "swa_stream"} {
      incr macro_count [expr {$level eq "swa_stream" ? $partitions * $count : $count}]
    }
  }
}
foreach stage {placed final} {
  set total($stage) [expr {[dict get $totals swa_top $stage] + $partitions * [dict get $totals swa_stream $stage]}]
  set deviation($stage) [expr {100.0 * ($total($stage) - [dict get $plan all $stage]) / [dict get $plan all $stage]}]
}
puts [format "all levels, placed: %d cells (swa_top + %d x swa_stream), %+.1f%% against %d, band %.0f%%" \
  $total(placed) $partitions $deviation(placed) [dict get $plan all placed] $placed_tolerance_pct]
puts [format "all levels, final: %d cells, %+.1f%% against the planned %d (reported, not judged)" \
  $total(final) $deviation(final) [dict get $plan all final]]
puts "all levels: $macro_count SRAM macros"
lappend figure_lines "FIGURE all_levels_placed_cells $total(placed)" "FIGURE all_levels_final_cells $total(final)"
puts [join $figure_lines \n]
if {abs($deviation(placed)) > $placed_tolerance_pct} {
  lappend failures [format "all levels hold %d placed cells, more than %.0f%% from %d" $total(placed) \
    $placed_tolerance_pct [dict get $plan all placed]]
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

# Markers lie in the coordinates of the cell that the report names, the level or the partition inside the
# top, so each is looked up in that cell's own database.
set dbs {}
foreach entry $::env(ANT_DBS) {
  lassign [split $entry =] cell path
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  dict set dbs $cell [$db getChip]
}

set in [open $::env(ANT_MARKERS)]
set out [open $::env(ANT_OUT) w]
gets $in header
puts $out "$header\tinstances and input nets"
set failed 0
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  lassign $fields verdict rule ratio cell x1 y1 x2 y2
  if {$verdict eq "other"} {
    puts $out "$line\t-"
    continue
  }
  if {![dict exists $dbs $cell]} {
    puts "antenna_nets: FAIL a marker in cell $cell, which has no database"
    set failed 1
    continue
  }
  set block [[dict get $dbs $cell] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set py [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
      continue
    }
    set nets {}
    set nearest {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      lappend nets $pin
      set pin_box [$iterm getBBox]
      set dx [expr {max([$pin_box xMin] - $px, $px - [$pin_box xMax], 0)}]
      set dy [expr {max([$pin_box yMin] - $py, $py - [$pin_box yMax], 0)}]
      lappend nearest [list [expr {hypot($dx, $dy) / $dbu}] $pin]
    }
    # a macro's gate is named by its nearest input pin, since the macro has dozens
    if {[[$inst getMaster] isBlock] && $nearest ne {}} {
      lassign [lindex [lsort -real -index 0 $nearest] 0] distance pin
      set nets [list [format "%s, nearest input pin, %.1f um away" $pin $distance]]
    }
    lappend found "[$inst getName] ([[$inst getMaster] getName]) [join $nets {, }]"
  }
  if {$found eq {}} {
    puts "antenna_nets: FAIL no instance of $cell holds the gate at $x1 $y1"
    set failed 1
    continue
  }
  puts $out "$line\t[join $found {; }]"
  puts "antenna_strict: $verdict $rule $ratio in $cell: [join $found {; }]"
}
close $in
close $out
if {$failed} {
  exit 1
}

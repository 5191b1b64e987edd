proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Every macro placed and fixed, inside the core, on the manufacturing grid, upright or mirrored about
# x, clear of the other macros, and with no row left within its halo. Returns the faults found.
proc macro_faults {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    lassign [box_of $inst] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x1 % $grid || $y1 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap $x1 $y1 $x2 $y2 {*}[box_of $other]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    set margin [expr {round($halo * $dbu) - 1}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[overlap [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}] \
          [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]} {
        lappend faults "row [$row getName] reaches into the halo of $name"
        break
      }
    }
  }
  return $faults
}

# Every supply pin of every instance on a supply net of its own kind.
proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  return $faults
}

# Supply wires on Metal2 to Metal5 that reach into the pin-access band of a macro, the strip of the given
# width along the edge that holds its signal pins. Returns the faults found.
proc strap_band_faults {band} {
  set block [ord::get_db_block]
  set width [expr {round($band * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    set pins_low $y2
    set pins_high $y1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_low [expr {min($pins_low, [$pin_box yMin])}]
      set pins_high [expr {max($pins_high, [$pin_box yMax])}]
    }
    if {$pins_low == $y1} {
      lappend bands [list [$inst getName] bottom $x1 $y1 $x2 [expr {$y1 + $width}]]
    } elseif {$pins_high == $y2} {
      lappend bands [list [$inst getName] top $x1 [expr {$y2 - $width}] $x2 $y2]
    }
  }
  set faults {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
          continue
        }
        foreach entry $bands {
          lassign $entry name edge bx1 by1 bx2 by2
          if {[overlap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $bx1 $by1 $bx2 $by2]} {
            lappend faults "[$net getName] [[$wire getTechLayer] getName] wire reaches into the $edge pin band of $name"
          }
        }
      }
    }
  }
  return $faults
}

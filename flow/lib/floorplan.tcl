# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 along the rows), which the platform's tracks miss.
proc kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Ports in the order of the patterns, bits ascending. A plain name matches a port or every bit of a bus,
# a glob pattern matches whole buses in netlist order.
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set buses {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      regsub {\[\d+\]$} $name {} bus
      if {[lsearch -exact $found $name] >= 0} {
        continue
      }
      if {[string first * $pattern] < 0 ? $bus ne $pattern : ![string match $pattern $name]} {
        continue
      }
      dict lappend buses $bus $name
    }
    if {![dict size $buses]} {
      error "no port matches $pattern"
    }
    dict for {bus names} $buses {
      lappend found {*}[lsort -command {apply {{a b} {expr {[bus_bit $a] - [bus_bit $b]}}}} $names]
    }
  }
  return $found
}

# Pins spread evenly from one point to another along one edge of the die, on the layer's tracks.
proc place_pins_along {edge names from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
  set size [expr {$edge in {north south} ? {0.30 1.0} : {1.0 0.30}}]
  set last ""
  set index 0
  foreach name $names {
    set along [snap [expr {$from + $index * $step}] $pitch]
    if {$last ne "" && $along <= $last} {
      error "pins on the $edge edge are closer than one track"
    }
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set last $along
    incr index
  }
}

# Instances of a master, sorted by name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Standard-cell area in square microns, macros and blocks aside.
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}


# Holds a placed level and its flow settings to the floorplan and scan targets of the specification.
# Usage: openroad -exit tests/floorplan_check.tcl, with LEVEL set and CHECK_DB (an odb) or CHECK_DEF.
set level $::env(LEVEL)
source flow/$level/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

if {[info exists ::env(CHECK_DEF)]} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name faults} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
  } else {
    puts "PASS $name"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# targets
set targets {
  swa_stream {utilization 52.0 aspect 2.0 top_layer Metal5 supply_layer TopMetal1}
  swa_top {utilization 50.0 aspect 1.3333 top_layer TopMetal1 supply_layer TopMetal2}
}
set target [dict get $targets $level]
set halo 40.0
set core [$block getCoreArea]

# utilization: cells, macros and blocks over the core, at most 1 point under and 4 over the target
set measured [utilization]
set faults {}
if {$measured < [dict get $target utilization] - 1.0 || $measured > [dict get $target utilization] + 4.0} {
  lappend faults [format "utilization %.1f%%, target %.1f%%" $measured [dict get $target utilization]]
}
verdict [format "utilization %.1f%%" $measured] $faults

# outline within 3% of its aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
set faults {}
if {abs($aspect / [dict get $target aspect] - 1.0) > 0.03} {
  lappend faults [format "core aspect %.3f, target %.3f" $aspect [dict get $target aspect]]
}
verdict [format "core %.1f x %.1f um" [um [$core dx]] [um [$core dy]]] $faults

# macros: legal, upright or mirrored about x, rows kept out of the halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict "macros legal, halo rows cut" [macro_faults $halo]

# no standard cell inside a halo
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  foreach macro $macros {
    lassign [box_of $macro] mx1 my1 mx2 my2
    set margin [expr {round($halo * $dbu) - 1}]
    if {[overlap $x1 $y1 $x2 $y2 [expr {$mx1 - $margin}] [expr {$my1 - $margin}] [expr {$mx2 + $margin}] [expr {$my2 + $margin}]]} {
      lappend faults "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}
verdict "no cell inside a macro halo" $faults

# The signal pins of a kit macro lie on one edge. That edge must face the core's interior, with the
# halo in front of it inside the core and clear of other macros.
set faults {}
foreach macro $macros {
  set master [$macro getMaster]
  if {![string match RM_IHPSG13* [$master getName]]} {
    continue
  }
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend ys [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
      }
    }
  }
  set height [$master getHeight]
  set edge [expr {[tcl::mathfunc::max {*}$ys] < $height / 2 ? "bottom" : "top"}]
  if {[$macro getOrient] eq "MX"} {
    set edge [expr {$edge eq "bottom" ? "top" : "bottom"}]
  }
  lassign [box_of $macro] x1 y1 x2 y2
  set reach [expr {round($halo * $dbu)}]
  if {$edge eq "bottom"} {
    set front [list $x1 [expr {$y1 - $reach}] $x2 $y1]
  } else {
    set front [list $x1 $y2 $x2 [expr {$y2 + $reach}]]
  }
  lassign $front fx1 fy1 fx2 fy2
  if {$fy1 < [$core yMin] || $fy2 > [$core yMax]} {
    lappend faults "[$macro getName] ([$macro getOrient]) has its pins on its $edge edge, facing out of the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap {*}$front {*}[box_of $other]]} {
      lappend faults "[$macro getName] faces its pins into [$other getName]"
    }
  }
}
verdict "macro pins face the logic" $faults

# pins: side of every signal port
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc centre_of {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sides {
  swa_stream {* south}
  swa_top {{ahb_* clk_core rst_core_n} north {cam* clk_cam* rst_cam*} west {fetch_* cpl_* db_*} east {scan_* test_mode} south}
}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {patterns side} [dict get $sides $level] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend faults "$name is not placed"
  } elseif {[side_of $bterm] ne $expected} {
    lappend faults "$name is on the [side_of $bterm] edge, expected $expected"
  }
}
verdict "pin sides" $faults

# Pin order. The partition keeps the port order of its RTL from the west end. The top stacks the cameras
# in camera order from the north and centres the fetch pins on the middle region.
proc rtl_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)} $text] {
    lappend names $name
  }
  if {![llength $names]} {
    error "no ports read from $file"
  }
  return $names
}

set faults {}
if {$level eq "swa_stream"} {
  set last_x -1
  set last_port ""
  foreach port [rtl_ports rtl/swa_stream.sv] {
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^$port\\\[\\d+\\\]\$" [$bterm getName]] || [$bterm getName] eq $port} {
        lappend xs [lindex [centre_of $bterm] 0]
      }
    }
    if {![llength $xs]} {
      lappend faults "port $port of the RTL has no pin"
      continue
    }
    if {[tcl::mathfunc::min {*}$xs] <= $last_x} {
      lappend faults "$port is not east of $last_port"
    }
    set last_x [tcl::mathfunc::max {*}$xs]
    set last_port $port
  }
} else {
  set last_y ""
  foreach camera {0 1 2 3} {
    set ys {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^(cam${camera}_|clk_cam${camera}\$|rst_cam${camera}_n\$)" [$bterm getName]]} {
        lappend ys [lindex [centre_of $bterm] 1]
      }
    }
    if {$last_y ne "" && [tcl::mathfunc::max {*}$ys] >= $last_y} {
      lappend faults "camera $camera pins are not south of camera [expr {$camera - 1}]"
    }
    set last_y [tcl::mathfunc::min {*}$ys]
  }
  set north [$block findInst u_stream0]
  set south [$block findInst u_stream2]
  set middle [expr {([[$north getBBox] yMin] + [[$south getBBox] yMax]) / 2.0}]
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match fetch_* [$bterm getName]]} {
      lappend ys [lindex [centre_of $bterm] 1]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  if {abs($centre - $middle) > 20 * $dbu} {
    lappend faults [format "fetch pins centred at y %.1f um, middle region at %.1f um" [um $centre] [um $middle]]
  }
}
verdict "pin order" $faults

# routing layers: the flow's signal range and every pin within the specification's top layer
set tech [ord::get_db_tech]
set top_layer [$tech findLayer [dict get $target top_layer]]
set faults {}
regexp {^(\w+)-(\w+)$} $signal_layers -> low high
if {$high ne [dict get $target top_layer]} {
  lappend faults "the flow routes signals up to $high, the specification's top layer is [dict get $target top_layer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend faults "pin [$bterm getName] lies on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne [dict get $target supply_layer] && $level eq "swa_stream"} {
        lappend faults "supply pin [$bterm getName] lies on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach box [$wire getShapes] {
    if {[$box isVia]} {
      continue
    }
    if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      lappend faults "net [$net getName] is routed on [[$box getTechLayer] getName]"
      break
    }
  }
}
verdict "routing layers up to [dict get $target top_layer]" $faults

# Clock gates: the test pin of every gate must follow test_mode OR scan_en. Its cone is evaluated for the
# four values of the two ports, and any other input to the cone fails.
set functions {
  sg13g2_buf_* {$A}
  sg13g2_inv_* {!$A}
  sg13g2_or2_* {$A || $B}
  sg13g2_nor2_* {!($A || $B)}
  sg13g2_and2_* {$A && $B}
  sg13g2_nand2_* {!($A && $B)}
  sg13g2_nor2b_* {!($A || !$B_N)}
  sg13g2_nand2b_* {!(!$A_N && $B)}
  sg13g2_or3_* {$A || $B || $C}
  sg13g2_nor3_* {!($A || $B || $C)}
  sg13g2_o21ai_* {!(($A1 || $A2) && $B1)}
  sg13g2_a21oi_* {!(($A1 && $A2) || $B1)}
  sg13g2_tielo {0}
  sg13g2_tiehi {1}
}

proc net_value {net values depth} {
  global functions
  if {$depth > 20} {
    error "cone deeper than 20 cells"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      if {![dict exists $values [$bterm getName]]} {
        error "the cone reaches port [$bterm getName]"
      }
      return [dict get $values [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set function ""
    foreach {pattern body} $functions {
      if {$function eq "" && [string match $pattern $master]} {
        set function $body
      }
    }
    if {$function eq ""} {
      error "the cone reaches [$inst getName] ($master)"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set [[$input getMTerm] getName] [net_value [$input getNet] $values [expr {$depth + 1}]]
      }
    }
    return [expr $function ? 1 : 0]
  }
  error "net [$net getName] has no driver"
}

set faults {}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    lappend faults "[$inst getName]/SCE is not connected"
    continue
  }
  foreach {test_mode scan_en} {0 0 0 1 1 0 1 1} {
    if {[catch {net_value $net [dict create test_mode $test_mode scan_en $scan_en] 0} value]} {
      lappend faults "[$inst getName]/SCE: $value"
      break
    }
    if {$value != ($test_mode || $scan_en)} {
      lappend faults "[$inst getName]/SCE is $value with test_mode $test_mode and scan_en $scan_en"
      break
    }
  }
}
if {!$gates} {
  lappend faults "no clock gate found"
}
verdict "test pins of $gates clock gates follow test_mode or scan_en" $faults

# scan: no flop without its scan twin, every SCE on scan_en, at most 512 flops a chain in one domain
set faults {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    lappend faults "[$inst getName] ($master) has no scan input"
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  incr flops
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [catch {net_value $net [dict create scan_en 1] 0} value] || $value != 1} {
    lappend faults "[$inst getName]/SCE does not follow scan_en"
  }
}
set plan [odb::dbStringProperty_find $block scan_chains]
if {$plan eq "NULL"} {
  lappend faults "no chain plan in the database"
} else {
  set chains {}
  foreach entry [$plan getValue] {
    lassign [split $entry :] bit domain
    dict incr chains $domain
  }
  set counts {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set port [clock_port [$inst findITerm CLK]]
      dict incr counts $port
    }
  }
  dict for {domain count} $counts {
    if {![dict exists $chains $domain] || $count > 512 * [dict get $chains $domain]} {
      lappend faults "$count flops of $domain need more chains than [expr {[dict exists $chains $domain] ? [dict get $chains $domain] : 0}]"
    }
  }
}
verdict "$flops scan flops, chains within 512 flops and one domain" $faults

puts "floorplan check of $level: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures > 0}]

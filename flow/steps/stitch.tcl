source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

read_db $out/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain plan from the scan stage: scan port bit and clock domain of each chain
set plan [odb::dbStringProperty_find $block scan_chains]
if {$plan eq "NULL"} {
  error "stitch: no chain plan in the database"
}
set ports {}
foreach entry [$plan getValue] {
  lassign [split $entry :] bit port
  dict lappend ports $port $bit
}

# scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  if {![dict exists $ports $port]} {
    error "stitch: [llength $flops] flops of $port have no chain"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of rows, west to east in one band and back in the next.
proc serpentine {flops band upward} {
  set rows {}
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order {}
  set east 1
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# A chain may end on a flop that is neither a synchronizer's first stage nor a source of a crossing or a
# port, since its output then also reaches a scan port. The output is followed through buffers.
proc free_end {inst} {
  if {[string match */u_stage1 [$inst getName]]} {
    return 0
  }
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[string match */u_stage1 [$load getName]]} {
        return 0
      }
      if {[string match {sg13g2_buf_*} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return 1
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# The scan ports are on the port edge, so each chain goes north along the west half of its strip and
# comes back south along the east half.
set band [expr {round(4 * 3.78 * $dbu)}]
set chains {}
dict for {port flops} $domains {
  set bits [lsort -integer [dict get $ports $port]]
  set count [llength $bits]
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set total [llength $by_x]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lmap item [lrange $by_x [expr {$total * $k / $count}] [expr {$total * ($k + 1) / $count - 1}]] {lindex $item 1}]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $strip $half end] $band 0]]

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![free_end [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "stitch: chain [lindex $bits $k] has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains [lindex $bits $k] $order
  }
}

# Each scan input gets a port buffer at its pin, and the chain starts behind it.
proc input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if {[$net getITermCount] > 0} {
    error "stitch: $name already has a load"
  }
  regsub -all {[\[\]]} $name _ base
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${base}buffer]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block ${base}buffered]
  [$buffer findITerm X] connect $inner
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Each output port is joined to the last flop, past any port buffer, and a tie left without a load
# is removed.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: port $name is missing"
  }
  set port_net [$bterm getNet]
  set sink ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
      }
    }
  }
  if {$sink eq ""} {
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    set old $port_net
    $bterm connect $net
  } else {
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
  }
  if {$old ne "NULL" && $old ne $net && [$old getBTermCount] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

set table [open $out/scan_chains.tsv w]
puts $table "chain\torder\tinstance"
dict for {bit order} [lsort -stride 2 -integer -index 0 $chains] {
  set previous [input_net $block "scan_in\[$bit\]"]
  set index 0
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $block $inst]
    puts $table "$bit\t$index\t[$inst getName]"
    incr index
  }
  drive_port $block "scan_out\[$bit\]" $previous
  puts "stitch: chain $bit, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $table

# new buffers on their supplies and in rows
global_connect
detailed_placement
check_placement -verbose
if {[llength [supply_faults]]} {
  error "stitch: [lindex [supply_faults] 0]"
}

write_db $out/6_stitch.odb

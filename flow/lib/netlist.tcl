# clock domain of a flop: its clock pin traced through buffers, inverters and gates to a port
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_slgcp_* { set next [$inst findITerm CLK] }
        sg13g2_buf_* - sg13g2_inv_* { set next [$inst findITerm A] }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
}

# Diodes for a hardened block, whose abstract carries no antenna values: one beside each of its input
# pins and one beside each gate that it drives. Returns the number of diodes added.
proc protect_block_pins {master diode_cell} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set count 0
  set places {}
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend places [list $net $iterm]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [list $net $load]
          }
        }
      }
    }
  }
  foreach place $places {
    lassign $place net iterm
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  return $count
}

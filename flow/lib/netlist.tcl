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
  return [place_diodes $places $diode_cell partition_diode]
}

# An SRAM input's wire inside the macro counts against its gate too, and repair leaves some of these nets
# over the limit in the layout, so every input that no tie cell holds gets a diode beside it.
proc protect_macro_inputs {masters diode_cell} {
  set places {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[tie_driven $net]} {
          continue
        }
        lappend places [list $net $iterm]
      }
    }
  }
  return [place_diodes $places $diode_cell macro_diode]
}

# The drivers of a level's input ports lie outside its layout, so each gate behind one gets a diode. Block
# pins get theirs from the procedures above, and diodes need none.
proc protect_port_loads {diode_cell} {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
        lappend places [list $net $iterm]
      }
    }
  }
  return [place_diodes $places $diode_cell port_diode]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# one diode at each {net iterm} place, left for detailed placement to legalize
proc place_diodes {places diode_cell prefix} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set count 0
  foreach place $places {
    lassign $place net iterm
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "${prefix}_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  return $count
}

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

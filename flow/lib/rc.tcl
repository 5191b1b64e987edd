# Sign-off extracts with the flow's rules and via resistances, then scales the capacitance (C_UNIT) by
# 1.12 at the slow corner and by 0.88 at the fast one and keeps the resistance. The flow's extraction is
# nominal, so each corner's timing, report and view reads a copy scaled as sign-off's.
set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# Copies an unscaled SPEF to target with the corner's capacitance unit. A header without the unscaled
# C_UNIT, or a corner without a scale, stops the step.
proc write_scaled_spef {source target corner} {
  global cap_scale
  if {![dict exists $cap_scale $corner]} {
    error "no capacitance scale for corner $corner"
  }
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      if {$value ne "1" || $unit ne "PF"} {
        close $input
        close $output
        error "$source has C_UNIT $value $unit, expected the unscaled 1 PF"
      }
      puts $output "*C_UNIT [dict get $cap_scale $corner] PF"
      set found 1
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
    puts $output $line
  }
  if {!$found} {
    close $input
    close $output
    error "$source has no C_UNIT in its header"
  }
  fcopy $input $output
  close $input
  close $output
}

# Reads an unscaled SPEF at the corner's scale, through a copy that is removed afterwards.
proc read_scaled_spef {spef corner} {
  set scaled $spef.scaled
  write_scaled_spef $spef $scaled $corner
  read_spef $scaled
  file delete $scaled
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set design swa_stream
set macro_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist}

# physical views
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}

# Setup is timed at the slow corner and hold at both. A block's timing view is written in a session of
# its own corner (VIEW_CORNER), because with both loaded the fast view gets the slow clock-to-output.
# The macros' Liberty is read from the PDK, since the platform's copy gives A_DOUT a load limit of
# 6.4e-14 pF. Their fast view exists at -55 C only.
set corners {slow_1p08V_125C fast_1p32V_m40C}
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corners [list $::env(VIEW_CORNER)]
}
set macro_corner {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_corner $corner].lib
  }
}

# layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer Metal4

# placement
set place_density 0.62
set place_options {-timing_driven -routability_driven}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# A port register can stand 400 um from its pin, and a buf_1 at the pin took 0.47 ns to drive the 82 fF of
# cfg_enable's wire at commit b32f776, with 0.48 ns of setup time at its 0.52 ns slew.
set input_buffer_cell sg13g2_buf_4

# repair after the clock tree
# Only the SRAM inputs need 0.1 ns of hold margin: the macro's hold time falls from 1.05 ns at sharp slews to
# 0.88 ns at 0.19 ns, and the extracted wires are sharper than the estimates that hold repair sees. Their
# clock pins take 0.05 ns more hold uncertainty than the constraints give, during the repair only.
set setup_margin 0.05
set hold_margin 0.05
# The partition's ECO sizes only the SRAM drivers, so its routed timing is final and hold repair keeps
# setup slack. A 0.6 ns hold cell on cfg_enable took all of it at commit e81326f (-0.007 ns at sign-off).
set hold_setup_margin 0.05
set macro_hold_uncertainty 0.1

# routing
# Sign-off extracts about 12% more capacitance than the flow at slow, which put a macro address pin 2% over
# its transition limit, so repair on global routes aims below the limits.
set slew_margin 15
set cap_margin 10
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

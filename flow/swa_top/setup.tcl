set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set design swa_top
set partition swa_stream
set partition_views build/$partition
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# physical views, the partition's abstract among them
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}
lappend lef_files $partition_views/$partition.lef

# Setup is timed at the slow corner and hold at both, the partition by the timing view of its own corner.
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
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}

# layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set pin_layer_across Metal4
set pin_layer_along Metal5

# placement
set place_density 0.60
set place_options {-timing_driven -routability_driven}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Repair after the clock tree. As in the partition, only the SRAM inputs take 0.1 ns of hold margin, through
# hold uncertainty at the macro clock pins; 0.1 ns at every endpoint put a delay cell on most scan hops.
set setup_margin 0.05
set hold_margin 0.05
set macro_hold_uncertainty 0.1

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode_cell sg13g2_antennanp
# The kit's antenna deck, counting only the diodes and drivers that the lower metal joins, read 227 against
# 200 on ahb_hready in a top built from commit c9fec5c and 211 at the SQ macro's A_MEN in build N, so every
# SRAM input that no tie cell holds and every gate behind an input port gets a diode. The partition's nets
# stayed under 200 in builds J, N and O, so it places none.
set protect_inputs 1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# The global routes' estimate put u_router's long nets 30% under the extracted slew, and sign-off adds 12%
# to the RC at slow, so repair on global routes aims well below the limits.
set slew_margin 30
set cap_margin 20
set repair_fresh_routes 1

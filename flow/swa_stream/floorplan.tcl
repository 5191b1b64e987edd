set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
set halo 40.0
set margin_x 7.68
set margin_y 7.56

# core size
set macros [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $macros] != 2} {
  error "floorplan: [llength $macros] block buffer macros, 2 expected"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {2 * [master_area $macro_master]}]
set utilization 0.52
set core_area [expr {([cell_area] + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt(2.0 * $core_area)}] $site_width]
set core_height [snap [expr {$core_width / 2.0}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" [cell_area] $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
kit_tracks

# Both macros stand R0 against the north edge of the core, so that their pins (all on their south
# edge) face the logic. They are centred, with one halo between them.
set core [[ord::get_db_block] getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set span [expr {2 * $macro_width + $halo}]
set x [snap [expr {$margin_x + ($core_width - $span) / 2.0}] $site_width]
foreach macro $macros {
  place_fixed $macro $x [expr {$core_top - $macro_height}] R0
  set x [snap [expr {$x + $macro_width + $halo}] $site_width]
}
# row ends beside the macros too short for useful logic are removed as well
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 60

# All signal pins lie on the south edge, capture at the west end and the read port at the east end.
set pins [ports_in_order {
  cam_data cam_valid cam_eol cam_eof clk_cam rst_cam_n
  cfg_enable cfg_lba_base cfg_lba_blocks
  sts_active sts_overflow sts_busy sts_lost_frames sts_lines
  clk_core rst_core_n scan_en test_mode scan_in scan_out
  blk_valid blk_ready blk_slot blk_lba blk_frame blk_last blk_bytes blk_crc
  rel_valid rel_slot
  rd_req_valid rd_req_ready rd_req_slot rd_req_beat rd_req_beats rd_ready rd_valid rd_data rd_last
}]
set pin_margin 20.0
place_pins_along south $pins [expr {$margin_x + $pin_margin}] [expr {$margin_x + $core_width - $pin_margin}] $pin_layer

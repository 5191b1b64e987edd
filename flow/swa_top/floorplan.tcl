set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
set halo 40.0
set channel 30.0
set margin_x 7.68
set margin_y 7.56

# partitions and macros
set streams [instances_of swa_stream]
if {[llength $streams] != 4} {
  error "floorplan: [llength $streams] stream partitions, 4 expected"
}
set partition_master [[lindex $streams 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set queue_buffers [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set completion_buffers [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set block_area [expr {4 * [master_area $partition_master]}]
foreach macro [concat $queue_buffers $completion_buffers] {
  set block_area [expr {$block_area + [master_area [$macro getMaster]]}]
}

# Core at 50% and 4:3. Two rows of two partitions fill the west, with the middle region between the
# rows and the east strip taking what is left.
set utilization 0.50
set core_area [expr {([cell_area] + $block_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area * 4.0 / 3.0)}] $site_width]
set core_height [snap [expr {$core_width * 3.0 / 4.0}] $row_height]
set east_strip [expr {$core_width - 2 * $partition_width - $channel}]
set middle [expr {$core_height - 2 * $partition_height}]
puts [format "floorplan: cells %.0f um2, blocks %.0f um2, core %.2f x %.2f um, middle region %.0f um, east strip %.0f um" \
  [cell_area] $block_area $core_width $core_height $middle $east_strip]
if {$east_strip < 600.0 || $middle < 1200.0} {
  error "floorplan: the middle region or the east strip is too small for the top's logic"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
kit_tracks

# The north row stands R0 with its port edge facing south, the south row MX with its port edge facing
# north, so that all four port edges face the middle region. u_stream0 and u_stream2 are on the west.
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set east_column [snap [expr {$core_left + $partition_width + $channel}] $site_width]
set north_y [snap [expr {$core_top - $partition_height}] 0.005]
set layout [list \
  u_stream0 $core_left $north_y R0 \
  u_stream1 $east_column $north_y R0 \
  u_stream2 $core_left $core_bottom MX \
  u_stream3 $east_column $core_bottom MX]
foreach {name x y orientation} $layout {
  place_fixed [[ord::get_db_block] findInst $name] $x $y $orientation
}
set middle_top $north_y
set middle_bottom [expr {$core_bottom + $partition_height}]
set middle_centre [expr {($middle_top + $middle_bottom) / 2.0}]
set strip_left [expr {$east_column + $partition_width}]

# The queue and completion buffers stand at the east end of the middle region, below u_stream1's
# read port. The SQ (R0) and the index buffer (MX) face one logic band, the CQ (R0) faces a second.
# The kit's macros are strips too long to stand turned in the middle region.
set stack {}
foreach macro $queue_buffers {
  lappend stack $macro
}
foreach macro $completion_buffers {
  lappend stack $macro
}
set orientations {R0 MX R0}
set gaps_above {150.0 200.0 80.0}
set y $middle_top
set index 0
foreach macro $stack {
  set master [$macro getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set y [snap [expr {$y - [lindex $gaps_above $index] - $height}] $row_height]
  place_fixed $macro [snap [expr {$strip_left - $width}] $site_width] $y [lindex $orientations $index]
  incr index
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 60

# Pins. AHB-Lite and its reset come in over the east strip, the core clock down the channel between the
# north partitions to the root gates at the centre, the cameras on the west side of the middle
# region in camera order, fetch centred on the middle region with completions north of it and
# doorbells south, and scan in the south of the east strip.
set die [[ord::get_db_block] getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set channel_centre [expr {$core_left + $partition_width + $channel / 2.0}]
place_pins_along north [ports_in_order {clk_core}] $channel_centre $channel_centre $pin_layer_across
place_pins_along north [ports_in_order {rst_core_n ahb_*}] [expr {$strip_left + 40.0}] [expr {$die_right - 40.0}] $pin_layer_across

set cameras {}
foreach camera {0 1 2 3} {
  lappend cameras {*}[ports_in_order [list clk_cam$camera rst_cam${camera}_n cam${camera}_*]]
}
place_pins_along west [lreverse $cameras] [expr {$middle_bottom + $halo}] [expr {$middle_top - $halo}] $pin_layer_along

set fetch [ports_in_order {fetch_req_* fetch_rsp_*}]
set half_span [expr {($middle_top - $middle_bottom) / 2.0 - $halo}]
place_pins_along east $fetch [expr {$middle_centre - $half_span}] [expr {$middle_centre + $half_span}] $pin_layer_along
place_pins_along east [ports_in_order {cpl_*}] [expr {$middle_top + $halo}] [expr {$core_top - $halo}] $pin_layer_along
place_pins_along east [ports_in_order {db_*}] [expr {$core_bottom + $halo}] [expr {$middle_bottom - $halo}] $pin_layer_along

place_pins_along south [ports_in_order {test_mode scan_en scan_in scan_out}] [expr {$strip_left + 40.0}] [expr {$die_right - 40.0}] $pin_layer_across

# AHB-Lite's address phase is registered in u_ahb's front end with 4.4 ns of the period inside the top. The
# placer pulled those registers, read_select among them, toward the register file at the centre of the die,
# about 2.5 mm from the pins, and build K's top missed there by 0.43 ns after its ECO. Every cell from the
# address-phase inputs to the first registers, and those registers, is kept in a region under the pins, in
# the north of the east strip. The path from read_select to read_word keeps a whole period for the distance.
set front_depth 300.0
set block [ord::get_db_block]
set front_nets {}
foreach bterm [$block getBTerms] {
  foreach pattern {ahb_haddr* ahb_htrans* ahb_hsel ahb_hsize* ahb_hwrite ahb_hready} {
    if {[string match $pattern [$bterm getName]]} {
      lappend front_nets [$bterm getNet]
    }
  }
}
set front_cells [dict create]
while {[llength $front_nets]} {
  set net [lindex $front_nets 0]
  set front_nets [lrange $front_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master getType] ne "CORE" || [dict exists $front_cells [$inst getName]]} {
      continue
    }
    dict set front_cells [$inst getName] $inst
    if {[$master isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front_nets [$output getNet]
      }
    }
  }
}
set front_registers 0
foreach inst [dict values $front_cells] {
  incr front_registers [[$inst getMaster] isSequential]
}
if {$front_registers == 0} {
  error "floorplan: no register behind the AHB-Lite address-phase inputs"
}
set region [odb::dbRegion_create $block ahb_front]
odb::dbBox_create $region [expr {round($strip_left * $dbu)}] [expr {round(($core_top - $front_depth) * $dbu)}] \
  [expr {round(($core_left + $core_width) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region ahb_front]
foreach inst [dict values $front_cells] {
  $group addInst $inst
}
puts [format "floorplan: AHB-Lite front end, %d cells with %d registers, in %.0f x %.0f um under its pins" \
  [dict size $front_cells] $front_registers [expr {$core_left + $core_width - $strip_left}] $front_depth]

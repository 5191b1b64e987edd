# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: rails on Metal1 joined by via stacks to upright TopMetal1 straps, crossed by level
# TopMetal2 straps, which are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions bring their supply pins up on TopMetal1, which the top's TopMetal2 straps join.
define_pdn_grid -name partitions -macro -cells swa_stream -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The macros' supply pins run upright on Metal4 (VDD! only in the 38 um next to the pin edge). Metal5 straps
# at a 16.8 um pitch cross every one of them. pdngen counts the offset from the macro's lower edge whatever
# its orientation, which put a strap of the mirrored index buffer 0.46 um into its pin-access band, and a data
# net rerouted there shorted to VSS. Each mirrored macro gets its own grid, offset so that its straps keep the
# upright macros' distance from the pin edge.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_pitch 16.8
set strap_offset 4.2
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set orientations [lsort -unique [lmap macro [instances_of $master] {$macro getOrient}]]
  foreach orient $orientations {
    set offset $strap_offset
    if {$orient eq "MX"} {
      set offset [format %.2f [expr {fmod($height - $strap_offset, $strap_pitch / 2)}]]
    }
    set grid macros_${master}_$orient
    define_pdn_grid -name $grid -macro -cells $master -orient $orient -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer Metal5 -width 1.6 -pitch $strap_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

pdngen

# Signals cross the macros on Metal5 only, which the macro grid leaves mostly free. The kit's obstructions
# leave gaps on Metal2 to Metal4 between the macros' own supply pins, and TopMetal1 has too few tracks between
# the straps and their vias, so the router left shorts on both. A band of 2 um along the pin edge stays open
# for the pins' access. The obstructions go in after pdngen, so that they cannot bend the grid.
set tech [[ord::get_db] getTech]
set pin_band [expr {round(2.0 * $dbu)}]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  foreach macro [instances_of $master] {
    set box [$macro getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    if {[$macro getOrient] eq "R0"} {
      set bottom [expr {$bottom + $pin_band}]
    } else {
      set top [expr {$top - $pin_band}]
    }
    foreach layer {Metal2 Metal3 Metal4 TopMetal1} {
      odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] [$box xMin] $bottom [$box xMax] $top
    }
  }
}

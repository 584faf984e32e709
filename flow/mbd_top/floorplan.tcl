set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# OUTLINE
# Eight strips stacked north to south with plain channels, the spine along the east edge.
set strips [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}}]]
if {[llength $strips] != $partition_count} {
  error "floorplan: expected $partition_count instances of $partition, found [llength $strips]"
}
set master [[lindex $strips 0] getMaster]
set strip_width [expr {[$master getWidth] / double($dbu)}]
set strip_height [expr {[$master getHeight] / double($dbu)}]
set core_width [snap [expr {$strip_width + $spine_width}] $site_width]
set core_height [snap [expr {$partition_count * $strip_height + ($partition_count - 1) * $strip_channel}] [expr {2 * $row_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# STRIPS
# Partition 0 is the northern strip. Each strip's west edge meets the die's west edge region, so the
# descriptor wires from the west pins are short.
set y [expr {$core_margin + $core_height - $strip_height}]
foreach inst $strips {
  $inst setOrient R0
  $inst setLocation [expr {round($core_margin * $dbu)}] [expr {round([snap $y $row_height] * $dbu)}]
  $inst setPlacementStatus FIRM
  set y [expr {$y - $strip_height - $strip_channel}]
}

# ROWS, TAPS AND HALOS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $strip_halo -halo_width_y $strip_halo

# POWER GRID
# Rails on M1 and M2, M5 and M6 in the spine and channels, M7 straps over the strips to reach the
# partitions' M6 supply pins, and the M8 and M9 mesh that the bumps feed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default V6 arrays break the via spacing rule, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name strips -macro -cells $partition -halo [list $strip_halo $strip_halo $strip_halo $strip_halo]
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# PINS
# Each strip's descriptor enters at the west edge beside it. APB, time and telemetry are on the north
# edge, clocks, reset and test on the east edge by the spine.
set die_height [expr {$core_height + 2 * $core_margin}]
for {set k 0} {$k < $partition_count} {incr k} {
  set box [[lindex $strips $k] getBBox]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -pin_names [get_ports "desc${k}_*"]
}
set_io_pin_constraint -region top:* -pin_names [get_ports {pclk presetn apb_* tod[*] tlm_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {clk rst_n scan_clk_p* test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:* -min_distance 2 -min_distance_in_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# CORE SIZE
# Standard-cell area from the scan netlist, taps added at the kit's pitch, over the target utilization,
# plus the macros with their halos.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sketch_rows [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]]
set ring [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]
if {[llength $sketch_rows] != 4 || [llength $ring] != 1} {
  error "floorplan: expected four fakeregfile_128x64 and one fakeram_256x128, found [llength $sketch_rows] and [llength $ring]"
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
  set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
  set macro_area [expr {$macro_area + $width * $height}]
}
set tap_share 0.015
set core_area [expr {$cell_area * (1 + $tap_share) / $target_utilization + $macro_area}]

# The ring macro stands upright, since its pins are reachable only from the west or east: the core is as
# tall as the ring and its halos, and as long as the area needs.
set ring [lindex $ring 0]
set ring_width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
set ring_height [expr {[[$ring getMaster] getHeight] / double($dbu)}]
set core_height [snap [expr {$ring_height + 2 * $macro_halo}] [expr {2 * $row_height}]]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# The outline stays within the specification's die area goal. Where rounding up to the next site would
# pass it, the length is rounded down, and utilization ends a fraction of a point above the target.
set die_height [expr {$core_height + 2 * $core_margin}]
set longest [expr {floor(($die_area_limit / $die_height - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
if {$core_width > $longest} {
  puts [format "floorplan: core length %.3f um capped at %.3f um by the die area goal of %.0f um2" \
    $core_width $longest $die_area_limit]
  set core_width $longest
}
puts [format "floorplan: cells %.1f um2, macros with halos %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Both macro types have every signal pin on one long edge, the west edge in R0, reachable only by M4 from
# the side. Every macro therefore stands upright.
proc place_block {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# The router enters a macro pin only along an M4 track through its centre. The sketch macros at the
# core's south edge had every pin midway between two M4 tracks (DRT-0418), so each wire jogged
# through M5 at the pin edge, and at the 0.144 um pin pitch those jogs left about 1,700 spacing
# violations. Every macro origin is therefore moved up and east until the centre of its first
# signal pin lies on an M4 track and on an M5 track.
proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [[lindex [$mterm getMPins] 0] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "floorplan: [$master getName] has no signal pin"
}

proc onto_track {value centre layer axis} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  set position [expr {round($value * $dbu) + $centre}]
  set steps [expr {int(ceil(double($position - $origin) / $step))}]
  expr {($origin + $steps * $step - $centre) / double($dbu)}
}

proc place_on_tracks {inst x y} {
  lassign [pin_centre [$inst getMaster]] centre_x centre_y
  place_block $inst [onto_track $x $centre_x M5 X] [onto_track $y $centre_y M4 Y] R0
}

# A macro's pins need the M5 tracks just outside its pin edge for their vias up, so every pin edge
# stands midway between two pairs of M5 straps. An edge under a strap pair left the router no path
# out (DRT-0255).
set strap_start [expr {$core_margin + $strap_offset}]
proc between_straps {x} {
  global strap_start strap_pitch
  set gap_middle [expr {$strap_start + $strap_pitch / 2}]
  set steps [expr {ceil(($x - $gap_middle) / $strap_pitch)}]
  expr {$gap_middle + $steps * $strap_pitch}
}

# Sketch rows on the south edge east of the hash, pins west, each with a channel of its own in front
# of its pins, four strap pitches apart.
set x [between_straps [expr {$core_margin + $west_column}]]
foreach inst $sketch_rows {
  place_on_tracks $inst $x $core_margin
  set x [expr {$x + 4 * $strap_pitch}]
}

# Ring at the east end with its pins facing west to the window engine. The column east of it holds the
# configuration, time and test logic beside their pins.
set ring_x [between_straps [expr {$core_margin + $core_width - $east_column - $ring_width - $strap_pitch}]]
set ring_y [expr {$core_margin + $macro_halo}]
place_on_tracks $ring $ring_x $ring_y

# ROWS, TAPS AND HALOS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 strap pairs at half the strap pitch, since a clock buffer 2.7 um along the rails from its strap
# dropped more than the partition's share. The second set runs through the macro pin edges, so every
# macro grid carries M5 straps of its own: the core straps then give way over the macro and its halo,
# and the pin edges keep their gaps.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A sketch row draws about 12 mA through its M4 bars. Four wide pairs 1.6 um apart, centred on the
# macro, leave the outer pair 2.3 um inside the pin edge.
set sketch_width [expr {[[[lindex $sketch_rows 0] getMaster] getWidth] / double($dbu)}]
define_pdn_grid -name sketch -macro -cells fakeregfile_128x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sketch -layer M5 -width 0.216 -spacing 0.072 -pitch 1.6 \
  -offset [expr {$sketch_width / 2 - 0.144 - 1.6}]
add_pdn_connect -grid sketch -layers {M4 M5}
add_pdn_connect -grid sketch -layers {M5 M6}

# The ring keeps pairs a strap pitch apart, the first 2.6 um inside its pin edge.
define_pdn_grid -name ring -macro -cells fakeram_256x128 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.6
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}

# The rails end 1.0 to 1.4 um past the last strap pair beside each macro's halo. A clock buffer on such
# a stub drew its current through that pair's single via stack, and VSS dropped 0.58% there (run
# mbd_part_clock_groups). A pair just outside each halo edge feeds the stub from its end.
foreach inst [concat $sketch_rows [list $ring]] {
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu) - $macro_halo - 0.5}]
  set east [expr {[$box xMax] / double($dbu) + $macro_halo + 0.188}]
  foreach x [list $west $east] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$x + 0.06 - $core_margin}] -number_of_straps 1
  }
}
pdngen

# PINS
# The descriptor enters at the west end. The east end carries time at the north, then configuration,
# clocks and scan, and records at the south.
set die_height [expr {$core_height + 2 * $core_margin}]
proc east_band {low high} {
  global die_height
  format "right:%.3f-%.3f" [expr {$low * $die_height}] [expr {$high * $die_height}]
}
set_io_pin_constraint -region left:* -pin_names [get_ports {desc_tdata[*] desc_tvalid desc_tready}]
set_io_pin_constraint -region [east_band 0.70 1.00] -pin_names [get_ports {tod[*]}]
set_io_pin_constraint -region [east_band 0.38 0.70] -pin_names [get_ports {cfg_*}]
set_io_pin_constraint -region [east_band 0.28 0.38] -pin_names \
  [get_ports {clk rst_n scan_clk_a scan_clk_b test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [east_band 0.00 0.28] -pin_names [get_ports {rec_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks

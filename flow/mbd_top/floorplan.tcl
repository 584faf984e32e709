set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# OUTLINE
# Eight strips stacked north to south with plain channels, the descriptor band on the west, the spine
# on the east and the band for the north pins above strip 0. The outline follows the partition's size.
set strips [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}}]]
if {[llength $strips] != $partition_count} {
  error "floorplan: expected $partition_count instances of $partition, found [llength $strips]"
}
set master [[lindex $strips 0] getMaster]
set strip_width [expr {[$master getWidth] / double($dbu)}]
set strip_height [expr {[$master getHeight] / double($dbu)}]
set stack_height [expr {$partition_count * $strip_height + ($partition_count - 1) * $strip_channel}]
set core_width [snap [expr {$west_band + $strip_width + $spine_width}] $site_width]
set core_height [snap [expr {$stack_height + $north_band}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: strip %.3f x %.3f um, stack %.3f um, die %.3f x %.3f um" \
  $strip_width $strip_height $stack_height $die_width $die_height]

# STRIPS
# Partition 0 is the northern strip. Every copy stands in R0: the partition has pins on M4 and on M6,
# whose tracks start 12 and 16 nm from the origin, so no mirrored copy can have both on track
# (MPL-0005). place_macro puts each copy on track.
set strip_x [expr {$core_margin + $west_band}]
set y [expr {$core_margin + $stack_height - $strip_height}]
foreach inst $strips {
  place_macro -macro_name [$inst getName] -location [list $strip_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y - $strip_height - $strip_channel}]
}

# ROWS, TAPS AND HALOS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $strip_halo -halo_width_y $strip_halo

# NORTH ROW
# The first row above the northern strip's halo starts 24 nm above it, and its VSS rail gets no via
# stack from the core grid's M5 straps, which begin at the next VSS rail. Cells there drew their current
# along 167 um of M1 and M2 (1.8% of drop at SS on run mbd_top_port_buffers), so the row ends east of
# the strip's halo, and its taps there go with it.
set north_box [[lindex $strips 0] getBBox]
set halo_top [expr {round([$north_box yMax] + $strip_halo * $dbu)}]
set row_end [expr {round([$north_box xMax] + ($strip_halo + 2.0) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $halo_top || [$box yMin] >= $halo_top + round($row_height * $dbu)} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set start [expr {[$box xMin] + int(ceil(($row_end - [$box xMin]) / double($site_dbu))) * $site_dbu}]
  set sites [expr {([$box xMax] - $start) / $site_dbu}]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$y == [$box yMin] && $x < $start && [[$inst getMaster] getType] ne "BLOCK"} {
      odb::dbInst_destroy $inst
    }
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $site_dbu
  puts [format "north row: %s now starts at x %.3f" $name [expr {$start / double($dbu)}]]
}

# POWER GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the top's own rows, and M7 straps at 5.4 um leave the
# spine's M7 tracks to its north-south wires. Over the strips no top signal runs, so each strip's own grid
# puts M7 straps at 2.16 um onto the partition's M6 supply pins. The M8 and M9 mesh is set by the bumps:
# its pitch divides the bump pitch, and each net's straps stand a quarter pitch either side of every bump
# centre, so every pad covers three straps of its own net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set bumps [bump_sites $die_width $die_height]
lassign [lindex $bumps 0] bump_x0 bump_y0
# pdngen centres the ground strap of each pair on the offset.
set mesh_x_offset [expr {fmod($bump_x0 - $core_margin + $mesh_pitch / 4, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 - $core_margin + $mesh_pitch / 4, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default V6 arrays break the via spacing rule, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
# Over the strips each VDD strap stands 0.072 um west of its VSS strap, and one pair straddles the
# strip's middle, where the sign-off solver sinks each partition's current on every supply pin stripe.
# Their V6 arrays use the kit's 0.078 um cut pitch, 28 cuts on each pin stripe crossing.
set pair_spacing 0.072
set pair_offset [expr {fmod(($strip_width - 0.544 - $pair_spacing) / 2, 2.16)}]
define_pdn_grid -name strips -macro -cells $partition -halo [list $strip_halo $strip_halo $strip_halo $strip_halo]
add_pdn_stripe -grid strips -layer M7 -width 0.544 -spacing $pair_spacing -pitch 2.16 -offset $pair_offset -starts_with POWER
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strips -layers {M7 M8}
pdngen

puts [format "bumps: %d from %.3f %.3f at %.1f um pitch" [llength $bumps] $bump_x0 $bump_y0 $bump_pitch]

# PINS
# Each descriptor pin stands on the west edge level with the partition pin that it feeds, on the same
# layer, so every descriptor wire is straight. Each strip's scan chains leave the east edge level with
# the strip. Clocks, reset, test and the top's chains sit at the middle of the east edge, telemetry on
# the north edge above the spine, and APB and time west of it above the east end of strip 0.
proc pin_beside {port iterm edge_x} {
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer_name [[$shape getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000}]
  set height [expr {([$box yMax] - [$box yMin]) / 1000.0}]
  place_pin -pin_name $port -layer $layer_name -location [list $edge_x $y] -pin_size [list 0.084 $height]
}
foreach inst $strips {
  regexp {([0-9]+)$} [$inst getName] -> k
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match "desc${k}_*" [$bterm getName]]} {
        pin_beside [$bterm getName] $iterm 0.042
      }
    }
  }
  set scan_ports {}
  for {set bit [expr {$partition_chains * $k}]} {$bit < $partition_chains * ($k + 1)} {incr bit} {
    lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set box [$inst getBBox]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -pin_names [get_ports $scan_ports]
}
set middle [expr {$die_height / 2}]
set top_scan_ports {}
for {set bit $first_chain} {$bit < $first_chain + $chains_per_group} {incr bit} {
  lappend top_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$middle - 8}] [expr {$middle + 8}]] \
  -pin_names [get_ports [concat clk rst_n scan_clk_p* test_mode scan_en $top_scan_ports]]
# Telemetry sits above the spine, beside the merge's output buffer: tlm_tready has 431 ps inside to
# the head pointer and the valid flags, and the head pointer the same to every tlm_tdata pin. Placed
# 75 um west of the spine among the APB pins, the output missed by 1.0 ps at sign-off (run
# mbd_top_telemetry_buffer).
set spine_edge [expr {$die_width - $core_margin - $spine_width}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_edge $die_width] -pin_names [get_ports {tlm_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$die_width - 140}] $spine_edge] \
  -pin_names [get_ports {pclk presetn apb_* tod[*]}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:* -exclude left:* -min_distance 2 -min_distance_in_tracks

# CLOCK MUXES
# The six clock muxes of the test control stand in a column beside the clock ports, so that every tree
# starts at the middle of the east edge. They are fixed before placement, since the tree builder would
# otherwise leave the scan clocks, which the functional mode holds low, as long unbuffered wires.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set mux_x [expr {[[$clock_pin getBBox] xMin] - int(6.0 * $dbu)}]
set mux_y [[$clock_pin getBBox] yMin]
set muxes [lmap inst [$block getInsts] {expr {[string match *clock_mux*u_and_or [$inst getName]] ? $inst : [continue]}}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set start [lsearch -integer -index 0 -bisect $rows $mux_y]
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
foreach inst $muxes offset {-3 -2 -1 0 1 2} {
  set row [lindex $rows [expr {$start + $offset}] 1]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  set x [expr {$row_x + (($mux_x - $row_x) / $site) * $site}]
  $inst setLocation $x $row_y
  while {[llength [lmap other [$block getInsts] {expr {$other ne $inst && [$other isPlaced] &&
      [boxes_overlap [$other getBBox] [$inst getBBox]] ? $other : [continue]}}]]} {
    set x [expr {$x - 10 * $site}]
    $inst setLocation $x $row_y
  }
  $inst setPlacementStatus FIRM
}

# SPINE REGIONS
# A register between two points of the spine costs the same wire wherever it sits between them, so the
# placer leaves the spine registers of the time delivery and the record merge where their neighbours
# pull them. Each kind is held in a region of the spine's east half: each skid buffer beside its strip's
# record pins, each pair copy of the time's third stage and of the core reset between the time and
# reset pins of its two strips, and the southern second-stage copy with the spine buffers of u_part4 to
# u_part7 at the middle, between the skid buffers of u_part3 and u_part4. Cells outside the groups
# cannot be legalized into a region, so the west half stays free for them (regions across the whole
# spine failed with DPL-0036).
# A region also takes the logic that feeds only its registers. Held apart, the load multiplexers of
# u_merge.g_slice[7] sat beside the skid buffer of u_part7, 290 um south of their registers, so the
# 66-bit load select ran down the spine and the data back up in one cycle (run mbd_top_telemetry_buffer).
proc pin_span {inst pattern} {
  global dbu
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  list [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}]
}

proc hold_in_region {name x0 y0 x1 y1 prefixes {ports {}}} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  # The global placer honours a group's region only: a region's own instance list is ignored.
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: region $name holds no instance of $prefixes"
  }
  set cone [add_fanin_cones $group $ports]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "region %s: %d instances and %d of their fan-in, %.1f um2 in x %.3f to %.3f, y %.3f to %.3f (%.0f%%)" \
    $name $count $cone $area $x0 $x1 $y0 $y1 [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# FAN-IN CONES
# A combinational cell joins a group once every load of its outputs is in the group, or is one of the
# region's own ports, so shared logic stays free. Each new member's drivers are tried again, since
# their last outside load may just have joined.
proc add_fanin_cones {group ports} {
  global block
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set queue [$group getInsts]
  foreach port [get_ports -quiet $ports] {
    set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend queue [list port $driver]
    }
  }
  set added 0
  while {[llength $queue]} {
    set item [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set drivers {}
    if {[lindex $item 0] eq "port"} {
      lappend drivers [lindex $item 1]
    } else {
      foreach iterm [$item getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
          lappend drivers [[$iterm getNet] getFirstOutput]
        }
      }
    }
    foreach driver $drivers {
      set candidate [$driver getInst]
      if {[dict exists $members $candidate] || ![is_free_logic $candidate]} continue
      if {![loads_within $candidate $members $ports]} continue
      $group addInst $candidate
      dict set members $candidate 1
      lappend queue $candidate
      incr added
    }
  }
  return $added
}

proc is_free_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && [$inst getGroup] eq "NULL" &&
    [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}
}

proc loads_within {inst members ports} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      if {[lsearch -exact [lmap p [get_ports -quiet $ports] {get_full_name $p}] [$port getName]] < 0} {
        return 0
      }
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

set skid_margin 8.0
set region_gap 1.0
set region_x0 [snap [expr {$core_margin + $core_width - $spine_width / 2}] $site_width]
set region_x1 [expr {$core_margin + $core_width}]
foreach inst $strips {
  regexp {([0-9]+)$} [$inst getName] -> k
  lassign [pin_span $inst rec_*] low high
  set skid_low($k) [expr {$low - $skid_margin}]
  set skid_high($k) [expr {$high + $skid_margin}]
  set tod_span($k) [pin_span $inst tod*]
  hold_in_region skid$k $region_x0 $skid_low($k) $region_x1 $skid_high($k) [list "u_merge.g_skid\[$k\]."]
}
for {set pair 0} {$pair < $partition_count / 2} {incr pair} {
  set north [expr {2 * $pair}]
  set south [expr {2 * $pair + 1}]
  hold_in_region tod_pair$pair $region_x0 [expr {[lindex $tod_span($south) 1] + $region_gap}] \
    $region_x1 [expr {$skid_low($north) - $region_gap}] [list "u_tod.g_pair\[$pair\]." "g_reset_pair\[$pair\]."]
}
set middle_north [expr {$partition_count / 2 - 1}]
set middle_south [expr {$partition_count / 2}]
set spine_buffers [list "u_tod.g_half\[1\]."]
for {set k $middle_south} {$k < $partition_count} {incr k} {
  lappend spine_buffers "u_merge.g_slice\[$k\]."
}
hold_in_region spine_middle $region_x0 [expr {$skid_high($middle_south) + $region_gap}] \
  $region_x1 [expr {$skid_low($middle_north) - $region_gap}] $spine_buffers

# MERGE OUTPUT
# The merge's arbiter and its output entries are held in two regions: the arbiter between the skid
# buffers of u_part1 and u_part2, where the valid flags of all eight streams meet, and the packing
# register with the entries between the skid buffer of u_part1 and the northern time pair, 130 um
# below the telemetry pins. The 8:1 multiplexer loads only the packing register and the entries, so it
# joins their region. Left free, the multiplexer stood beside the slices of u_part4 to u_part7 and the
# entries under the telemetry pins, so the cycle from the grant carried 400 um of wire and missed by
# 80.6 ps after routing (run mbd_top_pin_trees). Both groups in the arbiter's region left 190 um from
# the entries to tlm_tdata (-15.4 ps at global route), and with the packing register kept with the
# arbiter the multiplexer went back to the slices (run mbd_top_merge_region).
set merge_north 1
set merge_south 2
hold_in_region merge_output $region_x0 [expr {$skid_high($merge_north) + $region_gap}] \
  $region_x1 [lindex $tod_span($merge_north) 1] \
  [list "u_merge.low_data\[" "u_merge.low_valid\$" "u_merge.entry_data\[" "u_merge.entry_last\["]
hold_in_region merge_arbiter $region_x0 [expr {$skid_high($merge_south) + $region_gap}] \
  $region_x1 [expr {$skid_low($merge_north) - $region_gap}] \
  [list "u_merge.grant\[" "u_merge.locked\$" "u_merge.first\$"]

# TELEMETRY
# The head pointer and the multiplexers that it selects onto tlm_tdata stand under the telemetry pins,
# in the spine's east half like the other regions. Left free, they followed the output entries 100 um
# down the spine towards the packing logic, and the head pointer to tlm_tdata missed by 21 ps at
# global route. A region across the whole spine width left the capture hold repair at the tree 115 ps
# short at the reset synchronizers (RSZ-0064). Both are trials of run mbd_top_spine_plan.
# The valid flags that tlm_tready loads stand there as well. Left free, spare_valid followed the entries
# 140 um south and tlm_tready reached it with 1.0 ps to spare at global route (run
# mbd_top_merge_region).
set telemetry_y1 [expr {$core_margin + $core_height - 2.16}]
hold_in_region telemetry $region_x0 [expr {$telemetry_y1 - 8.64}] $region_x1 $telemetry_y1 \
  [list "u_merge.head\$" "u_merge.spare_valid\$" "tlm_tvalid\$"] {tlm_tdata[*] tlm_tlast}

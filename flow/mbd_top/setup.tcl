set top_module mbd_top
set partition mbd_part
set partition_count 8
set hardened {mbd_part}
set hardened_parameters {TABLE_ENTRIES}
set partition_views build/mbd_part/abstract
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
  set partition_views $::env(FLOW_PARTITION_VIEWS)
}

# scan
set scan_enable_port scan_en
set functional_test_ports {scan_en 0 test_mode 0}
set group_clock_ports {scan_clk_p0}
set partition_chains 13
set chains_per_group 5
set first_chain [expr {$partition_count * $partition_chains}]
set group_tolerance 0.05
source flow/mbd_top/scan.tcl

# floorplan
set core_margin 1.08
set west_band 5.4
set north_band 10.8
set spine_width 25.92
set strip_channel 2.16
set strip_halo 1.08
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_step 4.0
set mesh_width 1.6
set mesh_pitch [expr {$bump_pitch / 9}]   ;# a VDD and VSS pair, 1.18 um apart

# IR drop (estimate)
# A partition's power at SS in mW: its placement at 8 table entries with vectorless activity (inputs at
# 0.1 a cycle and descriptors at 0.5 in func, 0.5 everywhere in shift with every clock gate open) and
# the macro powers of the specification (11 mW at full rate, 1 mW in shift) in place of the macro views'
# own. The func figure is the architecture's first estimate as well.
set partition_power_mw {func 35.3 shift 22.1}
set ir_power_scale {func 1.25 shift 1.0}

# placement and routing
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# BUMPS
# VDD and VSS alternate at the bump pitch in both directions, centred on the outline, VDD at the
# south-west corner.
proc bump_sites {die_width die_height} {
  global bump_pitch bump_pad
  set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
  set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
  set sites {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend sites [list [expr {$x0 + $i * $bump_pitch}] [expr {$y0 + $j * $bump_pitch}] \
        [expr {($i + $j) % 2 ? "VSS" : "VDD"}]]
    }
  }
  return $sites
}

# PARTITION VIEWS
# Every stage reads the kit through read_kit. At the top it also reads the partition's abstract, with
# the Liberty view of each corner written in a session of its own.
if {[info procs read_kit] ne "" && [info procs read_kit_cells] eq ""} {
  rename read_kit read_kit_cells
  proc read_kit {} {
    global partition partition_views
    read_kit_cells
    read_lef $partition_views/$partition.lef
    foreach corner {slow fast} {
      read_liberty -corner $corner $partition_views/${partition}_$corner.lib
    }
  }
}

# spine repeaters
# At most 110 um of M3 from a BUFx6f keeps the far end within 256 ps of slew at SS, 80% of the 320 ps
# limit, with the extraction's coupling at the far end.
set spine_repeater BUFx6f_ASAP7_75t_R
set spine_repeater_pitch 100.0

# global route
# Every port gets a buffer ahead of its logic or partition pin, except the clock ports, which enter
# through their trees' root buffers, and the test mode ports, which are constants. scan_clk_p0 also
# feeds the four phase muxes as the capture clock, and gets a buffer ahead of them.
set bare_ports {clk pclk scan_clk_p1 scan_clk_p2 scan_clk_p3 test_mode scan_en}
# The tod pair copies' spine nets read up to 0.50 ns of slew at SS after routing (run
# mbd_top_port_buffers), against 0.32: slew is repaired again after setup repair, with a wider margin.
set late_slew_margin 30
# Global route repairs to 40 ps of setup slack. On run release_1_0 it left +10.8 ps there, and the
# routed top missed by 33.9 ps on the merge's path from u_merge.g_slice[7].valid into spare_valid,
# whose INVx2 and AND2x2 drove 25 fF of spine wire at 150 to 160 ps of slew: routing took 45 ps of what
# global route had estimated. The path and its way back to the slice's data (+3.3 ps) close no loop
# that useful skew could move.
set setup_margin 40

# eco
# The partition's local repairs read -72.6 ps to -0.6 ps of func setup at SS on run mbd_top_pin_trees
# after their reroute, but the 640 rerouted nets met held wires at 63 corner spacing markers (run
# eco_local), so the top repairs setup by swaps of Vt alone, which change no wire, as the partition does,
# and hold by swaps first, with a buffer only where swaps leave a miss (flow/mbd_top/eco.tcl). A full
# reroute had stopped with 1,885 nets of pins not visited (run mbd_top_spine_regions).
set eco_repair 1
set eco_vt_only 1
set eco_hold_margin 5
# Hold at SS from input ports. On run eco_keep_swaps the shift session's balance of the top's registers
# delayed the APB tree by 29 ps at SS (wire8872 from SLVT to RVT), after the capture session had been
# timed, and no later session times hold at SS. The top alone kept +16.7 ps of capture hold at SS at
# u_apb.scratch[27] from apb_pwdata[27], and flat timing, whose input ports count from a reference clock
# pin inside a partition that it reads 19.6 ps earlier (657.9 ps against 677.5), missed by 3.0 ps. So
# every mode is timed at SS after the slow sessions (flow/lib/eco_budget.tcl), and an endpoint whose
# worst hold path there starts at an input port gets a buffer below 17 ps. On the same routed input the
# ECO's estimate at SS read 9.4, 12.2, 13.1 and 15.6 ps at u_apb.scratch[27], [25], [8] and [16], where
# flat timing had read -3.0, -0.3, 0.5 and 3.0 ps, 12.4 to 12.6 ps less, so 17 ps leaves about 4.5 ps
# flat. A margin of 25 ps took 20 buffers into the APB registers' rows, whose reroute did not converge
# (run eco_slow_hold).
set eco_slow_hold_margin 17
# A held clock net at a DRC marker is routed again with the signal nets there from the second round on
# (flow/lib/eco_drc.tcl).
set eco_drc_held_clocks 1
# New cells go where no other net has M1 or M2 wire over them, where the reach has such a place, so that
# no neighbour loses its wires (flow/lib/eco_route.tcl releases those). On run eco_slow_hold the nets at
# the markers that stayed were such neighbours, among them net6273, an APB net of 98 pins.
set eco_clear_sites 1

run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
mbd_part_first_place,mbd_part,place,-262,-297320,-11.8,,,8875,ripple carries from the default adder map
mbd_part_prefix_adders,mbd_part,place,-145,-61138,-11.8,,,9033,prefix carry map; ABC returned ripple chains
mbd_part_pin_access,mbd_part,floorplan,,,,,,,DRT-0073 on both rotated macro types
mbd_part_abc_delay,mbd_part,place,-146,-296,-11.8,,,9390,delay-driven ABC script; three port paths through rst_n fail
mbd_part_reset_outputs_trial,mbd_part,place,-5.6,-79,-11.8,,,9340,private RTL copy with the three outputs straight from registers; TABLE_ENTRIES 8
mbd_part_entries4_place,mbd_part,place,-102,-282,-11.8,,,8120,TABLE_ENTRIES 4; only the three rst_n port paths fail
mbd_part_first_cts,mbd_part,cts,-81,-1527,9.6,,,10375,9544 hold buffers; TABLE_ENTRIES 8; chains in plain snake order
mbd_part_cts_branch_order,mbd_part,cts,-66,-177,9.9,,,8502,2363 hold buffers; TABLE_ENTRIES 4; chains kept together per clock gate
mbd_part_first_global_route,mbd_part,global_route,-85,-19760,-21.3,0,,,global route of the branch-ordered clock tree database before repair; no overflow
mbd_top_partition_views,mbd_top,place,-2338,-2989157,-2431,1.119,,133674,partition views at 8 entries with the clock tree paths of an unbuffered clock net
mbd_top_floorplan,mbd_top,place,-66.6,-279.7,-18.2,1.119,,133674,partition at 8 entries; only descK_tready through the partition's rst_n gating fails; ideal clocks
mbd_top_floorplan_entries4,mbd_top,place,1.27,0,-18.2,1.085,,115476,partition at 4 entries; scan enable buffered; setup met with ideal clocks; early sign-off fails on missing port entries
mbd_top_ir,mbd_top,place,,,,,,115476,static IR at the bumps: func 3.82% VDD 4.48% VSS; shift 1.91% and 2.25%; top share 1.9%
mbd_part_route,mbd_part,global_route,-27,-187,4.8,0,,,flow's route stage: repair on global-route parasitics; detailed route stops at DRT-0073 (rotated macros); TABLE_ENTRIES 4
mbd_part_reset_bound_place,mbd_part,place,6.5,0,-11.8,,,8229,rst_n paths to the three handshake outputs bounded at 1.5 ns; TABLE_ENTRIES 4; every check of check_floorplan passes
mbd_part_cts_moved_muxes,mbd_part,cts,-68,-201,10.0,,,8613,2386 hold buffers; the tree builder moved the group clock muxes; capture hold -95 ps on 278 endpoints; TABLE_ENTRIES 4
mbd_part_cts_fixed_muxes,mbd_part,cts,-34,-82,10.0,,,8588,1782 hold buffers; group clock muxes fixed by their pins; shift and capture hold clean; TABLE_ENTRIES 4
mbd_part_upright_place,mbd_part,place,2.9,0,-13.7,,,8253,all macros upright; 159.408 x 88.56 um; 53.0% by the floorplan check; pin access without DRT-0073
mbd_part_upright_cts,mbd_part,cts,-1.4,-6.8,-59.7,,,8646,hold left on input ports into registers clocked after the mean arrival
mbd_part_upright_global_route,mbd_part,global_route,-20.7,-129,-94.2,0,,8734,clock gate enables of the threshold registers; rst_n hold into rec_tdata left by repair_timing
mbd_top_clock_tree,mbd_top,cts,-172.8,-4021,5.4,,,,spine tree and delay-cell balancing; partition views from placement; shift skew p0 65.7 ps SS before the partitions' own
mbd_top_clock_tree_part_cts_views,mbd_top,cts,-199.5,-17982,7.6,,,,same placement on views written from the partition's clock tree; shift skew p0 28.6 ps SS; merge skid hold -86.5 ps before repair
mbd_top_route,mbd_top,route,-171.8,-11480,-96.0,0,0,115417,extracted; merge grant to tlm_tdata and descriptor input hold fail; ECO stage skipped after RSZ-0074 and DPL-0036
mbd_top_routed_ir,mbd_top,final,,,,,,115417,static IR at the bumps on the routed top: func 2.52% VDD 2.43% VSS; shift 1.26% and 1.22%; top share 1.9%
mbd_part_route,mbd_part,route,-22.0,-380,-0.5,0,1734,8711,upright macros between strap pairs; 24 detailed-route iterations; violations at the sketch macros' pin edges on M5 and M4
mbd_top_route_rebuilt,mbd_top,final,-250.8,-29811,-11.1,0,0,,rebuilt from cts on the partition's clock-tree views; timed on the routed partition's views; dead scan ties removed and clashing nets renamed
mbd_top_spine_regions_first,mbd_top,global_route,-106.6,-5622,9.2,0,,115591,spine registers held in regions; N6 paths met; synchronized reset to u_part7 rst_n and tlm_tready into tlm_tdata fail; routed partition views
mbd_top_reset_advance,mbd_top,global_route,-53.1,-3730,9.0,0,,115599,last reset synchronizer stage clocked two levels up its leaf tree; rst_n -22.6 ps but shift p0 skew 111 ps at SS; dropped
mbd_top_spine_regions,mbd_top,final,-49.9,-3107,-3.2,0,0,115523,partitions clocked 20 ps after the top at FF; arbiter grant to tlm_tdata -49.9 ps; tlm_tready -58.3 ps and rst_n -17 ps in sign-off; 100 slew pins at SS; ECO repairs stopped in detailed routing and were left out
mbd_part_tracks_global_route,mbd_part,global_route,-17.1,-589,-2.9,0,,8761,macro pins on the tracks; M5 pairs every 2.7 um; scan clocks through the balance buffers; hold repaired in capture and shift; full reroute after repair
mbd_part_tracks,mbd_part,final,-22.7,-234,-29.4,0,0,8759,detailed route clean after 7 iterations in 41 min on 8 threads; extracted; ECO repairs stopped (RSZ-0074 on a global route) and were left out; hold misses on input ports at FF
mbd_top_tracks,mbd_top,final,-137.4,-4887,-0.2,0,0,,rebuilt on the views of run mbd_part_tracks; sign-off setup -137.4 ps on the synchronized reset to u_part7 (review N10); IR 2.75% with each partition at its run's 48.31 mW; 1236 ports without a buffer
mbd_top_port_buffers,mbd_top,final,-112.3,-1950,-5.2,0,0,,as mbd_top_tracks with a buffer at each of 1308 ports from global routing; detailed route clean in 38 min on 4 threads
mbd_part_eco_reroute,mbd_part,eco,-44.6,-1690,-20.8,0,0,8788,repairs on extracted parasitics in every mode then every net routed again along its guides; 7 iterations in 46 min on 7 threads; a cloned buffer legalized 42 um from its driver; not kept
mbd_top_reset_pairs,mbd_top,final,-75.6,,-6.6,0,0,,core reset copy for each pair of strips (review N10); sign-off figures; tlm_tready to tlm_tdata misses setup; IR 2.75% as the solver sinks each partition's current at its pin stripes' centres
mbd_top_telemetry_buffer,mbd_top,final,-58.2,,-5.7,0,0,,telemetry output multiplexer; no tlm_tready miss; sign-off figures; spine buffer load selects of u_merge.g_slice[7] miss setup; 23 slew pins; ECO repairs stopped in OpenSTA's path expansion
mbd_top_wire_limit,mbd_top,final,-85.3,,-153.5,0,0,,100 um wire limit on the late slew repair (931 buffers) and capture setup repair; 2 slew pins but worse setup and capture removal; not kept
mbd_part_thirteen_chains,mbd_part,cts,-5.1,-24.6,-5.5,,,8717,13 chains of 570 and 571 (6 in group A, 7 in group B); group B captures on scan_clk_a through u_scan_clock_mux_b; capture hold -5.5 ps from rst_n
mbd_top_thirteen_chains,mbd_top,global_place,,,,,,,five top chains of 584 and 585 on the views of run mbd_part_thirteen_chains; 109 chains of 570 to 585 (2.6%)
mbd_top_strip_pairs,mbd_top,final,,,,,,,strip grid in VDD and VSS pairs with one pair over each strip's middle and 28-cut V6 arrays laid into the routed mbd_top_telemetry_buffer; sign-off IR 2.33% and 2.25% (from 2.75% and 2.72%); grid and routing checks pass
mbd_part_group_muxes,mbd_part,route,-14.5,-427.6,-9.4,0,,,group muxes on the strip's middle with drivers; LVT tree; group medians matched (routed 1.8 ps apart at SS against 65 ps); flow's own figures; not signed off
mbd_top_spine_plan,mbd_top,global_route,-17.2,-64.6,6.6,,,115691,spine logic with its registers in regions; telemetry pins and head pointer above the spine; spine repeaters every 100 um; shift hold at global route; capture reset paths worse; flow estimate only
mbd_part_clock_groups,mbd_part,final,6.8,0,-2.9,0,0,8619,13 chains; balanced group trees (routed medians 10.0 ps apart at SS); second repair round at global route; sign-off: setup met in every mode, capture FF hold -2.9 ps on 1 endpoint, VSS IR 0.58%, die area 14122 um2
mbd_top_pin_trees,mbd_top,global_route,-16.0,-123,7.3,,,115630,top trees balanced to the views' per-pin insertion from the clk port and each phase mux; reset bypass gates at the rst_n pin; capture port path +66.0 ps and removal +72.7 ps at global route; on the views of mbd_part_tracks; flow estimate only
mbd_top_spine_routed,mbd_top,final,-95.2,,-55.2,0,,,13 and 5 chains on the views of mbd_part_clock_groups; spine plan and strip pairs; sign-off: setup -95.2 ps (merge grant), func and shift hold met, capture reset path -199.4 ps, removal -70.6 ps, capture hold -55.2 ps; 6 slew pins
mbd_top_pin_trees_routed,mbd_top,route,-80.6,-2082,-5.0,0,0,115708,top clock trees of mbd_top_pin_trees with the spine plan on the views of mbd_part_clock_groups; routed clean in 26 min; flow's func estimate only; not signed off
mbd_top_merge_region,mbd_top,route,-20.9,-207,-2.8,,0,115940,merge arbiter and output entries in regions of their own (trial 3); grant to entries +24.4 ps routed against -80.6; skid pop from spare_valid under the pins -20.9 ps; flow estimate only; not signed off
eco_local,mbd_part,eco,12.9,0,0.0,,7,,local ECO on the routed database of mbd_part_clock_groups; capture FF hold -2.9 to 0.0 ps; sign-off routing 7 corner spacing markers against held wires; DRC rounds did not converge; not kept
eco_local,mbd_top,eco,-0.6,,-13.1,,,,local ECO on the routed database of mbd_top_pin_trees; func SS setup -72.6 to -0.6 ps by sizing; 63 corner spacing markers after the reroute; not kept
release_1_0,mbd_part,final,-36.3,-249.6,-11.0,,0,6111,clean-checkout make signoff of 8c99db9; synthesis keeps register names; strap pairs outside the macro halos (IR 0.20%/0.22%); die 14117 um2; setup on the sketch estimate; one gated clock leaf at 61.0 ps slew; sign-off figures
release_1_0,mbd_top,final,-33.9,-88.4,-38.5,,0,2702,clean-checkout make signoff of 8c99db9; merge arbiter and entries in regions; capture output setup and removal met; skid pops into spare_valid miss setup; capture hold from the request registers; sign-off figures
eco_vt_only,mbd_part,eco,10.0,0,-2.2,,,,Vt-only ECO on the routed database of release_1_0; 139 swaps; no net routed again; flow figures
eco_vt_only,mbd_top,eco,5.1,0,-31.1,,,,Vt-only ECO on the routed database of release_1_0; 74 swaps; no net routed again; capture FF hold left; flow figures
closure_vt_eco,mbd_part,final,4.8,0,3.4,,0,6111,clean-checkout make signoff of a840cd3; Vt-only ECO; leaf buffers with their dummy loads; clock slew 40.2 ps; sign-off figures; SIGNOFF PASS with the stale pending rows removed
closure_vt_eco,mbd_top,final,0.9,0,-35.8,,0,2712,clean-checkout make signoff of a840cd3; Vt-only ECO with routed clock balance; flat shift skew within 96.7 ps; capture removal from rst_n and capture hold from the request registers open; sign-off figures
closure_capture_trees,mbd_top,final,5.2,0,1.2,,,,closure_vt_eco's tree database taken from global route on 8 threads with commit a564ce1; capture removal +62.8 ps; flat timing met in every mode at SS and FF; sign-off timing figures
closure_capture,mbd_part,final,4.8,0,3.4,,0,6111,make signoff in a clone (partition steps at 587b62e with the same inputs as a564ce1); partition the same as closure_vt_eco's; make run FAIL on mutants (mutant 16's proof undecided); SIGNOFF PASS on the same databases
closure_capture,mbd_top,final,5.2,0,1.2,,0,2714,make signoff of a564ce1; capture removal +62.8 ps; flat timing met in every mode at SS and FF; SIGNOFF OPEN on the ir and drc tool rows on the same databases
closure_clean,mbd_part,final,4.8,0,3.4,,0,6111,make signoff from a clean clone of 705899b brought to 3b29f0e before sign-off; layouts byte for byte closure_capture's; FAIL on mutants (mutant 16's proof stopped at its 20 s CPU limit on four jobs); utilization 53.0% on the frozen netlist
closure_clean,mbd_top,final,5.2,0,1.2,,0,2714,make signoff from a clean clone; layouts byte for byte closure_capture's; FAIL on levels (the partition's FAIL) with ir and drc open (tool rows)
mbd_part_port_reach,mbd_part,final,4.7,0,3.3,,0,,trial from closure_capture's cts database: output port buffers within 10 um of their pins; view 0.5 ps off the routed netlist (10.7 before); clocks fail at TT (60.8 ps against 60); not kept
closure_port_buffers,mbd_part,final,4.8,0,3.1,,0,6111,trial: output port buffers within 10 um of their pins and an ECO reroute of clock nets over 50 ps at TT; view 0.5 ps off the routed netlist (10.7 before); clock pin slew 37.0 ps; SIGNOFF PASS; not kept
closure_port_buffers,mbd_top,final,7.9,0,3.8,,0,2686,trial: top on the new partition views with the capture hold allowance reaching its endpoints; SIGNOFF OPEN on the ir and drc tool rows; flat capture setup -23.1 ps at SS and hold -8.5 ps at FF and p0 shift spread 117.9 ps at FF; not kept
closure_trunk_spacing,mbd_part,final,4.8,0,3.1,,0,6111,clean clone of d2f6e4d: output port buffers within 10 um of their pins and the ECO's clock net reroute; the same layout as trial closure_port_buffers; SIGNOFF PASS
closure_trunk_spacing,mbd_top,final,2.4,0,4.0,,0,2770,second top at 53db16c: clock trunk spacing and reset hold buffers off the path to the partitions and a 40% slew margin at global route; SIGNOFF OPEN on the ir and drc tool rows; flat func setup -0.4 ps at SS and p0 shift spread 112.0 ps at FF
eco_phase0_through,mbd_top,eco,,,,,,,trial on a copy of closure_trunk_spacing's top: Vt balance of phase 0's partition pins (view's latest clock tree path) against the top's registers in the ECO's shift session; flat p0 spread 112.0 to 109.1 ps at FF and 97.8 to 94.0 ps at SS; not kept
closure_register_offset,mbd_top,final,20.0,0,6.6,,,,trial on closure_trunk_spacing's partition: top registers 40 ps (SS) after the phase trees in front of the muxes' scan inputs and a 20 ps ECO setup target; flat p0 spread 78.0 ps at FF and 90.6 ps at SS; flat func setup +4.5 ps at SS; kept
closure_accept,mbd_part,final,4.8,0,3.1,,0,6111,make signoff SIGNOFF_RECORD=1 from a clean clone at f77570c; the same layout as run closure_trunk_spacing; SIGNOFF PASS
closure_accept,mbd_top,final,20.0,0,6.6,,0,2799,same make signoff: top registers 40 ps (SS) after the phase trees and a 20 ps ECO setup target; SIGNOFF OPEN on the ir and drc tool rows; every flat timing session and the shift spread pass; own checks 33 passed and 2 failed (the top's OPEN and the partition's PASS misread by the summary script)
macro_power,mbd_part,final,4.8,0,3.1,,,6111,rebuild of ac6839f (closure_accept's layouts); sign-off with the kit memory views stripped of power groups so each macro draws only the specification's macro_mw; 22.29 mW (was 48.67); every timing item unchanged
macro_power,mbd_top,final,20.0,0,6.6,,,2799,same databases; 185.28 mW (was 396.26); sign-off IR 1.074% / 1.040% against 1.9% (was 2.343% / 2.267%); mbd_top:ir tool row removed
drc_m4w3,mbd_top,final,,,,,3079,,the 3079 M4.W.3 markers lie on the partition's V4 landings over the fakeregfile supply bars; the partition's drc merges them with the drawn LEF bars (7 draws clean); tool row kept with the shapes named
release_1_1,mbd_part,final,4.8,0,3.1,,0,6111,release 1.1 from a clean checkout of 382db71: make signoff SIGNOFF PASS; databases byte for byte those of macro_power (GDS and SPEF apart from write dates)
release_1_1,mbd_top,final,20.0,0,6.6,,3079,2799,same run: make signoff SIGNOFF OPEN on drc alone (tool row); make views every view in 693 s
rtl_mends,mbd_part,final,-6.0,-31.3,1.0,,,6088,RTL 3a6225f: ECO refused (8 nets at DRC markers after the route of one clock net) so its 9 Vt swaps were lost; SIGNOFF FAIL on slack and mutants (25 of 30; mutant 16 undecided)
eco_keep_swaps,mbd_part,final,8.7,0,6.1,,0,6088,RTL 3a6225f from rtl_mends's routed partition: ECO accepted with 127 Vt swaps once the clock net's reroute was dropped; SIGNOFF OPEN on the mutants tool row alone (mutant 16 undecided; own proof stands in)
eco_keep_swaps,mbd_top,final,21.8,0,0.7,,2991,2711,top from its floorplan on that partition; second ECO (hold swaps on path cells and capturing registers) took capture FF hold from -1.4 to +0.7 ps; SIGNOFF OPEN on the drc tool row and levels
eco_slow_hold,mbd_top,final,21.8,0,5.0,,2991,2711,top ECO again on the routed top of eco_keep_swaps: hold at SS timed after the slow sessions and 5 buffers for endpoints from input ports under 17 ps; 107 swaps and 9 buffers on places clear of other nets M1 and M2 wire; flat capture hold at SS +4.3 ps; SIGNOFF OPEN on the drc tool row and levels

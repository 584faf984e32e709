# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

![mbd_part, routed](doc/images/mbd_part_routed.png)

*mbd_part routed (run `mbd_part_clock_groups`, drawn from its GDS by `flow/lib/layout_picture.py`):
159.5 x 88.6 um, descriptor pins on the west edge, the four sketch macros upright along the south edge
and the ring macro upright at the east end.*

## Status

**Not signed off.** Both levels were rebuilt this round with thirteen scan chains a partition and
five at the top, the partition's group trees balanced on the strip's middle, and the top's spine
plan. Both are routed to GDS with no router violation (runs `mbd_part_clock_groups` and
`mbd_top_spine_routed`, sign-off at commit d6ddacc and later), and every miss stands in
`signoff/pending`. The partition meets setup in every mode (+6.8 ps at SS) and hold in func and
shift; one capture endpoint misses hold by 2.9 ps at FF, and VSS drop reads 0.58% against 0.5%. The
top meets hold in func and shift and passes every function, crossing, clock and layout check
that it ran; it misses setup by 95.2 ps on the merge's grant path and capture timing on the reset
path. The RTL is frozen at commit b190118; the one later RTL change (thirteen chains and group B's
scan clock select) gives its reason in its commit. The top's clock tree scripts changed after run
`mbd_top_spine_routed` (run `mbd_top_pin_trees`, judged at global route only), so the next
`make signoff` builds the top with them.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| descriptors accepted per 1,000 offered cycles | 1000 | 1000 at both levels | `signoff run --only bench`, `+test=workload` of each level |
| partition cells | about 25,000 | 35,532 at `TABLE_ENTRIES` = 4 (43,419 at 8) | synthesis of `mbd_part_clock_groups`; `mbd_part_adders` |
| top's own cells | about 14,000 | 10,932, with the spine registers of review N6 | top synthesis of `mbd_top_telemetry_buffer` |
| partition strip | 4:1, pins at the ends only | 1.8:1 (159.462 x 88.56 um, one site over the die area goal; capped at 159.408 um since), pins at the ends only | `mbd_part_clock_groups`, `mbd_part_upright_place` |
| partition utilization at RTL freeze | 53% | 53.4% on the global placement; 58.8% routed (54.9% without hold and clock buffers) | `scripts/check_targets.tcl` on `mbd_part_clock_groups` |
| routing | no violation | 0 router violations at both levels; sign-off routing, drc and lvs pass at the partition | `mbd_part_clock_groups`, `mbd_top_spine_routed` |
| setup of `mbd_part`, routed | 0 | +6.8 ps at SS in func; shift and capture met | `signoff run` on `mbd_part_clock_groups` |
| hold of `mbd_part`, routed | 0 | met in func and shift at SS and FF; capture -2.9 ps at FF on 1 endpoint | `signoff run` on `mbd_part_clock_groups` |
| partition group trees | within 15 ps | group medians 10.0 ps apart at SS and 7.5 ps at FF in func, 6.9 and 4.8 ps in capture | `scripts/check_clock_groups.tcl` on `mbd_part_clock_groups` |
| setup and hold of `mbd_top`, routed | 0 | setup -95.2 ps at SS (merge grant to output entries, 155 endpoints); hold met in func and shift; capture output setup -199.4 ps (`rst_n` to `desc5_tready`), removal -70.6 ps, hold -55.2 ps | `signoff run` on `mbd_top_spine_routed` |
| scan chains | within 5%, at most 800 | 109 chains of 570 to 585 registers, 2.6% apart (13 a partition, 5 at the top) | `scripts/check_chains.tcl` on `mbd_part_clock_groups`, `mbd_top_spine_routed` |
| shift skew within a phase, through the hierarchy | 100 ps | at SS p0 124.8 ps, p1 104.8 ps, p2 69.4 ps, p3 76.0 ps; at FF within 82.7 ps | `scripts/flat_timing.tcl` on `mbd_part_clock_groups` and `mbd_top_spine_routed` |
| shift hold at FF across every phase pair and boundary | 0 | -6.9 ps on 2 endpoints (p0 to p0); met at SS | `scripts/flat_timing.tcl` on the same runs |
| hold buffers | under 8% of cell area | partition 3.22%, top 5.59% | `scripts/check_targets.tcl` on the same runs |
| SLVT share of instances | at most 35% | partition 8.2%, top 2.4% | `scripts/check_targets.tcl` on the same runs |
| static IR, top's share | 1.9% | 0.79% VDD, 0.90% VSS with each partition's power spread along its supply pins; sign-off reads 2.34% and 2.27% (a tool item); shift 0.75% at 130.0 mW | `scripts/ir_spread.tcl`, `signoff run` on `mbd_top_spine_routed` and its shift variant |
| static IR, partition's share | 0.5% | VDD passes, VSS 0.58% at a clock buffer on a row end beside a sketch macro; shift 0.12% at 15.62 mW | `signoff run` on `mbd_part_clock_groups` and its shift variant |
| coverage, lines and branches | 90% | partition 100% and 99.2%; top 98.8% and 97.2% | `signoff run` on `mbd_part_clock_groups`, `mbd_top_spine_routed` |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 20 of 20 | `signoff run --only mutants` of the partition at commit d9d5e5d |
| scan shift simulation, four-state reset | pass | pass at both levels on the final netlists (top: all 109 chains, flat) | `scripts/scan_shift.sh`, `scripts/four_state.sh` on the same runs |
| partition views against the routed partition | within 10 ps | 990 port slacks, largest difference 6.4 ps at SS and 6.9 ps at FF | `scripts/check_liberty.tcl` on `mbd_part_clock_groups` |
| flat timing across the hierarchy | 0 | func SS setup -95.2 ps and hold -27.4 ps; func FF hold -5.8 ps; shift met but FF hold -6.9 ps; capture SS setup -208.0 ps, capture hold -79.7 ps at SS and -84.6 ps at FF | `scripts/flat_timing.tcl` on the same runs |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN, 24 checks pass, open slack, ir, rtl and the die area goal; top: 21 checks pass in the full run, crossings and routing pass when run again, open slack, electrical, ir and drc (tool items), levels and the die area goal | `signoff run --record` on `mbd_part_clock_groups` and `mbd_top_spine_routed` |

Figures that rest on the typical-only SRAM views or on estimated power are estimates. The IR maps of
both levels in both modes are in `runs/images` and in the hand-off views (`make views`).

## Open items

Each open item stands in `signoff/pending` with its figure, cause and run.

* Partition: one capture hold endpoint at FF (-2.9 ps), VSS drop at a row end beside a sketch macro
  (0.58%), the rtl check's register names after this synthesis, and the die area one site over its
  goal on this run (the floorplan caps it since).
* Top setup on the merge's grant path (-95.2 ps) and capture timing on the reset path (-199.4 ps
  output setup, -70.6 ps removal, -55.2 ps hold); 6 slew pins at 0.36 ns.
* Flat timing and shift skew through the hierarchy (p0 124.8 ps, p1 104.8 ps at SS).
* Strip aspect (1.8:1 against 4:1).
* Tool items: the sign-off IR solver at the top (our `scripts/ir_spread.tcl` stands in) and the
  `fakeregfile_128x64` LEF's M4 bars in the top's drc (Serin-MBD flow and own checks, Tool items).
* The benches check the rule that mode changes wait for stopped clocks on the scan clocks only, not
  on `clk` and `pclk` (review C6).

## Tools

The machine's `signoff` command is the project's sign-off: only SIGNOFF PASS signs a level off, and
the project writes no copy or wrapper of its checks. The project also needs Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No kit file is copied into the
repository.

## Test

    make test

It runs the lock, design, bench, mutant and coverage checks of both levels, the flow through global
placement with its floorplan and scan check, and the early sign-off of both levels, and ends with
`N passed, N failed`.

## Build and sign-off

    make signoff        # both levels to GDS, every sign-off run and the own checks; hours
    make views          # GDS, LEF, Liberty, netlist, SPEF, SDC, chain and phase maps, IR maps
    make own-faults     # each own check on its bad input, which it must fail

The stages, the own checks and the repository are described in the Serin-MBD flow and own checks,
the hand-off views and what the chip must provide in the Serin-MBD integration notes, and the design
in the Serin-MBD specification and the Serin-MBD interface, all in `doc`.

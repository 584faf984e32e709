# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

![mbd_part, routed](doc/images/mbd_part_routed.png)

*mbd_part routed in run `closure_accept` (drawn from its GDS by `flow/lib/layout_picture.py`; the
same layout as run `closure_trunk_spacing`): 159.4 x 88.6 um, descriptor pins on the west edge, the
four sketch macros upright along the south edge and the ring macro upright at the east end.*

![mbd_top, routed](doc/images/mbd_top_routed.png)

*mbd_top routed in run `closure_accept` (drawn the same way): 192.9 x 736.6 um, the eight partition
strips stacked north to south and the spine with the top's registers and clock trunks along the east
side.*

## Status

**The partition is signed off; the top is not, on its two tool rows alone.** Run `closure_accept`
(record `runs/closure_accept.rst`) is one `make signoff SIGNOFF_RECORD=1` from a clean clone at
commit f77570c into an empty build folder. It gave SIGNOFF PASS for the partition and SIGNOFF OPEN
for the top.
Its own checks ended 33 passed, 2 failed. One miss is the top's SIGNOFF OPEN verdict; the other
is the partition's SIGNOFF PASS, which `scripts/signoff.sh` misread as a miss, since it compared the
whole verdict line (`SIGNOFF PASS mbd_part: 28 passed; ...`) with `SIGNOFF PASS`. The script now
reads the verdict word alone, with a fault case of its own in `make own-faults`; the run was not
repeated, so with the verdict read right the tally is 34 passed and 1 failed. Every flat timing
session, the shift spread at both corners and every other own check passed. Release 1.0 (commit
75e1937, run `release_1_0`) stands as stated in its record; this run is later and is not a release.

| run | `mbd_part` | `mbd_top` |
|---|---|---|
| `make signoff`, run `closure_accept` | **SIGNOFF PASS**: 28 checks pass; mutants 26 of 30, mutant 16 proved equivalent; control 20 of 20 | **SIGNOFF OPEN**: 27 checks pass; ir and drc open (tool rows); mutants 28 of 30, control 16 of 20 |
| run `closure_trunk_spacing` | **SIGNOFF PASS**: 28 checks pass; mutants 26 of 30, mutant 16 proved equivalent | **SIGNOFF OPEN**: 27 checks pass; ir and drc open (tool rows) |

Both levels are routed with no router violation and pass lvs, drc (the partition), equiv, rtl,
gatesim, bench, coverage, mutants, crossings, slack, clocks and electrical. The RTL is frozen at
commit b190118; the later RTL change (thirteen chains and group B's scan clock select) gives its
reason in its commit.

## Targets and results

All from run `closure_accept` unless named otherwise.

| target | specification | measured | check |
|---|---|---|---|
| descriptors accepted per 1,000 offered cycles | 1000 | 1000 at both levels | sign-off bench, `test=workload` |
| partition cells | about 25,000 | 35,791 at `TABLE_ENTRIES` = 4 | sign-off size |
| top's own cells | about 14,000 | 10,926 at synthesis | sign-off size |
| partition strip | 4:1, pins at the ends only | 1.8:1 (159.408 x 88.56 um), pins at the ends only | sign-off placement; runs `mbd_part_upright_place` |
| die area | 14,120 and 142,100 um2 | 14,117 and 142,074 um2 | sign-off goals |
| partition utilization at RTL freeze | 53% | 53.0% on the frozen netlist in its outline (53.7% on the placement, 59.0% routed) | `scripts/check_targets.tcl` |
| routing | no violation | 0 router violations at both levels | sign-off routing |
| setup of `mbd_part` | 0 | +4.8 ps at SS in func; shift and capture met | sign-off slack |
| hold of `mbd_part` | 0 | +3.1 ps (func, shift and capture at FF), met in every mode and corner | sign-off slack |
| partition clock pin slew | 60 ps at TT | 37.0 ps | sign-off clocks |
| partition group trees | within 15 ps | medians 0.3 and 2.1 ps apart in func, 11.1 and 3.5 ps in capture (SS, FF) | `scripts/check_clock_groups.tcl` |
| setup of `mbd_top` | 0 | +20.0 ps at SS in func; shift and capture met | sign-off slack |
| hold of `mbd_top` | 0 | func +11.5 ps, shift +6.6 ps, capture +11.5 ps at FF | sign-off slack |
| top slew | 0.32 ns | no pin over | sign-off electrical |
| scan chains | within 5%, at most 800 | 109 chains of 570 to 585 registers, 2.6% apart | `scripts/check_chains.tcl` |
| shift skew within a phase, flat | 100 ps | SS p0 90.6, p1 92.3, p2 75.4, p3 74.4 ps; FF p0 78.0, p1 81.3, p2 55.7, p3 49.0 ps | `scripts/flat_timing.tcl` |
| flat timing | 0 | met in func, shift and capture at SS and FF; setup +4.5 ps (func SS), +13.6 ps (capture SS); hold +7.7 ps (capture FF), +3.1 ps (shift FF), +9.0 ps (func FF) | `scripts/flat_timing.tcl` |
| hold buffers | under 8% of cell area | partition 2.92%, top 7.51% | `scripts/check_targets.tcl` |
| SLVT share of instances | at most 35% | partition 8.1%, top 3.5% | `scripts/check_targets.tcl` |
| static IR, partition's share | 0.5% | 0.20% VDD, 0.22% VSS | sign-off ir |
| static IR, top's share | 1.9% | 0.79% VDD, 0.90% VSS with each partition's power spread along its pins; sign-off's solver reads 2.34% and 2.27% (a tool item) | `scripts/ir_spread.tcl`, sign-off ir |
| power, func | estimates | partition 48.67 mW, top 396.3 mW | sign-off power |
| coverage, lines and branches | 90% | partition 100% and 99.2%, top 98.8% and 97.2% | sign-off coverage |
| mutants caught | 85% and 70% | partition 26 of 30 (mutant 16 proved equivalent) and 20 of 20, top 28 of 30 and 16 of 20 | sign-off mutants |
| scan shift simulation, four-state reset | pass | pass at both levels on the final netlists (all 109 chains) | `scripts/scan_shift.sh`, `scripts/four_state.sh` |
| partition views against the routed partition | within 10 ps | 990 port slacks, largest difference 0.5 ps at SS and at FF (`rec_tdata[3]`) | `scripts/check_liberty.tcl` |

Figures that rest on the typical-only SRAM views or on estimated power are estimates. The figures of
the shift variants, the coverage and the mutants are those of this run's sign-off runs. The IR maps
of both levels in both modes are in the hand-off views (`make views`), last written for run
`release_1_0`.

## Open items

Each open item stands in `signoff/pending` with its figure, cause and run.

* Tool items: the sign-off IR solver at the top (our `scripts/ir_spread.tcl` stands in) and the
  `fakeregfile_128x64` LEF's M4 bars in the top's drc (Serin-MBD flow and own checks, Tool items).
  Both were tried again on run `closure_accept`'s layouts and read as before.
* The strip aspect (1.8:1 against 4:1).

Weaknesses, not pending rows:

* The partition's mutant score reaches its 85% bar only when the equivalence proof of mutant 16 (a
  countdown in `mbd_record`) finishes within its CPU limit of 20 s, which `patience` does not change.
  The proof's netlist differs from run to run. It finished in run `closure_capture`'s follow-up and in runs `closure_trunk_spacing` and
  `closure_accept`, and stopped in the make runs of `closure_capture` and `closure_clean`; on one draw's netlist, timed by hand with the proof's own command, it
  took 20.5 s of CPU with 8 of the 15 cores busy and 25 to 29 s with all busy. CI failed on this once,
  so CI and `make signoff` now run the partition's function checks on two jobs. The other four
  survivors change no output, so no test can catch them (checked with the mutants' own runs and with
  hand-made variants of the hash):
  * mutant 3 inverts one index bit of row 0 for every port alike, which only moves that row's
    counters to other words of its macro, all zeroed by the clear after reset;
  * mutants 12 and 25 make bit 2 of the registered start and end decisions toggle in every cycle
    without a decision; a decision is always applied six edges after it is registered, and the five
    toggles in between restore it;
  * mutant 30 moves the saturation value of a burst's 32-bit packet total, which only a burst of
    4,294,967,288 packets reaches. `scripts/saturation.sh` tests that saturation, and the byte
    total's, on the RTL with the totals preloaded through the hierarchy, and fails on mutant 30's
    change; sign-off's mutant build is a flat netlist without those names, so it cannot use that
    bench and the mutant still survives there.
* Margins left by run `closure_accept`: partition hold +3.1 ps at FF, flat shift hold +3.1 ps at
  FF, flat func setup +4.5 ps at SS inside a partition, top shift hold +6.6 ps at FF,
  flat capture hold +7.7 ps at FF, phase 1's shift spread 92.3 ps at SS against 100 ps, and the
  top's hold buffers at 7.51% of its cell area against 8% (6.86% on run `closure_trunk_spacing`).
* The top's phase 0 registers are balanced a fixed 40 ps (SS) after the phase trees
  (`phase_register_delay`), a figure taken from the flat spread of one partition build, since the
  partition's views carry clock tree paths on `clk` alone and not on each scan clock. A partition
  built again can move its group A registers without the balance seeing it; the flat shift spread of
  every `make signoff` run is the check (review D5).
* The top's flow and sign-off read the partition's functional views, so the top's own timing has no
  path across a partition's edge in shift and capture; flat timing judges those paths.
* The benches check the interface's clock stop around mode changes in every run. Around a `scan_en`
  or `test_mode` change every scan clock must have been low for 2.5 ns and stay low for 2.5 ns more,
  and so must `clk` and `pclk` around a `test_mode` change (review C6). The benches' own shift and
  capture sequences keep that spacing, and each of the 20 fault runs of
  `tests/cases/scan_control_fault.sh` (8 at the partition, 12 at the top) is caught by the part of
  the check that it breaks. With the check, every bench and gate-level run of both levels passed in
  runs `bench_spacing_part` and `bench_spacing_top`, and the partition's shift run passed on RTL and
  on both netlists. Those runs gave the same coverage as the table and mutant scores of 26 of 30 and
  20 of 20 at the partition (mutant 16's proof finished) and 28 of 30 and 16 of 20 at the top. The
  check judges the benches' own sequences at the design's pins, not a tester's patterns.

## Tools

The machine's `signoff` command is the project's sign-off: only SIGNOFF PASS signs a level off, and
the project writes no copy or wrapper of its checks. The project also needs Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No kit file is copied into the
repository.

## Test

    make test

It runs the lock, design, bench, mutant and coverage checks of both levels, the flow through global
placement with its floorplan and scan check, the early sign-off of both levels, and the saturation
test of the burst totals with its fault, and ends with `N passed, N failed`.

## Build and sign-off

    make signoff        # both levels to GDS, every sign-off run and the own checks; 3.2 hours (run closure_accept)
    make views          # GDS, LEF, Liberty, netlist, SPEF, SDC, chain and phase maps, IR maps
    make own-faults     # each own check on its bad input, which it must fail

The stages, the own checks and the repository are described in the Serin-MBD flow and own checks,
the hand-off views and what the chip must provide in the Serin-MBD integration notes, and the design
in the Serin-MBD specification and the Serin-MBD interface, all in `doc`.

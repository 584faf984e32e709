# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

![mbd_part, routed](doc/images/mbd_part_routed.png)

*mbd_part routed (run `release_1_0`, drawn from its GDS by `flow/lib/layout_picture.py`): 159.4 x
88.6 um, descriptor pins on the west edge, the four sketch macros upright along the south edge and
the ring macro upright at the east end. The top of the same run is in `runs/images`.*

## Status

**Release 1.0, not signed off.** Release 1.0 is commit 75e1937. Its RTL, flow,
constraints and sign-off configuration are those of commit 8c99db9, apart from the pending list and
one crossing entry of the top, and every figure below comes from run `release_1_0`: `make signoff`
and `make views` from a clean checkout of 8c99db9, then `signoff run --release` of both levels.

| run | `mbd_part` | `mbd_top` |
|---|---|---|
| `make signoff` | SIGNOFF FAIL: 26 checks pass; clocks and record fail; slack open | SIGNOFF FAIL: 23 checks pass; crossings and record fail; ir, drc, slack, electrical, levels open |
| `signoff run --release` | SIGNOFF FAIL: 26 checks pass; slack, clocks and record fail | SIGNOFF FAIL: 24 checks pass (crossings with the bus entry); ir, drc, slack, electrical, levels and record fail |

The record check fails at both levels because `runs/signoff.csv` still holds the figures of the runs
before; the top's crossing entry named a chain's last bit, which the stitching picks by place. Both
levels are routed with no router violation and pass lvs, drc (the partition), equiv, rtl, gatesim,
bench, coverage and mutants. The RTL is frozen at commit b190118; the later RTL change (thirteen
chains and group B's scan clock select) gives its reason in its commit.

## Targets and results

All from run `release_1_0` unless named otherwise.

| target | specification | measured | check |
|---|---|---|---|
| descriptors accepted per 1,000 offered cycles | 1000 | 1000 at both levels | sign-off bench, `test=workload` |
| partition cells | about 25,000 | 35,791 at `TABLE_ENTRIES` = 4 | sign-off size |
| top's own cells | about 14,000 | 10,926 | sign-off size |
| partition strip | 4:1, pins at the ends only | 1.8:1 (159.408 x 88.56 um), pins at the ends only | sign-off placement; runs `mbd_part_upright_place` |
| die area | 14,120 and 142,100 um2 | 14,117 and 142,074 um2 | sign-off goals |
| partition utilization at RTL freeze | 53% | 53.7% on the placement (59.0% routed) | `scripts/check_targets.tcl` |
| routing | no violation | 0 router violations at both levels | sign-off routing |
| setup of `mbd_part` | 0 | -36.3 ps at SS in func on 25 endpoints (sketch estimate); shift and capture met | sign-off slack |
| hold of `mbd_part` | 0 | -11.0 ps at FF and -3.4 ps at TT in every mode (1 path through SI in the record slots) | sign-off slack |
| partition clock pin slew | 60 ps at TT | 61.0 ps on 4 pins of one gated leaf | sign-off clocks |
| partition group trees | within 15 ps | medians 0.1 and 1.4 ps apart in func, 10.5 and 2.8 ps in capture | `scripts/check_clock_groups.tcl` |
| setup of `mbd_top` | 0 | -33.9 ps at SS in func on 14 endpoints (slice valid flags into `spare_valid`); capture met | sign-off slack |
| hold of `mbd_top` | 0 | func met; shift -3.4 ps at FF; capture -19.4 ps at TT and -38.5 ps at FF (request registers into the cfg registers) | sign-off slack |
| top slew | 0.32 ns | 7 pins over at SS, worst 0.61 ns at a reset bypass gate | sign-off electrical |
| scan chains | within 5%, at most 800 | 109 chains of 570 to 585 registers, 2.6% apart | `scripts/check_chains.tcl` |
| shift skew within a phase, flat | 100 ps | SS p0 111.4, p1 142.9, p2 97.5, p3 83.4 ps; FF p0 114.2, p1 113.8 ps | `scripts/flat_timing.tcl` |
| flat timing | 0 | func SS setup -36.3 ps, func FF hold -8.9 ps, shift FF hold -11.0 ps, capture hold -11.0 ps at SS and -38.5 ps at FF | `scripts/flat_timing.tcl` |
| hold buffers | under 8% of cell area | partition 2.99%, top 6.67% | `scripts/check_targets.tcl` |
| SLVT share of instances | at most 35% | partition 7.9%, top 1.3% | `scripts/check_targets.tcl` |
| static IR, partition's share | 0.5% | 0.20% VDD, 0.22% VSS; shift 0.07% | sign-off ir |
| static IR, top's share | 1.9% | 0.79% VDD, 0.90% VSS with each partition's power spread along its pins; sign-off's solver reads 2.34% and 2.27% (a tool item); shift 0.75% | `scripts/ir_spread.tcl`, sign-off ir |
| power, func and shift | estimates | partition 48.67 and 15.71 mW, top 396.3 and 131.1 mW | sign-off power |
| coverage, lines and branches | 90% | partition 100% and 99.2%, top 98.8% and 97.2% | sign-off coverage |
| mutants caught | 85% and 70% | partition 26 of 30 and 20 of 20, top 28 of 30 and 16 of 20 | sign-off mutants |
| scan shift simulation, four-state reset | pass | pass at both levels on the final netlists (all 109 chains) | `scripts/scan_shift.sh`, `scripts/four_state.sh` |
| partition views against the routed partition | within 10 ps | 990 port slacks, largest difference 8.7 ps at SS and 9.1 ps at FF | `scripts/check_liberty.tcl` |

Figures that rest on the typical-only SRAM views or on estimated power are estimates. The IR maps of
both levels in both modes are in the hand-off views (`make views`).

## Open items

Each open item stands in `signoff/pending` with its figure, cause and run.

* Partition setup (-36.3 ps) on the sketch estimate and the table's s5 registers, and hold (-11.0 ps
  at FF) through one scan input in the record slots. The ECO stage is off (run `eco_local`); a trial
  of its setup sizing limited to Vt swaps, which changes no wire, read +10.1 ps in every mode and
  corner on this database.
* Partition clock pin slew on one gated leaf (61.0 ps against 60 ps at TT), and utilization on the
  placement (53.7% against 53% +/- 0.5).
* Top setup from the slice valid flags into `spare_valid` (-33.9 ps), capture hold from the request
  registers (-38.5 ps at FF), shift hold (-3.4 ps), and 7 slew pins.
* Flat timing and shift skew through the hierarchy (p1 142.9 ps at SS).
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

    make signoff        # both levels to GDS, every sign-off run and the own checks; 3 hours
    make views          # GDS, LEF, Liberty, netlist, SPEF, SDC, chain and phase maps, IR maps
    make own-faults     # each own check on its bad input, which it must fail

The stages, the own checks and the repository are described in the Serin-MBD flow and own checks,
the hand-off views and what the chip must provide in the Serin-MBD integration notes, and the design
in the Serin-MBD specification and the Serin-MBD interface, all in `doc`.

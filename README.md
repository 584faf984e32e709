# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

![mbd_part, routed](doc/images/mbd_part_routed.png)

*mbd_part routed (run `mbd_part_tracks`, drawn from its GDS by `flow/lib/layout_picture.py`):
159.4 x 88.6 um, descriptor pins on the west edge, the four sketch macros upright along the south edge
and the ring macro upright at the east end.*

## Status

**Not signed off.** Both levels are routed to GDS, and the last `signoff run` of each (runs
`mbd_part_tracks` and `mbd_top_telemetry_buffer`, recorded at commit c4e0adc, and the top's shift
variant at fff1d4e) reads SIGNOFF OPEN: every miss stands in `signoff/pending`. The partition passes routing,
drc, lvs, parasitics and IR drop, and misses setup by 22.7 ps, mostly because its two group trees
reach their registers about 78 ps apart. The top passes every function, crossing, clock and layout
check. It misses setup by 58.2 ps in the record merge's spine buffers, and two of its open items are
the sign-off command's own. The RTL is frozen at commit b190118, and a later RTL change needs a reason
from a report, a review or a failing test, given in its commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| descriptors accepted per 1,000 offered cycles | 1000 | 1000 at both levels | `signoff run --only bench`, `+test=workload` of each level |
| partition cells | about 25,000 | 35,603 at `TABLE_ENTRIES` = 4 (43,419 at 8) | first synthesis, `mbd_part_adders` |
| `TABLE_ENTRIES` | 4 to 16, nearest 25,000 cells | 4 | first synthesis at 4, 6 and 8 entries |
| top's own cells | about 14,000 | 10,932, with the spine registers of review N6 | top synthesis of `mbd_top_telemetry_buffer` |
| partition strip | 4:1, pins at the ends only | 1.8:1 (159.408 x 88.56 um), pins at the ends only; missed, because the macros' pins are reachable only upright | `mbd_part_pin_access`, `mbd_part_upright_place` |
| partition utilization | 53% | 53.0% placed; 59.4% routed (54.6% without hold and clock buffers) | `mbd_part_upright_place`, `scripts/check_targets.tcl` on `mbd_part_tracks` |
| partition routing | no violation | 0 router violations after 7 iterations; sign-off routing, drc, lvs and parasitics pass | `mbd_part_tracks`, `mbd_part_pin_tracks` |
| setup WNS of `mbd_part` at SS, routed | 0 | -22.7 ps into the window engine's sums (58 endpoints) | `signoff run` on `mbd_part_tracks` |
| hold WNS of `mbd_part`, routed | 0 | -16.8 ps at SS from `rst_n` (2 endpoints); capture -10.1 ps at FF | `signoff run` on `mbd_part_tracks` |
| setup and hold of `mbd_top`, routed | 0 | setup -58.2 ps at SS into the spine buffers of `u_merge` (84 endpoints); hold -5.7 ps at FF in func and capture, -5.2 ps in shift; capture output setup -98.1 ps from `rst_n` to `desc4_tready` | `signoff run` on `mbd_top_telemetry_buffer` |
| scan chains | 12 per partition, at most 800, all within 5% | partition 12 of 611 to 626 (2.5%); top's own 4 of 730 and 731 (2,922 registers), 19.6% from the shortest partition chain | `scan/`, `scripts/check_chains.tcl` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| shift skew within a phase, through the hierarchy | 100 ps | flat at SS: p0 116.9 ps, p1 90.0 ps, p2 80.3 ps, p3 112.9 ps; at FF 67.2, 74.4, 63.9 and 88.2 ps | `scripts/flat_timing.tcl` on `mbd_part_tracks` and `mbd_top_telemetry_buffer` |
| hold buffers | under 8% of cell area | partition 4.53% (3,876 buffers), top 3.86% (1,444) | `scripts/check_targets.tcl` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| SLVT share of instances | at most 35% | partition 7.4%, top 2.3% | `scripts/check_targets.tcl` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| static IR, top's share | 1.9% | 0.80% VDD, 0.90% VSS with each partition's 48.31 mW spread along its supply pins; sign-off reads 2.75% and 2.72% (a tool item); shift 0.89% and 0.88% with each partition at its shift run's 15.65 mW | `scripts/ir_spread.tcl` and `signoff run` on `mbd_top_telemetry_buffer` |
| static IR, partition's share | 0.5% | 0.40% VDD, 0.37% VSS in func; 0.12% and 0.08% in shift | `signoff run` on `mbd_part_tracks`, `mbd_part_grid` |
| coverage, lines and branches | 90% | partition 100% and 99.2%; top 98.8% and 97.2% | `make test` (coverage in CI), `signoff run` on `mbd_top_telemetry_buffer` |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 20 of 20; top 28 of 30 and 16 of 20 | `make test` |
| scan shift simulation, four-state reset | pass | pass at both levels on the final netlists (top: all 100 chains, flat) | `scripts/scan_shift.sh`, `scripts/four_state.sh` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| flat timing across the hierarchy | 0 | func SS setup -58.2 ps, hold met at SS and -7.2 ps at FF; shift setup met, hold met at SS and -12.0 ps at FF; capture setup -93.7 ps at SS, hold -82.2 ps SS and -57.8 ps FF (between each partition's two group trees) | `scripts/flat_timing.tcl` on `mbd_part_tracks` and `mbd_top_telemetry_buffer` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (25 checks pass; open slack, clocks, electrical); top SIGNOFF OPEN (24 checks pass; open ir, drc, slack, electrical, levels) | `signoff run --record` on `mbd_part_tracks` and `mbd_top_telemetry_buffer` |

Figures that rest on the typical-only SRAM views or on estimated power are estimates. The IR maps of
both levels in both modes are in `runs/images` and in the hand-off views (`make views`).

## Open items

Each open item stands in `signoff/pending` with its figure and run.

* Setup at both levels: the partition's window sums (-22.7 ps) and the top's spine buffers (-58.2 ps).
* Hold: partition `rst_n` into `cfg_rdata` and capture at FF; top -5.7 ps at FF; flat capture hold
  between a partition's two group trees.
* Port skew of the partition (49.9 ps on 3 registers), one pin 0.3 fF over its capacitance limit, and
  23 top pins over the slew limit.
* Shift skew through the hierarchy (p0 116.9 ps, p3 112.9 ps against 100 ps).
* Strip aspect (1.8:1 against 4:1), routed utilization and the top's chain balance.
* Tool items: the sign-off IR solver at the top (our `scripts/ir_spread.tcl` stands in) and the
  `fakeregfile_128x64` LEF's M4 bars in the top's drc (Serin-MBD flow and own checks, Tool items).

A change to the scan structure is pending: 13 chains a partition and 5 of the top's own, with both
partition groups on `scan_clk_a` in capture (Serin-MBD integration notes, Scan).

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

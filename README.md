# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

**Status: not signed off.** Both levels are routed to GDS and have been through a full `signoff run`,
and both read SIGNOFF OPEN: every miss is listed in `signoff/pending` and in the table below. The
partition passes routing, drc, lvs, parasitics and IR drop, and misses setup by 22.7 ps, mostly
because its two group trees reach their registers about 78 ps apart. The top passes every function,
crossing, clock and layout check; it misses setup by 58.2 ps in the record merge's spine buffers, and
two of its open items are the sign-off command's own (see Tool items below).

**RTL freeze:** the RTL is frozen at commit b190118, after the core reset copies of design review N10
and the telemetry output multiplexer, both called for by the top's sign-off runs. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit.

![mbd_part, placed](doc/images/mbd_part_placed.png)

*mbd_part placed (run `mbd_part_upright_place`): 159.4 x 88.6 um, descriptor pins on the west edge, the
four sketch macros upright on the south edge, each with a channel in front of its pins, and the ring
macro upright at the east end.*

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| descriptors accepted per 1,000 offered cycles | 1000 | 1000 at both levels | `signoff run --only bench`, `+test=workload` of each level |
| partition cells | about 25,000 | 35,603 at `TABLE_ENTRIES` = 4 (43,419 at 8) | first synthesis, `runs/mbd_part_adders.rst` |
| `TABLE_ENTRIES` | 4 to 16, nearest 25,000 cells | 4 | first synthesis at 4, 6 and 8 entries |
| top's own cells | about 14,000 | 10,932, with the spine registers of review N6 | top synthesis of `mbd_top_telemetry_buffer` |
| partition strip | 4:1, pins at the ends only | 1.8:1 (159.408 x 88.56 um), pins at the ends only; missed, because the macros' pins are reachable only upright | `runs/mbd_part_pin_access.rst`, `runs/mbd_part_upright_place.rst` |
| partition utilization | 53% | 53.0% placed; 59.4% routed (54.6% without hold and clock buffers) | `mbd_part_upright_place`, `scripts/check_targets.tcl` on `mbd_part_tracks` |
| partition routing | no violation | 0 router violations after 7 iterations; sign-off routing, drc, lvs and parasitics pass | `mbd_part_tracks`, `runs/mbd_part_pin_tracks.rst` |
| setup WNS of `mbd_part` at SS, routed | 0 | -22.7 ps into the window engine's sums (58 endpoints) | `signoff run` on `mbd_part_tracks` |
| hold WNS of `mbd_part`, routed | 0 | -16.8 ps at SS from `rst_n` (2 endpoints); capture -10.1 ps at FF | `signoff run` on `mbd_part_tracks` |
| setup and hold of `mbd_top`, routed | 0 | setup -58.2 ps at SS into the spine buffers of `u_merge` (84 endpoints); hold -5.7 ps at FF in func and capture, -5.2 ps in shift; capture output setup -98.1 ps from `rst_n` to `desc4_tready` | `signoff run` on `mbd_top_telemetry_buffer` |
| scan chains | 12 per partition, at most 800, all within 5% | partition 12 of 611 to 626 (2.5%); top's own 4 of 730 and 731 (2,922 registers), 19.6% from the shortest partition chain | `scan/`, `scripts/check_chains.tcl` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| shift skew within a phase, through the hierarchy | 100 ps | flat at SS: p0 116.9 ps, p1 90.0 ps, p2 80.3 ps, p3 112.9 ps; at FF 67.2, 74.4, 63.9 and 88.2 ps | `scripts/flat_timing.tcl` on `mbd_part_tracks` and `mbd_top_telemetry_buffer` |
| hold buffers | under 8% of cell area | partition 4.53% (3,876 buffers), top 3.86% (1,444) | `scripts/check_targets.tcl` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| SLVT share of instances | at most 35% | partition 7.4%, top 2.3% | `scripts/check_targets.tcl` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| static IR, top's share | 1.9% | 0.80% VDD, 0.90% VSS with each partition's 48.31 mW spread along its supply pins; sign-off reads 2.75% and 2.72% (a tool item, below); shift 0.89% and 0.88% with each partition at its shift run's 15.65 mW | `scripts/ir_spread.tcl` and `signoff run` on `mbd_top_telemetry_buffer` |
| static IR, partition's share | 0.5% | 0.40% VDD, 0.37% VSS in func; 0.12% and 0.08% in shift | `signoff run` on `mbd_part_tracks`, `runs/mbd_part_grid.rst` |
| coverage, lines and branches | 90% | partition 100% and 99.2%; top 98.8% and 97.2% | `make test` (coverage in CI), `signoff run` on `mbd_top_telemetry_buffer` |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 20 of 20; top 28 of 30 and 16 of 20 | `make test` |
| scan shift simulation, four-state reset | pass | pass at both levels on the final netlists (top: all 100 chains, flat) | `scripts/scan_shift.sh`, `scripts/four_state.sh` on `mbd_part_tracks`, `mbd_top_telemetry_buffer` |
| flat timing across the hierarchy | 0 | func SS setup -58.2 ps, hold met at SS and -7.2 ps at FF; shift setup met, hold met at SS and -12.0 ps at FF; capture setup -93.7 ps at SS, hold -82.2 ps SS and -57.8 ps FF (between each partition's two group trees) | `scripts/flat_timing.tcl` on `mbd_part_tracks` and `mbd_top_telemetry_buffer` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (25 checks pass; open slack, clocks, electrical); top SIGNOFF OPEN (24 checks pass; open ir, drc, slack, electrical, levels) | `signoff run --record` on `mbd_part_tracks` and `mbd_top_telemetry_buffer` |

Figures that rest on the typical-only SRAM views or on estimated power are estimates. The IR maps of
both levels in both modes are `runs/images/ir_mbd_part_func.png`, `ir_mbd_part_shift.png`,
`ir_mbd_top_func.png` (the spread model of `scripts/ir_spread.tcl`) and `ir_mbd_top_shift.png`, drawn
by `scripts/ir_pictures.py` from the runs above.

The partition strip is 1.8:1 and not 4:1. Both macro types carry every signal pin as a small M4
square on one long edge under M1 to M4 obstructions, so the router reaches them only with the macro
upright, and the 84 um ring then sets the strip's height. The plan costs the options, and the chosen
one keeps the 53% utilization, the 40 macros and the pins at the ends.

## Tool items

Two of the top's open items come from the sign-off command itself. Each stands in `signoff/pending`
with a reason that starts with 'tool:', and the smallest own check stands in for it.

* IR drop. The command's solver sinks each hardened partition's whole current through one node tied
  to the centre of each of its 16 M6 supply pin stripes, so 77 mA runs along the stripes to the strip's
  centre line and the drop reads 2.75% there, while the top's own cells see at most 1.1%.
  `scripts/ir_spread.tcl` solves the same layout, power and bump points with each partition's current
  spread evenly over its stripes cut every 2.16 um, and reads 0.80% on VDD and 0.90% on VSS against
  1.9% (run `mbd_top_telemetry_buffer`). It fails on four times the partition power
  (`tests/faults/ir_spread_power.sh`).
* DRC. The command draws the `fakeregfile_128x64` LEF for the black-box macros inside the partitions,
  and its 0.096 um M4 supply bars break M4.W.3 (2,887 markers). Our GDS holds no shape there. The
  partition's own sign-off drc, with the same macros, passes, and stands in.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS signs a
level off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No kit file
is copied into the repository.

## Own checks

`signoff` is the project's sign-off, and the project writes no copy or wrapper of its checks. The
targets that it does not measure are covered by short scripts of our own, which `make signoff` runs
after the sign-off runs of both levels and of their shift variants (`scripts/signoff.sh`). Each one
fails on a bad input kept under `tests/faults` (`make own-faults`).

| script | check |
|---|---|
| `scripts/flat_timing.tcl` | flat timing of the top with both netlists and every partition copy's parasitics in sta, every mode at SS and FF, shift hold per phase pair and per partition boundary, skew within each shift phase |
| `scripts/check_targets.tcl` | partition utilization, SLVT share, hold-buffer area, and that no SDC limits clock-path slew (a clock-path slew check would then be needed) |
| `scripts/scan_maps.tcl`, `scripts/check_chains.tcl` | chain and phase maps of both levels (`scan/`, generated), chain lengths, balance, phases and chain ends |
| `scripts/scan_shift.sh` | a shift simulation through every chain of the final netlists |
| `scripts/four_state.sh` | a short four-state simulation in Icarus in which no control output is unknown after reset |
| `scripts/ir_spread.tcl` | static drop of the top with each partition's current spread evenly along its supply pins, in place of the sign-off IR check at the top (see below) |

## Test command

    make test

It runs `scripts/ci.sh`: the lock, design, bench, mutant and coverage checks of both levels, the hash package
against its generator, the partition flow through global placement with the floorplan and scan check
and that check's fault test, and `signoff run --early` on the placed partition and on the synthesized
top. It ends with a line `N passed, N failed`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/common` | the RTL of the partition, the top and the shared wrappers |
| `rtl/macros` | behavioural models of `fakeram_256x128` and `fakeregfile_128x64` |
| `model` | the reference model that both benches compare against |
| `tb` | the benches of both levels |
| `designs` | the design description of each level for `signoff` |
| `flow` | the Tcl flow library, the per-block setup, floorplan, clock and ECO files, and the SDC of each level |
| `signoff` | sign-off configurations, the locked limits and the pending list |
| `scripts` | generators and the project's own checks |
| `doc` | the specification (`plan.rst`), the interface, the design review table |
| `runs` | the table of runs and a record of each run that decided something |

## Flow

    make synth BLOCK=mbd_part        # then floorplan, place, cts, route, eco, final, gds
    make -f flow/Makefile BLOCK=mbd_part check
    make -f flow/Makefile BLOCK=mbd_part abstract
    make place BLOCK=mbd_top
    make -f flow/Makefile BLOCK=mbd_top ir
    make signoff                     # both levels to GDS, the sign-off runs and the own checks; hours
    make own-faults                  # each own check on its bad input, which it must fail

Each stage saves its database under `build/<block>/<stage>/`. `build` is not part of the repository.

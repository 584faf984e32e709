# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

**Status: not signed off.** Both levels are placed, clocked and routed. No `signoff run` has given
SIGNOFF PASS, and every miss is listed in `signoff/pending` and in the table below. The RTL is not
frozen yet: the top's time delivery and record merge cross the 724 um spine in one cycle and need
registers along it (design review N6).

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
| top's own cells | about 14,000 | 8,375 | top synthesis, `runs/mbd_top_floorplan.rst` |
| partition strip | 4:1, pins at the ends only | 1.8:1 (159.408 x 88.56 um), pins at the ends only; missed, because the macros' pins are reachable only upright | `runs/mbd_part_pin_access.rst`, `runs/mbd_part_upright_place.rst` |
| partition utilization | 53% | 53.0% placed; 58.9% routed (54.6% without hold and clock buffers) | `mbd_part_upright_place`, `scripts/check_targets.tcl` on `mbd_part_route` |
| setup WNS of `mbd_part` at SS, routed | 0 | -18.7 ps on the threshold registers' clock gate enables (38 endpoints) | `signoff run` on `mbd_part_route` |
| hold WNS of `mbd_part`, routed | 0 | -0.5 ps at FF in func; -34 ps at SS in capture | `signoff run` on `mbd_part_route` |
| setup and hold of `mbd_top`, routed | 0 | setup -251 ps at SS (time delivery and merge across the 724 um spine), hold -11 ps at FF | `signoff run` on `mbd_top_route` |
| scan chains | 12 per partition, at most 800, all within 5% | partition 12 of 618 to 619; top's own 4 of 533 to 534, 16% short of the partition's | `mbd_part_upright_place`, chain map of the top |
| shift skew within a phase, through the hierarchy | 100 ps | flat at FF: p0 106.0 ps, p1 68.5 ps, p2 122.7 ps, p3 70.3 ps | `scripts/flat_timing.tcl` on `mbd_part_route` and `mbd_top_route_rebuilt` |
| hold buffers | under 8% of cell area | partition 3.98% (3,374 buffers), top 7.91% | `scripts/check_targets.tcl` on `mbd_part_route`, `mbd_top_route` |
| SLVT share of instances | at most 35% | partition 7.1%, top 12.3% | `scripts/check_targets.tcl` on `mbd_part_route`, `mbd_top_route` |
| static IR, top's share | 1.9% | 0.43% VDD, 0.41% VSS at the workload's power (sign-off); the flow's own estimate at 1.25 times estimated power reads 2.52% and 2.43% | `signoff run` on `mbd_top_route_rebuilt`, `mbd_top_routed_ir` |
| coverage, lines and branches | 90% | partition 100% and 99.2%; top 98.8% and 97.2% | `make test` (coverage in CI) |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 19 of 20 in three runs; top 28 of 30 and 17 of 20 | `make test` |
| partition routing | no violation | 1,734 router violations at the sketch macros' pin edges after 24 iterations | `mbd_part_route` |
| static IR, partition's share | 0.5% | 1.21% VDD, 0.91% VSS in func; shift run passes | `signoff run` on `mbd_part_route` |
| scan shift simulation, four-state reset | pass | pass at both levels on the final netlists (top: all 100 chains, flat) | `scripts/scan_shift.sh`, `scripts/four_state.sh` on `mbd_part_route`, `mbd_top_route_rebuilt` |
| flat timing across the hierarchy | 0 | func SS setup -354.6 ps, func FF hold -21.0 ps, shift FF hold -119.8 ps, capture SS hold -212.4 ps | `scripts/flat_timing.tcl` on `mbd_part_route` and `mbd_top_route_rebuilt` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at both levels; every failing check is in `signoff/pending` | `signoff run` on `mbd_part_route` and `mbd_top_route` |

Figures that rest on the typical-only SRAM views or on estimated power are estimates.

The partition strip is 1.8:1 and not 4:1. Both macro types carry every signal pin as a small M4
square on one long edge under M1 to M4 obstructions, so the router reaches them only with the macro
upright, and the 84 um ring then sets the strip's height. The plan costs the options, and the chosen
one keeps the 53% utilization, the 40 macros and the pins at the ends.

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

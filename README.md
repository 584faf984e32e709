# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker. It bins
each port's bytes and packets into 128 ns buckets, checks running sums over 1, 4, 16 and 32 us against
per-port thresholds, and during a burst ranks the flows behind it with a count-min sketch and a small
top-contributor table per port. When a burst ends, its record (start and end time, totals and the
ranked flows) leaves on a 128-bit telemetry stream. The design is one partition, `mbd_part`, serving
four ports and placed eight times, and a top level, `mbd_top`, with the APB registers, time
distribution, record merge and scan phase control. It is built in ASAP7 for 1.0625 GHz (941 ps).

**Status: not signed off.** Both levels are synthesized and placed; the partition has a clock tree and
a global route. Neither level is detail-routed yet, so no `signoff run` has given a verdict on layout,
timing or decks. The open items are listed below and in `signoff/pending`.

![mbd_part, placed](doc/images/mbd_part_placed.png)

*mbd_part placed (run `mbd_part_reset_bound_place`): 235 x 60 um, descriptor pins on the west edge, the
four sketch macros along the south edge, the ring macro on the north edge in the eastern half.*

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| descriptors accepted per 1,000 offered cycles | 1000 | 1000 at both levels | `signoff run --only bench`, `+test=workload` of each level |
| partition cells | about 25,000 | 35,603 at `TABLE_ENTRIES` = 4 (43,419 at 8) | first synthesis, `runs/mbd_part_adders.rst` |
| `TABLE_ENTRIES` | 4 to 16, nearest 25,000 cells | 4 | first synthesis at 4, 6 and 8 entries |
| top's own cells | about 14,000 | 8,375 | top synthesis, `runs/mbd_top_floorplan.rst` |
| placed setup WNS of `mbd_part` at SS | no worse than -47 ps | +6.5 ps, TNS 0 | `mbd_part_reset_bound_place` |
| setup WNS of `mbd_part` after the clock tree at SS | 0 | -34 ps, TNS -82 ps (`rst_n` into the pipeline's first stages); hold clean in all three modes | `mbd_part_cts_fixed_muxes` |
| hold buffers | under 8% of cell area | 1,782 buffers, 1.8% of area (before routing) | `mbd_part_cts_fixed_muxes` |
| SLVT share of instances | at most 35% | 7.3% after the clock tree | `mbd_part_cts_fixed_muxes` |
| placed setup WNS of `mbd_top` at SS | 0 | +1.3 ps (ideal clocks, partition views) | `mbd_top_floorplan_entries4` |
| partition utilization | 53% | 54.5% placed | `mbd_part_reset_bound_place` |
| scan chains | 12 per partition, at most 800, within 5% | 12 of 617 to 620 registers, groups of 3,716 and 3,706 | `mbd_part_reset_bound_place` |
| router pin access on the rotated macros (review R5) | every pin reachable | no access point on either rotated macro type | `runs/mbd_part_pin_access.rst` |
| static IR, top's share (review R11) | 1.9% | func 3.8% VDD, 4.5% VSS; shift 1.9% VDD, 2.3% VSS (estimated power) | `runs/mbd_top_ir.rst` |
| coverage, lines and branches | 90% | partition 100% and 99.2%; top 98.8% and 97.2% | `signoff run --only coverage` (top: final bench, run mutverif/final_top) |
| mutants caught | 26 of 30, 14 of 20 | partition 25 or 26 of 30 and 19 of 20 (see below); top 28 of 30 and 17 of 20 | `signoff run --only mutants` in `make test` |
| sign-off | SIGNOFF PASS at both levels | not run (no routed database) | |

Figures that rest on the typical-only SRAM views or on vectorless power are estimates.

The partition's mutant figure is open under a `tool:` row in `signoff/pending`: the same RTL and bench
give 26 of 30 in some runs and 25 in others, because the proof that mutant 16 (a down-counter bit in
`mbd_record`) is equivalent sometimes times out. The row gives the counting argument that stands in for
that proof, and the reasons the other four survivors cannot be caught within the specification.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS signs a
level off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No kit file
is copied into the repository.

## Test command

    make test

It runs `scripts/ci.sh`: the lock, design, bench and mutant checks of both levels, the hash package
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

    make synth BLOCK=mbd_part        # then floorplan, place, cts, route, final
    make -f flow/Makefile BLOCK=mbd_part check
    make -f flow/Makefile BLOCK=mbd_part abstract
    make place BLOCK=mbd_top
    make -f flow/Makefile BLOCK=mbd_top ir
    make signoff                     # both levels to GDS and the full sign-off runs; hours

Each stage saves its database under `build/<block>/<stage>/`. `build` is not part of the repository.

# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker, built in
ASAP7 for 1.0625 GHz (941 ps). The partition, `mbd_part`, serves four ports and is placed eight
times. It checks each port's traffic over 1 to 32 us against thresholds and ranks the flows behind
each burst with a count-min sketch. The top, `mbd_top`, holds the APB registers, the time
distribution, the record merge to telemetry and the scan phase control.

<img src="doc/images/mbd_part_routed.png" width="480" alt="mbd_part, routed">

*`mbd_part` routed in run `release_1_1`: 159.4 x 88.6 um, descriptor pins on the west edge, the
four sketch macros along the south edge and the ring macro at the east end.*

## Status

The RTL of this commit mends three faults of release 1.1: the merge arbiter's signed search index,
`tlm_tvalid`, `tlm_tlast` and `apb_pready` high at the first edge after their reset asserts, and close
changes of `tod[63:7]` that left the window sums wrong (Serin-MBD verification notes, Tests of mended
faults). Its layout is not signed off. In run `rtl_mends` the partition's sign-off gave SIGNOFF FAIL on
slack (-6.0 ps at SS, 23 endpoints, after its ECO was refused) and on mutants (25 of 30, mutant 16's
proof undecided). The top's flow was stopped in detailed routing, so the top was not signed off, and the own checks,
views and release bars were not run (`runs/rtl_mends.rst`). The figures below are those of release 1.1.

Release 1.1 is commit 382db71, built, signed off and judged from a clean checkout in run `release_1_1`
(its record is in `runs`).

| level | `make signoff` at 382db71 | `signoff run --release` at 382db71 |
|---|---|---|
| `mbd_part` | SIGNOFF PASS, 28 checks | SIGNOFF FAIL: 28 checks pass; mutants 25 of 30 against 26, mutant 16's proof past its CPU limit |
| `mbd_top` | SIGNOFF OPEN, 28 checks pass, drc open (pending, tool) | SIGNOFF FAIL: 29 checks pass; drc fails (its pending row) |

The partition is signed off by its `make signoff` run. Under the release bars, run beside the top's,
its mutant score fell one short, because the equivalence proof of mutant 16 ran past the command's
fixed 20 s CPU limit (Serin-MBD verification notes, Mutants). The top is not signed off: its drc, a tool row in
`signoff/pending`, is its only open check, and the release bars count every pending row as a
failure. `make release` now runs the two levels one after the other, partition first. It has not
yet been run again on the commit that brings these notes: that run was started and stopped before
it finished, for want of time, so no `--release` verdict stands for this commit.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| descriptors accepted per 1,000 cycles | 1,000 | 1,000 at both levels | `release_1_1` |
| partition cells, top's own cells | about 25,000 and 14,000 | 35,791 (4 table entries) and 10,926 | `release_1_1` |
| partition strip | 4:1 | 1.8:1, 159.408 x 88.56 um (open) | `release_1_1` |
| partition utilization at RTL freeze | 53% | 53.0% | `release_1_1` |
| setup and hold, partition | 0 ps slack | +4.8 ps (SS), +3.1 ps (FF) | `release_1_1` |
| setup and hold, top | 0 ps slack | +20.0 ps (SS), +6.6 ps (FF) | `release_1_1` |
| flat timing, every mode at SS and FF | 0 ps slack | setup +4.5 ps (func, SS), hold +3.1 ps (shift, FF) | `release_1_1` |
| shift skew within a phase, flat | 100 ps | 92.3 ps at most (phase 1, SS) | `release_1_1` |
| scan chains | within 5%, at most 800 | 109 chains of 570 to 585, 2.6% apart | `release_1_1` |
| hold buffers, partition and top | under 8% of cell area | 2.92% and 7.51% | `release_1_1` |
| SLVT share, partition and top | at most 35% | 8.1% and 3.5% | `release_1_1` |
| power, partition and top | 3 mW and 2 mW a macro at full rate | 22.29 and 185.28 mW (func), 10.21 and 87.81 mW (shift) | `release_1_1` |
| static IR, partition's share | 0.5% | func 0.218%, shift 0.107% (worse rail) | `release_1_1` |
| static IR, top's share | 1.9% | func 1.074%, shift 0.493% (worse rail) | `release_1_1` |

Figures resting on the typical-only SRAM views or on estimated power are estimates.

## Open items

These stand in `signoff/pending` with their figures and causes.

* `mbd_top:drc` (tool). 3,079 M4.W.3 markers on the partition's V4 landings over the
  `fakeregfile_128x64` supply bars. The partition's sign-off draws the macros' LEF pins, so the
  landings merge into the bars there, while the top draws no pins for macros inside the partition
  (run `drc_m4w3`). The partition's own drc passes and stands in.
* `strip_aspect`. Both macro types are reachable only upright, so the 84 um ring sets the height.
* `mbd_part:mutants:all` (tool). Mutant 16, a countdown in `mbd_record`, is equivalent, but the
  command's equivalence proof, with its fixed 20 s CPU limit, ended undecided in every run on the
  RTL of this commit, so the partition's score is 25 of 30 against 26. An own proof stands in,
  `scripts/countdown_proof.sh`, a CI step with a fault case that it must refuse: Yosys proves by
  induction that the design and the mutant keep every named signal alike, outputs included, while
  the mutant's count runs 6, 13, 4, 11, 2, 9, 0 where the design's runs 6 to 0.

## Tools

`signoff`, the machine's sign-off command, is the project's sign-off. Only SIGNOFF PASS signs a level
off. The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Test

    make test

CI runs this: the function checks and early sign-off of both levels, the four-state merge test and
its fault case, the proof of mutant 16 and its fault case, the partition's flow through global placement with its floorplan check, and the
saturation test. It ends with `N passed, N failed`.

## Build, sign-off and views

    make signoff                                   # both levels to GDS, every sign-off run, the own checks
    make views                                     # hand-off views into build/views
    make release                                   # signoff run --release of both levels

With 14 flow threads and 8 sign-off jobs (2 for the partition, whose mutant proofs have a CPU limit)
on a 15-core machine with nothing else running, run `release_1_1` took 15,130 s for `make signoff`,
693 s for `make views` and 2,549 s for `make release` (the two levels then side by side). `make signoff` exits with an error
while the top is OPEN, and `make release` while either level is short of PASS. `SIGNOFF_RECORD=1`
writes both levels' figures to `runs/signoff.csv`. The documents are in `doc`.

## Releases

* 1.0: commit 75e1937, run `release_1_0`, SIGNOFF FAIL at both levels.
* 1.1: commit 382db71, run `release_1_1`, partition SIGNOFF PASS and top SIGNOFF OPEN (drc, tool row) in `make signoff`; `--release` FAIL at both levels.

# Serin-MBD

Serin-MBD is a microburst detector with flow attribution for a 32-port 100GbE packet broker, built in
ASAP7 for 1.0625 GHz (941 ps). The partition, `mbd_part`, serves four ports and is placed eight
times. It checks each port's traffic over 1 to 32 us against thresholds and ranks the flows behind
each burst with a count-min sketch. The top, `mbd_top`, holds the APB registers, the time
distribution, the record merge to telemetry and the scan phase control.

<img src="doc/images/mbd_part_routed.png" width="480" alt="mbd_part, routed">

*`mbd_part` routed in run `eco_keep_swaps` (drawn from its GDS by `flow/lib/layout_picture.py`): 159.4 x 88.6 um, descriptor pins on the west edge, the
four sketch macros along the south edge and the ring macro at the east end.*

## Status

The RTL of this commit mends three faults of release 1.1: the merge arbiter's signed search index,
`tlm_tvalid`, `tlm_tlast` and `apb_pready` high at the first edge after their reset asserts, and close
changes of `tod[63:7]` that left the window sums wrong (Serin-MBD verification notes, Tests of mended
faults). Both levels were laid out again on it in run `eco_keep_swaps`, and the top's ECO ran once
more in run `eco_slow_hold` (their records are in `runs`). Each level was signed off with `signoff run
... --record`:

| level | sign-off | open items |
|---|---|---|
| `mbd_part` | SIGNOFF OPEN, 27 checks pass (run `eco_keep_swaps`) | mutants: 25 of 30 against 26, mutant 16's proof undecided (tool row) |
| `mbd_top` | SIGNOFF OPEN, 27 checks pass (run `eco_slow_hold`) | drc: M4.W.3 on the partition's V4 landings (tool row); levels: the partition is OPEN |

Neither level is signed off, since only SIGNOFF PASS signs a level off. Each is open on rows of
`signoff/pending` that come from the sign-off command itself, and an own check stands in for each:
the partition's drc for the top's, and an induction proof for mutant 16 (Open items). Both rows were
tried again in run `eco_slow_hold` and stand. Every other check passes at both levels, slack among
them: setup +8.7 ps and hold +6.1 ps in the partition, setup +21.8 ps and hold +5.0 ps at the top.
The top's ECO swaps Vt on the cells of each hold path and on its capturing register, and buffers the
endpoints from input ports that keep under 17 ps of hold at SS once its slow sessions are done
(Serin-MBD flow and own checks, Flow). All 32 own checks of `make signoff`'s groups pass, flat timing
among them, whose thinnest margin is capture hold at SS, +4.3 ps. `make release` was not run on this
layout, since its bars count every pending row as a failure.

Release 1.1 is commit 382db71, built, signed off and judged from a clean checkout in run `release_1_1`:
partition SIGNOFF PASS and top SIGNOFF OPEN (drc, tool row) in `make signoff`, `--release` FAIL at both
levels.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| descriptors accepted per 1,000 cycles | 1,000 | 1,000 at both levels | `eco_keep_swaps` |
| partition cells, top's own cells | about 25,000 and 14,000 | 35,588 (4 table entries) and 10,931 | `eco_keep_swaps` |
| partition strip | 4:1 | 1.8:1, 159.408 x 88.56 um (open) | `eco_keep_swaps` |
| partition utilization at RTL freeze | 53% | 52.8% | `eco_keep_swaps` |
| setup and hold, partition | 0 ps slack | +8.7 ps (SS), +6.1 ps (FF) | `eco_keep_swaps` |
| setup and hold, top | 0 ps slack | +21.8 ps (SS), +5.0 ps (FF) | `eco_slow_hold` |
| flat timing, every mode at SS and FF | 0 ps slack | setup +10.0 ps (func, SS); hold +4.3 ps (capture, SS) | `eco_slow_hold` |
| shift skew within a phase, flat | 100 ps | 87.1 ps at most (phase 0, SS) | `eco_slow_hold` |
| scan chains | within 5%, at most 800 | 109 chains of 571 to 585, 2.5% apart | `eco_slow_hold` |
| hold buffers, partition and top | under 8% of cell area | 2.92% and 5.96% | `eco_keep_swaps`, top `eco_slow_hold` |
| SLVT share, partition and top | at most 35% | 8.0% and 2.1% | `eco_keep_swaps`, top `eco_slow_hold` |
| power, partition and top | 3 mW and 2 mW a macro at full rate | 22.27 and 184.8 mW (func), 10.12 and 87.63 mW (shift) | `eco_keep_swaps`, top `eco_slow_hold` |
| static IR, partition's share | 0.5% | func 0.241%, shift 0.079% (worse rail) | `eco_keep_swaps` |
| static IR, top's share | 1.9% | func 1.073%, shift 0.493% (worse rail) | `eco_slow_hold` |

Figures resting on the typical-only SRAM views or on estimated power are estimates.

## Open items

These stand in `signoff/pending` with their figures and causes.

* `mbd_top:drc` (tool). 3,079 M4.W.3 markers on the partition's V4 landings over the
  `fakeregfile_128x64` supply bars. The partition's sign-off draws the macros' LEF pins, so the
  landings merge into the bars there, while the top draws no pins for macros inside the partition
  (run `drc_m4w3`; tried again on runs `eco_keep_swaps` and `eco_slow_hold`, 2,991 on their sample). The partition's own
  drc passes and stands in.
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

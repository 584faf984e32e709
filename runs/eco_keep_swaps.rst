ECO that keeps its swaps, second layout of the mended RTL
=========================================================

The RTL of commit 3a6225f, laid out in run ``rtl_mends``, failed the partition's sign-off on slack
because its ECO was refused over the route of one clock net. This run changes the ECO stage twice
and lays out both levels from the routed partition of that run, on 14 flow threads: the partition
from its ECO on (commit c80d689), the top from its floorplan on the new partition abstract, and the
top's ECO once more at commit d98524d. Mutant 16's own proof (commit e70a03d) joined CI.

Partition
---------

The ECO's first attempt was that of run ``rtl_mends``: 127 swaps of Vt, and one clock net,
``clknet_3_3__leaf_clk_a_regs``, listed for a new route since two of its pins read 56.4 ps of slew
at TT against the stage's 50 ps trigger (the specification's limit is 60 ps). Its three rounds again
ended with 8 nets at DRC markers. The stage now places and routes the repairs again without the
clock nets (``eco_without_clock_wires`` in the flow's Makefile); the swaps change no wire, so no net
was routed, and the stage was accepted::

    the clock nets' reroute left 8 nets at DRC markers after three rounds: the clock nets keep their routed wires
    eco: repairs accepted
    func_slow      setup_wns                   -5.96 ->       0.00

The ECO, final stage, GDS and abstract took 33 min. The partition's sign-off
(``signoff run signoff/mbd_part.toml -j 2 --record``, beside the top's flow) gave::

    PASS  slack        54 of 54 items passed, 1779 s
    PASS  drc          3 of 3 items passed, 3342 s
    OPEN  mutants      1 of 2 items passed, 4284 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside) [open: tool: mutant 16 ...]
    SIGNOFF OPEN mbd_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutant score, whose only shortfall is mutant 16: its proof ended
undecided under the command's fixed 20 s CPU limit once more, and it stays a tool row in
``signoff/pending``. The own proof that stands in, ``scripts/countdown_proof.sh``, proves it
equivalent in 12 s (Serin-MBD verification notes, Mutants).

Top
---

The top's flow ran from its floorplan on the new partition abstract: 1 h 46 min to GDS, 68 min of
it in detailed routing beside the partition's sign-off, which ended with 0 violations. Its first ECO
was accepted (capture setup at SS from -68.0 ps, func from -16.5 ps), but sign-off then read::

    FAIL  slack        53 of 54 items passed, 355 s
            fail hold/capture/FF: -0.001439 ns (at least 0), tlm_tready to u_merge.spare_valid$_SDFF_PN0_/D; 3 of 2929 endpoints miss, by 0.003733 ns in all

The three endpoints (from ``tlm_tready``, ``tod[42]`` and ``apb_pwdata[27]``) start at input ports.
The ECO's hold session had swapped nothing: OpenSTA lists a path's pins from its endpoint back, and
the session read them as if from the start, so it found no cell on a path from an input port, and
on a path from a register only that register. Two of the three paths had only RVT cells, so the
capturing register became a candidate as well (at RVT its hold time at FF is about 2 ps shorter
than at LVT). With the pins reversed (``eco_hold_path_cells``, set by the top's ECO), the second ECO
took 113 swaps, 56 of them for capture hold at FF, and its own check read capture hold at FF
+0.67 ps, setup at SS +21.8 ps. That sign-off run was stopped in its DRC and run again on the new
database (``signoff run signoff/mbd_top.toml -j 8 --record``, 54 min)::

    PASS  slack        54 of 54 items passed, 362 s
    OPEN  drc          3 of 4 items passed, 3205 s
            fail rule/M4.W.3: 2991 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    OPEN  levels       0 of 1 items passed, 0 s
            fail mbd_part: build/signoff/mbd_part/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The drc tool row was tried again here: the M4.W.3 markers on the partition's V4 landings over the
``fakeregfile_128x64`` supply bars stand (2,991 on this run's sample of 296 windows), and the
partition's own drc passes. The levels check is open because the partition's run is OPEN on its
mutants tool row.

The partition's ECO keeps the old reading of hold paths: its layout of this run was made with it and
met hold at +6.1 ps, and ``eco_hold_path_cells`` joins it with its next layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbd_part``, run ``release_1_1``
     - ``mbd_part``, this run
     - ``mbd_top``, run ``release_1_1``
     - ``mbd_top``, this run
   * - cells after synthesis
     - 35,791
     - 35,588
     - 10,926
     - 10,931
   * - setup slack, sign-off
     - +4.8 ps
     - +8.7 ps
     - +20.0 ps
     - +21.8 ps
   * - hold slack, sign-off
     - +3.1 ps
     - +6.1 ps
     - +6.6 ps
     - +0.7 ps (capture, FF)
   * - cell area
     - 6,110.6 um2
     - 6,087.6 um2
     - 2,799 um2
     - 2,710.6 um2
   * - wire length
     - 267,657 um
     - 262,140 um
     - 449,034 um
     - 446,410 um
   * - power (func)
     - 22.29 mW
     - 22.27 mW
     - 185.28 mW
     - 184.8 mW

Own checks
----------

``scripts/signoff.sh variants targets simulation`` on the final databases, beside the top's sign-off:
22 passed, 0 failed (shift variants, utilization 52.8%, SLVT 8.0% and 2.1%, hold buffers 2.92% and
5.93% of cell area, clock groups, scan maps and chains, scan shift, four-state reset and saturation
simulations). The scan maps in ``scan`` are those of this layout.

Flat timing (``scripts/signoff.sh flat_timing``, both netlists and the sign-off runs' parasitics,
one sta session a mode and corner) failed in one of its six sessions::

    PASS flat_timing func SS: setup: WNS 10.0 ps ...; hold: WNS 29.5 ps ...
    PASS flat_timing func FF: setup: WNS 179.4 ps ...; hold: WNS 7.0 ps ...
    PASS flat_timing shift SS: setup: WNS 1554.2 ps ...; hold: WNS 28.7 ps ...
    PASS flat_timing shift FF: setup: WNS 1632.4 ps ...; hold: WNS 8.3 ps ...
    FAIL flat_timing capture SS: setup: WNS 27.8 ps ...; hold: WNS -3.0 ps, TNS -3.3 ps, 2 failing endpoints
    PASS flat_timing capture FF: setup: WNS 298.3 ps ...; hold: WNS 3.3 ps ...
    PASS shift_skew SS: spread scan_clk_p0 87.1 ps, scan_clk_p1 68.9 ps, scan_clk_p2 66.1 ps, scan_clk_p3 67.1 ps
    PASS shift_skew FF: spread scan_clk_p0 47.7 ps, scan_clk_p1 51.3 ps, scan_clk_p2 49.4 ps, scan_clk_p3 47.3 ps
    PASS check_liberty func SS: 990 port slacks compared, largest difference 0.7 ps
    PASS check_liberty func FF: 990 port slacks compared, largest difference 0.6 ps

The two failing endpoints, ``u_apb.scratch[27]`` (-3.0 ps from ``apb_pwdata[27]``) and
``u_apb.scratch[25]`` (-0.3 ps from ``apb_pwdata[25]``), are APB registers behind input ports. This
record first blamed their swap from LVT to RVT in the top's second ECO; run ``eco_slow_hold`` timed
the swap at SS and found it worth under 0.1 ps of hold there. The cause is the ECO's shift session at
SS, whose balance of the top's registers moved ``wire8872`` on the APB tree from SLVT to RVT after
the capture session had been timed, which delayed the APB registers' clock by 29 ps at SS, and no
later session timed hold at SS. The top's own sign-off kept +16.7 ps there; flat timing reads the
input ports' reference clock pin inside a partition, 19.6 ps earlier, and there the margin is gone.
Run ``eco_slow_hold`` mends it.

The layout pictures ``doc/images/mbd_part_routed.png`` and ``doc/images/mbd_top_routed.png`` are
drawn from this run's GDS by ``flow/lib/layout_picture.py``.

Views and what was not run
--------------------------

``scripts/views.sh``, which ``make views`` runs, stopped on its first start, before flat timing
had written the scan windows that the top's shift SDC takes. Started again with
``VIEWS_SCAN_WINDOWS`` naming flat timing's tables of this run, it wrote every view of both levels
in 49 steps (1,276 s, beside the local CI run). ``make release`` was not run on this layout: both
levels are OPEN on tool rows, which the release bars count as failures.

The local CI run (``.ci/run`` on a clean clone of commit aaba6b8 with an empty HOME) ended
``14 passed, 0 failed``.

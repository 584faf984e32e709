Run closure_capture_trees
=========================

The top's capture hold and removal, and flat capture hold out of the odd partitions, on the tree
database of run ``closure_vt_eco`` (clean checkout of a840cd3, flow on 14 threads). The partition's
databases and views of that run were copied into a separate build folder, the top's tree stage was
kept, and the top was taken again from global route to its final database on 8 threads with the
flow of commit a564ce1, then timed by ``signoff run signoff/mbd_top.toml --only timing`` and by
``scripts/flat_timing.tcl`` in every mode at SS and FF on sign-off's extraction of both levels.

What the routed trees did
-------------------------

OpenSTA on the run's databases (capture constraints, arrivals at the register clock pins, ps):

.. list-table::
   :header-rows: 1

   * - sinks, FF
     - global route (estimate)
     - routed, before the ECO
     - sign-off, after the ECO
   * - top core registers, min to max
     - 381 to 416
     - 405 to 453
     - 414 to 448
   * - APB registers, min to max
     - 382 to 389
     - 363 to 371
     - 386 to 395
   * - core reset synchronizer
     - 408
     - 451
     - 446
   * - partition ``scan_clk_a`` pins, phase 0 / phase 1
     - 186 to 195 / 190 to 193
     - 196 to 217 / 170 to 199
     - 206 to 217 / 179 to 194

Along the core tree the spine trunk's wires read about half again their estimate once routed (for
example 23.4 ps to 36.2 ps at SS from ``core_clk_centre_1`` to ``core_clk_spine_1_1``), while the
APB tree's wire buffers came out faster. So global route repaired the removal of ``rst_n`` and the
request registers' hold at the cfg registers to its margin, and routing took 40 to 45 ps of it back;
global route also had the inputs out of view. The phase trees' trunks read the same routed as
estimated; their branches did not (phase 1's ``0_2`` branch 25 ps faster at SS, phase 0's ``1_2``
16 ps slower), and the ECO's balance within each phase in shift then left phase 1's pins 41 ps ahead
of phase 0's at SS and 26 ps at FF. In capture the odd strips' registers hang from phase 1 and the
even strips' from phase 0, so flat timing missed hold out of the odd strips.

Changes (commit a564ce1)
------------------------

- Global route's capture session sees the reset inputs (the other inputs stay out of its view for
  their functional setup) and adds the measured shift as hold uncertainty in that repair alone: 45 ps
  at the 8 registers whose asynchronous reset comes from a reset port, 40 ps at the 45 core registers
  that APB registers feed. It found 50 endpoints and inserted 77 hold buffers (43 and 52 on run
  ``closure_vt_eco``).
- The ECO's capture session at SS balances the phase 0 and the phase 1 ``scan_clk_a`` pins among
  themselves (16.5 to 4.6 ps with 3 swaps, 36.6 to 3.3 ps with 3), then the two phases' trunks
  against each other (11.0 to 4.6 ps with one swap, ``phase1_pins_centre_1`` to SLVT). The shift
  session's balance then found phases 0 and 1 within its tolerance.

ECO figures (flow extraction, ps), before and after; verdict ``eco: repairs accepted``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - -27.8 to +5.2
     - +42.9 to +42.9
   * - func FF
     - +179.4 to +182.9
     - +2.4 to +5.0
   * - shift FF
     - +2286.2 to +2310.7
     - +4.7 to +7.2
   * - capture SS
     - +40.6 to +40.6
     - +19.5 to +25.8
   * - capture FF
     - +379.1 to +379.1
     - -27.5 to +1.2

The capture FF hold before the ECO was on the request registers into the cfg registers, after the
functional session's core tree balance had slowed the cfg registers' branch; the ECO moved 39 request
registers to RVT.

Sign-off and flat timing
------------------------

``signoff run signoff/mbd_top.toml --only timing``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        54 of 55 items passed
            fail pending/*: nothing fails under the pending row mbd_top:slack: remove the row
    PASS  corners      14 of 14 items passed
    PASS  sdc          30 of 30 items passed
    figures: period_ns=0.941 setup_slack_ns=0.005155 hold_slack_ns=0.001225 timed_endpoints=10941

.. list-table::
   :header-rows: 1

   * - figure
     - run ``closure_vt_eco``
     - this run
   * - top func setup, SS
     - +0.9 ps
     - +5.2 ps
   * - top func hold, FF (ECO's figure)
     - +4.6 ps
     - +5.0 ps
   * - top shift hold, FF
     - +0.6 ps
     - +7.2 ps
   * - top capture removal, FF
     - -35.8 ps (rst_n into the core reset synchronizer)
     - +62.8 ps
   * - top capture hold, FF
     - -9.2 ps (27 endpoints)
     - +1.2 ps (request registers into the cfg registers)
   * - flat func SS setup / hold
     - +9.4 / +13.9 ps
     - +1.9 / +22.1 ps
   * - flat func FF hold
     - +4.6 ps
     - +7.6 ps
   * - flat shift SS / FF hold
     - +25.7 / +0.6 ps
     - +25.7 / +5.5 ps
   * - flat capture SS hold
     - -9.2 ps (2 endpoints)
     - +23.0 ps
   * - flat capture FF hold
     - -35.4 ps (106 endpoints)
     - +1.2 ps; out of u_part1, 3, 5, 7: +28.0, +20.6, +19.3, +24.7 ps
   * - shift skew, SS
     - p0 90.7, p1 91.2, p2 70.7, p3 66.7 ps
     - p0 91.3, p1 90.6, p2 70.9, p3 69.9 ps
   * - shift skew, FF
     - p0 96.7, p1 83.4, p2 55.9, p3 49.5 ps
     - p0 85.5, p1 83.2, p2 51.8, p3 56.3 ps
   * - top hold buffers (``scripts/check_targets.tcl``)
     - 6.48%
     - 6.54% (2,719 buffers)

The only sign-off failure is the pending row that nothing fails under any more, which commit a564ce1
removes. The margins on the request registers (+1.2 ps) and on func SS setup in flat timing (+1.9 ps)
are thin; this run is on 8 threads from global route on, so the clean-checkout run on 14 threads
routes differently and gives its own figures.

A trial left out: capture views at the top
------------------------------------------

The top's flow and sign-off read the partition's functional views, whose arcs start at ``clk``
only, so in capture the top sees no path across a partition's edge. A trial gave the top's capture
sessions views written in capture mode, with ``scan_clk_b``'s arcs dropped (the capture constraints
put one clock on both scan clock pins, and the model writer copies ``scan_clk_a``'s arcs to
``scan_clk_b``, which reaches no register in capture). At the tree step's capture repair, on
placement parasitics, 552 endpoints into the partitions were under the 10 ps hold margin (worst
-21.3 ps), none out of them, since a view's early side is its late one; the repair found 837
endpoints and inserted 1,892 hold buffers against 562, which would have put the top's hold buffers at
about 9.4% of its cell area against 8%. Flat timing on run ``closure_vt_eco`` read 9.3 ps or more
of capture hold into every partition, so the trial was stopped at the tree step and left out.

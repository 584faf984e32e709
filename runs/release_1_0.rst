Release 1.0 run
===============

Both levels were built and signed off from a clean checkout of commit 8c99db9 into an empty build
folder, on 14 flow threads and 8 sign-off jobs::

    git clone main release && cd release && ln -s <empty folder> build
    make signoff          # 10,900 s
    make views

The partition's flow took 48 minutes to its abstract, the top's 32 minutes to GDS, and the sign-off
runs and own checks 1 hour 42 minutes. ``make views`` then wrote every view of both levels in 747 s,
with the partition's Liberty within 9.1 ps of its routed netlist and SPEF in every mode and corner. The checkout was then advanced to commit 6e4cec0, which
changes only the pending list, one crossing entry of the top (below), run records and notes, and
``signoff run --release`` was run on both levels.

.. image:: images/release_1_0_mbd_part.png

.. image:: images/release_1_0_mbd_top.png

What this commit changed against runs ``mbd_part_clock_groups`` and ``mbd_top_spine_routed``:
synthesis keeps ``u_record.state``'s register names (memory without widening), the partition's
grid has an M5 strap pair outside each macro halo edge, the partition's length is capped at the die
area goal, the top holds the merge's arbiter and output entries in regions of their own (run
``mbd_top_merge_region``) on the top clock scripts of run ``mbd_top_pin_trees``, and the ECO stage
is rebuilt but off at both levels (run ``eco_local``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - ``mbd_part``
     - ``mbd_top``
   * - ``make signoff``, with the pending list of 8c99db9
     - SIGNOFF FAIL: 26 checks pass; clocks and record fail; slack open
     - SIGNOFF FAIL: 23 checks pass; crossings and record fail; ir, drc, slack, electrical and levels
       open
   * - ``signoff run --release`` at 6e4cec0
     - SIGNOFF FAIL: 26 checks pass; slack, clocks and record fail
     - SIGNOFF FAIL: 24 checks pass; ir, drc, slack, electrical, levels and record fail

Under the release bars every pending row counts as a failure. Nothing failed at either level outside
the pending list apart from the record check, and the top's crossings passed with the write data bus
named in its entry.

In the ``make signoff`` runs:

- The partition's clock pin slew reads 61.0 ps at TT against 60 ps on 4 of 7,422 pins, the gated
  leaf of ``u_table.gen_port[1].gen_entry[2].entry_clk``, whose BUFx12 stands at the east end of its
  13 sinks spread over 27 um. No pending row named it, so the check failed.
- The record check of both levels compares the figures with ``runs/signoff.csv``, which still holds
  those of runs ``mbd_part_clock_groups`` and ``mbd_top_spine_routed``: the partition's setup slack
  and wire length (+4.3%), and the top's setup and hold slack, cell area (+8%) and wire length
  (+24%) moved beyond their tolerances. No ``--record`` run was made for this release.
- The top's crossings check failed because chain 108 now ends on ``u_cfg_cdc.request_wdata[8]``,
  where the configuration named bit 22, which the stitching had picked on the earlier layout. Commit
  6e4cec0 names the write data bus in that entry.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``mbd_part_clock_groups``, ``mbd_top_spine_routed``)
     - release
   * - partition setup at SS, func
     - +6.8 ps
     - -36.3 ps on 25 endpoints (``s3_counter`` to ``s4_estimate``, the table's s5 registers)
   * - partition hold
     - -2.9 ps at FF in capture, 1 endpoint
     - -11.0 ps at FF in every mode (``u_record.gen_slot[0].contents`` through SI), -3.4 ps at TT
   * - partition static IR, VDD / VSS
     - VDD passes / 0.58%
     - 0.20% / 0.22%; shift 0.07%
   * - partition rtl check
     - 15 RTL registers without a partner
     - passes
   * - partition die area
     - 14,122 um2
     - 14,117 um2 (goal 14,120)
   * - partition power, func / shift
     - 48.70 / 15.62 mW
     - 48.67 / 15.71 mW
   * - top setup at SS, func
     - -95.2 ps (merge grant to output entries)
     - -33.9 ps on 14 endpoints (slice valid flags into ``spare_valid``); ``tlm_tdata[89]`` -0.6 ps
   * - top capture output setup and removal
     - -199.4 ps and -70.6 ps
     - met
   * - top hold
     - capture -55.2 ps at SS, -48.8 ps at FF
     - capture met at SS, -19.4 ps at TT, -38.5 ps at FF; shift -3.4 ps at FF; func met
   * - top slew over 0.32 ns
     - 6 pins at SS, worst 0.36 ns
     - 7 pins at SS, worst 0.61 ns at a reset bypass gate
   * - top static IR by sign-off, VDD / VSS
     - 2.34% / 2.27%
     - 2.34% / 2.27%; shift 0.75%
   * - top die area
     - 142,113 um2
     - 142,074 um2 (goal 142,100)
   * - top power, func / shift
     - 393.0 / 130.0 mW
     - 396.3 / 131.1 mW
   * - mutants caught (all, control), partition / top
     - 26 of 30 and 20 of 20 / not compared here
     - 26 of 30 and 20 of 20 / 28 of 30 and 16 of 20

Own checks
----------

``scripts/signoff.sh`` ended with 23 passed and 11 failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off of each level
     - both fail (above); shift variants pass power and ir
   * - flat timing, func
     - SS setup -36.3 ps (214 endpoints, the partitions' own paths), hold met; FF hold -8.9 ps
       (40 endpoints)
   * - flat timing, shift
     - SS met; FF hold -11.0 ps (16 endpoints, within p0 and within p1, the partition's own)
   * - flat timing, capture
     - SS hold -11.0 ps (20 endpoints), FF hold -38.5 ps (213 endpoints, out of ``u_part5`` and
       ``u_part7`` and the top's request registers)
   * - shift skew within a phase
     - SS p0 111.4, p1 142.9, p2 97.5, p3 83.4 ps; FF p0 114.2, p1 113.8, p2 63.8, p3 55.0 ps
       against 100 ps
   * - partition views against the routed partition
     - pass, 990 port slacks, largest difference 8.7 ps at SS and 9.1 ps at FF
   * - partition utilization on the placement
     - 53.7%, outside 52.5% to 53.5% (59.0% routed)
   * - SLVT share, hold buffers
     - pass: partition 7.9% and 2.99%, top 1.3% and 6.67%
   * - clock groups
     - pass: medians 0.1 and 1.4 ps apart in func, 10.5 and 2.8 ps in capture
   * - chains, scan shift, four-state reset
     - pass: 109 chains of 570 to 585 registers (2.6%), all shifted through the final netlists
   * - top IR with spread partition power
     - pass: 0.79% VDD, 0.90% VSS

An incident
-----------

After the sign-off runs, a picture of the top was asked of the flow's make with ``-B``, which made
it rebuild the partition's synthesis, floorplan, placement and abstract and the top's stages to
global route in the release build folder, before it was stopped. The final databases, GDS, netlists,
parasitics and the sign-off runs' copies were not touched, the rebuilt stages come from the same
files and thread count, and the partition's abstract, which the top's sign-off configuration reads,
was written again from the final database by ``flow/lib/abstract.tcl`` (one session a corner)
before the Liberty check, the views and the ``--release`` runs read it. The top's global route
database of this run is gone.

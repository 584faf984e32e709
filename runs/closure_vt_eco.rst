Closure run closure_vt_eco
==========================

One ``make signoff SIGNOFF_RECORD=1`` from a clean checkout of commit a840cd3 into an empty build
folder, on 14 flow threads and 8 sign-off jobs: both levels to GDS with the partition's views, the
sign-off runs of both levels with ``--record`` (``runs/signoff.csv``), the shift variants, flat
timing, the targets and the scan and reset simulations. It took 12,858 s
(``/usr/bin/time``), of which the partition's flow took 62 min, the top's 39 min
and the sign-off runs and own checks the rest. A follow-up sign-off run of both levels on the same
databases, with the pending list brought to this run, is at the end.

What changed against run ``release_1_0``
----------------------------------------

- The ECO stage takes swaps of Vt alone at both levels (``eco_vt_only``): setup at SS, hold by a
  higher Vt at FF within the setup slack that the slow sessions of every mode measured, slew by
  sizing the driver. No wire changes, so nothing is routed again (run ``eco_vt_only``).
- The top's ECO balances its routed clock trees by swaps of Vt (``flow/lib/eco_clock.tcl``): the core
  registers in func, then in shift the APB tree against the top's registers and each phase's
  partition scan clock pins against each other.
- The partition's tree step moves a leaf buffer to its registers from 4 um off, with the tree's dummy
  loads (a dummy load left 26 um behind had made one leaf 53 ps slow at FF, and a hold miss of 11 ps).
- The top: slew repair of the nets that test_mode and scan_en hold constant, global route repairing
  to 40 ps of setup, and capture hold repaired on global route with the inputs out of view.

Flow figures
------------

The ECO stage's own figures (OpenSTA, one corner a session, the flow's extraction), before and after;
both levels' verdict was ``eco: repairs accepted``:

.. list-table::
   :header-rows: 1

   * - level, mode and corner
     - before (ps)
     - after (ps)
   * - partition func SS setup
     - -18.5
     - +4.8
   * - partition func, shift and capture FF hold
     - -3.3
     - +5.5, +5.5, +3.4
   * - top func SS setup
     - -1.0
     - +0.9
   * - top func FF hold
     - -9.3
     - +4.6
   * - top shift FF hold
     - -21.4
     - +0.6
   * - top capture SS hold
     - -22.8
     - +3.0
   * - top capture FF hold
     - -44.7
     - -35.8
   * - top slew pins at SS
     - 3
     - 0

The partition swapped 129 cells, the top 95. The top's clock balance at SS on the flow's extraction:
core registers 77.3 to 27.4 ps (8 swaps), the top's registers on phase 0 in shift 98.6 to 27.4 ps
(8 swaps of the APB tree), and the phase pins 27.8/39.8/43.6/22.6 to 3.0/3.6/5.7/3.6 ps.

Sign-off verdicts of make signoff
---------------------------------

::

    SIGNOFF FAIL mbd_part (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mbd_top (not signed off): 24 passed; failed: electrical; open: ir, drc, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The three failures are all of one kind: ``fail pending/*: nothing fails under the pending row
mbd_part:slack: remove the row``, the same for ``mbd_part:clocks`` and ``mbd_top:electrical``. Every
item under them passed. The record check is N/A in a ``--record`` run (``17 figures were written to
runs/signoff.csv, not compared``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - mbd_part
     - mbd_top
   * - setup WNS, func SS
     - +4.8 ps
     - +0.9 ps
   * - hold WNS, worst mode and corner
     - +3.4 ps (capture FF)
     - -35.8 ps (capture FF removal, rst_n into u_core_reset_sync)
   * - shift hold WNS at FF
     - +5.5 ps
     - +0.6 ps
   * - capture hold at FF
     - +3.4 ps
     - -9.2 ps (27 endpoints, request registers into cfg registers)
   * - clock pin slew at TT
     - 40.2 ps (60 allowed)
     - 34.8 ps
   * - port skew, func SS
     - 31.0 ps (47.05 allowed)
     - 42.8 ps
   * - slew over 0.32 ns
     - none
     - none
   * - IR drop
     - 0.20% VDD, 0.22% VSS
     - 2.34% VDD, 2.27% VSS (tool row)
   * - drc
     - pass
     - 3,079 M4.W.3 markers on the black boxes' LEF bars (tool row)
   * - die area
     - 14,117 um2
     - 142,074 um2
   * - power, func SS
     - 48.68 mW
     - 396.4 mW

Own checks
----------

From ``build/checks/summary.txt`` of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing func SS
     - PASS: setup +9.4 ps, hold +13.9 ps
   * - flat timing func FF
     - PASS: setup +190.8 ps, hold +4.6 ps
   * - flat timing shift SS / FF
     - PASS: hold +25.7 ps / +0.6 ps
   * - shift skew SS
     - PASS: p0 90.7, p1 91.2, p2 70.7, p3 66.7 ps (was 111.4, 142.9, 97.5, 83.4)
   * - shift skew FF
     - PASS: p0 96.7, p1 83.4, p2 55.9, p3 49.5 ps (was 114.2, 113.8, 63.8, 55.0)
   * - flat timing capture SS
     - FAIL: hold -9.2 ps on 2 endpoints (rst_n into u_core_reset_sync)
   * - flat timing capture FF
     - FAIL: hold -35.4 ps on 106 endpoints (the same removal; out of u_part3 -22.8 ps on 58, u_part5
       -11.7, u_part7 -3.1, u_part1 -2.6 ps)
   * - partition views against the routed partition
     - SS PASS (9.9 ps); FF FAIL: 10.7 ps at scan_out[7] against 10 ps
   * - utilization on the placement
     - FAIL: 53.7% (52.5% to 53.5%); 59.0% routed, reported beside it
   * - SLVT share
     - PASS: partition 8.2%, top 1.9%
   * - hold buffers
     - PASS: partition 2.94%, top 6.48% of cell area
   * - clock groups
     - PASS: 0.4 and 2.0 ps in func, 10.8 and 3.3 ps in capture
   * - chains, scan maps, scan shift simulation
     - PASS at both levels
   * - shift variants (power and ir)
     - PASS at both levels
   * - four-state reset simulation
     - PASS at both levels on the final netlists
   * - top IR with each partition's power spread along its pins (``scripts/ir_spread.tcl``)
     - PASS: 0.79% VDD, 0.90% VSS (1.9% allowed)

The run ended ``28 passed, 6 failed`` (the six: both levels' sign-off verdicts, flat capture at SS
and FF, the partition's FF view and utilization), and make exited 2.

Follow-up sign-off runs
-----------------------

After the run, the pending list was brought to it (commit 14ccf85: the rows with nothing left under
them removed, the others given this run's figures), and both levels were signed off again on the
same build folder, the partition first (``signoff run signoff/NAME.toml -j 8``, the make run's
folders kept as ``build/signoff/mbd_part_make`` and ``mbd_top_make``)::

    SIGNOFF PASS mbd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mbd_top (not signed off): 26 passed; failed: levels; open: ir, drc, slack; not applicable: frozen, antenna, rebuilt, faults

The partition passes every check, record included (its figures within 2% of ``runs/signoff.csv``).
At the top, levels' own item passes on the partition's PASS, and the check fails only on the
pending row ``mbd_top:levels``, which had nothing left under it; record passes (21 of 21), and
electrical passes. The row is removed; the top's run with the list as it now stands was not made
in this session, and would read SIGNOFF OPEN on ir and drc (tool rows) and slack.

What is open
------------

- The top's capture removal from rst_n into the core reset synchronizer (-35.8 ps at FF). It read
  -3.6 ps already at the tree step on placement parasitics, and no later repair sees it: global
  route repairs capture hold with the inputs out of view, to keep tlm_tready's functional setup.
  Leaving out only tlm_tready there is the next step.
- Capture hold at FF from the request registers into the cfg registers (-9.2 ps) and out of the odd
  partitions into the top's registers (flat, -22.8 ps out of u_part3): in capture all phase trees
  hang from scan_clk_p0, and the routed offsets between the phase trees and the top's registers are
  not balanced by the ECO, which balances each phase's pins among themselves.
- The partition's FF view is 10.7 ps off its routed netlist at scan_out[7].
- Utilization on the placement (53.7%), the strip's aspect, and the two tool rows.

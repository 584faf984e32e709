Scan windows in the top's hand-off SDC
======================================

The top's shift SDC in the hand-off views now gives every scan port its window against the phase
clock's edge at the pin, taken from flat timing of the same databases, and timed with the top's SPEF
and the partitions' shift views it meets setup and hold at SS and FF.

Cause
-----

The scan ports' budgets of 2.0 ns in and out count from the clock arrival at the register nearest
each phase's mean (``at_mean_arrival`` in the top's constraints). In flat timing that register is one
of the partitions' or the top's, about 610 to 770 ps after the edge at the pin at SS. The session that
writes the top's SDC sees the partitions as black boxes and finds no register of its own on
``scan_clk_p1`` to ``scan_clk_p3``, so those budgets came out against the clock edge at the pin, and
``scan_in`` was allowed to change right at the edge. On these databases, timed with the partitions'
shift views and the top's SPEF, 40 chain heads then missed hold at each corner::

    FAIL check_sdc: mbd_top_shift.sdc SS hold: scan_in[98] to u_part7/scan_in[7], slack -364.8 ps
    FAIL check_sdc: mbd_top_shift.sdc FF hold: scan_in[16] to u_part1/scan_in[3], slack -298.0 ps

These were 24 chains on ``scan_clk_p1``, 8 on ``scan_clk_p2`` and 8 on ``scan_clk_p3`` (up to -808.8 ps
on the databases of run ``handoff_views``). The ports on ``scan_clk_p0`` kept a top register as
reference and met hold.

Fix
---

* ``scripts/flat_timing.tcl`` reads, in each shift session, the worst setup and hold path of every
  scan port and writes ``scan_windows.txt``: for each phase, the input delays and output delays that
  give the same checks against the edge at the pin (an input's reference latency plus its delay, an
  output's delay less its reference latency), with the worst slack. The session fails when the ports
  of one phase give different figures, since then the budgets did not share one reference.
* ``make views`` needs both corners' tables, newer than the final databases. ``flow/lib/views.tcl``
  writes the top's shift SDC with each scan port's delays from them, without a reference register,
  taking the latest start and the earliest end of each window over the two corners and rounding
  inward to 0.1 ps, because the SDC serves both corners and the tester has one timing. It writes the
  same windows in the tester's terms as ``mbd_top.scan_windows.txt``.
* ``scripts/check_sdc.tcl`` with ``SDC_SPEF`` also times the SDC with that SPEF and fails on every
  endpoint that misses setup or hold. ``make views`` does this for the top's shift SDC at SS and FF.

The sign-off port budgets in ``signoff/mbd_top.toml`` and the constraints in ``flow/sdc`` are
unchanged. Flat timing still judges the budgets as before, and the windows are those budgets written
against the edge at the pin.

How it was run
--------------

The databases are those of a build of commit ac6839f, the final stage of both levels. Their files
were linked into this checkout's build folder, and nothing there was rebuilt. Flat timing gave the
same figures as run ``closure_accept``.

* Flat timing in shift at SS and FF, one sta session each on 2 threads, with the final stage's
  netlists and SPEF (``FLAT_TOP_NETLIST=build/mbd_top/final/mbd_top.v`` and so on, as in
  ``scripts/signoff.sh``), because the build's sign-off runs had not yet written theirs. Both passed
  every check, in about 13 minutes each with the other session beside it: setup +1550.1 ps and hold
  +23.5 ps at SS, +1622.1 ps and +3.1 ps at FF, and phase spreads of 90.6, 92.3, 75.4 and 74.4 ps at
  SS.
* Flat timing in shift again on the sign-off runs' netlists and parasitics
  (``build/signoff/<level>/layout/final.v`` and ``parasitics/<corner>.spef``, the inputs of ``make
  signoff``), once they were written.
* ``make views THREADS=4``, from 17:57 to 18:11 (885 s), with the tables of the first sessions.
* The faults: the new lines of ``make own-faults`` by hand, and ``CHECKS_OUT=build/faults bash
  scripts/signoff.sh faults`` with the ``FLAT_*`` variables above, which ended 4 passed and 0 failed.

Windows
-------

From ``scan_windows.txt`` of the two sessions, in ps after the rising edge of the phase clock at the
top's pin. The reference latency is the arrival at the reference register, early for the start of a
window and late for its end.

.. list-table::
   :header-rows: 1

   * - phase
     - ports
     - reference latency SS / FF
     - ``scan_in`` may change, SS / FF
     - ``scan_out`` delay at the pin, min and max, SS / FF
     - worst slack at the ports, setup / hold, SS / FF
   * - ``scan_clk_p0``
     - 29 in, 29 out
     - 674.7 to 774.7 / 407.4 to 466.3
     - 674.7 to 2774.7 / 407.4 to 2466.3
     - -674.7, 1225.3 / -407.4, 1533.7
     - 2367.2 / 37.9, 2671.1 / 30.5
   * - ``scan_clk_p1``
     - 24, 24
     - 627.2 to 721.5 / 392.2 to 448.2
     - 627.2 to 2721.5 / 392.2 to 2448.2
     - -627.2, 1278.5 / -392.2, 1551.8
     - 2372.7 / 230.6, 2667.9 / 73.8
   * - ``scan_clk_p2``
     - 28, 28
     - 607.9 to 700.7 / 374.3 to 429.4
     - 607.9 to 2700.7 / 374.3 to 2429.4
     - -607.9, 1299.3 / -374.3, 1570.6
     - 2455.5 / 195.4, 2709.3 / 76.5
   * - ``scan_clk_p3``
     - 28, 28
     - 621.7 to 716.0 / 383.2 to 439.9
     - 621.7 to 2716.0 / 383.2 to 2439.9
     - -621.7, 1284.0 / -383.2, 1560.1
     - 2449.3 / 191.2, 2709.5 / 78.7

On the sign-off runs' netlists and parasitics both tables are byte for byte the same, and so are the
sessions' setup and hold figures.

The hand-off SDC and ``mbd_top.scan_windows.txt`` carry, for both corners, the start of SS and the
end of FF: ``scan_in`` from 674.8, 627.2, 608.0 and 621.7 ps to 2466.3, 2448.2, 2429.4 and 2439.8 ps
on phases 0 to 3, and ``scan_out`` valid from 3774.7, 3721.5, 3700.7 and 3716.1 ps to 5407.3, 5392.1,
5374.2 and 5383.2 ps after the edge that launched it. Both round each window inward to 0.1 ps, so
their figures for one corner can differ from the table above by 0.1 ps. The integration notes give
the table (Scan, Scan timing at the pins).

Top shift SDC timed with the views
----------------------------------

``scripts/check_sdc.tcl`` on the top's netlist from the views, the top's SPEF and the partitions'
shift views of the corner, in ``make views``; the SDC as written before is that of ``flow/lib/views.tcl``
at ac6839f on the same database, timed the same way:

.. list-table::
   :header-rows: 1

   * - top shift SDC
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - as written before, from the clock edge at the pin
     - +1564.1 ps
     - -364.8 ps, 40 endpoints
     - +1607.1 ps
     - -298.0 ps, 40 endpoints
   * - with the windows of flat timing
     - +1564.1 ps
     - +23.5 ps
     - +1607.1 ps
     - +6.6 ps

No path remains. The worst hold paths at both corners lie between the top's own registers on the
configuration bus (``u_cfg_fabric`` at SS, ``cfg_wdata`` at FF). At the scan ports, timed with the SDC of the windows:

.. list-table::
   :header-rows: 1

   * - paths
     - hold SS
     - hold FF
   * - ``scan_in`` to a partition's chain head
     - +256.9 ps, ``u_part7/scan_in[7]``
     - +329.2 ps, ``u_part1/scan_in[3]``
   * - ``scan_in`` to a top chain head
     - +38.0 ps
     - +297.9 ps
   * - to ``scan_out``
     - +406.4 ps, ``scan_out[105]``
     - +44.6 ps, ``scan_out[105]``

The partitions' chain heads keep more than flat timing gives them (191.2 to 230.6 ps at SS), because
the views carry no OCV inside the partition. At FF the ``scan_in`` windows start at the SS figure and
the ``scan_out`` windows end at the FF one, so hold at the inputs gains 234 to 268 ps there and the
outputs keep their flat margin (44.5 ps in flat timing).

``scripts/check_sdc.tcl`` also prints, as before, the worst slack of the read without parasitics,
which is not judged: hold reads -1.1 ps at SS and -118.2 ps at FF there, on the top's own
register-to-register paths with no wire delay.

Faults
------

* ``tests/cases/scan_window_edge.sed`` lets every ``scan_in`` change from the edge at the pin again.
  The timed check of the top's shift SDC at SS must then fail on hold at a chain head. It did, on 69
  endpoints::

      FAIL check_sdc: scan_window_edge.sdc SS hold: scan_in[108] to u_tod.g_half[0].copy[38]$_DFF_P_/SI, slack -636.8 ps
      check_sdc mbd_top scan_window_edge.sdc SS: 69 failures

* ``tests/cases/flat_timing_fault.sdc`` now also gives one ``scan_out`` of phase 1 a second budget
  counted from the edge at the pin, and its flat session must report phase 1's ``scan_out`` windows on
  two references beside its hold and skew failures. It did::

      FAIL scan_window: shift FF scan_clk_p1 output min: delays at the pin from -392.196 to -0.0 ps, not one reference
      FAIL scan_window: shift FF scan_clk_p1 output max: delays at the pin from 1551.753 to 2000.0 ps, not one reference
      PASS fault flat_timing: hold, phase 1 skew and phase 1 scan_out window fail on tests/cases/flat_timing_fault.sdc

Not run or not checked
----------------------

* No ``make signoff`` was run in this checkout, so ``make views`` read tables that these sessions
  wrote by hand. The tables of the sign-off runs' inputs, which ``make signoff`` would write, are the
  same files.
* ``make views`` in this checkout stopped at its IR step, because the build's sign-off IR outputs did
  not exist yet (``FAIL ir_pictures: build/signoff/mbd_part/ir/VDD.voltage.csv is missing``).
  Everything before it passed: every Liberty view, netlist and SDC of both levels, every SDC read, the
  timed check of the top's shift SDC and the chain and phase maps. The IR maps and the Liberty checks
  of the partition's views, which come after it, were not run here.
* ``make own-faults`` as a whole was not run, since this build folder holds no synthesis output; its
  new lines were run by hand as written in the Makefile.
* Only the top's shift SDC is timed with parasitics. The other SDCs are read and checked for warnings
  as before.
* The windows leave out the chip's pads and wiring between the tester and the top's pins, which this
  level does not see.

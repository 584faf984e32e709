Macro power at the specification's figures
==========================================

Sign-off adds ``macro_mw`` to each macro instance's own Liberty power. The kit's memory views carry
internal and leakage power of their own, so the macros were counted twice. On the layouts of run
``closure_accept`` the partition's power report gave each ``fakeregfile_128x64`` 5.85 mW and the
ring 2.99 mW before ``macro_mw`` was added, and ``macro_power_mw`` read 37.38 of the partition's
48.67 mW, where the specification gives 11 mW. The top, which takes each partition at its own run's
figure, read 396 mW, and its IR drop 2.34% against 1.9%.

Both levels' sign-off configurations and their shift variants now name the kit's two memory views
without power groups. ``scripts/macro_power_libs.py`` writes them into ``build/macro_libs`` before
every sign-off run and in CI. It leaves out the 6 and 9 ``internal_power`` groups and the
``cell_leakage_power`` entry, and stops unless the result is the kit's file with only those lines
left out. The top's shift variant takes each partition at 10.21 mW, its new shift figure.

How it was run
--------------

Commit ac6839f was built from a clean clone into an empty build folder with ``make signoff`` on 14
flow threads, with the kit's views in sign-off. Its record check found every figure of run
``closure_accept`` within 2% at both levels (19 of 19 and 21 of 21, setup, hold, cell area and wire
length among them), so these are taken as that run's layouts. On the same databases the
configurations of this change were then run: the partition whole (two jobs), its shift variant,
the top with ``--only timing,power,ir`` and the top's shift variant.

.. list-table::
   :header-rows: 1

   * - figure
     - kit views (ac6839f)
     - views without power groups
   * - partition power, func
     - 48.67 mW
     - 22.29 mW
   * - of which the five macros
     - 37.38 mW
     - 11.01 mW
   * - partition power, shift
     - 15.71 mW (macros 6.50 mW)
     - 10.21 mW (macros 1.00 mW)
   * - top power, func
     - 396.26 mW
     - 185.28 mW
   * - top power, shift
     - 131.33 mW
     - 87.81 mW
   * - partition IR, func, VDD / VSS
     - 0.205% / 0.218%
     - 0.205% / 0.218%
   * - top IR, func, VDD / VSS
     - 2.343% / 2.267% (fail, tool row)
     - 1.074% / 1.040% (pass, limit 1.9%)
   * - partition IR, shift, VDD / VSS
     - 0.107% / 0.077%
     - 0.107% / 0.077%
   * - top IR, shift, VDD / VSS
     - 0.754% / 0.730%
     - 0.493% / 0.477%

The macro figures hold the given power and the switching of the nets that the macros drive, 6.8 uW
in the five macros of a partition in func. The partition's IR does not move, because its worst node
is a clock leaf buffer (``clkbuf_leaf_10_clk_a``) far from the macros.

Timing
------

Sign-off times the macros with the same views, so every timing figure must stay as it was. The
items of the checks slack, clocks, electrical, corners, sdc, constrained, exceptions and parasitics
were compared by name and text between the two reports of each level:

* ``mbd_part``: 166 items, all identical (setup +4.776 ps at SS, hold +3.085 ps).
* ``mbd_top``: 167 items, all identical (setup +19.979 ps at SS, hold +6.632 ps).

Result
------

The top's IR is judged by sign-off and passes, so the ``mbd_top:ir`` row of the pending list is
removed, and with it ``scripts/ir_spread.tcl``, which stood in for it, and its fault case. The top's
func IR map now comes from the sign-off run. ``runs/signoff.csv`` holds the new power figures, the
IR maps in ``runs/images`` are redrawn, and the specification, the integration notes and the design
review (row P1) quote this run.

Databases of the rebuild
------------------------

The rebuild of ac6839f on 14 flow threads gave these MD5 digests. A later clean build of a commit
that changes nothing in the flow can be compared with them byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``mbd_part/route/mbd_part.odb``
     - ``53d7f6632ce3220cb96bf688334c72e1``
   * - ``mbd_part/final/mbd_part.odb``
     - ``45f694e8badbdbc04e5fe233ff60bf94``
   * - ``mbd_part/final/mbd_part.def``
     - ``4a257d917d9f924f86b5c1e5d2587dca``
   * - ``mbd_part/final/mbd_part.gds``
     - ``f5ddb041fd3a937df1c0e9fb8e378f98``
   * - ``mbd_top/route/mbd_top.odb``
     - ``4e51a18ad2e757272c3785a4cd28e982``
   * - ``mbd_top/final/mbd_top.odb``
     - ``a297e03e557d68d069031b199c70f85f``
   * - ``mbd_top/final/mbd_top.def``
     - ``1bf1ffd270a06163c76a51ffe8399a87``
   * - ``mbd_top/final/mbd_top.gds``
     - ``2e23ded678a094b8effd19e267451b0a``

``make views`` on these databases with this change's scripts (6 threads) wrote every view of both
levels in 796 s. Each partition view agreed with the routed netlist within 0.5 ps, and the top's
shift SDC timed clean with the views (hold +23.5 ps at SS, +6.6 ps at FF).


Not checked
-----------

* The partition's whole run with the new views read SIGNOFF FAIL on mutants (25 of 30, mutant 16's
  proof past its CPU limit while the top's flow ran beside it) and on record (the power figure, before
  ``runs/signoff.csv`` was updated). The kit-view run at ac6839f missed mutants the same way.
* The top was run with ``--only timing,power,ir``, so its other checks were not repeated on the new
  configuration. They read no Liberty power.

First routed top
================

The top was taken from placement to a routed database and a GDS on the partition's views from placement
(159.408 x 88.56 um, no clock tree inside). Signals use M2 to M7, the M8 and M9 mesh carries the supply
from the bumps. The clock trees are described in the run record on the top's clock trees::

    make -f flow/Makefile BLOCK=mbd_top THREADS=6 final
    make -f flow/Makefile BLOCK=mbd_top THREADS=6 IR_STAGE=final ir

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s, 6 threads)
     - setup WNS / TNS (ps)
     - hold (ps)
   * - place
     - 74
     - +1.3 / 0 (ideal clocks)
     - -18.2
   * - cts (five sessions)
     - about 340
     - -172.8 / -4,021
     - +5.4
   * - global route, after repair
     - 407
     - -141.2 / -5,791
     - +10.0
   * - route, extracted
     - 1,974
     - -171.8 / -11,480
     - -96.0
   * - final
     - 39
     - -171.8 / -11,480
     - -96.0

Global routing wrote no congestion report (no overflow), and detailed routing ended with an empty
violation report. The final database holds 108,328 instances with fill, among them 5,563 hold buffers
and 680 clock delay cells.

The ECO stage
-------------

The ECO stage stopped three times on this database, and its database is a copy of the routed one:

- ``repair_timing -setup`` crashed in buffer removal (signal 11 in ``Resizer::stitchTrees``).
- Without buffer removal it stopped on a net's global route::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_11025_/Y' and net '_06941_'
      at grid (170145, 678585): found route to 1 pins, expected 2

- Hold repair could not legalize about 2,000 new buffers on the descriptor inputs in the 5.4 um west
  band (DPL-0036), and with sizing alone the legalization after the repair still failed on 35 cells
  (``Use remove_fillers before detailed placement``: the decap cells of the fill stay in the rows).

``flow/mbd_top/eco.tcl`` now repairs setup by sizing, Vt and pin swaps only.

What fails
----------

- Setup, ``mbd_merge``: the grant of the record merge selects among the eight skid buffers, which the
  placer put beside their partitions, up to 700 um south of the telemetry registers (-171.8 ps, 15
  ``tlm_tdata`` endpoints and 5 of ``spare_data``). A region for the merge registers in the north band and
  the top 120 or 200 um of the spine failed legalization (DPL-0036 on 15 cells) and was not kept.
- Hold at FF, the descriptor inputs (-80 to -96 ps on about 800 endpoints): the partitions' clock pins
  were balanced on placement parasitics, and after extraction the top registers' mean arrival, which the
  input budget counts from, came out 77 ps before the partitions' clock pins at FF. Hold repair at global
  routing had left +10 ps.
- Shift hold from the core tree to the APB tree (``cdc_rdata`` to ``apb_prdata``, -74 ps at SS) and
  removal of the reset synchronizers from ``rst_n`` and ``presetn`` in the test modes (-30 ps).

GDS
---

``flow/lib/gds.py`` streams the final DEF with the kit's cell GDS and, at the top, the partition's own
GDS. It gives KLayout every LEF by its absolute path and fails when a via that the DEF's wiring names
has no layout. Given the cell LEF without the technology LEF, it failed as it should::

    gds: ERROR via VIA12 of the DEF has no layout
    ...
    gds: 26 via types in the wiring, 8 missing

On the final DEF all 24 via types came through. The partition's GDS does not exist yet, so the stream
was made with ``mbd_part`` allowed empty (``build/top_pd/mbd_top_no_partition.gds``); ``make gds``
merges it once the partition is final.

Static IR drop
--------------

The IR run now reads the final database. Partition powers are the setup's estimates (35.3 mW in func,
22.1 mW in shift), and func is taken at 1.25 times. The 60 bumps of the new outline (6 by 10 from
21.444, 18.28 um) give 360 source points a net, written to ``signoff/mbd_top.bumps.toml``.

.. list-table::
   :header-rows: 1

   * - mode
     - power (mW)
     - VDD drop
     - VSS drop
     - top share
   * - func, 1.25 x
     - 367.8
     - 15.85 mV, 2.52%
     - 15.30 mV, 2.43%
     - 1.9%, missed
   * - shift
     - 180.6
     - 7.93 mV, 1.26%
     - 7.65 mV, 1.22%
     - 1.9%, met

The taller outline feeds each strip from more bumps of its own: func fell from 3.8% and 4.5% on the
first floorplan to 2.5% and 2.4%.

.. image:: images/mbd_top_ir_func.png

.. image:: images/mbd_top_ir_shift.png

.. image:: images/mbd_top_routed.png

Sign-off command, three checks
------------------------------

::

    signoff run signoff/mbd_top.toml --only slack,clocks,routing --out build/signoff/mbd_top_pd -j 3

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - routing
     - PASS, 6 of 6 (516 s)
     - 310,170 um of signal wire
   * - clocks
     - PASS, 18 of 18 (732 s)
     - latency 893 ps, skew 144 ps, clock slew 34 ps, port skew 101 ps
   * - slack
     - FAIL, 43 of 60 (146 s)
     - setup func SS -171.8 ps (266 endpoints), TT +14.1 ps; hold func -96.0 / -77.6 / -80.3 ps at SS, TT, FF;
       hold shift and capture -74.0 ps at SS; removal of the reset synchronizers -30 ps in shift and capture

The command notes that the partitions are timed by their views as given, not flat.

Not checked
-----------

- The sign-off command's full run: the partition has no final views or GDS yet.
- Flat timing, DRC and LVS of the merged GDS, antennas.
- All power figures are estimates (vectorless top cells, the setup's partition powers).

Rebuilt on the partition's clock-tree views
-------------------------------------------

The top was rebuilt from its clock tree on views written from the upright partition's clock-tree
database (its insertion delay in the views), with the ECO stage run without repairs
(``FLOW_ECO_REPAIR=0``): it removed 8 cells of dead scan tie-offs and renamed 285 nets that shared a
name with an instance (the delay cells), which had stopped Yosys on the written netlist. Detailed
routing took 1,399 s and ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
   * - global route, after repair
     - -81.7 / -4,922
     - +10.0
   * - route, extracted, clock-tree views
     - -160.0 / -14,328
     - -130.4
   * - final, views of the routed partition
     - -250.8 / -29,811
     - -11.1

The sign-off run on this database, with the routed partition's views (``build/signoff/mbd_top``)::

    FAIL  slack        42 of 60 items passed
            fail setup/func/SS: -0.25077 ns (at least 0), u_tod.tod_delivery[22]$_DFF_P_/QN to u_part7/tod[22]; 553 of 5775 endpoints miss
    FAIL  lvs          5 of 7 items passed
            fail shorts: 1 shorts: net2537 to net2545 to net2547 to the inside of u_part0
    FAIL  macros       6 of 7 items passed
            fail lef/mbd_part: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

The time delivery and the merge cross 724 um of spine in one cycle (review N6), and the top's tree
was balanced to views with a shorter insertion than the routed partition's, which moves hold and
setup at the boundaries. Structure and crossings failed in that run for want of a latch entry and
crossing entries; both pass with the entries now in ``signoff/mbd_top.toml``
(``--only structure``, ``--only crossings``).

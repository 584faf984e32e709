Top floorplan and first placement
=================================

The top was synthesised with ``mbd_part`` as a black box, floorplanned around the partition's
abstract and placed with timing repair at SS. The figures below are for the partition's placement at
4 table entries, and the first run, at 8 entries, is kept for comparison::

    make -f flow/Makefile BLOCK=mbd_top place

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s, 4 threads)
   * - synthesis
     - 9
   * - floorplan, scan flops and power grid
     - 148
   * - global placement, top chains, legalisation
     - 98
   * - repair and detailed placement
     - 45

Outline
-------

The outline follows the partition's size (235.116 x 60.48 um), which is about 14% larger in each
direction than the first estimate of the architecture.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - reason
   * - west band
     - 5.4
     - room for a port buffer beside each of the 1,040 descriptor pins
   * - strips
     - 235.116 wide, 8 x 60.48 tall
     - the partition's outline
   * - channels
     - 7 of 2.11 to 2.30
     - two 1.08 um halos. No signal crosses between strips, so the channels hold no rows and no wires.
       place_macro moves each copy onto the M4 and M6 tracks, which changes each channel by up to 0.15 um.
   * - spine
     - 25.92
     - the top's own cells and the north-south wires to the strips' east ends
   * - north band
     - 10.8
     - 282 APB, time and telemetry pins and their wires east to the spine
   * - margin
     - 1.08 all round
     - end caps of the top's rows
   * - die
     - 268.596 x 511.92
     - 0.1375 mm2

The strips are stacked from ``u_part0`` at the north to ``u_part7`` at the south, all in R0. A mirrored
copy cannot have its pins on track: the partition has pins on M4 (48 nm pitch, tracks from 12 nm) and
on M6 (64 nm pitch, from 16 nm). A copy in MX puts a pin at y0 + H - y, which lies on both track
grids only if twice the two offsets, 24 and 32 nm, agree modulo 16 nm. place_macro refuses it::

    [ERROR MPL-0005] Couldn't align pin u_part0/tod[10] from the RightWayOnGridOnly layer M6 with the track-grid.

Each descriptor pin is placed level with the partition pin that it feeds, on the same layer, so every
descriptor wire is a straight run of 6.5 um. Each strip's 24 scan pins leave the east edge level with
the strip. Clocks, resets, test controls and the top's four chains sit within 8 um of the middle of the
east edge, and APB, time and telemetry on the north edge within 140 um of the east end.

Power grid and bumps
--------------------

- M1 and M2 rails, M5 and M6 straps at 5.4 um in the top's rows, and M7 straps of 0.544 um at 5.4 um
  across the die, which leaves M7 tracks in the spine.
- Over each strip its own grid adds M7 straps of 0.544 um at 2.16 um, joined by vias to the partition's
  M6 supply pins and to M8. No top signal runs over a strip.
- M8 and M9 straps of 1.6 um, a VDD and VSS pair every 5.556 um (nine pairs a bump pitch).
- 60 bumps, 6 columns by 10 rows at 50 um from (9.298, 30.96), VDD and VSS alternating in both
  directions. Each net's straps stand a quarter pitch either side of every bump centre, so each 16 um
  pad covers three M9 straps of its own net. Note that pdngen centres the ground strap of a pair on the
  given offset.

Placement
---------

.. image:: images/mbd_top_placed.png

The picture shows the cell density (``flow/lib/ir.tcl``, func mode): the strips are full, the top's
cells fill the spine and the east part of the north band, and the west band holds only taps and end
caps.

The top's 2,134 registers form four chains of 533 and 534 on two trees, the core and APB trees, with one
lockup latch where a chain changes tree. Global placement ended at a weighted congestion of 1.08
(``GPL-1005``; the routability loop could not reach its target).

.. list-table::
   :header-rows: 1

   * - figure
     - partition at 8 entries
     - partition at 4 entries
   * - die (um)
     - 285.876 x 550.8
     - 268.596 x 511.92
   * - setup WNS, SS, ideal clocks (ps)
     - -66.6
     - +1.27
   * - setup TNS (ps)
     - -279.7, 5 endpoints
     - 0
   * - hold, FF, ideal clocks (ps)
     - -18.2
     - -18.2
   * - design area (um2)
     - 133,674
     - 115,476
   * - top cells with taps and end caps (um2)
     - 1,742
     - 1,717

At 8 entries every failing setup endpoint was a ``descK_tready`` port, on a path from the core reset
synchronizer through the partition's ``rst_n`` to ``desc_tready``, which the partition's RTL gates with
``rst_n`` (see the run record on outputs gated by ``rst_n``)::

    295.7 v place3378/Y (BUFx12f_ASAP7_75t_SL)
    260.8  556.5 v u_part6/desc_tready (mbd_part)
    -66.6   slack (VIOLATED)

At 4 entries the partition's arc from ``rst_n`` to ``desc_tready`` is about 237 ps, and the same path
meets by 4.1 ps. The worst paths are now the telemetry packing registers in ``mbd_merge`` (+1.3 ps). The
hold misses are the descriptor inputs of the partitions (20 ps of hold in the fast view against a bare
wire from the port) and wait for the clock tree and hold repair.

Early sign-off
--------------

::

    signoff run signoff/mbd_top.toml --early build/mbd_top/place/mbd_top.odb

took 40 s and failed only ``sdc``: lock, placement (taps), constrained and exceptions passed. Every
failing item is a port without a ``[[timing.port]]`` entry: the scan ports in func mode, every port in
shift and capture, and the drivers of the clock, reset and test ports in func.

Open
----

- In the first runs the scan enable net reached 2,134 flops unbuffered (933 ns of slew at ``SE``),
  because ``scan_en`` is a constant in every mode and ``repair_design`` leaves constant nets alone. The
  top now lists ``scan_en`` and ``test_mode`` among the ports that placement frees during electrical
  repair, which buffered it (152 buffers on 21 nets). The remaining slew misses are the clock muxes'
  nets before the tree (up to 1,086 ps).
- No clock tree, no global route, and no port buffers yet. The descriptor ports drive the partitions'
  pins directly.
- Figures rest on the partition's placement views (see the run record on partition views) and are
  estimates.

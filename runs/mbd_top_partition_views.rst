Partition views for the top
===========================

The top is placed with an abstract of the placed partition (``build/mbd_part/place/mbd_part.odb``).
The first views came from the placement at 8 table entries and the present ones from the placement at
4 entries. ``flow/lib/abstract.tcl`` writes the LEF and one Liberty view for each of the slow,
typical and fast corners, each in an OpenROAD session with only that corner's libraries loaded::

    make -f flow/Makefile BLOCK=mbd_part abstract

Each session takes about 25 s. The views are read from a copy of the partition's SDC without
``set_driving_cell``, because ``write_timing_model`` would otherwise add the clock port's driver to
every arc.

LEF
---

At 4 entries the abstract is 235.116 x 60.48 um, with the 366 signal pins on M4 and M6 at the west and
east edges where the partition's pin placer put them, and the supply pins VDD and VSS as M6 straps at
5.4 um from x = 1.08 to 234.036 um. M1 to M6 are obstructed over y = 1.057 to 59.688 um, so the top can
route only M7 and above over a strip.

Clock tree paths
----------------

With the first views the top's placement failed by more than two periods on every path into a
partition::

    911.0 ^ u_part7/clk (mbd_part)
    -2486.4 -1575.4   macro clock tree delay
    -468.0 -2043.3   library setup time
    -2337.7   slack (VIOLATED)

The partition had no clock tree yet, so its clock pin drove about 9,000 registers through one net, and
``write_timing_model`` wrote that net's delay as the clock tree path of the view (``min_clock_tree_path``
2,486 ps rise, ``max_clock_tree_path`` 4,878 ps rise at SS). A view written before the tree is an ideal
clock view, so the abstract script now drops those arcs when the source stage has no tree. A view from
the clock tree stage onwards (``ABSTRACT_STAGE=cts``) keeps them, with the clocks propagated.

.. list-table::
   :header-rows: 1

   * - views (8 entries)
     - top WNS at SS (ps)
     - top TNS at SS (ps)
     - worst endpoint
   * - clock tree paths of the unbuffered clock net
     - -2,338
     - -2,989,157
     - ``u_part7/rst_n``
   * - clock tree paths dropped
     - -66.6
     - -279.7
     - ``desc6_tready``

One corner a session
--------------------

The first arc of ``rec_tvalid`` into 2.88 fF is 273.3 ps in the slow view, 223.2 ps in the typical
view and 196.9 ps in the fast view, so each view carries its own corner's delays.

Not checked
-----------

- The views are written in func mode, so every arc is referred to ``clk`` and ``scan_clk_a`` and
  ``scan_clk_b`` have none. Shift and capture paths between the top and a partition are therefore not
  timed at the top with these views. Views of those modes would need the partition's SDC in that mode
  and a cell of their own.
- The views rest on the partition's placement with ideal clocks and typical-only SRAM models, so every
  top-level figure that uses them is an estimate. They have not been compared with flat timing.

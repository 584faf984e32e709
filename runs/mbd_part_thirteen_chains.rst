Thirteen chains a partition and group B's capture clock
=======================================================

The chain check of run ``mbd_top_telemetry_buffer`` failed on balance across the levels::

    FAIL chains from 611 to 731 registers, 19.6% apart, over 5%

The tester shifts every chain of the design together, so the top's four chains of 730 and 731 had to
come within 5% of the partition's. In the same runs, flat timing in capture missed hold by 82.2 ps
at SS and 57.8 ps at FF, mostly between the two group trees of one partition, whose capture clocks
left ``scan_clk_p0`` through different phase muxes of the top.

Two changes followed.

* Thirteen chains a partition (``scan_in[12:0]``), six in group A and seven in group B, and five at
  the top (``scan_in[108:0]``, the top's own ``[108:104]``).
* Group B's test clock passes a new ``mbd_clock_mux``, ``u_scan_clock_mux_b``, which selects
  ``scan_clk_b`` in shift and ``scan_clk_a`` in capture, so both groups capture from one root.

Both levels were synthesized, the partition run through the clock tree and its views written from
the placement, and the top run through global placement on those views (``make -f flow/Makefile
BLOCK=mbd_part THREADS=2 cts``, ``abstract``, then ``BLOCK=mbd_top global-place``).

Group boundary
--------------

The first global placement stopped at the stitching::

    Error: global_place.tcl, 17 scan: mean chain lengths 587.3 (west) and 556.9 (east) differ by 5.5%

The best cut in x left group A 98 registers over its share of 6/13. Around the share lie the eight
record slots of 199 registers, each behind one clock gate, and their centres fall within 2 um of each
other near the middle of the strip, so no cut came closer. ``flow/lib/scan.tcl`` now takes clock
units from the west until group A holds its share, sends a unit that would pass the share to group
B, and lets the single registers after it fill the share. One record slot, centred at x = 69.1 um,
went to group B, and 100 single registers up to x = 73.1 um went to group A::

    scan: 13 chains, 7422 registers, groups of 3425 and 3997 split at x = 73.12 um,
      mean chains 570.8 and 571.0, 0.03% apart

Chains
------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers
   * - partition 0 to 5, group A
     - ``scan_clk_a``
     - 570, 571, 571, 571, 571, 571
   * - partition 6 to 12, group B
     - ``scan_clk_b``
     - 571 each
   * - top 104 to 108
     - ``scan_clk_p0``
     - 584, 584, 585, 584, 585

``scripts/check_chains.tcl`` passed on the maps that ``scripts/scan_maps.tcl`` wrote from the placed
partition and the globally placed top: 109 chains of 570 to 585 registers, 2.6% apart, one lockup
latch, the last top chain ending on ``apb_prdata[11]``. The floorplan check of the placed partition
passed with 13 chains and its constraints in every mode, after one change. In shift, OpenSTA's clock
network counted ``scan_clk_a`` as a second clock at all 3,998 group B clock pins, since it does not
apply the case analysis on ``scan_en`` inside the AO22. The shift constraints now disable the arc from
``scan_clk_a`` through the select.

Clock arrivals after the tree
-----------------------------

The clock tree script copied 2 buffers onto group A's scan input and 5 onto group B's, behind the
select. Mean clock arrival of each group's registers, placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - group A, SS
     - group B, SS
     - group A, FF
     - group B, FF
   * - func
     - 565.7 ps
     - 621.7 ps
     - 289.8 ps
     - 320.3 ps
   * - capture
     - 563.9 ps
     - 653.8 ps
     - 288.4 ps
     - 335.9 ps

Group B is 33.9 ps later against group A in capture than in func at SS (17.0 ps at FF), the select's
AO22 and its wire. After the hold repair in capture and shift, the worst capture hold was -5.5 ps at
SS, from ``rst_n`` to ``u_record.push_delay[3]``, a group B register 156 ps after the mean arrival
that the input budget counts from. Functional setup read -5.1 ps after the tree.

Not run: routing, flat timing through the hierarchy with the new capture clock, the top's clock tree,
and the scan shift and four-state simulations, whose benches still have the old port widths.

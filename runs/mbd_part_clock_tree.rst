First clock trees of the partition
==================================

``make -f flow/Makefile cts`` builds the tree with the stock builder (BUFx4 to BUFx12, M5 wire model),
reads the SDC again so that the port budgets count from the tree's mean arrival, and repairs setup and
then hold in the functional mode. All runs here have TABLE_ENTRIES = 4 and the chains kept together per
clock gate.

The clock muxes
---------------

On the first tree the functional mode looked balanced, but capture failed hold on 278 endpoints by up to
95 ps, and shift and capture showed group A's registers 120 ps later than group B's. The cause was the
tree builder: it moved each group's clock mux (the AO22 of ``mbd_clock_mux``) from its place by the east
pins to the middle of its group::

    placed:  u_clock_mux_a.u_and_or AO22x2_ASAP7_75t_R 233.064 22.41
    tree:    u_clock_mux_a.u_and_or AO22x2_ASAP7_75t_R 70.74 34.83
    tree:    u_clock_mux_b.u_and_or AO22x2_ASAP7_75t_R 181.224 29.97

It then buffered ``clk`` out to both muxes, but ``scan_clk_a`` and ``scan_clk_b``, which the functional
mode holds at zero, were left as single wires of 164 and 54 um (30.6 fF, 257 ps of slew on
``scan_clk_a``). ``flow/lib/cts.tcl`` now fixes the group muxes where placement put them before the tree
is built.

.. list-table::
   :header-rows: 1

   * - item
     - muxes moved by the builder
     - muxes fixed by their pins
   * - register latency at SS, functional, group A and B (mean)
     - 565 and 557 ps
     - 510 and 536 ps
   * - register latency at SS, capture, group A and B (mean)
     - 540 and 420 ps
     - 443 and 438 ps
   * - hold endpoints before repair, functional
     - 1,320
     - 1,221
   * - hold buffers
     - 2,386
     - 1,782 (+1.8% of the design's area)
   * - setup WNS, functional, placement parasitics
     - -68.2 ps
     - -33.7 ps
   * - hold WNS, functional / shift / capture
     - +10.0 / +10.0 / -95 ps (278 endpoints)
     - +10.0 / +10.0 / +2.6 ps
   * - stage run time, 8 threads
     - 7.0 minutes
     - 4.7 minutes

For the shift analysis the clock gates' SE pins were set to 0, since OpenSTA passes no edge through an
ICG whose SE is held high. The chains stay in one phase group and each group is one tree below its mux,
so the functional repair of the SI pins covers shift, as the clean shift hold shows.

Remaining
---------

- Functional setup after the tree: ``s1_table`` and ``s1_sketch`` miss by 34 and 28 ps, and
  ``desc_tready`` misses its ``rst_n`` bound by 19 ps; every other endpoint is within 0.3 ps.
- Shift setup fails by 151 ps on functional inputs into group B registers (``rst_n`` to ``s1_table``):
  they are timed 2,000 ps after the group A edge, which leaves 500 ps before the group B edge, less the
  reset tree. A 1,000 ps budget for the functional ports in shift, with the scan ports kept at
  2,000 ps, would cover it.
- The setup skew that the tree reports, 278 ps, is between a register and a clock gate's clock pin,
  which sits higher in the tree by design.
- Routing stops at the pin access of the rotated macros.

First clock trees of the partition
==================================

``make -f flow/Makefile cts`` builds the tree with the stock builder (BUFx4 to BUFx12, M5 wire
model), reads the SDC again so that the port budgets count from the tree's mean arrival, and repairs setup
and then hold in the functional mode. With TABLE_ENTRIES = 4 and the chains kept together per clock gate:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - register clock latency at SS, group A (mean, range)
     - 565 ps, 495 to 583 ps
   * - register clock latency at SS, group B (mean, range)
     - 557 ps, 533 to 583 ps
   * - hold endpoints before repair, functional mode
     - 1,320
   * - hold buffers
     - 2,386 (+2.1% of the design's area)
   * - setup WNS and TNS after repair, placement parasitics
     - -68.2 ps and -201 ps; the three ``rst_n`` port paths alone fail
   * - hold WNS, functional mode
     - +10.0 ps
   * - stage run time
     - 7 minutes on 8 threads

The same database in the other modes, with the SDC of each mode (``SIGNOFF_MODE``):

- Shift: setup fails by 240 ps on functional inputs into group B registers (``rst_n`` to
  ``s1_table``): they are timed 2,000 ps after the group A edge, which leaves 500 ps before the group B
  edge, less the reset tree. A 1,000 ps budget for the functional ports in shift, with the scan ports
  kept at 2,000 ps, would cover it.
- Shift: hold is clean (worst +10.0 ps, no failing endpoint). The chains stay in one phase group and
  each group is one tree below its mux, so the functional repair of the SI pins covers shift too. For
  this analysis the clock gates' SE pins were set to 0, since OpenSTA passes no edge through an ICG
  whose SE is held high.
- Capture: 278 hold endpoints fail, by up to 95 ps. The two groups are balanced from the ``clk`` port.
  In capture the groups are fed from ``scan_clk_a`` and ``scan_clk_b``
  directly, and group B's registers then arrive 120 ps earlier than group A's (mean 420 against
  540 ps at SS), so paths from B into A, and from input ports timed against a group B register, fail
  hold.

Below the muxes the two trees differ by 12 ps (338 and 325 ps), and from ``clk`` to the two mux outputs
by 5 ps, so the functional mode is balanced. In shift and capture the mux output of group A is reached
203 ps after its port edge and that of group B 95 ps after, over port nets of equal length and load
(0.84 and 0.90 fF). The difference is in the port's own delay and the mux's (115 against 31 ps, and 87
against 65 ps) and is not explained yet. A post-tree step that joined both muxes to
the clock root and balanced the groups below the muxes crashed in ``insert_buffer`` (segmentation fault
in ``insertBufferAfterDriver``) and was taken out again.

Open: a tree balanced below the muxes, or hold repair in the capture mode as well, and routing, which
stops at the pin access of the rotated macros.

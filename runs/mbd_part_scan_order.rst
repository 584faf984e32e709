Scan chain order and hold after the clock tree
==============================================

The first clock tree of the partition (``make -f flow/Makefile cts``, TABLE_ENTRIES = 8) needed 9,544
hold buffers, 7.2% of the design's area, and the stage took 40 minutes, most of it in hold repair::

    [INFO RSZ-0046] Found 6024 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9544 hold buffers.

The flops' clock arrivals at SS spread from 500 to 650 ps: flops behind the 76 clock gates sit lower in
the tree than the ungated ones. The chains were stitched in a plain snake through each slice of a phase
group, so neighbours on a chain often hung from different gates, and a QN to SI connection with no logic
between cannot cover that skew. Counted right after the tree, before any repair, the failing hold
endpoints were:

.. list-table::
   :header-rows: 1

   * - chain order
     - registers
     - SI pins failing hold
     - D pins failing hold
     - macro pins failing hold
   * - snake through the slice
     - 8,943
     - 2,884
     - 213
     - about 150
   * - snake, with each clock gate's registers kept together
     - 7,422
     - 147
     - 226
     - about 60

The second row came with a smaller netlist (TABLE_ENTRIES = 4), but the drop in SI endpoints is twenty
times the change in size. ``flow/lib/scan.tcl`` now keeps the registers of one clock gate together in a
chain, in the snake order of the gate's first register, so a chain changes clock branch only once per gate
in its slice. Chain lengths and the phase-group split are unchanged (six chains per group, lengths within
one register).

Hold repair in this flow covers the functional mode only. The shift mode, with its phase clocks, is not
repaired yet, and the D-pin and macro-pin violations remain for the repair to fix.

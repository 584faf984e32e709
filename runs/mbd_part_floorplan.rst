Partition floorplan from the first netlist
==========================================

The floorplan stage sizes the strip from the synthesised netlist rather than from fixed numbers
(``flow/mbd_part/floorplan.tcl``). For the netlist of the delay-driven synthesis run (TABLE_ENTRIES = 8)::

    scan: 8943 flops swapped to SDFH
    floorplan: cells 6620.0 um2, macros with halos 3131.5 um2, core 250.236 x 63.180 um

Derivation
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after the scan swap, taps excluded
     - 6,620 um2
   * - taps, at the kit's 25 um pitch on 234 rows
     - 1.5% of the cells, 99 um2
   * - cells over the 53% utilization target
     - 12,678 um2
   * - macros with 1.08 um halos (4 x 35.76 x 10.52, 1 x 86.16 x 18.88)
     - 3,132 um2
   * - core area
     - 15,810 um2
   * - core height, for 4:1, rounded up to two rows (0.54 um)
     - 63.18 um
   * - core width, rounded to the 0.054 um site
     - 250.24 um
   * - die, with a 1.08 um margin all round
     - 252.40 x 65.34 um

The strip is larger than the first estimate of the architecture (204 x 51 um from 3,500 um2 of cells),
because the netlist has 5,965 um2 of cells before scan and the scan flops add 655 um2. Eight strips with
5.4 um channels then stand 560 um tall, against the 430 um of the first top outline.

Macros and pins
---------------

- Sketch macros (fakeregfile_128x64, R270, 33.60 x 8.36 um as placed) stand in one row on the south core
  edge from the west end, 2.16 um apart, from x = 1.08 to 141.96 um.
- The ring macro (fakeram_256x128, R90, 84.00 x 16.72 um) is flush with the north core edge and ends
  10.8 um short of the east core edge, which leaves a column for the configuration, time and test logic
  beside their pins. Its west end is at 156.5 um, in the eastern half.
- The channel between the rows is 38 um high, so the datapath has room beside both rows.
- Descriptor pins spread over the whole west edge. On the east edge, from north to south: time (top 30%),
  configuration (32%), clocks, reset and scan (10%) and records (bottom 28%), on M4 and M6. No pin is on
  the long edges.
- Every macro has a 1.08 um halo, from which rows are cut. The grid has M1 and M2 rails, M5 and M6
  straps at 5.4 um and supply pins on M6; the rotated macros' M4 supply bars are joined from M6 by via
  stacks.

Placed with repair, the utilization is 54.1% (cells and taps over the core less macros and halos), against
52.6% after a quick global placement without repair. The floorplan check passes on both
(``make -f flow/Makefile check`` and ``make -f flow/Makefile ci``).

Open: the router cannot reach the pins of the rotated macros (see the pin access record), so this
floorplan is not routable as it stands.

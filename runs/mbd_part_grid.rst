Partition grid for the IR share
===============================

Sign-off's static IR on run ``mbd_part_route`` read 1.21% on VDD and 0.91% on VSS against the
partition's share of 0.5%, with each net fed over its 16 M6 pin shapes at the workload's power
(48.07 mW at SS). The drop had two sources.

* Sketch macros, 7.6 mV on VDD. Sign-off charges each ``fakeregfile_128x64`` 7.85 mW, 5.85 mW of
  its Liberty's internal power and the workload's 2 mW, about 12.5 mA a net. The VDD strap at a
  sketch row's east edge overhung the ends of its M4 bars, and pdngen removed its vias (176 lines of
  PDN-0195 in the floorplan log), so all the VDD current came through one M5 strap. Setting one
  layer's resistance to near zero at a time moved the macro's drop from 7.60 mV to 6.27 (V5), 5.59
  (V4), 4.53 (M5) and 5.30 mV (M4).
* Cells, 5.74 mV on VSS, worst at ``clkbuf_leaf_11_clk_a`` (47 uW) east of sketch row 0, where the
  rows start at the halo and reach their first strap only 4 um on. With M1, M2 and V1 near zero
  that spot fell to 1.15 mV: the drop is in the 18 nm rails.

The grid now has M5 strap pairs every 2.7 um, and a macro grid for each macro type: four pairs of
0.216 um at 1.6 um pitch centred on each sketch row, and the ring's pairs at 5.4 um. The core's M5
straps give way over each macro and its halo, so every pin edge keeps a gap of about 2.4 um on each
side, and no PDN-0195 is left.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst macro / cell (mV)
     - VSS worst macro / cell (mV)
     - sign-off ir
   * - one M5 pair every 5.4 um (run ``mbd_part_route``)
     - 7.60 / 6.13
     - 4.70 / 5.74
     - 1.21% / 0.91%
   * - four 0.12 um pairs over the sketch rows only
     - 2.08 / 2.03
     - 2.08 / 2.03
     - 0.33% / 0.33%
   * - pairs every 2.7 um and the macro grids (chosen)
     - 1.01 / 1.73
     - 1.11 / 1.66
     - 0.27% / 0.26%

The last two rows are sign-off's ir on copies of the routed database with the new straps laid over
the old wires, valid for IR only. On a partition placed again with the chosen grid, OpenROAD's
analysis with sign-off's instance powers read 0.33% and 0.34%. The grid costs 3.8% of M3's global
routing resources, 1.6% of M4's and 6.0% of M5's. Global routing had no overflow with it.

Static IR drop of the first top floorplan
=========================================

The split of the 3% static drop gives the top 1.9% (12.0 mV of 0.63 V at SS) and each partition 0.5%,
in both modes (Serin-MBD specification, Power and IR drop). We ran OpenROAD's ``analyze_power_grid`` on
the placed top, fed at the bumps, for each rail and mode::

    make -f flow/Makefile BLOCK=mbd_top ir

Each mode takes about 3 minutes on one thread. The figures are for the outline around the partition at
4 table entries (268.596 x 511.92 um, 60 bumps), and the earlier ones, at 8 entries (285.876 x 550.8 um,
66 bumps), show the effect of the grid changes. ``flow/lib/ir.tcl`` writes the report, the voltage
files, the source points and a map (``flow/lib/ir_map.py``) to ``build/mbd_top/ir``.

Model
-----

- Sources: each bump feeds its net at points 4 um apart on the three M9 straps of its net that lie
  whole under its 16 um pad, 12 points a bump (fewer at the die's west edge), 340 on VDD and 360 on
  VSS. The same points are written as
  ``power.sources`` for the sign-off command (``build/mbd_top/ir/bump_sources.toml``).
- Resistance: the kit gives M8 and M9 none (PSM-0021). Both are set to 0.401 ohm a square, the value
  that the sign-off command uses, which is 10.0 ohm/um at their 40 nm minimum width. The extraction
  rules' 8.4e-3 and 8.9e-3 would read 16% and 11% lower. The solver's other layers and vias already
  match the sign-off command's (M7 0.401 ohm a square, V6 8.2 ohm a cut, V8 6.3 ohm a cut).
- Partitions (estimate): each partition is one current source. Its power at SS is that of its
  placement with vectorless activity and the macro powers of the specification in place of the macro
  views' own: 35.3 mW in func (inputs at 0.1 a cycle, descriptor data at 0.5, macros 11 mW) and
  22.1 mW in shift (every input at 0.5 with the clock gates open, macros 1 mW). The figure in func
  agrees with the architecture's first estimate of 35 mW. Neither comes from the workload or the shift
  simulation, which have not run on a netlist yet.
- Top cells (estimate): the timer's power with the same vectorless activity, 4.0 mW in func and 2.6 mW
  in shift.
- The partition's figures come from its placement at 8 table entries. Its placement at 4 entries reads
  22.1 mW in func and 9.3 mW in shift with the same method, but most of the drop is in its sequential
  power (3.3 mW against 16.3 mW for 20% fewer registers), which we have not explained, so the larger
  figures are kept.
- Func is taken at 1.25 times this power, shift at 1.0.

The solver represents a macro by one node for each supply net, joined to the node of each of its M6
pin straps that lies nearest its centre. The whole current of a partition therefore enters the top's
grid in the strip's middle column, not along its pins, which makes the drop at that node larger than
with the current spread over the strip. The sign-off command uses the same solver and judges the drop
at the same node.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - power (mW)
     - VDD drop
     - VSS drop
     - top share
   * - func, 1.25 x
     - 358.0
     - 24.1 mV, 3.82%
     - 28.2 mV, 4.48%
     - 1.9%, missed
   * - shift
     - 179.3
     - 12.1 mV, 1.91%
     - 14.2 mV, 2.25%
     - 1.9%, missed

The worst node is a partition's in every case (``u_part6`` on VDD and ``u_part7`` on VSS in func).
Among the top's own cells the worst is the core clock mux, at 15.0 mV in func, because before the clock
tree it drives the whole core clock net alone. 109 cells see more than 6 mV on VDD, most of them in the
north band between x = 100 and 150 um, where the telemetry and APB registers sit. Their rails were not
examined.

.. image:: images/mbd_top_ir_func.png

.. image:: images/mbd_top_ir_shift.png

Each map has its own scale, from no drop in blue to its worst drop in red.

The grids before this one
-------------------------

The first grid had M7 straps at 5.4 um over the strips as well, and an M8 and M9 pitch of 6.25 um
whose offset was taken as the edge of the VDD strap. pdngen takes it as the centre of the ground
strap, so VDD pads covered three straps of their net and VSS pads two.

.. list-table::
   :header-rows: 1

   * - grid and outline, func at 1.25 x
     - VDD drop (mV)
     - VSS drop (mV)
   * - 8 entries, M7 at 5.4 um over the strips, M8 and M9 at 6.25 um, 12 and 8 points a bump
     - 23.9
     - 35.0
   * - 8 entries, M7 at 2.16 um over the strips, M8 and M9 at 5.556 um, 12 points a bump
     - 22.7
     - 24.7
   * - 4 entries, the same grid on the smaller outline
     - 24.1
     - 28.2

On the first grid we split the 23.9 mV of VDD by lowering one part's resistance to a quarter:

.. list-table::
   :header-rows: 1

   * - change
     - VDD drop (mV)
   * - none
     - 23.9
   * - M8 and M9 at a quarter
     - 14.1
   * - M7 at a quarter
     - 20.8
   * - V6 and V7 at a quarter
     - 20.3
   * - source squares of 6 um in place of 1.6 um
     - 23.1

About 13 mV is spread in M8 and M9 between bumps 100 um apart on one net, 4 mV in M7, 5 mV in the vias
from M6 to M8, and the feed is not the limit.

Outcome
-------

The top's share is met in neither mode (3.8% and 4.5% in func, 1.9% and 2.2% in shift, against 1.9%).
The M8 and M9 mesh carries the largest part, and it already covers 58% of each layer with 1.6 um
straps, the width known to pass the deck. M8 allows 2.0 um, which would take about 1.5 mV off. With the
bump pitch fixed at 50 um, the split of 0.5% and 1.9% does not hold for this floorplan at 358 mW, so
design review R11 stays open with these figures.

Not checked
-----------

- All powers are estimates (vectorless, typical-only SRAM powers from the specification).
- The partition is one current source. Its own drop is judged in its own run and is not in these
  figures.
- The drop was analysed on the placement, before clock tree, repair buffers and routing.
- The sign-off command's ``ir`` check has not run on the top.

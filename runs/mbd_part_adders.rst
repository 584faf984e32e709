Adders in synthesis of the partition
====================================

The first full partition (TABLE_ENTRIES = 8, 35,147 cells, 8,898 registers) was synthesised with the
default adder map and ABC at the full period, then placed with scan, clock gates, OCV and uncertainty at
SS::

    make -f flow/Makefile place

It missed by a quarter of the period. The worst paths were all carry chains::

    u_window.bucket[1]$_DFF_P_/QN   59.5
    _32961_/Y (OR3x1_ASAP7_75t_SL)  92.9
    ... 27 more OR3 and OR2 stages ...
    u_window.bucket_increment[56]$_DFF_P_/D  1149.8     slack -262.0

The 57-bit increment of the bucket number, the 24-bit window sums, the sketch's 32-bit saturating add and
the table's baseline subtractions were all ripple carries.

Fixes
-----

1. ``flow/lib/lcu_prefix.v`` maps every carry lookahead unit to a Kogge-Stone prefix network. This
   alone took the increment off the list, but the other chains came back as MAJ and OA31 ripples: ABC
   mapped against 941 ps without wires, saw the target met and recovered area by restructuring the
   prefix network into a ripple again.
2. ABC now runs a delay-driven script (``flow/lib/abc_delay.script``: SOP balancing, then mapping,
   buffering and sizing) against 550 ps. The margin of about 390 ps is what placement took on top of
   ABC's figure in the runs above: wire and fanout buffering, setup, 30 ps uncertainty and the 5%
   derate.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - std-cell area (um2)
     - placed WNS (ps)
     - placed TNS (ps)
     - failing endpoints
   * - default map, ABC at 941 ps
     - 35,147
     - 5,300
     - -262
     - -297,320
     - 2,420
   * - prefix map, ABC at 941 ps
     - 36,402
     - 5,429
     - -145
     - -61,138
     - 1,021
   * - prefix map, delay script at 550 ps
     - 43,419
     - 5,965
     - -146
     - -296
     - 3

The ABC script costs 10% of cell area and leaves 7.7% of the instances in SLVT after synthesis. In the
last run every register-to-register path is within 5 ps, and the three failing endpoints are output
ports reached combinationally from ``rst_n`` (see the run record on the reset-gated outputs). Area and
cell counts are from Yosys on the SS Liberty, before scan; the SRAMs are not included.

Not checked here: hold with a clock tree, routing, and the other corners.

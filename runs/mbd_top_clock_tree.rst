Clock trees of the top
======================

The top is 192.888 x 736.56 um: eight strips of 159.408 x 88.56 um stacked north to south, with the
spine (25.92 um) on the east edge. Its 2,138 registers sit in the spine beside the strips' east ends and
in the north band. The clock ports and the six clock muxes of ``mbd_test`` stand at the middle of the east
edge, so every tree starts halfway up the die. The figures below are at SS for setup and FF for hold, on
the partition's views from placement (no clock tree inside, insertion delay zero), and are placement
estimates::

    make -f flow/Makefile BLOCK=mbd_top THREADS=6 cts

The stage is five OpenROAD sessions, since a session holds one mode's constraints:

.. list-table::
   :header-rows: 1

   * - session
     - script
     - work
   * - func
     - ``flow/lib/top_cts.tcl``
     - spine tree of the core registers, the builder's trees below its taps, the clk tree to the partitions'
       clock pins, the APB tree, and balancing
   * - capture
     - ``flow/lib/top_phase_trees.tcl``
     - the four phase trees, balanced with each other and with the top's registers
   * - shift, capture
     - ``flow/lib/top_repair.tcl``
     - hold repair in the test modes
   * - func
     - ``flow/lib/top_repair.tcl``
     - setup, then hold repair; writes the stage database

The stock tree
--------------

The tree builder on the functional constraints gave the core registers 790 to 940 ps of insertion
delay. For a sink region 65 um wide and 700 um tall it put branch buffers in the west band, 160 um from
the spine, and back::

    clkbuf_1_0_1_core_clk   BUFx12_ASAP7_75t_R   4.4  452.5  arr 663.8
    clkbuf_2_1_0_core_clk   BUFx12_ASAP7_75t_R   4.4  361.8  arr 795.2
    clkbuf_3_3_0_core_clk   BUFx12_ASAP7_75t_R 167.1  362.1  arr 914.9

It also hung the core clock mux on the clk tree as one more leaf, 300 ps down, because the partitions'
clock pins were its other leaves.

The spine tree
--------------

The core registers now get a balanced binary tree along the spine (``build_spine_tree`` in
``flow/lib/top_clock.tcl``). Each of its four levels halves the spine, each edge is a chain of BUFx12 at
most 45 um apart, and every path from the mux to one of the 16 taps has the same length and cells, so it
stays balanced at both corners. Each register joins the tap nearest to it in y (taps without registers
are removed) and the builder makes only the small trees below the taps. The core clock mux takes clk
straight from the port.

A first try with a linear trunk (a tap every 45 um from the middle out) left the taps 494 ps apart, and
the delay cells that balanced them tracked the trunk's wires badly at FF.

After the trees, delay cells (BUFx2) go in front of every load that arrives early, until all loads of a
group are within 8 ps of the latest:

.. list-table::
   :header-rows: 1

   * - group
     - loads
     - spread before (ps)
     - spread after (ps)
     - delay cells
   * - taps of the spine tree, SS
     - 14
     - 100.0
     - 21.1
     - 36
   * - partitions' clk pins with the core mux, FF
     - 9
     - 200.0
     - 8.9
     - 124
   * - phase trees with the core and APB muxes, SS (capture constraints)
     - 18
     - 811.5
     - 19.7
     - 520

Each partition pin is a load with the view's insertion delay added (the middle of its earliest and
latest clock tree paths, read from the view). The partitions' clk pins are balanced at FF, because the
descriptor inputs need their hold there, and are clocked 60 ps ahead of the top's registers
(``partition_clock_advance``), which a view without a tree needs at its descriptor inputs. A scan clock
pin gets the same insertion as the clock pin, since both join the same group trees behind the
partition's own muxes. All four phase trees end on one target, so capture is balanced too.

Shift latency by phase (``build/mbd_top/cts/phase_skew.txt``, top registers and the partitions' pins
with the view's insertion, the partitions' own skew not included):

.. list-table::
   :header-rows: 1

   * - phase
     - sinks
     - SS latency (ps)
     - SS skew (ps)
     - FF skew (ps)
   * - p0 (top registers, even partitions' group A)
     - 2,142
     - 1,114 to 1,180
     - 65.7
     - 38.8
   * - p1 (odd partitions' group A)
     - 4
     - 1,137 to 1,176
     - 39.1
     - 7.6
   * - p2 (even partitions' group B)
     - 4
     - 1,159 to 1,179
     - 20.4
     - 16.5
   * - p3 (odd partitions' group B)
     - 4
     - 1,147 to 1,181
     - 33.5
     - 5.6

Repair and timing after the tree
--------------------------------

.. list-table::
   :header-rows: 1

   * - session
     - hold endpoints
     - hold buffers
   * - shift
     - 390
     - 1,270
   * - capture
     - 6
     - 4
   * - func
     - 1,666
     - 3,331

Setup at SS after the functional repair is -172.8 ps (TNS -4,021 ps). Two groups fail:

- ``u_partK/rst_n`` (down to -172.8 ps): the view from placement has a 517 ps setup arc at rst_n, its
  unbuffered reset tree measured against an ideal clock pin. A view with the partition's tree
  (below) moves most of it into the clock tree path.
- ``tlm_tdata`` from ``tlm_tready`` and the merge's grant (down to -74 ps). The input budget counts from
  the mean clock arrival, and with 700 to 770 ps of insertion the 5% derates alone take about 70 ps of
  the 431 ps inside.

Most of the functional hold buffers sit on the 1,040 descriptor inputs in the west band. Their hold is
set by the partition's view, and the placed view has neither an input buffer nor a tree there.

With the partition's clock tree views
-------------------------------------

To see the balancing against a real insertion delay, we wrote views from the partition's clock tree
database in a folder of our own (``flow/lib/abstract.tcl``, one corner a session) and ran the stage again
on the same placement. The views give 491.6 to 605.7 ps of insertion at SS and 286.1 ps (middle) at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - views from placement
     - views from the partition's tree
   * - delay cells at the partitions' clk pins
     - 124
     - 38
   * - delay cells in the phase trees
     - 520
     - 165
   * - shift skew, p0 at SS / FF (ps)
     - 65.7 / 38.8
     - 28.6 / 27.3
   * - hold buffers, func / shift
     - 3,331 / 1,270
     - 4,097 / 1,271
   * - setup WNS after repair (ps)
     - -172.8
     - -199.5

With this view the hold misses before repair moved from the descriptor inputs to the skid buffers of
``mbd_merge``, which take the partitions' records (-86.5 ps at FF). Those registers are clocked 60 ps
after the partitions by ``partition_clock_advance``, which only the placed view needs, so the advance
is now 0 in ``flow/mbd_top/clock.tcl``. The routed top in the run record on the first routed top was
built with 60 ps.

Not checked
-----------

- Flat timing across the hierarchy; the partitions' own skew is not in the shift figures.
- Every figure here rests on placement parasitics and on views without the final partition.

Placement with the reset outputs bounded
========================================

The placement at four table entries (run ``mbd_part_entries4_place``) met every register path and
failed only the three handshake outputs that the RTL ands with ``rst_n``::

    desc_tready (output)     ...  -102 (VIOLATED)

The run record on the reset outputs gives the cause: each is a path from the ``rst_n`` port across the
strip to an output port, timed against one cycle with both port budgets. The gating stays, because it is
what keeps a port from taking a transfer at an edge that samples the reset. The constraints now bound
these six paths at 1.5 ns (``flow/sdc/mbd_part.sdc``, last section), for two reasons that the bench
checks: the rising edge of ``rst_n`` never reaches the ports, since their registers are still held at
zero in that cycle, and the falling edge comes from the top's synchronizer, which asserts
asynchronously. The bench check was seen to fail once, on a copy of the RTL with ``cfg_ack`` left
ungated::

    ERROR test=reset seed=1 cycle 4020 edge -1: output active while rst_n is low: desc_tready 0 rec_tvalid 0 cfg_ack 1

Result
------

Same RTL and flow, from synthesis, in ``build/int/mbd_part`` on 4 threads::

    make -f flow/Makefile BLOCK=mbd_part BUILD=build/int/mbd_part THREADS=4 place

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks, scan flops, clock gates, 5% OCV, 30 ps)
     - ``mbd_part_entries4_place``
     - this run
   * - setup WNS
     - -102 ps
     - +6.5 ps
   * - setup TNS
     - -282 ps
     - 0
   * - worst hold (before the clock tree)
     - -11.8 ps
     - -11.8 ps
   * - design area
     - 8,120 um2
     - 8,229 um2

The worst register paths are the window engine's byte sums and the sketch's saturating add, at 6.5 to
12 ps. The reset paths have 248 to 292 ps of slack against their bound. The floorplan check passes on
this database: utilization 54.5%, 12 chains of 617 to 620 registers, groups of 3,716 and 3,706.

Not checked here: hold, which waits for the clock tree, and the shift and capture modes.

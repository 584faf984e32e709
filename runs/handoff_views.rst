Hand-off views of both levels
=============================

The hand-off views were written from the final databases of runs ``mbd_part_tracks`` and
``mbd_top_telemetry_buffer`` on 2 threads, with the sign-off IR outputs of both levels and their shift
variants::

    make views THREADS=2

The whole build took 942 s on a loaded machine. Each Liberty view took 33 to 44 s a session for the
partition and 18 to 25 s for the top, each SDC 25 to 72 s, each fresh sta read of an SDC 7 to 12 s,
and each Liberty check 22 to 27 s.

Constraints
-----------

The first build stopped at the partition's shift SDC. ``write_sdc`` writes every cell constraint once
for each library that holds the cell, and the kit's library names carry the corner, so a session with
only the SS views loaded could not find the FF ones::

    Warning 353: mbd_part_shift.sdc line 739, library 'asap7sc7p5t_SEQ_LVT_FF_nldm_220123' not found.

``flow/lib/views.tcl`` now writes those constraints against any library, once, and every SDC of both
levels reads at SS and at FF with no warning. The SDCs need no sign-off helper: the budgets keep
their reference registers as ``-reference_pin`` with the values resolved.

In shift, the top holds no register of its own on ``scan_clk_p1`` to ``scan_clk_p3``, so its written
SDC counts the budgets of the scan ports on those phases from the clock edge at the pin. Read with the
partitions' shift views and the top's SPEF, the chain heads miss hold by up to 808.8 ps at SS::

    3784.0   data arrival time           (scan_in[91] to u_part7/scan_in[7])
    4592.8   data required time          (594.7 ps of top tree, 238.1 ps of the view's hold)
    -808.8   slack (VIOLATED)

Flat timing on the same databases meets shift hold at SS, because there the reference registers are
the partitions' chain heads. The integration notes take the tester's scan timing from flat timing.

Liberty views against the routed partition
------------------------------------------

``scripts/check_liberty.tcl`` compares every port slack of a view with that of the routed netlist and
SPEF. The first comparison, with the 5% OCV on the netlist side, was up to 48.7 ps off at the inputs, and
about the same in setup and hold (38.6 and 39.0 ps at ``cfg_addr[0]``). The view holds nominal
figures: the hold check of ``cfg_addr[0]`` is
384.2 ps in the SS view and 384.1 ps from the netlist without derate (423.1 ps with it). A wrapper
that held the netlist and the view side by side lost the SPEF's port wires, and ``scan_out[4]``,
with a 36.5 ps wire to its pin, then read 31 ps apart. The check now times the netlist alone and then
links the view under a wrapper of its own.

.. list-table::
   :header-rows: 1

   * - view
     - port slacks compared
     - largest difference
     - result
   * - each of the six views, SS
     - 984 (func, capture), 256 (shift)
     - 5.8 ps, ``scan_out[4]`` setup
     - pass at 10 ps
   * - each of the six views, FF
     - 984 (func, capture), 256 (shift)
     - 6.5 ps, ``scan_out[4]`` setup
     - pass at 10 ps
   * - func SS view of the clock tree database
     - 984
     - 124.8 ps, ``cfg_req`` setup
     - 962 fail
   * - func FF view checked at SS
     - 984
     - 412.1 ps, ``scan_out[10]`` setup
     - 976 fail
   * - func SS view with the driving cells kept
     - 984
     - 34.6 ps, ``rst_n`` setup
     - 8 fail, ``rst_n`` and ``rec_tready``

The view carries one delay for each arc to an output, the late one. The early side of the outputs is
listed and not judged: the view's arrival there is up to 63.6 ps later than the netlist's earliest
(``rec_tvalid`` at SS), so hold from a partition output timed with the view is optimistic by that
much. Flat timing is the reference for hold across the boundary.

Not checked
-----------

* The top's views are written and their SDCs read, but no check compares the top's Liberty with its
  netlist, since no level above the top reads it.
* The SS and FF SPEF files are the same extraction, as the kit has one set of rules.
* The GDS files are those of the final stage, copied. DRC and LVS on them are the sign-off runs'.

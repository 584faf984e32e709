Top on the routed partition's final views
=========================================

The top was rebuilt from synthesis on the views of run ``mbd_part_tracks`` (LEF blocking M1 to M6
over the whole outline, Liberty written one corner a session from the final database), with the
spine regions of run ``mbd_top_spine_regions``::

    make -f flow/Makefile BLOCK=mbd_top THREADS=6 gds

Detailed routing ended with no violation, and the short at ``u_part0``'s north edge and the
macros check's LEF differences are gone. Sign-off on this database (run ``mbd_top_tracks``) left:

* Setup -137.4 ps at SS on 154 endpoints, the synchronized core reset to ``u_part7/rst_n``::

      958.9   u_core_reset_sync.stage2$_DFF_PN0_/CLK
     1359.8 v u_part7/rst_n (four BUFx12f on the way)
     1222.4   data required time (the view's setup at the partition's clock pin)

  The synchronizer sits at the middle of the east edge, 360 um from the end strips, and the
  partition budgets ``rst_n`` like its other east inputs, which meet a spine register within
  110 um. Its clock gate enables, clocked early, now read ``rst_n`` through a buffer of their own,
  so the view asks for it 57 ps after the partition's clock pin. The fix, a register per pair of
  strips, changes the interface's reset latency (design review N10) and is not made.
* IR 2.75% on VDD and 2.72% on VSS against 1.9%. Each partition now counts with the 48.31 mW of
  its own sign-off run, 392.65 mW in all. The 0.43% of run ``mbd_top_route_rebuilt`` counted no
  partition power, because the partition's run was missing then.
* 1,236 ports met a partition pin or logic with no buffer between, and 22 pins passed the slew limit
  at SS (worst 0.46 ns).
* 3,249 markers of M4.W.3 lie on the VDD and VSS bars (0.096 um, four times M4's minimum width) of
  the ``fakeregfile_128x64`` LEF inside the partitions. Our GDS holds no shape in those cells, so the
  bars are the ones that sign-off draws for the black boxes. The partition's own drc, with the same
  macros, has no such marker.
* The crossing entry for the last register of chain 99 named the register of the earlier chain
  order; it now names ``u_cfg_cdc.request_wdata[23]`` and stands ahead of the configuration
  crossing's entry.

The top's setup now buffers every port except the clock and test mode ports at global routing
(``bare_ports`` in ``flow/mbd_top/setup.tcl``), and run ``mbd_top_port_buffers`` took the same
placement and trees through global routing again with 1,308 port buffers:

.. list-table::
   :header-rows: 1

   * - flow figures, extracted
     - ``mbd_top_tracks``
     - ``mbd_top_port_buffers``
   * - setup WNS / TNS at SS
     - -137.4 / -4,887 ps
     - -112.3 / -1,950 ps
   * - hold WNS
     - -0.2 ps
     - -5.2 ps
   * - detailed route violations
     - 0
     - 0 (38 min on 4 threads)

.. image:: images/mbd_top_port_buffers.png

``mbd_top_port_buffers`` is the top's database of record. Flat timing was run on the netlist and
extraction of ``mbd_top_tracks``, before the port buffers.

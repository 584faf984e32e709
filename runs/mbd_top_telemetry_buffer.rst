Top with the telemetry output multiplexer
=========================================

The top was rebuilt from synthesis with the output buffer of commit b190118, in which
``tlm_tready`` loads only the valid flags and the head pointer, and with the first row above
``u_part0``'s halo cut back east of the strip (see run ``mbd_top_reset_pairs``), on the partition's
views of run ``mbd_part_tracks``::

    make -f flow/Makefile BLOCK=mbd_top THREADS=8 gds
    signoff run signoff/mbd_top.toml --record

.. image:: images/mbd_top_telemetry_buffer.png

Detailed routing converged to no violation in 21 minutes on 8 threads. The ECO stage's repairs
stopped in OpenSTA's path expansion on this database (an assertion in ``sta::Path::prevArc`` while
reading the points of the failing paths), so the top keeps ``eco_repair`` 0 and the stage only
removes the dead scan tie-offs.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``mbd_top_reset_pairs``
     - ``mbd_top_telemetry_buffer``
     - ``mbd_top_wire_limit``
   * - setup at SS
     - -75.6 ps (183), ``tlm_tready`` to ``tlm_tdata``
     - -58.2 ps (84), ``u_merge.g_slice[7]``
     - -85.3 ps (114), packing to the output entries
   * - output setup at SS
     - met
     - -1.0 ps (1), head pointer to ``tlm_tdata[33]``
     - -32.5 ps (21)
   * - hold at FF
     - capture -6.6 ps, shift -0.6 ps
     - func -5.7 ps, capture -5.7 ps, shift -5.2 ps
     - capture -7.4 ps (26)
   * - capture reset paths at SS
     - met
     - output setup -98.1 ps to ``desc4_tready``, removal -1.4 ps at a pair copy
     - output setup -6.9 ps, removal -153.5 ps at the synchronizer
   * - slew over 0.32 ns at SS
     - 21 pins
     - 23 pins, worst 0.42 ns
     - 2 pins, worst 0.37 ns

No ``tlm_tready`` path misses any more. What fails now is the record path through the merge. The
southern spine buffers (``u_merge.g_slice[4]`` to ``[7]``) keep their registers in the spine's east
half by region, while their load multiplexers, which carry no region, are legalized in the west half,
and the 66-bit load select of ``g_slice[7]`` takes 0.58 ns from ``extra_valid`` to ``data[11]``
through a 22-load buffer tree and four buffers of wire. The packing path into the new output
entries is the next one.

Run ``mbd_top_wire_limit`` repeated the tree and routing stages with a 100 um wire limit on the
second slew repair, 15 ps of hold margin and a setup repair in capture. The wire limit added 931
buffers on 866 nets and cleared all but 2 slew pins, but setup fell to -85.3 ps, and the capture
repair sped up the reset pin's path, so removal at the synchronizer missed by 153.5 ps. That run is
not kept, and the flow is back at the settings of ``mbd_top_telemetry_buffer``.

The full sign-off run reads SIGNOFF OPEN with 24 checks passed. Crossings passed once its entry for
the last register of chain 99 named ``u_apb.scratch[15]``, which scan stitching put there on this
netlist. Open are slack and electrical (above), levels (the partition's run is OPEN), and two tool
items:

* IR 2.75% on VDD and 2.72% on VSS at the partitions, from the solver's single node per supply pin
  stripe (run ``mbd_top_reset_pairs``). ``scripts/ir_spread.tcl`` on this layout and power, with the
  partitions' current spread along their stripes, reads::

      PASS ir_spread VDD 0.80% at (69.120, 3.129) (limit 1.9%)
      PASS ir_spread VSS 0.90% at (8.640, 2.745) (limit 1.9%)

  With the first row above ``u_part0`` cut back, the worst VSS point moved from that row (1.93% on
  run ``mbd_top_port_buffers``) to ``u_part7``'s south-west pins.
* 2,887 markers of M4.W.3 on the ``fakeregfile_128x64`` LEF's supply bars that sign-off draws for
  the black boxes, the same as with signoff 1.6d on run ``mbd_top_port_buffers``.

Flat timing on this top and the partition of run ``mbd_part_tracks`` (both netlists and their flow
extraction, ``scripts/flat_timing.tcl`` through ``scripts/signoff.sh flat_timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - -58.2 (488) / +8.1
     - +161.8 / -7.2 (81)
   * - shift
     - +1,530.9 / +19.3
     - +1,632.7 / -12.0 (17)
   * - capture
     - -93.7 (6) / -82.2 (5,646)
     - +259.4 / -57.8 (8,399)

Shift skew within a phase reads 116.9, 90.0, 80.3 and 112.9 ps at SS for p0 to p3 and at most
88.2 ps at FF. The reset path into the end strips no longer appears, and the worst functional setup
path is the merge's spine buffer; into ``u_part5`` the window sums read -39.0 ps flat against the
partition's own -22.7 ps.

The shift variant's power and IR run had counted no partition power: the partition's shift run is
itself a variant run with ``--only power,ir``, and sign-off does not take a figure from such a report.
``signoff/mbd_top_shift.toml`` now gives each partition the 15.65 mW of that run, and the top then
reads 130.07 mW in shift with 0.89% on VDD and 0.88% on VSS, a pass even with the solver's single
node per pin stripe (4.87 mW and 0.27% before).

.. image:: images/ir_mbd_top_func.png

.. image:: images/ir_mbd_top_shift.png

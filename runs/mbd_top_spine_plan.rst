Spine logic in its regions, spine repeaters and shift hold at global route
=========================================================================

The top was rebuilt from its floorplan on the synthesis and partition views of run
``mbd_top_telemetry_buffer`` and stopped at global route, where every figure below comes from the
flow's own estimate (global-route parasitics, each corner in the session)::

    make -f flow/Makefile BLOCK=mbd_top THREADS=3 global-route

Detailed routing, extraction and sign-off were not run.

Causes
------

**Load select of the southern spine buffer.** Sign-off at SS on run ``mbd_top_telemetry_buffer``,
with the places of the cells at global route::

    1.0676 v u_merge.g_slice[7].extra_valid/QN             (in spine_middle, y = 307 to 375)
    1.1117 v place5778/Y   BUFx10                           (176.7, 306.7)
    1.2066 v place5777/Y   BUFx6f                           (177.8, 192.5)
    1.3211 v place5776/Y   BUFx10, 22 loads                 (178.0, 65.6)
    1.3954 v wire8942/Y    BUFx16f, 20 loads                (182.8, 47.5)
    1.5296 ^ _10497_/Y     NAND2x2                          (177.2, 17.6)
    1.7775 ^ place4723, place4722, wire8931, place4721      (177.3, 84.8) to (177.2, 270.5)
    1.8564 ^ _10498_/Y     OA21x2                           (176.8, 330.2)
    1.8946 ^ u_merge.g_slice[7].data[11]/D                  slack -0.0582

The region held the registers of ``g_slice[7]`` at the middle of the spine, but not their load
multiplexers. The first gate of each multiplexer was placed beside the skid buffer of ``u_part7``
(y = 13 to 34 um), where its data input comes from, so the select ran 290 um down the spine and the
data 310 um back up in one cycle. Those return wires, one a bit, were also six of the 23 slew misses
at sign-off.

**Slew on the time copies.** ``place5254`` (``BUFx3``) drives ``u_tod.g_pair[3].copy[20]/D``
145 um south on M3. Sign-off's extraction has one 4.49 kohm resistor for the straight piece and
puts 22.3 fF of coupling to the neighbouring spine wires at its far end, and reads 0.355 ns there.
The flow's estimate spreads the same 24 fF along the wire and read 0.215 ns at global route, so its
slew repair, even with a 30% margin, left these nets long.

**Hold.** Both corners are loaded in one session, but a session with only the fast corner gave the
same slack on every path below, so that is not the cause.

* func and capture, -5.7 ps at FF at sign-off, ``u_cfg_fabric.g_stage[1].g_pass.partition[1]`` to
  ``g_stage[2].select[0]``. The flow repairs this path and read +10.6 ps at global route: the
  launching clock 459.4 ps against 447.0 ps at sign-off, the capturing clock 530.0 ps against
  525.5 ps, and the data 76.7 ps against 69.1 ps. The 10 ps margin does not cover the 16 ps.
* shift, -5.2 ps at FF at sign-off, ``u_merge.g_slice[4].extra_data[54]`` to
  ``g_slice[5].data[1]/SI``. Shift hold was repaired only at the tree on placement parasitics, and
  the global route stage repairs the functional mode only. At global route this link read +2.9 ps in
  shift.

Changes
-------

* ``flow/mbd_top/floorplan.tcl``: each region also takes the combinational cells whose every load is
  in its group (or is one of the region's own ports), found back from its registers. A telemetry
  region in the spine's east half under the telemetry pins holds ``u_merge.head`` and the 260
  multiplexer cells that drive ``tlm_tdata`` and ``tlm_tlast``. The telemetry pins stand above the
  spine, the APB and time pins west of them.
* ``flow/lib/top_repair.tcl``: in the functional session of the tree stage, every net from a driver to
  loads in the spine regions or the time path more than one pitch away loses its repair buffers and
  gets ``BUFx6f`` repeaters every 100 um along the line from the driver, one chain north and one south.
  The pitch is derived in the Serin-MBD specification, Top outline.
* ``flow/mbd_top/setup.tcl``: the repeater cell and pitch.
* ``flow/lib/top_route_hold.tcl`` and ``flow/Makefile``: two more sessions at the top's global route,
  hold repair in shift at the tree's margin, then the functional report on a fresh global route.

Region contents at the floorplan:

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - fan-in cells
     - area (um2), share of the region
   * - ``skid0`` to ``skid7``
     - 133 each
     - 285 or 286 each
     - 74.1, 27%
   * - ``tod_pair0`` to ``tod_pair3``
     - 65 each
     - 0
     - 23.7, 6%
   * - ``spine_middle``
     - 596
     - 1,392
     - 330.8, 38%
   * - ``telemetry``
     - 1
     - 260
     - 25.1, 22%

The repeaters: 398 trunks, 744 repeaters, 568 repair buffers removed.

Results
-------

Both databases timed in one session a mode with the same script, after a fresh global route.

.. list-table::
   :header-rows: 1

   * - item at global route
     - ``mbd_top_telemetry_buffer``
     - ``mbd_top_spine_plan``
   * - func setup at SS
     - -28.5 ps, -370.4 ps TNS (44)
     - -17.2 ps, -64.6 ps TNS (8)
   * - into ``u_merge.g_slice[*]``
     - -28.5 ps
     - +3.6 ps
   * - grant to the output entries
     - -9.9 ps
     - -17.2 ps (4 endpoints)
   * - ``tlm_tready`` to head and valid flags
     - -20.4 ps
     - -6.8 ps (``spare_valid``)
   * - head to ``tlm_tdata``, worst and ``[33]``
     - +5.2 ps and +15.9 ps
     - +26.7 ps and +44.1 ps
   * - worst slew at a ``tod`` copy's D
     - 285 ps
     - 200 ps
   * - nets over 110 um from driver to a load
     - 537
     - 258 (the fabric's stage 3 to the southern strips' ``cfg_`` pins, and other logic)
   * - func hold at FF
     - -6.0 ps (41)
     - +6.6 ps
   * - shift hold at FF
     - +2.9 ps
     - +9.2 ps
   * - capture setup at SS
     - -77.4 ps (6)
     - -225.8 ps (4), ``rst_n`` through the pair copies' bypass to ``desc4_tready`` and ``desc5_tready``
   * - capture hold at FF
     - -11.3 ps (2)
     - -23.4 ps (6), input ports (``apb_paddr[3]``, ``tlm_tready``, ``tod``)
   * - hold buffers
     - 1,444, 3.9% of cell area
     - 1,391, 3.7%
   * - cell area without the partitions
     - 2,726.5 um2
     - 2,753.3 um2

Trials on the way, each rebuilt from the floorplan:

* Regions with their fan-in alone: the spine buffers met (+7.9 ps), but the head pointer sat 80 um
  south of the output entries, which had moved towards the pins 75 um west of the spine, and head to
  ``tlm_tdata`` read -63.2 ps.
* With the telemetry pins above the spine and the repeaters: head to ``tlm_tdata`` -20.8 ps, its
  multiplexers 120 um below the pins. The first repeater pass measured from a partition's centre
  rather than its pin and put 1,291 repeaters on the record inputs.
* With the telemetry region across the whole spine width: ``tlm_tdata`` +43.3 ps, but the capture
  hold repair at the tree stopped 115 ps short at the reset synchronizers (``RSZ-0064``), and capture
  hold read -41.5 ps at global route. In the east half, as kept, that repair ends at +10.1 ps.
* Hold at global route with a 20 ps margin in every mode took 1,937 buffers in shift alone, and in
  capture spent four minutes a pass on the removal of the reset synchronizers (with the region across
  the spine). On the kept floorplan, a capture session at the tree's 10 ps met capture hold with 56
  buffers (+6.1 ps at FF), but they delayed ``tlm_tready``, and ``tlm_tready`` to the head pointer
  missed functional setup by 43.6 ps. The kept sessions repair shift and leave capture to the tree
  stage.

Open
----

* The grant to the output entries (-17.2 ps here, -52.7 ps at sign-off on run
  ``mbd_top_telemetry_buffer``) selects among the spine buffers at the middle of the spine and
  crosses 400 um to the entries in one cycle.
* Capture setup from ``rst_n`` to ``desc4_tready`` and ``desc5_tready`` reads worse here. The shared
  bypass gate of the four reset pair multiplexers sits beside pair 0, so ``rst_n`` runs north from the
  middle of the east edge and back south to pair 2.
* Capture hold at the input ports is repaired only at the tree.
* The functional hold estimate is about 16 ps better than sign-off on spine register pairs.
* Not checked: detailed route, extraction, sign-off, flat timing, IR drop with the moved north pins,
  SLVT share. ``scripts/check_floorplan.tcl`` does not run on the top (no ``target_utilization``),
  on this database or the one before.

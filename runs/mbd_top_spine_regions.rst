Spine registers held in regions
===============================

The time delivery and the record merge now cross the spine in hops of at most half its length
(Serin-MBD specification, Top outline). The floorplan holds the new registers where the hop table
puts them, in regions of the spine's east half (x = 178.848 to 191.808 um). The y ranges are found
from the partitions' pins:

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - y (um)
   * - ``skid0`` to ``skid7``
     - ``u_merge.g_skid[k]``, 133 each
     - the strip's ``rec_`` pins with 8 um either side (``skid7``: 13.1 to 34.0)
   * - ``tod_pair0`` to ``tod_pair3``
     - ``u_tod.g_pair[j]``, 64 each
     - from the southern strip's ``tod`` pins to the northern strip's skid region
       (``tod_pair3``: 70.3 to 102.7)
   * - ``spine_middle``
     - ``u_tod.g_half[1]`` and ``u_merge.g_slice[4..7]``, 596
     - between the skid regions of ``u_part4`` and ``u_part3`` (307.0 to 375.0)

Each region holds a ``dbGroup``: the global placer ignores a region's own instance list. The west
half of the spine stays free for every other cell, since regions across the whole spine width
failed legalization (``DPL-0036``). After placement every register of every group lies inside its
region, and so do they after global routing. The arbiter's grant registers, which are not held,
were placed at y = 366 to 403 um, between the northern skid buffers and the spine buffers.

Commands::

    make -f flow/Makefile BLOCK=mbd_top THREADS=6 synth floorplan place cts global-route route
    make -f flow/Makefile BLOCK=mbd_top THREADS=6 FLOW_ECO_REPAIR=0 eco final
    make -f flow/Makefile BLOCK=mbd_top THREADS=6 gds

The partition's views are those of the routed partition (``build/mbd_part/abstract``, linked to the
main build).

Runs
----

The first run had the regions alone. With ideal clocks placement met setup (+4.1 ps on
``tlm_tready`` into the telemetry registers). The ``tod`` delivery met at every stage, and at global
route no merge path missed except into the telemetry registers. Two paths were left:

- ``u_core_reset_sync.stage2`` to the ``rst_n`` pins of the end strips (-107.0 ps at ``u_part7`` at
  global route). The synchronizer sits at the middle of the east edge, about 340 um from those
  pins, and the partition's view wants ``rst_n`` by the edge at its own clock pin. The tree is
  balanced at FF, where the partitions' registers and the top's are clocked together; at SS the
  partitions run about 70 ps ahead of the top.
- ``tlm_tready`` into the 128 ``tlm_tdata`` registers (-75.9 ps). The port's 510 ps counts from the
  registers' mean clock arrival (930 ps at SS), while the capturing register's early arrival is 813 ps:
  5% derating on a 930 ps tree costs about 117 ps, which leaves 255 ps for the port wire, a hold
  buffer, the enable's fanout to 130 registers and the data mux.

We first clocked the last synchronizer stage two buffer levels up its leaf tree, about 95 ps early at
SS. That took ``u_part7/rst_n`` to -22.6 ps at global route, but it put the synchronizer 95 ps ahead of
every other register: the skew of shift phase p0 rose to 111.2 ps at SS (28.6 ps in the last routed
run), over the specification's 100 ps, and the reset synchronizers count among the port registers,
whose skew sign-off holds to 47 ps.
That change was dropped. The partitions' clock pins are now balanced 20 ps after the top's registers
at FF (``partition_clock_advance`` = -20 ps), which took ``u_part7/rst_n`` from -107.0 to -51.3 ps at
global route. At global route the descriptor inputs had 36.5 ps of hold at FF and the record inputs
from the partitions 315 ps of setup, so neither needed repair for it, and the record inputs' hold (-11 ps at FF
in the last sign-off run) gains the same 20 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - regions alone
     - synchronizer 95 ps early (dropped)
     - partitions 20 ps late
   * - place, ideal clocks
     - +4.1 / 0
     -
     -
   * - cts, setup WNS / TNS (ps)
     - -60.5 / -3,462
     - -54.9 / -3,557
     - -48.5 / -2,790
   * - cts, hold (ps)
     - +9.8
     - +10.0
     - +9.8
   * - shift p0 skew at SS (ps)
     -
     - 111.2
     - 32.6
   * - global route, setup WNS / TNS (ps)
     - -106.6 / -5,622
     - -53.1 / -3,730
     - -54.8 / -3,879
   * - global route, ``u_part7/rst_n`` (ps)
     - -107.0
     - -22.6
     - -51.3
   * - global route, hold (ps)
     - +9.2
     - +9.0
     - +9.9

Global routing reported no overflow in any run.

Slew
----

The placement estimate of a spine net is shorter than its route. The top's functional repair at the
clock tree stage now runs ``repair_design`` with 20% slew and capacitance margins, which took the slew
violations that global route's ``repair_design`` finds from 145 to 5. The timing repair after it
still leaves some behind: at the end of global route in the second run 49 pins were over 320 ps at
SS, the worst a ``BUFx10`` driving 87 mux inputs at y = 590 to 633 um (394 ps). The ECO stage
therefore starts with ``repair_design`` on the extracted parasitics, with a 10% margin.

Routing and the final database
------------------------------

Detailed routing took 1,438 s on 6 threads and ended with an empty violation report. The ECO stage
with its repairs inserted 67 buffers for 98 slew violations and met setup by sizing on its own
parasitics, but its detailed routing of the 311 touched nets stopped after 12 minutes::

    Error: apb_paddr[10] 2 pin not visited #guides = 12
    Error: checkConnectivity break, net apb_paddr[10]

with 1,885 nets reported as not visited, clock nets among them. The final database therefore comes
from the ECO stage without repairs (dead scan tie-offs removed, 289 clashing nets renamed), read on
its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - final, extracted
   * - setup WNS / TNS at SS (ps)
     - -49.9 / -3,107 (``u_merge.grant[1]`` to ``tlm_tdata[49]``, then ``tlm_tready``)
   * - ``rst_n`` of ``u_part7``, ``u_part1``, ``u_part0`` (ps)
     - -17.0, -11.9, -8.7
   * - telemetry outputs, worst (ps)
     - +33.0 (``tlm_tdata[68]``)
   * - hold at FF (ps)
     - +0.5 (record inputs of ``u_part2`` into ``g_skid[2]``)
   * - hold at SS (ps)
     - -3.2 (``scan_in[49]`` to ``u_part4``), -1.7 (``tlm_tdata[81]``), met in sign-off
   * - slew over 320 ps
     - 100 pins at SS, 69 at FF, worst 517 ps
   * - detailed-route violations
     - 0

The record inputs' hold at FF, -11 ps in the last sign-off run, is now met at +0.5 ps. The route
stage's own report (-41.1 ps, hold -148 ps) is not valid: 289 clock delay nets share their names
with instances, so the SPEF read there misses them (``STA-1652``) until the ECO stage renames them.

The GDS streamed with all 23 via types; KLayout joined two short M2 path ends at (180.585, 479.475)
and (180.045, 383.355) um, the kind of spot where the last sign-off run found a database wire
missing from the GDS.

.. image:: images/mbd_top_spine_regions.png

Sign-off command on the final database, four checks (``build/signoff/mbd_top_regions``)::

    signoff run signoff/mbd_top.toml --only slack,electrical,lvs,clocks --out build/signoff/mbd_top_regions -j 6

.. list-table::
   :header-rows: 1

   * - check
     - last sign-off run
     - this run
   * - setup func SS
     - -250.8 ps, 553 endpoints (``tod`` delivery)
     - -58.3 ps, 142 endpoints (``tlm_tready``)
   * - recovery and removal at the reset synchronizers
     - -33 ps and -144 ps
     - met
   * - hold func FF
     - -11.1 ps, 90 endpoints (record inputs)
     - +0.5 ps
   * - hold shift and capture
     - -31.5 ps at FF (``cfg_wdata``)
     - -8.8 ps at SS, 4 endpoints (``tlm_tready`` into ``tlm_tdata``)
   * - slew over 320 ps at SS
     - 188 pins
     - 100 pins
   * - clocks (port skew, clock slew at TT)
     - pass
     - pass (24.9 ps of 47, 45.3 ps of 60)
   * - shorts
     - 1, at the north edge of ``u_part0``
     - 0
   * - database wires missing from the GDS
     - 1 (M2 at 142.494, 726.723 um)
     - 1 (M2 at 180.696, 479.475 um, one of the two joined path ends)

Besides ``tlm_tready`` (111 endpoints), the setup misses at SS are the arbiter's paths: its grant
registers were placed at the middle of the spine, 330 um from the packing registers, so
``u_merge.grant[1]`` to ``tlm_tdata[49]`` misses by 49.9 ps and to ``spare_data`` by 27.9 ps, and
``spare_valid`` at the north end to the spine buffers by 20.9 ps. ``g_slice[7].extra_valid`` to its own
data registers misses by 28.2 ps inside the region. The synchronized reset misses at ``u_part7``,
``u_part1`` and ``u_part0`` by 17.0, 11.9 and 8.7 ps.

What fails or is unchecked
--------------------------

- The arbiter's grant to the packing registers (-49.9 ps) and its take decode. A region for its state
  registers beside the packing registers at the north end is the next step, with the take decode to
  the spine buffers judged at placement.
- ``tlm_tready`` into the telemetry registers (-58.3 ps in sign-off). The port budget of 510 ps leaves
  about 255 ps at SS once the tree's derating is paid, and the enable fans out to 130 registers.
  Neither sizing nor a later capture clock closes it, since the same registers' outputs keep only
  33 ps and the input's hold 14 ps. Closing it needs the ready input to load only a register, as an
  output skid buffer on ``tlm_`` would.
- The synchronized reset at the end strips (-17 ps). The synchronizer at the middle of the east edge
  is 340 um from those pins, and its clock cannot be advanced without breaking the shift skew.
- Slew at SS on the spine's long nets (100 pins), since the ECO repairs could not be routed, and a
  buffer at each port (1,133 ports without one in sign-off).
- Hold in shift and capture from ``tlm_tready`` into four telemetry registers (-8.8 ps at SS in
  sign-off), which came with extraction: hold repair at global route had left +9.9 ps.
- One database wire missing from the GDS, at a path end that KLayout joined.
- The rest of the sign-off run (drc among it) and flat timing were not run on this database.

Partition ECO with a full reroute
=================================

The routed partition of run ``mbd_part_tracks`` was repaired on its extracted parasitics, one
session a mode, and then routed again in full, in a copy of its build folder on 7 threads::

    make -f flow/Makefile BLOCK=mbd_part BUILD=build/mbd_part_eco_reroute THREADS=7 eco

with ``eco_repair`` 1. The functional session moved three port registers clocked more than 38 ps after
the mean onto earlier leaf nets (``u_sketch.s2_from_s4[3]``, ``u_sketch.s3_length[3]``,
``s4_length[7]``), repaired slew, capacitance and setup with a 10 ps margin and hold with 10 ps, and
the capture and shift sessions added 43 and 1 hold buffers.

.. list-table::
   :header-rows: 1

   * - flow figures at SS
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - routed stage, extracted
     - -22.8 / -237
     - -29.6
   * - after the functional repairs, resizer's estimate
     - -2.4 against a 10 ps margin
     - +10.0
   * - fresh global route, then detailed route (43 min)
     - -46.6 / -1,933
     - -11.3
   * - detailed route along the kept guides (46 min)
     - -44.6 / -1,690
     - -20.8

Both reroutes converged to no violation in 7 iterations, but timing came out worse than
before the ECO. The worst path now runs through ``clone8381``, a buffer that the setup repair cloned
off a 60-load net: with every other cell locked and the rows at 65%, legalization found room for it
42 um from its driver, and the detour costs 171 ps::

     60   56.3   30.4   58.2  792.4 v place3420/Y (BUFx12f_ASAP7_75t_SL)
      7   12.4   38.1  171.1  963.5 v clone8381/Y (BUFx8_ASAP7_75t_R)

The estimate was also optimistic, since 4,096 nets on failing paths had lost their wires and were
timed on global-route parasitics. The partition keeps the database of run ``mbd_part_tracks`` and
``eco_repair`` 0. The repairs would need to leave space beside the failing paths (no locking of their
neighbours, or no cloning), and the setup margin belongs at global routing, before detailed routing
fixes the parasitics.

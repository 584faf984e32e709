Top on the balanced partitions, with the spine plan
===================================================

The top was rebuilt from synthesis on the views of run ``mbd_part_clock_groups`` (13 chains, LVT
group trees with about 430 ps of insertion at SS), with 109 scan ports, the strip grid of run
``mbd_top_strip_pairs`` and the spine plan of run ``mbd_top_spine_plan`` (slice logic held with its
registers, telemetry above the spine, repeaters every 100 um, shift hold repaired at global route),
on 7 threads::

    make -f flow/Makefile BLOCK=mbd_top THREADS=7 gds
    signoff run signoff/mbd_top.toml --out build/signoff/mbd_top -j 6 --record

.. image:: images/mbd_top_spine_routed.png

Detailed routing converged in 8 iterations and 34 minutes (5,649, 617, 342, 11, 2, 1, 1, 0). The
top's clock scripts are those of run ``mbd_top_telemetry_buffer``: the partitions' pins are delayed
to the top's core registers at FF from the views' insertion.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``mbd_top_telemetry_buffer``
     - this run
   * - setup, func SS
     - -58.2 ps (84 endpoints, slice 7's load selects)
     - -95.2 ps (155 endpoints, ``u_merge.grant`` to ``entry_data``)
   * - hold, func and shift at FF
     - -5.7 ps and -5.2 ps
     - met
   * - capture output setup, ``rst_n`` to ``descK_tready``
     - -98.1 ps
     - -199.4 ps
   * - capture removal at the reset synchronizer
     - -1.4 ps
     - -70.6 ps
   * - capture hold
     - met
     - -55.2 ps at SS (43 endpoints, APB-domain request registers into ``cfg_partition``)
   * - slew over 0.32 ns at SS
     - 23 pins, worst 0.42 ns
     - 6 pins, worst 0.36 ns
   * - IR, sign-off's solver
     - 2.75% / 2.72%
     - 2.34% / 2.27%
   * - IR, ``scripts/ir_spread.tcl``
     - 0.80% / 0.90%
     - 0.79% / 0.90%
   * - scan chains
     - 100, 611 to 731 (19.6%)
     - 109, 570 to 585 (2.6%)

The spine plan took the slice 7 misses and the func and shift hold misses away. The worst setup path
is now the merge's grant into the output entries, which crosses about 400 um of spine in one cycle
(-52.7 ps at sign-off before the plan, -17.2 ps at global route after it, -95.2 ps routed). Capture
grew worse on the reset path: a gate shared by the pair copies' bypass sits beside pair 0, so
``rst_n`` runs north from the middle of the east edge and back, and no stage repairs capture setup.
Run ``mbd_top_pin_trees`` reworks the top's trees and moves those gates to the pin; it was judged at
global route only, after this run.

Crossings failed in this run on the chain tail that ``signoff/mbd_top.toml`` named, since the new
stitching ends chain 108 on ``u_cfg_cdc.request_wdata[22]``. With the entry renamed, the crossings
check passes on this database (``signoff run --only crossings``).

The top's idle scan inputs count their 330 ps in func from the clock source since this run. Counted
from the top's mean arrival (about 1,010 ps at SS), they failed the chain heads of the partitions,
whose registers now sit about 430 ps behind their pins (-51.4 ps at global route).

The full sign-off run read SIGNOFF FAIL with 21 checks passed: crossings (the chain tail above),
goals (die area 142,113 um2 against 142,100 um2, from partitions one site too long) and routing,
whose rule check was killed (``openroad exited with -9``) while six flat timing sessions shared the
machine's memory. Run again alone (``signoff run --only routing``), routing passes. Open are slack,
electrical, ir and drc (both tool items) and levels.


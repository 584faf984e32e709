Partition routed with its macro pins on the tracks
==================================================

The partition was rebuilt from the floorplan with the macro origins on the routing tracks (run
``mbd_part_pin_tracks``), the grid of run ``mbd_part_grid`` and the clock and hold changes of run
``mbd_part_test_modes``, on 8 threads::

    make -f flow/Makefile BLOCK=mbd_part THREADS=8 final gds
    make -f flow/Makefile BLOCK=mbd_part THREADS=4 ABSTRACT_STAGE=final abstract

.. image:: images/mbd_part_tracks.png

Detailed routing converged in 7 iterations and 41 minutes, against 1,734 violations left after 24
iterations and 110 minutes in run ``mbd_part_route``::

    [INFO DRT-0199]   Number of violations = 13815.   (iteration 0; 14,859 before)
    [INFO DRT-0199]   Number of violations = 1962.    (iteration 1; 3,995 before)
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - global route, after repair
     - -17.1 / -589
     - -2.9
   * - final, extracted
     - -22.7 / -234
     - -29.4 (flow's estimate; sign-off reads -16.8 at SS and -8.6 at FF)

Sign-off passes routing, drc, lvs, parasitics, IR (0.40% on VDD, 0.37% on VSS; shift 0.12% and
0.08%), clock slew (54.2 ps at TT) and every function check. Open are setup into the window
engine's sums (-22.7 ps, 58 endpoints), hold from ``rst_n`` into ``cfg_rdata`` (-16.8 ps), port
skew 49.9 ps on 3 registers against 47 ps, one pin 0.3 fF over its capacitance limit, and the
record.

The ECO stage's repairs stopped: ``repair_timing`` builds each net that it changes from the net's
detailed wires, and on a routed 32-pin net it found no path from the driver to the loads
(RSZ-0074). Destroying the wires of the 865 nets on failing paths first let the repairs finish
(setup +0.01 ps and hold +8.0 ps in the resizer's estimate, 150 hold buffers), but the reroute needed
about 16 GB, had 1,570 violations after its first pass and was stopped. The database of record is the
one without the ECO's repairs (``eco_repair`` 0 in ``flow/mbd_part/setup.tcl``).

The global-route stage now routes again from scratch after its repairs, since the incremental update
stopped with GRT-0228 on this floorplan. Its estimate then warned of routes missing pins of nets that
the repairs had changed (EST-0026), but detailed routing connected every net, and sign-off's routing
check found no open.

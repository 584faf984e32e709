Top with a core reset copy for each pair of strips
==================================================

The top was rebuilt from synthesis with the reset copies of design review N10, a buffer on
``scan_clk_p0`` ahead of the phase muxes, and a second slew repair after setup repair at global
route, on the partition's views of run ``mbd_part_tracks``::

    make -f flow/Makefile BLOCK=mbd_top THREADS=8 gds
    signoff run signoff/mbd_top.toml --only power,ir,slack,clocks,electrical --out build/signoff/mbd_top_early

Detailed routing converged to no violation in 15 minutes on 8 threads. The reset path to the end
strips is gone from the failing list: at SS the worst path from the synchronizer now ends at the
configuration crossing with 137.6 ps to spare at global route.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``mbd_top_port_buffers``
     - ``mbd_top_reset_pairs``
   * - setup at SS
     - -112.3 ps, ``rst_n`` of ``u_part7`` (125 endpoints)
     - -75.6 ps, ``tlm_tready`` to ``tlm_tdata`` (183 endpoints)
   * - ``tlm_tready`` to ``tlm_tdata[118]``
     - -33.9 ps
     - -75.6 ps
   * - hold
     - capture -10.3 ps at FF
     - capture -6.6 ps at FF (17 endpoints), shift -0.6 ps at FF (1 endpoint)
   * - slew over 0.32 ns at SS
     - 28 pins, worst 0.50 ns
     - 21 pins, worst 0.40 ns (tod pair copies)
   * - port buffers
     - ``scan_clk_p0`` bare
     - pass
   * - clocks
     - pass
     - pass

The telemetry paths were already failing on run ``mbd_top_port_buffers``, behind the reset path.
``tlm_tready`` has 510 ps outside, and inside it drove the enables of the 128 ``tlm_tdata``
registers through a tree of six levels, 324 ps with a hold buffer on the port. The port's reference
register and the ``tlm_tdata`` registers share the clock tree only up to its centre, so the 5% OCV
on about 850 ps of unshared latency takes another 85 ps. Setup and hold slack on the path added up
to 2 ps (setup -75.6 ps, hold +77.8 ps), so no skew or buffering could close it. The output buffer
now keeps its two entries in place and shows the head through a multiplexer, and ``tlm_tready``
loads only the valid flags and the head pointer (run ``mbd_top_telemetry_buffer``).

The slew misses are on the tod pair copies' long spine nets, 0.40 ns at SS after the second repair
with a 30% margin.

IR drop reads 2.75% on VDD and 2.72% on VSS, the same as before, at the partition instances. The
sign-off solver sinks each partition's current through one node tied to the centre of each of its 16
M6 supply pin stripes, so 4.8 mA on average (up to 7.7 mA) runs along each 0.288 um stripe to x =
86.184 um. With the same power spread evenly over pieces of the stripes cut every 2.16 um, the drop
was 0.89% on VDD and 1.95% on VSS. The VSS figure came from the first row above ``u_part0``'s halo,
whose VSS rail had no via stack to the M5 straps over 167 um, so ``hold7126`` in that row drew its
current along M1 and M2. The floorplan now ends that row east of the strip's halo, and with the rail
strapped in a trial the spread figure fell to 1.00% on VSS.

Partition group muxes on the strip's middle
===========================================

On run ``mbd_part_tracks`` the partition's two group trees reached their registers 65 ps apart
after routing at SS (group A median 548 ps, group B 613 ps), which set 54 of the 58 failing setup
endpoints, the three port-skew misses and the hold miss from ``rst_n`` into ``cfg_rdata``. The tree
builder had balanced the groups on its own estimate. Mux A drove group A's root 104 um to the west
unbuffered::

     2   17.7644    0.1470    0.0754    0.1342 ^ u_clock_mux_a.u_and_or/Y (AO22x2_ASAP7_75t_R)
     2    3.5813    0.0222    0.0870    0.2212 ^ clkbuf_0_clk_a/Y (BUFx12_ASAP7_75t_R)

and global route already showed the groups 40 ps apart (610 ps and 651 ps).

This run keeps the netlist and placement of ``mbd_part_tracks`` (12 chains) and changes the clock
tree stage: both group muxes stand on the strip's middle with a ``BUFx12f`` driver each, the tree
uses LVT buffers, and the groups' medians are matched after the tree and again on global-route
parasitics. It was run on 6 threads from the tree to detailed routing::

    clock groups: global_route u_clock_mux_b.u_and_or 3667 registers, median arrival 465.8 ps SS late, 235.2 ps FF early
    clock groups: global_route u_clock_mux_a.u_and_or 3755 registers, median arrival 463.2 ps SS late, 231.4 ps FF early
    ok   clock_groups func SS: group medians 1.8 ps apart, within 15.0 ps
    ok   clock_groups func FF: group medians 3.0 ps apart, within 15.0 ps

.. list-table::
   :header-rows: 1

   * - figure, SS
     - ``mbd_part_tracks``
     - this run
   * - group medians at global route
     - 610 / 651 ps
     - 463 / 466 ps
   * - group medians routed
     - 548 / 613 ps
     - 432 / 434 ps
   * - setup WNS at global route, flow's estimate
     - -17.1 ps
     - -20.8 ps
   * - setup WNS routed, flow's estimate
     - -22.7 ps (sign-off)
     - -14.5 ps
   * - hold WNS routed, flow's estimate
     - -29.4 ps
     - -9.4 ps

The worst setup paths are now ordinary logic paths (the sketch estimate ``s3_counter`` to
``s4_estimate``, and ``rec_tready`` into ``rec_tdata``), and no longer follow the group split. The
global-route repairs had reported +0.1 ps before routing again. Routing again took back about 20 ps
twice in a row on this database (-20.8 ps and -20.1 ps), while a repair to a 20 ps margin ended at
-6.3 ps after the reroute, so the flow now repairs to that margin. This run was not signed off; its
figures are the flow's own.

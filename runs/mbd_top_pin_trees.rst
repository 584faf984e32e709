Top clock trees balanced to the partitions' views
=================================================

On run ``mbd_top_telemetry_buffer`` the top's own registers sat behind about 900 ps of tree at SS,
and in test mode behind two trees in series (about 250 ps of phase-0 tree, then the core spine tree),
so everything reached about 1.1 ns and the partitions' clock pins were delayed to match. The pins were
driven by the stock tree builder with delay chains balanced at one corner, and spread by 74 ps at SS
in func. Flat shift skew at SS read 116.9 ps on p0 and 112.9 ps on p3. In capture, the gates that pass
``rst_n`` to the pair copies' bypass are constant in func, the only mode that placement times, and one
stood beside the northern pair, so the path to ``u_part4`` ran 560 um north and back (-98.1 ps of
output setup at sign-off).

The top's clock scripts now build a balanced binary tree down the spine's west edge to the
partitions' clock pins from the ``clk`` port and from each phase mux, with ``BUFx16f`` LVT trunk
stages every 92 um, and the core and APB clock muxes leave phase 0's tree at its first split. The
partition insertion is read from the views for each pin on every run, and every phase is balanced to
one target at SS. The gates on the reset bypass are moved to the ``rst_n`` port, the buffers between
them are removed, and the path is repaired in capture. No exception was added.

This was judged on the views of run ``mbd_part_tracks``, from the tree stage through global route on
3 threads, with flat timing on global-route parasitics for the top and the partition's extraction:

.. list-table::
   :header-rows: 1

   * - figure, SS unless marked
     - ``mbd_top_telemetry_buffer``
     - this run
   * - top core registers, mean arrival at the tree stage
     - 903 ps (465 ps FF)
     - 778 ps (428 ps FF)
   * - partition registers minus top registers
     - -10 to -83 ps
     - +12 ps (+16 ps FF)
   * - p0 pins, spread at global route
     - 20.7 ps (12.1 ps FF)
     - 9.8 ps (8.3 ps FF)
   * - flat shift skew at global route, p0 to p3
     - 79.0, 64.0, 97.4, 100.3 ps
     - 75.5, 66.7, 86.7, 86.2 ps
   * - ``rst_n`` to ``desc7_tready`` in capture, global route
     - -94.5 ps
     - +66.0 ps
   * - removal at the reset registers in capture, SS / FF
     - -9.9 / +1.8 ps
     - +72.7 / +12.1 ps
   * - setup WNS at global route
     - -28.7 ps
     - -16.0 ps (merge paths)
   * - hold buffers
     - 1,445
     - 1,039

The same flat method at global route read up to 38 ps below the routed figures on the old trees, so
the routed skew is not proven by this run. Run ``mbd_top_spine_routed`` was built before these
scripts, on its own views. The scripts were then merged with the spine plan and run from the tree
stage on the placement of ``mbd_top_spine_routed`` and the views of ``mbd_part_clock_groups``, on 4
and then 6 threads (``build/mbd_top_pt``)::

    balance partition_clocks: 2 loads, spread 79.6 ps before, 1.6 ps after, target 517.3 ps, 4 delay cells
    partition insertion 303.7 ps

At global route that top read +0.5 ps of setup and +7.2 ps of hold in func, against -50.8 ps and
+2.5 ps for ``mbd_top_spine_routed``. Detailed routing converged to 0 violations in 26 minutes, and
on its extraction the flow's own func report reads -80.6 ps of setup on the merge's output entries
(-95.2 ps at sign-off on ``mbd_top_spine_routed``) and -5.0 ps of hold. Neither capture nor shift
was timed on the routed database, and it was not signed off.

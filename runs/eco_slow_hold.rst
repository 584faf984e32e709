ECO that weighs hold at SS, the top's ECO again
===============================================

Run ``eco_keep_swaps`` left one own check unmet: flat capture hold at SS, -3.0 ps at
``u_apb.scratch[27]`` from ``apb_pwdata[27]`` and -0.3 ps at ``u_apb.scratch[25]``. This run finds
the cause, changes the top's ECO stage (commit ef302c8 and the commit that carries this record) and
runs it again on the same routed top, on 14 flow threads. The partition is that of run
``eco_keep_swaps``.

Cause
-----

That run's record first put the miss on the capturing registers' swap from LVT to RVT. Timed at SS
in this run's first ECO attempt, the swap was worth 0.002 ps of hold at ``u_apb.scratch[27]`` and
0.05 ps at ``u_apb.scratch[25]``. The ECO's own session at SS, on its input, read +31.0 ps at
``u_apb.scratch[27]``, with the register's clock at 755.2 ps; sign-off of the final top read
+16.7 ps, with the clock at 784.5 ps. Between the two, the shift session at SS, which balances the
top's registers in shift, had moved ``wire8872`` on the APB tree from SLVT to LVT and then to RVT
(spread 30.3 and then 26.0 ps), after the capture session at SS had been timed, and no later session
timed hold at SS. Flat timing reads the input ports' reference clock pin inside a partition, 19.6 ps
earlier than the top alone, and there the margin was gone.

Changes
-------

* ``flow/lib/eco_budget.tcl`` times every mode at SS once the slow sessions are done and writes each
  register pin's hold slack under 60 ps, with whether its worst hold path starts at an input port.
  The top's first fast session (``buffer_for_slow_hold``) puts a BUFx2 in front of each such pin from
  an input port while it has under ``eco_slow_hold_margin``.
* ``eco_drc_held_clocks``: from the second DRC round on, a held clock net at a marker is routed again
  with the signal nets there. The top takes up to five rounds.
* ``eco_clear_sites``: a new cell goes to the nearest free place within reach that no other net's M1
  or M2 wire crosses, where there is one, so that ``eco_route.tcl`` releases no neighbour.

The partition sets none of these and keeps three rounds. Its six ECO sessions and three clock-wire
sessions, run again on this code in a scratch folder from its ECO input, wrote the same journal and
the same clock lists, byte for byte, so its databases, abstract and sign-off stand.

Attempts
--------

The first attempt used a margin of 25 ps (the 19.6 ps of flat timing and 5 ps): 20 buffers in the
first fast session, 35 swaps and 5 buffers for FF hold in the capture session. The reroute took 130
nets, 80 of them neighbours with M1 or M2 wire over a new cell, and its DRC rounds left 23, 4 and 3
markers; the ECO was refused with 4 nets at markers. Two more rounds by hand left one marker, a corner
spacing on M3 between ``tlm_tdata[72]`` and the held clock net ``clknet_4_6_0_core_clk_spine_1111_1``;
a sixth round with the clock net released was clean.

The second attempt released held clock nets and took five rounds: 23, 4, 2, 2 and 2 markers, the last
three between ``_06072_``, ``net6273`` and ``net9241``, neighbours of the new cells in the APB
registers' rows (``net6273`` has 98 pins). The router reports none of these markers itself, so it
routes the same nets alike each round. A trial by hand that also released the nets of every cell
within 2 um of the two markers took 229 nets and left 26 markers; it was not kept.

The third attempt, this run's result, chose new cells' places clear of other nets' M1 and M2 wire and
a margin of 17 ps. The first attempt's estimate at SS had read 9.4, 12.2, 13.1 and 15.6 ps at
``u_apb.scratch[27]``, ``[25]``, ``[8]`` and ``[16]``, where run ``eco_keep_swaps``'s flat timing read
-3.0, -0.3, 0.5 and 3.0 ps, 12.4 to 12.6 ps less, so 17 ps leaves about 4.5 ps flat. Five buffers went
in at SS (``u_apb.scratch[27]``, ``u_apb.ready``, ``u_apb.scratch[25]``, ``[8]`` and ``[16]``), the
capture session at FF swapped 50 cells and buffered 4 endpoints (``u_tod.tod_pin[42]``, ``[17]``,
``[36]`` and ``[11]``), 107 swaps and 9 buffers in all. The reroute took 18 nets, no neighbour, and
the first DRC round found no marker::

    eco: 18 nets to route again, 0 of them beside the changed cells
    eco: 5 boxes over 18 rerouted nets, 0 markers, 0 nets to route again
    eco: repairs accepted

The ECO took 16.7 min, the final stage and GDS 2 min.

Sign-off
--------

``signoff run signoff/mbd_top.toml -j 8 --record`` (60 min)::

    PASS  slack        54 of 54 items passed, 420 s
    OPEN  drc          3 of 4 items passed, 3641 s
            fail rule/M4.W.3: 2991 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    OPEN  levels       0 of 1 items passed, 0 s
            fail mbd_part: build/signoff/mbd_part/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.8 ps (func, SS) as before; hold +5.0 ps at ``u_tod.tod_pin[38]`` from ``tod[38]`` (capture,
FF), against +0.7 ps on run ``eco_keep_swaps``. The drc tool row was tried again and stands: 2,991
M4.W.3 markers on the partition's V4 landings on this run's sample of 296 windows.

The partition's mutants tool row was tried again too, in a mutants-only run (``signoff run
signoff/mbd_part.toml --only mutants``, 324 s): mutant 16's proof ended undecided once more, 25 of 30
against 26.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbd_top``, run ``eco_keep_swaps``
     - ``mbd_top``, this run
   * - setup slack, sign-off
     - +21.8 ps
     - +21.8 ps
   * - hold slack, sign-off
     - +0.7 ps (capture, FF)
     - +5.0 ps (capture, FF)
   * - cell area
     - 2,710.6 um2
     - 2,711.2 um2
   * - wire length
     - 446,412 um
     - 446,460 um
   * - power (func)
     - 184.8 mW
     - 184.8 mW

Own checks
----------

Flat timing (``scripts/signoff.sh flat_timing``, both netlists, the top's parasitics of this run's
sign-off, copied before its drc, and the partition's of run ``eco_keep_swaps``; six sta sessions on 6
threads) passed in every session::

    PASS flat_timing func SS: setup: WNS 10.0 ps ...; hold: WNS 29.5 ps ...
    PASS flat_timing func FF: setup: WNS 179.4 ps ...; hold: WNS 7.0 ps ...
    PASS flat_timing shift SS: setup: WNS 1554.2 ps ...; hold: WNS 28.7 ps ...
    PASS flat_timing shift FF: setup: WNS 1632.4 ps ...; hold: WNS 8.3 ps ...
    PASS flat_timing capture SS: setup: WNS 27.8 ps ...; hold: WNS 4.3 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing capture FF: setup: WNS 298.3 ps ...; hold: WNS 5.8 ps ...
    PASS shift_skew SS: spread scan_clk_p0 87.1 ps, scan_clk_p1 68.9 ps, scan_clk_p2 66.1 ps, scan_clk_p3 67.1 ps
    PASS shift_skew FF: spread scan_clk_p0 47.7 ps, scan_clk_p1 51.3 ps, scan_clk_p2 49.4 ps, scan_clk_p3 47.3 ps
    PASS check_liberty func SS: 990 port slacks compared, largest difference 0.7 ps
    PASS check_liberty func FF: 990 port slacks compared, largest difference 0.6 ps

Capture hold at SS now reads +4.3 ps at its worst, at ``u_cfg_cdc.request_address[0]``, one of the
endpoints from input ports that the 17 ps margin left without a buffer, as estimated.

``scripts/signoff.sh variants targets simulation`` on the final databases (4 threads, beside flat
timing and the views) ended ``21 passed, 1 failed``: ``hold_buffer_share mbd_top`` found 9 buffers of
unknown origin, the ECO's new hold buffers, whose names (``eco_<mode>_<corner>_hold_<N>`` and
``eco_<mode>_<corner>_slow_hold_<N>``) the check did not know. It fails on any buffer whose name could
hide a hold buffer, as it should. Taught these names (``scripts/check_targets.tcl``), the ``targets``
group run again passed all 11 of its checks, the top's hold buffers at 5.96% of cell area (2,475
buffers, 180.4 um2 of 3,030 um2) and SLVT at 2.1%. With the shift variants (power 87.63 mW, IR
0.493%), scan maps and chains (109 chains of 571 to 585 registers, maps unchanged), scan shift,
four-state reset and saturation simulations, all 32 own checks of ``make signoff``'s groups pass on
this layout.

``scripts/views.sh`` with ``VIEWS_SCAN_WINDOWS`` naming this run's flat shift tables wrote every view
of both levels in 1,424 s. The layout picture ``doc/images/mbd_top_routed.png``, drawn again from
this run's GDS by ``flow/lib/layout_picture.py``, came out byte for byte as before: nine BUFx2 do not
show at 1600 x 900 pixels. ``make release`` was not run: both levels are OPEN on tool rows, which its
bars count as failures.

The local CI run (``.ci/run`` on a clean clone of commit 9eb8b4b with an empty HOME) ended
``14 passed, 0 failed``.

ECO by swaps of Vt alone
========================

The local ECO of run ``eco_local`` sized cells and added hold buffers, and the nets that it changed
were routed again against held wires. The router skips its corner spacing rule against held wires,
and the DRC rounds did not converge, so both levels kept their routed databases. A swap of Vt at the
same drive keeps a cell's footprint and pin shapes, so it changes no wire and needs no routing.

The stage now has a mode for that, ``eco_vt_only`` (set with ``eco_repair`` 1 in each level's
``setup.tcl``):

- at the slow corner, setup is repaired by swaps to a lower Vt on the cells of each failing path
  (``size_for_setup`` with ``faster_masters`` limited to the same drive), to 10 ps above zero in the
  partition and 5 ps at the top, with SLVT kept under 34% of the cells;
- at the fast corner, hold is repaired by swaps to a higher Vt on the path's cells from the launching
  register or input port on (``swap_for_hold``), the clock network and clock gates excluded. A swap
  stays if the endpoint gains, hold of the whole design gets no worse, every endpoint that the cell
  reaches keeps 100 ps of setup at that corner, and none of them falls under 20 ps of setup at the
  slow corner in any mode, counting the swap at 2.5 times its hold gain against the setup slack that
  the slow sessions measured. The slow sessions therefore run first;
- slew and capacitance are repaired by sizing the driver only, without a buffer;
- ``eco_wire.tcl`` writes the placed database as the routed one when no net needs a wire, and
  ``eco_drc.tcl`` then has nothing to check. A net with fewer than two pins (an unread input port's)
  is not counted as a net to route.

Every mode and corner is then timed again on the new extraction, and the stage keeps its input unless
nothing got worse, as before.

Run
---

Both levels were run in a separate build folder on the routed databases of run ``release_1_0``
(route stage), with the release's partition views at the top, on 4 and 3 threads::

    make -f flow/Makefile BLOCK=mbd_part THREADS=4 -o build/mbd_part/route/mbd_part.odb eco
    make -f flow/Makefile BLOCK=mbd_top THREADS=3 -o build/mbd_top/route/mbd_top.odb eco

The top's first attempt stopped in ``eco_wire.tcl`` with DRT-0626 (no guides): three nets of unread
APB input ports have no wire in any database and were counted as nets to route. With the two-pin rule
above, the rest of the stage ran to its verdict.

The flow's own figures (OpenSTA, one corner a session, the flow's extraction), before the stage and
after it:

.. list-table::
   :header-rows: 1

   * - level, mode and corner
     - before (ps)
     - after (ps)
   * - partition func SS setup WNS
     - -36.3
     - +10.0
   * - partition func, capture and shift FF hold WNS
     - -11.0
     - -2.2
   * - partition func SS hold WNS
     - +11.6
     - +23.9
   * - top func SS setup WNS
     - -33.9
     - +5.1
   * - top capture FF hold WNS
     - -38.5
     - -31.1
   * - top shift FF hold WNS
     - -3.4
     - -3.4
   * - top slew pins at SS
     - 7
     - 3

``eco: repairs accepted`` at both levels. The partition swapped 22 cells for setup and 117 for hold
(139 cells), with no net routed again; the stage took 857 s. The top swapped 31 cells for setup and
slew and 43 for capture hold (74 cells) in 412 s.

What is left:

- Partition hold: ``u_record.gen_slot[0].contents[106]`` drives ``contents[163]/SI`` directly, so the
  swap of the launching register to RVT (+8.8 ps) is all that a Vt can give; -2.2 ps stays. Its
  cause is the capture leaf ``clkbuf_4_8_0_u_record.gen_slot[0].slot_clk``, 53 ps slow at FF, whose
  dummy load the tree step had left 26 um behind when it moved the leaf buffer to its registers.
  ``flow/lib/cts.tcl`` now moves the dummy loads with their leaf buffers.
- Top capture hold: the request registers of the APB domain are clocked 122 ps ahead of the cfg
  registers at FF in capture, more than a Vt can cover. Global route now repairs capture hold as well.
- Top shift hold at ``u_merge.g_skid[2].data[9]/SI`` from ``scan_in[107]``: the path's cells are
  RVT already.
- Top slew: the reset bypass gate at the rst_n pin (0.61 ns at SS) is driven across the spine by a
  test-mode inverter that no repair saw, since test_mode is constant in every mode. The tree step's
  functional repair now repairs those nets with test_mode and scan_en free.

Clock balance at the top
------------------------

The top's trees are balanced at the tree step on placement parasitics. On the routed top of run
``release_1_0`` the same database read very differently on its extraction: the p1 scan clock pins
of u_part1 and u_part5 were 58 ps apart at SS (0.2 ps on the placement estimate of that database),
and the trunk buffers' arrivals grew by 0 to 58 ps along the spine, unevenly between sibling
branches (``core_clk_spine_10_1`` +45 ps, ``core_clk_spine_11_1`` +34 ps). A global route of the
tree stage's database read only 2 to 20 ps more than placement, in another pattern, so no earlier
stage can see it. Flat shift skew (p1 142.9 ps), flat capture hold out of u_part5 and u_part7, and
the top's func setup into ``spare_valid`` (whose capture clock came 100 ps before its launch) share
this cause.

``flow/lib/eco_clock.tcl`` balances a routed tree by swaps of Vt on its buffers: each step takes
the latest and earliest sink, tries the next faster Vt on each buffer that feeds the latest but not
the earliest and the next slower Vt on each buffer that feeds the earliest but not the latest, and
keeps the swap that narrows the spread most, while its output net gets no new slew violation. The
top's ECO runs it at SS on the core registers in its functional session, and in its shift session on
the APB tree against the top's registers (the core tree kept) and on each phase's partition scan
clock pins. The second pass of the top's stage on the same input (472 s, 100 swaps in all):

.. list-table::
   :header-rows: 1

   * - tree, SS, flow extraction
     - spread before (ps)
     - after (ps)
     - swaps
   * - top core registers (2,779)
     - 49.8
     - 32.1
     - 2
   * - phase 0 partition pins
     - 27.0
     - 7.2
     - 2
   * - phase 1 partition pins
     - 60.7
     - 11.7
     - 6
   * - phase 2 partition pins
     - 30.3
     - 1.8
     - 3
   * - phase 3 partition pins
     - 16.7
     - 4.4
     - 3

The APB step was added after this pass and tried alone on its result: the top's 2,931 registers on
phase 0 went from 93.0 to 32.1 ps with 7 swaps of the APB tree's buffers.

The stage accepted its repairs: top func SS setup -33.9 to +5.5 ps, shift FF hold -3.4 to +0.7 ps,
capture FF hold -38.5 to -36.0 ps, slew pins at SS 7 to 3. Flat timing (``scripts/flat_timing.tcl``)
on this top, with the flow's extraction, against the release partition's sign-off netlist and
extraction, compared with the same top before the stage:

.. list-table::
   :header-rows: 1

   * - flat check
     - before
     - after
   * - shift skew SS p0 / p1 / p2 / p3 (ps)
     - 111.4 / 142.9 / 97.5 / 83.4
     - 102.7 / 95.3 / 69.2 / 72.7
   * - shift skew FF p0 / p1 (ps)
     - 114.2 / 113.8
     - 111.1 / 93.8
   * - capture FF hold out of u_part5 / u_part7 (ps)
     - -25.4 / -16.3
     - -13.1 / -8.0
   * - shift FF hold (ps)
     - -11.0
     - -11.0 (the partition's own path through SI)

Phase 0 stays over 100 ps because the APB registers were its earliest pins (the APB step above
addresses them) and the partitions' group trees spread 84.7 ps at SS by themselves. A balance of all
phases' pins against the top's registers in capture, with the views' mid insertion behind the pins,
was tried alone and moved the spread only from 96.0 to 85.6 ps, since the top's own registers bound
it; it is not in the stage.

Sign-off has not run on these databases; the next ``make signoff`` builds both levels with the stage.

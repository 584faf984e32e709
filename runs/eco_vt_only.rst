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

Sign-off has not run on these databases; the next ``make signoff`` builds both levels with the stage.

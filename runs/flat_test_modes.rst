Flat timing in the test modes
=============================

Flat timing of the routed levels (``scripts/flat_timing.tcl`` on the final databases of runs
``mbd_part_route`` and ``mbd_top_route_rebuilt``, with the flow's extraction) failed in every test
mode. The misses were traced in sta, one corner and one mode a session.

Shift setup, -1,732 ps on 8,504 endpoints. Every failing endpoint was a scan flop's D pin or a clock
gate's ENA pin, for example ``rst_n`` (input on ``scan_clk_p0`` with 2 ns of input delay) through
the top into ``u_part5/u_regs.gen_threshold[1].u_packet_gate.u_gate/ENA``, captured on
``scan_clk_p1`` 1,250 ps later. The kit's ``SDFHx1`` has D setup and hold arcs conditioned on
``!SE`` and one with no condition, and ``ICGx1`` the same on ENA, so case analysis on ``scan_en``
leaves a check on both. In shift the flops take SI and the gates pass the clock whatever ENA is, so
the constraints now disable those two checks in shift at both levels, and the SI check in the top's
other modes. The tester holds both resets inactive while the chains shift, as the shift simulation
does, and the top's shift constraints now say so. With these changes shift setup read +1,570 ps at
SS and +1,646 ps at FF on the same databases.

Shift hold, -174 ps at SS. The worst were the reset synchronizers' removal in shift, which the held
resets remove. What remained were the 36 (SS) and 39 (FF) chain inputs, ``scan_in`` to the first SI,
at -38 and -52 ps: the partition repaired them against its own 0.5 ns of tree, while at the top the
chain head's clock and the mean arrival part at the phase muxes, about 1 ns of tree apart. The
partition's scan inputs now keep 60 ps of extra hold.

Capture hold, -212 ps at SS and -146 ps at FF on about 12,000 endpoints.

.. list-table::
   :header-rows: 1

   * - launch to capture, SS, with the constraint changes
     - endpoints
     - worst
   * - group B to group A in one partition
     - 9,902
     - -149.7 ps
   * - group B to the top's registers
     - 845
     - -114 ps
   * - group B to another partition
     - 380
     - -117 ps
   * - descriptor inputs to group A
     - 357
     - -55 ps
   * - ``tlm_tready`` to the top's registers
     - 129
     - -47.5 ps

The partition's two group trees were balanced with buffers that the scan clocks never passed (see
run ``mbd_part_test_modes``), so in test mode group B reached its registers 58 ps before group A at
SS, and both groups were shorter than the functional view by 59 and 116 ps, to which the top's phase
trees were balanced. Delaying each partition's scan clock and the top's APB tree by the missing
amount in sta left -54 ps at SS and -41 ps at FF: in capture the group trees share only the first
65 ps before the phase muxes, and 5% of derating on about 1 ns of unshared tree each way opens a
window of about 100 ps. The partition now balances its scan clocks like ``clk`` and repairs hold in
capture. What is left at the top needs hold repair against a capture clock that reaches each strip's
two groups at different times, or a capture tree shared further down; the top's views are written
in the functional mode only and do not show the partition's scan clock latency.

Shift skew through the hierarchy was 106 ps on p0 and 123 ps on p2 at FF. On p2, ``u_part0``'s
``scan_clk_b`` arrives 80 ps after the other three, and on p0 the APB tree runs 55 ps ahead of the
core tree. The phase trees were balanced on placement estimates against the clock-tree-stage views
(286.1 ps of insertion at FF, against 268.2 ps in the routed view).

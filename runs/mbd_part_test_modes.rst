Partition timing in the test modes and the clock pins
=====================================================

Run ``mbd_part_route`` met hold in the functional mode but missed it by 34 ps in capture at SS
(362 to 498 endpoints), and the flow repaired hold only in the functional mode. Its clocks and
electrical checks also failed. The causes were read from copies of its clock-tree and global-route
databases, with a script that reproduced sign-off's figures on the routed database (capture hold
-34.2 ps against sign-off's -34.188, functional hold at FF -0.5 ps against -0.476).

* Capture hold. The tree builder balanced the two group trees with buffers between ``clk`` and
  each group's clock mux, two towards group A and five towards group B. The scan clocks enter at the
  muxes and passed none of them, so in capture group B was clocked about 90 ps earlier against
  group A than in functional mode. Each scan clock port now drives its mux through copies of those
  buffers (``flow/lib/cts.tcl``), and test-mode latency came within 1 to 6 ps of the functional one.
  Moving the buffers behind the muxes instead put the groups 45 ps apart.
* Hold in every mode. The cts stage now repairs hold in capture and in shift, a session each
  (``flow/lib/hold_repair.tcl``). In those sessions the test clocks get a setup uncertainty that
  leaves them the functional period, so that no test-mode hold buffer takes functional setup slack.
* Clock gate enables (-18.7 ps at SS). ``repair_timing`` had put an 89 ps hold buffer on the reset's
  shared buffer tree, which also feeds the threshold registers' clock gate enables. The 32 gate
  inputs on ``rst_n`` now get a buffer of their own from the port, ahead of that tree.
* Clock slew (78.5 ps at TT on 40 pins against 60). The leaf buffers of the record slots stood on the
  far side of the ring, 43 um from their registers. Leaf buffers more than 15 um from the centre of
  their registers are moved there, and the clusters are smaller (16 sinks within 20 um).
* Bare ports. 84 ports met logic with no buffer between. Each now gets a ``BUFx4``; the clock and
  test-mode ports are left alone.
* Slew at SS. ``repair_design`` runs with a 20% slew margin at global routing, since slews read up to
  11% higher on extracted parasitics than on global-route estimates.

.. list-table::
   :header-rows: 1

   * - at global routing, placement parasitics
     - before
     - after
   * - functional setup, failing endpoints at SS
     - 17 (TNS -419 ps)
     - 0
   * - clock gate enable setup at SS
     - -37.9 ps
     - +16.6 ps
   * - functional hold SS / FF
     - +17.4 / +4.9 ps
     - +20.5 / +3.7 ps
   * - capture hold SS / FF
     - -47.0 / -32.3 ps
     - +20.5 / +3.7 ps
   * - register clock slew at SS, estimate
     - 63.4 ps, 23 pins over 60
     - 55.9 ps, none over
   * - bare ports
     - 84
     - 0
   * - hold buffers
     - 3,374 (4.0% of cell area)
     - 3,313 (3.9%)

These are estimates before detailed routing. The estimated clock slew of 63.4 ps had read 85.9 ps
once extracted, so the clock slew may still miss on the routed partition; its worst pin sits on a
gated leaf whose registers spread over 75 um. The full route is run ``mbd_part_tracks``.

The partition's abstract LEF now blocks every routing and cut layer over the whole outline and no
implant layer. The written view had blocked each layer only where that stage's wires ended, so the
top, placed on a clock-tree view, left an M2 wire at u_part0's north edge that the routed partition
shorts, and the top's macro check found 12 differences from the view it was placed with.

Merge arbiter and output entries in regions of their own
=======================================================

On run ``mbd_top_pin_trees`` every routed setup miss of the top ended at ``u_merge.entry_data``, the
merge's two output entries, and started at ``u_merge.grant``. The arbiter was free and stood at the
middle of the spine (y = 406 to 429 um), and the entries followed the head pointer into the telemetry
region under the pins (y = 701 to 734 um). The first gate of each bit of the 8:1 multiplexer was
placed beside the slices of ``u_part4`` to ``u_part7`` (y = 306 um), where most of its data comes
from, so the cycle from the grant ran 100 um south and 400 um back north. At global route the flow
read, with the cells' places on that database::

    683.2 ^ u_merge.grant[1]/CLK
    927.2 v place5685/Y      BUFx6f, 34 loads             (177.2, 345.6)
   1146.7 v _11441_/Y        OR3x4                         (178.4, 307.0)
   1344.0 v place4598/Y      BUFx6f, third of three        (186.7, 582.1)
   1543.3 v u_merge.entry_data[35]/D                       slack 2.7 ps

and after routing, on its extraction, the same path missed by 80.6 ps.

The trials below were built from the floorplan to global route on the synthesis of
``mbd_top_pin_trees`` and the partition views of ``mbd_part_clock_groups``, on 6 threads::

    make -f flow/Makefile BLOCK=mbd_top THREADS=6 global-route

Trials
------

Three arrangements were tried, each held in the east half of the spine, clear of the other regions:

1. Arbiter, packing register and entries in one region between the skid buffers of ``u_part1`` and
   ``u_part2`` (y = 488 to 556 um). The multiplexer and the packing logic joined the region, and the
   grant's cycle had 54.0 ps to spare. The entries were then 190 um from the telemetry pins, and the
   path from ``entry_data[220]`` to ``tlm_tdata[92]`` missed by 15.4 ps: an ``INVx2`` drove the
   wire to a spine repeater at 190 ps of slew, and the repeater drove the head multiplexer. The
   arbiter's own input, the valid flags of the slices, now crossed 120 to 200 um and missed by
   0.9 ps.
2. Arbiter and packing register in that region, entries alone between the skid buffer of ``u_part1``
   and the northern time pair (y = 579 to 614 um). The multiplexer then loaded two regions, stayed
   free and went back beside the slices (``_11280_`` at y = 309 um), so the grant's cycle missed by
   9.3 ps. ``spare_valid`` followed the entries south, and ``tlm_tready`` reached it with 1.0 ps to
   spare.
3. Arbiter alone in the lower region, packing register and entries in the upper one, so the
   multiplexer joins the entries, and the valid flags that ``tlm_tready`` loads (``tlm_tvalid`` and
   ``spare_valid``) in the telemetry region with the head pointer. This is the one kept.

Results
-------

Flow estimate at global route, func at SS unless marked, from each stage's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbd_top_pin_trees``
     - trial 1
     - trial 2
     - trial 3 (kept)
   * - setup WNS / TNS
     - +0.5 / 0 ps
     - -15.4 / -18.5 ps
     - -9.3 / -35.3 ps
     - -5.8 / -14.8 ps
   * - grant to ``entry_data``
     - +2.7 ps
     - +54.0 ps
     - -9.3 ps
     - +7.5 ps
   * - slice valid flags to ``grant``
     - +39.4 ps
     - -0.9 ps
     - -1.8 ps
     - +26.9 ps
   * - ``tlm_tdata`` output
     - +0.5 ps (head pointer)
     - -15.4 ps (entries)
     - +31.4 ps
     - -5.8 ps (entries)
   * - worst path from ``tlm_tready``
     - +39.5 ps (head pointer)
     - +20.7 ps (head pointer)
     - +1.0 ps (``spare_valid``)
     - +20.7 ps (head pointer)
   * - func hold at FF
     - +7.2 ps
     - +10.5 ps
     - +8.2 ps
     - -6.6 ps (``tod[61]`` input)
   * - shift hold at FF, global route
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
     - +10.1 ps
   * - capture / shift hold at FF, tree stage
     - +9.7 / +10.0 ps
     - +10.0 / +10.0 ps
     - +9.5 / +10.0 ps
     - +10.3 / +10.0 ps
   * - phase 0 spread at the tree stage, SS / FF
     - 24.5 / 40.0 ps
     - 37.0 / 40.8 ps
     - 23.9 / 40.9 ps
     - 68.0 / 46.4 ps
   * - design area
     - 115,708 um2
     - 115,922 um2
     - 115,826 um2
     - 115,940 um2

The three cycles in a row (slice valid flags to the grant, grant to the entries, entries to the pins)
keep 20 to 43 ps between them at global route in every arrangement, so placement only moves slack
from one to another, and trial 3 leaves each near zero there. What it changes is the wire in the
grant's cycle: the grant stands about 100 um below the entries (y = 501 to 505 um against 587 to
613 um) and the entries 120 to 145 um below the pins, against 400 um in that cycle before, where the
routed extraction read 83 ps more than global route.

Trial 3 also moved the tree. The phase 0 spread of 68.0 ps at SS comes from one sink,
``u_merge.g_skid[3].extra_data[60]``, 40 ps ahead of the next earliest in a shift report on the tree
stage's database. After the last global route the input ``tod[61]`` missed hold at its pin register
by 6.6 ps at FF.

Routed
------

Trial 3 was routed (``make -f flow/Makefile BLOCK=mbd_top THREADS=6 route``, 27 minutes, no
violation left) and timed by the
stage's own report on its extraction, the same method as the -80.6 ps of ``mbd_top_pin_trees``::

    tns max -207.22
    wns max -20.93
    u_merge.g_skid[2].data[60]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1335.62 1356.55  -20.93 (VIOLATED)
    u_merge.spare_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1340.03 1342.68   -2.65 (VIOLATED)
    tlm_tdata[89] (output)                876.23  878.15   -1.92 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - routed, func at SS
     - ``mbd_top_pin_trees``
     - trial 3
   * - setup WNS / TNS
     - -80.6 / -2,082 ps
     - -20.9 / -207 ps
   * - grant to ``entry_data``
     - -80.6 ps
     - +24.4 ps
   * - slice valid flags to ``grant``
     - not recorded
     - +55.4 ps
   * - ``tlm_tdata`` output
     - not recorded
     - -1.9 ps (head pointer)
   * - worst path from ``tlm_tready``
     - not recorded
     - +25.3 ps (head pointer)
   * - func hold at FF
     - -5.0 ps
     - -2.8 ps (``desc6_tdata[50]`` into ``u_part6``)

The entries now pass. The worst routed paths are the cost of holding ``spare_valid`` under the
pins: ``space`` reaches the pop of the skid buffer of ``u_part2`` 250 um south, through a 124-load buffer and
a ``NAND2x1`` of 217 ps at each data enable. At least 16 bits of ``g_skid[2].data`` miss, by up to
20.9 ps. ``spare_valid`` is loaded by ``tlm_tready`` at the pins and stops the skid buffers along
the spine: free, it followed the entries (trial 2, +1.0 ps from ``tlm_tready``), and under the pins it
is 250 um from the skid buffer of ``u_part2``. Neither place is closed yet.

Not checked
-----------

* Capture and shift were not timed at global route or after routing (only the stages' hold
  reports and the tree's phase spread above), and no mode was signed off.
* The flat shift skew through the partitions was not measured on trial 3.
* Trials 1 and 2 were not routed.

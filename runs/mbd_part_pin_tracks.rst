Sketch macro pins on the routing tracks
=======================================

The 1,734 violations left by run ``mbd_part_route`` all lie within 0.15 um of the four sketch
macros' pin edges. The router had said why from the start: ``floorplan/pin_access.log`` and
``route.log`` of that run each hold 840 lines of::

    [WARNING DRT-0418] Term u_sketch.gen_row[0].u_ram.u_macro/rdata_out[7] has no pins on routing grid

The kit's M4 tracks lie at y = 0.012 + 0.048k um, and a sketch pin's centre lies 0.060 um above the
macro's origin. With the origin on the core's edge at y = 1.08 um (22.5 M4 pitches), every pin
centre fell midway between two tracks, and the x position was off the M5 grid by half a pitch in the
same way. M4 takes wires in its routing direction only on its tracks, so pin access found no planar
access point and every sketch net took the same detour: an M4 stub on the pin, a via up to M5 just
outside the pin edge, a 24 nm M5 jog and a via back down to the M4 track. At the 0.144 um pin pitch,
210 such jogs on one M5 track per macro broke the M5 end-of-line keep-out and spacing, the V4 and V5
cut spacing and the rectangle-only rule of M4. The three open ``wmask_in[7]`` nets are the same
detour failing. The ring's origin (128.304, 2.16) is a multiple of 0.048 um, so its pins were on the
tracks and routed clean.

``flow/mbd_part/floorplan.tcl`` now moves each macro origin up and east until the centre of its
first signal pin lies on an M4 and an M5 track: the sketch macros stand at x = 14.88, 36.48, 58.08
and 79.68 um and y = 1.104 um, still midway between M5 strap pairs. The rows lose 7.5 um2.

A test case kept every instance of the routed partition's global-route database but only the 7,507
nets with a pin on a sketch macro or within 12 um in front of its pin edge, and ran detailed routing
on two threads. The full partition was then taken through global routing with the new floorplan and
routed for two iterations.

.. list-table::
   :header-rows: 1

   * - after iteration
     - test case, old origin
     - test case, on tracks
     - partition, old origin
     - partition, on tracks
   * - pin access
     - 840 x DRT-0418, no planar access point
     - none, 210 planar access points per macro
     - 840 x DRT-0418
     - none
   * - 0
     - 4,590
     - 1,971
     - 14,859
     - 12,256
   * - 1
     - 2,923
     - 309
     - 3,995
     - 1,488
   * - 3
     - not run
     - 7, none within 5 um of a pin edge
     - 2,166
     - not run

After the first iteration on tracks, the partition had no M5 violation (1,131 before) and no M4
rectangle-only violation (662 before). What remained was M2 and M3 among the cells, which the old
run also cleared in later iterations. The full route on tracks is run ``mbd_part_tracks``.

Router patches lost at the ECO stage
====================================

Sign-off's drc on run ``mbd_part_route`` judged 9,511 markers of V1.M2.EN.2 (enclosure of V1 by M2
on one side), 803 of M3.S.6 and 124 of M2.S.6 (corner-to-corner spacing) and 9 of V1.S.3, spread
over the whole strip, and the router's own check on the final database found 15,076 M2 and 1,217 M3
minimum-area markers. The routed database was right. The ECO stage opened it and ran
``extract_routed`` first, and extraction rewrites every wire of the open database without the
router's patches, the small shapes that it adds for minimum area and corner spacing. The stage then
saved that database, and the final DEF and GDS followed from it.

.. list-table::
   :header-rows: 1

   * - database
     - patches in its DEF
   * - route
     - about 66,500 (M2 43,974, M3 15,973, M4 4,743, M5 1,376, M6 53)
   * - route, after ``extract_parasitics`` in the same session
     - 0
   * - eco and final (old flow)
     - 0

The V1.M2.EN.2 markers are stacked VIA12 and VIA23 with no M2 wire: the via pad alone reaches
exactly 5 nm past V1, where the deck passes only more, and its 504 nm2 are below M2's minimum area,
so the router had patched every one. The M2.S.6, M3.S.6 and V1.S.3 markers sit where patches had
joined neighbouring line ends.

The ECO stage now reads parasitics extracted in a session of its own
(``flow/lib/eco_parasitics.tcl``). On a copy of the routed database, the new final DEF holds 66,555
patches, timing is unchanged (WNS -21.95 ps), and the kit's deck finds none of the four rules in 72
of the 144 windows outside the sketch pin edges. The routed top had the same loss: 19,361 patches
came back there, and in five windows the four rules fell from 5 to 252 markers a window to none.

Two further faults of the GDS were found on the way and fixed in ``flow/lib/gds.py``:

* Five M2 wires of the database were missing from the partition's GDS. Each DEF path ended in a
  3 nm step with no extension of its own, which KLayout's reader joins into one path that ends
  18 nm short. The lost ends are added back as boxes (none are needed once the patches are kept).
* The partition's pins were streamed on the pin datatype alone, so at the top a wire ending on a
  partition pin left a 24 nm gap to the partition's own wire (M4.S.2 and M6.S.2 at its east edge).
  Pin shapes are now copied to the drawing layers.

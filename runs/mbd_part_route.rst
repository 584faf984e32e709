First routed partition
======================

The partition with upright macros (run ``mbd_part_upright_place``, third arrangement) was routed on
M2 to M6 with 8 threads for global routing and 6 for detailed routing, which stopped after 24
iterations (``flow/lib/route.tcl``)::

    make -f flow/Makefile BLOCK=mbd_part route

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - router violations
   * - clock tree, placement parasitics
     - +0.4 / 0
     - -30.4
     -
   * - global route, after repair
     - -49.4 / -723
     - +10.0
     - 0 overflow
   * - detailed route, extracted
     - -22.0 / -380
     - -0.5
     - 1,734

Detailed routing took 110 minutes. Its count fell from 14,859 after the first iteration to 3,995
after the second, and then only slowly (2,035 at the twentieth, 1,734 at the last)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    eolKeepOut           0   3714      0    458      0    300      0    831      0      0   (iteration 0)

    934 violation type: Lef58EolKeepOut
    181 violation type: Rect Only
    179 violation type: Metal Spacing
    177 violation type: Short
    161 violation type: Lef58SpacingEndOfLine

Almost all the remaining violations sit on M5 and M4 within 5 um of the four sketch macros' pin edges
(x = 14.9, 36.5, 58.1 and 79.7 um): 1,260 on M5 and 351 on M4, against a few dozen elsewhere. Each
of those macros brings 210 pins on 33.6 um of edge, and the router takes most of them up to M5 in
the 1.08 um halo, where the end-of-line keep-outs of neighbouring stubs collide. The ring macro,
with 267 pins on 84 um, has none. A wider keep-out in front of the sketch pins, or an M5 blockage over
it so that the pins leave on M4, are the fixes to try next; both cost area in the channels.

Setup misses only on the threshold registers' clock gate enables (-22 ps), which the ECO's repair of
gate enables addresses. Hold is within 0.5 ps. The ECO stage was run without its repairs and reroute
(``FLOW_ECO_REPAIR=0``), because rerouting on a database with 1,734 violations would rerun the
router's slow tail; it removed the dead scan tie-offs.

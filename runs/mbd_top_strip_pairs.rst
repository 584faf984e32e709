Top supply pairs over the strips' middle
========================================

Sign-off's IR on the top read 2.75% on VDD and 2.72% on VSS against the top's 1.9% share (run
``mbd_top_telemetry_buffer``). Its solver gives each hardened partition one node per net at the
partition's centre and ties it to the node nearest the middle of each of its 16 M6 supply pin
stripes, so the partition's 76.7 mA runs along each 0.288 um stripe to x = 86.184 um::

    u_part3,VDD,M1,86.1840,406.5090,0.612648
    M6,85.8200,403.8090,M6,86.1840,403.8090,2.830e-03
    M6,86.1840,403.8090,M6,87.9800,403.8090,1.460e-03

Every strip took the same landing: 73 six-cut V6 arrays a stripe at a 2.16 um pitch, VDD at
x = 8.060 + 2.16 k and VSS at 9.140 + 2.16 k, the nearest 0.364 um and 0.716 um from the middle.

The strips' M7 straps now stand in VDD and VSS pairs 0.072 um apart, one pair straddling the
strip's middle (VDD at 85.876 um, VSS at 86.492 um), and the V6 arrays use a 0.078 um cut pitch,
28 cuts at each crossing. The changed grid was built by the floorplan stage and laid into a copy of
the routed database of run ``mbd_top_telemetry_buffer`` (39,186 shapes removed and 39,047 added,
all inside the strips and their halo), without routing again.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - sign-off IR, func (392.9 mW)
     - 2.75% VDD, 2.72% VSS
     - 2.33% VDD, 2.25% VSS
   * - sign-off IR, shift (130.07 mW)
     - 0.89% VDD, 0.88% VSS
     - 0.75% VDD, 0.73% VSS
   * - ``scripts/ir_spread.tcl``, func
     - 0.80% VDD, 0.90% VSS
     - 0.79% VDD, 0.89% VSS

Sign-off's routing and grid checks pass on the copy. Its drc was stopped after 67 of 296 windows,
which showed no rule class beyond those of the unchanged top. The kit's deck on windows of the
middle column, a strip boundary and the spine end showed no V6, M7, V7 or M8 spacing marker.

The command's figure still misses 1.9%. In trial solves, cutting a single layer's resistance to a
quarter gave 1.81% (M6), 1.69% (M8), 2.45% (M7) and 2.44% (M9): the partition's whole current
enters the mesh in one column and leaves it mostly on M8, whose 1.6 um straps are already within
0.18 um of the deck's spacing beside long edges. So ``mbd_top:ir`` stays a 'tool:' row, with
``scripts/ir_spread.tcl`` standing in, and the pairs are kept for the lower sign-off and shift
figures.

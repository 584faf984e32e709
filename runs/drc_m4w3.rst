Top drc markers of M4.W.3, run drc_m4w3
=======================================

The 3,079 markers of M4.W.3 in the top's drc lie on the partition's own metal. Each is an edge of a
V4 landing (the M4 of via ``via4_5_216_96_2_1_250_58``, 0.216 x 0.096 um) where an M5 strap of the
sketch macro grid drops onto a 0.096 um VDD or VSS bar of a ``fakeregfile_128x64``. Every landing
lies exactly on its bar. At the partition the sign-off command draws the macro's LEF pins, each
landing merges into its 8.264 um bar and the deck raises no marker. At the top the regfiles sit
inside the partition's cell, the command draws pins only for black boxes that the top places, and
each landing is a short shape 0.096 um high, which the rule marks. The macros have no layout in our
kit, so no GDS of ours holds the bars. The row stays a tool row, with this cause.

How it was run
--------------

We used the databases of the build of main at ac6839f (``build/mbd_part/final`` of 15:45 and
``build/mbd_top/final`` of 17:10, symlinked from the dev build), with signoff 1.6d at ``-j 4``:

* ``signoff run signoff/mbd_part.toml --only drc -v`` without a seed and with ``--seed`` 1 to 6, each
  into its own ``--out build/signoff/drc_seedN`` (394 to 484 s each).
* ``signoff run signoff/mbd_top.toml --only drc -v --out build/signoff/drc_top`` (2,415 s).
* KLayout (``klayout.db``) on ``mbd_top.gds``, ``mbd_part.gds`` and each window GDS of the partition
  runs, to find the shape under each marker and the landings in each window. The window reports
  (``drc/windowN.lyrdb``) give the deck's own markers before the command sorts them.
* OpenROAD on ``mbd_part.odb``, listing the special wires' vias with their nets and the macro under
  each.

The top's result::

    OPEN  drc          3 of 4 items passed, 2415 s
            fail rule/M4.W.3: 3079 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (23.69, 472.70) in mbd_top, (28.70, 472.70) in mbd_top, (28.49, 472.70)
            in mbd_top and 3076 more; stock blocks have none
            note: the deck ran on 296 of the die's 1480 windows; --seed draws others

The partition's, on every draw::

    PASS  drc          3 of 3 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
            note: the deck ran on 36 of the die's 144 windows; --seed draws others

The top's run prints no black box note, because the top places no macro of its own.

The shapes under the markers
----------------------------

The deck's rule marks both vertical edges of any M4 shape shorter than 0.481 um whose height is an
even multiple of 0.024 um. Each partition holds 1,408 such landings (4 straps on each of 44 bars per
net and macro), all of the one via type. We looked up every marker of the top's run in its GDS: all
3,079 lie on an edge of one of these landings, 1,519 on VDD and 1,560 on VSS, in all eight
partitions and under all four sketch macros. Three of them:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - cell path in ``mbd_top.gds``
     - layer and shape (um)
     - net, bar
   * - (23.688, 472.704), west edge
     - ``mbd_top / mbd_part`` (``u_part2``) ``/ VIA_via4_5_216_96_2_1_250_58`` at (17.316, 18.048)
     - M4 (40/0), 23.688 to 23.904 by 472.656 to 472.752, 0.216 x 0.096
     - VSS, bar of ``u_sketch.gen_row[0].u_ram.u_macro``
   * - (28.704, 472.704), east edge
     - ``mbd_top / mbd_part`` (``u_part2``) ``/ VIA_via4_5_216_96_2_1_250_58`` at (22.116, 18.048)
     - M4 (40/0), 28.488 to 28.704 by 472.656 to 472.752, 0.216 x 0.096
     - VSS, bar of ``u_sketch.gen_row[0].u_ram.u_macro``
   * - (88.776, 14.976), west edge
     - ``mbd_top / mbd_part`` (``u_part7``) ``/ VIA_via4_5_216_96_2_1_250_58`` at (82.404, 13.824)
     - M4 (40/0), 88.776 to 88.992 by 14.928 to 15.024, 0.216 x 0.096
     - VDD, bar of ``u_sketch.gen_row[3].u_ram.u_macro``

Positions inside the partition are in its own frame. The nets are those of the partition's special
wires in ``mbd_part.odb``. The cells ``fakeregfile_128x64`` and ``fakeram_256x128`` are empty in both
GDS files.

The partition's draws
---------------------

Each window file of the partition holds the LEF bars that the command draws (8.264 x 0.096 um on
M4). We counted the landings in each window and the deck's M4.W.3 markers in its report:

.. list-table::
   :header-rows: 1

   * - draw
     - landings in the windows, by sketch row 0 / 1 / 2 / 3
     - landings inside a drawn bar
     - M4.W.3 in the deck's reports
     - M4.W.3 counted
     - stock markers
   * - no seed
     - 122 / 124 / 0 / 116
     - 362 of 362
     - 0
     - 0
     - 22,175
   * - ``--seed 1``
     - 0 / 38 / 0 / 100
     - 138 of 138
     - 0
     - 0
     - 23,593
   * - ``--seed 2``
     - 50 / 75 / 0 / 0
     - 125 of 125
     - 0
     - 0
     - 24,899
   * - ``--seed 3``
     - 180 / 0 / 60 / 0
     - 240 of 240
     - 0
     - 0
     - 24,273
   * - ``--seed 4``
     - 193 / 81 / 0 / 0
     - 274 of 274
     - 0
     - 0
     - 21,986
   * - ``--seed 5``
     - 50 / 81 / 0 / 0
     - 131 of 131
     - 0
     - 0
     - 23,754
   * - ``--seed 6``
     - 58 / 189 / 0 / 0
     - 247 of 247
     - 0
     - 0
     - 22,415

The draw without a seed and seeds 1 to 3 together cover all four sketch macros. No single draw of
the seven did, since the straps of rows 2 and 3 each lie in one column of four windows. In every
window of the seven draws (1,517 landings in all, some windows drawn twice) the deck raised no
M4.W.3, so the partition has no marker of this rule to count or to drop.

Conclusion
----------

The partition counts no marker on its own metal, and the landings are sound on a real macro, whose
bars they sit on. The only difference is that the partition takes the bars of the abstract as
metal and the top does not, so the item is not the design's and the ``mbd_top:drc`` row keeps its
'tool:' reason, now naming the landings. Its count is unchanged from run ``closure_accept``
(3,079 on a sample of 296 windows).

Not run: the top's drc on other seeds. The dev build's own sign-off of the top had not reached drc
by 18:00 and was not read. We did not run the kit's deck outside the command.

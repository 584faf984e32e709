Release 1.1 run
===============

Both levels were built, signed off, written out as views and judged under the release bars from
one clean checkout of commit 382db71 into an empty build folder, on 14 flow threads and 8 sign-off
jobs, on the 15-core machine of the earlier runs. The checkout was not advanced between the three
commands::

    git clone main release && cd release && ln -s <empty folder> build
    make signoff SIGNOFF_RECORD=1     # 15,130 s, exit 2 (the top is OPEN)
    make views                        # 693 s
    make release                      # 2,549 s, exit 2 (neither level PASS)

Within ``make signoff`` the partition's flow took 80 minutes to its abstract, the top's 58 minutes
to GDS, the sign-off runs of both levels 74 minutes (41 on two jobs for the partition, 33 on eight
for the top), and the shift variants and own checks 40 minutes. The machine ran nothing else. The
sign-off runs wrote no change to ``runs/signoff.csv``: every recorded figure came out as it stood.

Commit 382db71 holds the layouts of run ``closure_accept`` (commit ac6839f) with the changes of
runs ``macro_power`` (the memory views without power groups in sign-off), ``drc_m4w3`` (the drc row
rewritten) and ``handoff_scan_windows`` (the top's shift SDC with the scan windows at the pins).
None of them touches the RTL, the constraints or the flow's stages, and the layouts did not move
(below).


Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - ``mbd_part``
     - ``mbd_top``
   * - ``make signoff`` at 382db71
     - SIGNOFF PASS: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not
       applicable
     - SIGNOFF OPEN: 28 checks pass; drc open (pending row, 3,079 M4.W.3 markers); frozen,
       antenna, rebuilt, faults and record not applicable
   * - ``signoff run --release`` at 382db71
     - SIGNOFF FAIL: 28 checks pass; mutants fail (25 of 30 against 26:
       mutant 16's proof undecided); frozen, antenna, rebuilt, levels and faults not applicable
     - SIGNOFF FAIL: 29 checks pass; drc fails (its pending row); frozen,
       antenna, rebuilt and faults not applicable

With ``SIGNOFF_RECORD=1`` each run writes its figures and does not judge the record check. The
partition's mutants reached 26 of 30 (mutant 16 proved equivalent within its CPU limit, with the
partition's run alone on the machine) and 20 of 20 in control logic; the top's 28 of 30 and 16 of
20. The top's drc found the same 3,079 M4.W.3 markers as runs ``closure_accept`` and ``drc_m4w3``,
all of them the pending row's, and nothing else.

``make release`` of 382db71 ran both levels' ``--release`` side by side (the partition on two
jobs, the top on eight). Under the release bars the record check is judged: both levels' figures
matched ``runs/signoff.csv``. The top failed only on its pending drc row, which the release bars
count as a failure. The partition failed on mutants: mutant 16's equivalence proof, which had
finished in the partition's ``make signoff`` run with the machine to itself, ended undecided beside
the top's run, and the mutant counted as a survivor (25 of 30 against a bar of 26; control logic
20 of 20). The sign-off command's 20 s CPU limit on the proof is fixed, and no test can catch an
equivalent mutant (Serin-MBD verification notes).

The commit after this run (the notes of release 1.1) changes ``make release`` to run the two
levels one after the other, partition first, and brings the README, the notes, the pending list's
drc row (its run names) and this record to this run. ``make release`` was started again on that
commit, in the same checkout and build folder, and stopped during the partition's run for want of
time, so no ``--release`` verdict stands for that commit, and the sequential ``make release`` has
not yet been run to its end. That run is still to be made.


Own checks
----------

``scripts/signoff.sh`` ended with 33 passed and 1 failed. The failure is the top's sign-off, whose
verdict is OPEN rather than PASS.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off of each level
     - partition PASS; top OPEN on drc; both shift variants pass power and ir
   * - flat timing, func
     - SS setup +4.5 ps, hold +23.5 ps; FF setup +176.5 ps, hold +9.0 ps
   * - flat timing, shift
     - SS hold +23.5 ps; FF hold +3.1 ps; setup over 1,550 ps at both
   * - flat timing, capture
     - SS setup +13.6 ps, hold +20.2 ps; FF hold +7.7 ps
   * - shift skew within a phase
     - SS 90.6, 92.3, 75.4 and 74.4 ps on phases 0 to 3; FF 78.0, 81.3, 55.7 and 49.0 ps; limit
       100 ps
   * - partition views of the flow against the routed partition, func
     - 990 port slacks, largest difference 0.5 ps at SS and at FF (tolerance 10 ps)
   * - partition utilization at RTL freeze
     - 53.0% (53.7% placed and 59.0% routed, reported and not judged)
   * - SLVT share, hold buffers
     - partition 8.1% and 2.92% (2,480 buffers); top 3.5% and 7.51% (3,212 buffers)
   * - clock groups
     - medians 0.3 and 2.1 ps apart in func, 11.1 and 3.5 ps in capture (within 15 ps)
   * - scan maps, chains, scan shift, four-state reset
     - pass at both levels
   * - saturation
     - pass


Views
-----

``make views`` wrote every view of both levels in 693 s on 14 threads, 49 steps and no failure:
22 files for ``mbd_part`` and 23 for ``mbd_top`` in ``build/views`` (GDS, LEF, Liberty for func,
shift and capture at SS and FF, netlist, SPEF at SS and FF, SDC for each mode, chain and phase maps,
the top's scan windows, and IR maps and data in func and shift). Each Liberty view was written in a
session with only its own corner and mode loaded.

* Every SDC read without a warning or an error in a fresh sta session at SS and at FF.
* The top's shift SDC, timed with the top's SPEF and the partition's shift views, met setup and
  hold: hold +23.5 ps at SS and +6.6 ps at FF, setup +1,564.1 and +1,607.1 ps.
* The Liberty check of the partition's views against its routed netlist and SPEF passed in every
  mode and corner: 990 port slacks in func and capture and 264 in shift, the largest difference
  0.5 ps against a tolerance of 10 ps.

Against the views that ``make views`` wrote from run ``macro_power``'s databases (the run named in
that record, 6 threads), compared by ``scripts/layout_digest.py`` on both folders: 36 of the 45
files are the same byte for byte, the two GDS files and four SPEF files differ only in their write
dates, and the three partition SDCs hold the same lines, with the derates of the two memory types
written in the other order. The top's SDCs, its scan window table and every Liberty view are the
same byte for byte.


Byte for byte
-------------

The databases of run ``closure_accept`` were not kept, and no digest of them was recorded, so they
cannot be compared byte for byte. Run ``macro_power`` rebuilt that run's commit on 14 flow threads,
matched every recorded figure of ``closure_accept`` within 2% (19 of 19 and 21 of 21), and
recorded the digests of its databases; its build folder was still on the machine. This run's
results were compared with it by ``scripts/layout_digest.py``, which gives each file's MD5 whole
and with the write dates masked: the date fields of each GDS BGNLIB and BGNSTR record, and the
SPEF's ``*DATE`` line. On a copy of the partition's GDS with one byte changed in a shape the masked
digest differed, and on a truncated copy the script stopped with an error.

.. list-table::
   :header-rows: 1

   * - file
     - ``macro_power``
     - ``release_1_1``
     - result
   * - ``mbd_part/route/mbd_part.odb``
     - ``53d7f6632ce3220cb96bf688334c72e1``
     - the same
     - the same
   * - ``mbd_part/final/mbd_part.odb``
     - ``45f694e8badbdbc04e5fe233ff60bf94``
     - the same
     - the same
   * - ``mbd_part/final/mbd_part.def``
     - ``4a257d917d9f924f86b5c1e5d2587dca``
     - the same
     - the same
   * - ``mbd_part/final/mbd_part.gds``
     - ``f5ddb041fd3a937df1c0e9fb8e378f98``
     - ``34b5fca36e21dccc1ece3210d2b7d0e5``
     - same apart from write dates (masked ``a35e9fa4a60ab77d10abd7d9f306b8b5``)
   * - ``mbd_part/final/mbd_part.spef``
     - ``9c3efa37df3def06b13bb15da918ffff``
     - ``1ef42c6dd86d562b7684d2394629182d``
     - same apart from write dates (masked ``7831cda22af4aa50351b1abb7acdd879``)
   * - ``mbd_part/final/mbd_part.v``
     - ``15e44383eb65f981a1aaabd0df5a4825``
     - the same
     - the same
   * - ``mbd_part/final/mbd_part.lef``
     - ``99caa5c7afdc4844c1e7b908903338fd``
     - the same
     - the same
   * - ``mbd_part/abstract/mbd_part.lef``
     - ``5ce1c100c3763871e3a84dcc89abefed``
     - the same
     - the same
   * - ``mbd_part/abstract/mbd_part_slow.lib``
     - ``edd5c84e91a0e379ef10aab8878a1ba7``
     - the same
     - the same
   * - ``mbd_part/abstract/mbd_part_typical.lib``
     - ``5a31cd88fdebdb9e029dbd7a61e68329``
     - the same
     - the same
   * - ``mbd_part/abstract/mbd_part_fast.lib``
     - ``52fb2a5a02e1920888b1ae0c61af602e``
     - the same
     - the same
   * - ``mbd_top/route/mbd_top.odb``
     - ``4e51a18ad2e757272c3785a4cd28e982``
     - the same
     - the same
   * - ``mbd_top/final/mbd_top.odb``
     - ``a297e03e557d68d069031b199c70f85f``
     - the same
     - the same
   * - ``mbd_top/final/mbd_top.def``
     - ``1bf1ffd270a06163c76a51ffe8399a87``
     - the same
     - the same
   * - ``mbd_top/final/mbd_top.gds``
     - ``2e23ded678a094b8effd19e267451b0a``
     - ``adbaf0c670a442beaf2753f720ec77d2``
     - same apart from write dates (masked ``ee4e402319c19e491eef4f5ed874bcab``)
   * - ``mbd_top/final/mbd_top.spef``
     - ``59bb214a37edb402efa8090b90fb129d``
     - ``5e35f824d07cb9229ac5fe5ebeafe10a``
     - same apart from write dates (masked ``7c623ff04f78e1a31b1467b0b2791e4e``)
   * - ``mbd_top/final/mbd_top.v``
     - ``38dfd879be52b6de6001f29451c6d166``
     - the same
     - the same
   * - ``mbd_top/final/mbd_top.lef``
     - ``6476e533b02b4fb80d016b36df3837ff``
     - the same
     - the same

The routed and final databases, the DEFs, the netlists, the LEFs and the partition's abstract
views are the same byte for byte. The GDS and SPEF files differ only in their write dates. The
layouts of this release are therefore those of run ``macro_power``, whose figures matched run
``closure_accept``'s.


Figures against run ``closure_accept``
--------------------------------------

Every figure that ``runs/signoff.csv`` held for run ``closure_accept`` (commit ac6839f) came out
the same in this run, except power, which run ``macro_power`` moved by design:

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure_accept``
     - ``release_1_1``
   * - partition setup / hold slack
     - +4.776 / +3.085 ps
     - +4.776 / +3.085 ps
   * - top setup / hold slack
     - +19.979 / +6.632 ps
     - +19.979 / +6.632 ps
   * - partition cells after synthesis, timed endpoints
     - 35,791 and 39,711
     - 35,791 and 39,711
   * - top cells after synthesis, timed endpoints
     - 10,926 and 10,941
     - 10,926 and 10,941
   * - partition cell area, die area, wire length
     - 6,110.59 um2, 14,117.2 um2, 267,657 um
     - 6,110.59 um2, 14,117.2 um2, 267,657 um
   * - top cell area, die area, wire length
     - 2,799.02 um2, 142,074 um2, 449,034 um
     - 2,799.02 um2, 142,074 um2, 449,034 um
   * - exceptions and excepted endpoints, partition / top
     - 15 and 6 / 21 and 510
     - 15 and 6 / 21 and 510
   * - partition / top power, func
     - 48.67 / 396.26 mW (the kit's memory power counted as well)
     - 22.29 / 185.28 mW
   * - top static IR by sign-off, VDD / VSS
     - 2.343% / 2.267% (a pending row then)
     - 1.074% / 1.040% (pass, limit 1.9%)
   * - partition static IR, VDD / VSS
     - 0.205% / 0.218%
     - 0.205% / 0.218%
   * - top drc, M4.W.3 markers
     - 3,079 (pending row)
     - 3,079 (pending row)

The flat timing, shift skew, utilization, SLVT, hold buffer and clock group figures above are those
that run ``closure_accept`` recorded in the README of ac6839f, to the 0.1 ps and 0.01% given there.

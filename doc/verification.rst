============================
Serin-MBD verification notes
============================

Each level has a self-checking testbench written from the Serin-MBD specification, which compares
the design's outputs with the reference model in ``model``. The sign-off command runs the
benches on the RTL and on the netlists, with coverage and mutants, and the project's own scripts add
the scan shift through every chain, the four-state reset and flat timing through the hierarchy
(Serin-MBD flow and own checks). Results are those of the run of record, run ``release_1_1``,
unless another run is named.


Tests of mended faults
======================

Three faults that the benches missed were mended in commit 3a6225f. Each has a test that failed on
the RTL of the commit before and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - fault
     - test
     - on the RTL before the mend
   * - The merge arbiter indexed its heads with a signed 3-bit sum, so a four-state simulator never
       granted partitions 4 to 7 after the wrap. Verilator wraps the index, which hid it.
     - ``tb/mbd_merge_tb.sv`` on Icarus Verilog (``scripts/merge_four_state.sh``, a CI step):
       records from every partition, each of 4 to 7 alone, every pair of last grant and next
       partition, all eight behind a stalled ``tlm_``, random traffic and a reset in mid-record.
       ``tests/cases/merge_fault.sh`` puts each fault back in a copy and must see it caught.
     - partition 4's record never reaches ``tlm_``, ``MERGE FOUR STATE FAIL``
   * - ``tlm_tvalid``, ``tlm_tlast`` and ``apb_pready`` came from registers with a synchronous
       reset, so they stayed high at the first edge after the reset asserted.
     - the top bench, in every run: all three low from the first edge that samples the reset to the
       edge after the synchronized reset releases, with a beat waiting as ``rst_n`` falls 674 ps
       before an edge and a SCRATCH read cut by ``presetn``
     - ``tlm_tvalid`` high and ``apb_pready`` high at an edge in reset, ``BENCH FAIL``
   * - A change of ``tod[63:7]`` within 15 edges of a rollover cut its ring write, fill count and
       decision short and left the sums wrong.
     - the partition bench's ``todstep`` run: a step to a rollover followed three edges later by a
       second change, which must end the open burst by a restart, and a sweep of the gap between two
       changes from 1 to 20 edges under random traffic with thresholds at the sums
     - wrong record flags and ``RESTARTS``, and in the sweep wrong records, ``BENCH FAIL``

The whole-design four-state bench writes no threshold, so it makes no record and does not exercise
the merge arbiter. The merge bench stands in for it there.


Mutants
=======

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught (bar 85%)
     - control mutants caught (bar 70%)
     - run
   * - ``mbd_part``
     - 26 of 30 (2 proved equivalent, mutant 16 among them, 1 set aside)
     - 20 of 20
     - ``release_1_1``
   * - ``mbd_top``
     - 28 of 30
     - 16 of 20
     - ``release_1_1``

The partition reaches its bar only when the equivalence proof of mutant 16, a countdown in
``mbd_record``, finishes within its CPU limit of 20 s, which ``patience`` does not change. The
netlist of the proof differs from run to run. The proof finished in runs ``closure_trunk_spacing``
and ``closure_accept`` and in the follow-up of run ``closure_capture``, and did not finish in the
make runs of ``closure_capture`` and ``closure_clean``. On one draw's netlist, timed with the
proof's own command, it took 20.5 s of CPU with 8 of the 15 cores busy and 25 to 29 s with all of
them busy. ``make signoff`` therefore runs the partition's sign-off on two jobs, and CI runs its
function checks alone on two jobs. In run ``macro_power`` the proof ended undecided in three
partition runs (the whole runs with and without the kit's power views, while other runs shared the
machine, and one CI run) and finished in a mutants-only run. On that draw's netlist the proof's own
command took 16.4 s of CPU with about eight cores busy. The sign-off command keeps its 20 s limit
whatever ``patience`` says, and no test can catch the mutant, so the partition's mutant score
stays a matter of chance. In run ``release_1_1`` the proof finished in the partition's run of
``make signoff``, which had the machine to itself, and ended undecided in the partition's
``signoff run --release``, which ran beside the top's (25 of 30, one short of the bar). ``make
release`` therefore runs the two levels one after the other. On the RTL of commit 3a6225f the
proof ended undecided in every run of run ``rtl_mends``, the local CI run on an idle machine among
them, and again in the partition's sign-off of run ``eco_keep_swaps``, so the item stands as a tool
row in ``signoff/pending``.

An own proof stands in for the command's: ``scripts/countdown_proof.sh``, a CI step. Yosys reads
``mbd_record`` and a copy with the mutant's edit, matches every named signal of the two except
``push_delay`` (``equiv_make``), adds the relation between the counts (the mutant's count is the
design's with bit 3 set where bit 0 is set, and the design's is at most 6, so that 6, 13, 4, 11,
2, 9, 0 stands against 6 to 0) and proves by induction (``equiv_induct``) that an edge which starts
with all of them alike, under any inputs, ends with all of them alike; the outputs are among them.
The relation holds in reset, where both counts are 0. The proof tools take one clock, so both copies
write the header slots' latch-based clock gate as the enable that the latch passes at the rising
edge. The proof took 12 s of CPU on the RTL of commit 3a6225f. Its fault case,
``tests/cases/countdown_proof_fault.sh``, also a CI step, inverts bit 2 instead of bit 3 (the count
then runs 6, 1, 0), and the proof leaves two cells unproven and fails.

Four mutants of the partition survive, and none of them changes an output, so no test can catch
them. The mutants' own runs and hand-made variants of the hash show this.

* Mutant 3 inverts one index bit of row 0 for every port alike. That only moves the row's counters
  to other words of its macro, all of which the clear after reset zeroes.
* Mutants 12 and 25 make bit 2 of the registered start and end decisions toggle in every cycle
  without a decision. A decision is always applied six edges after it is registered, and the five
  toggles in between restore it.
* Mutant 30 moves the saturation value of a burst's 32-bit packet total, which only a burst of
  4,294,967,288 packets reaches. ``scripts/saturation.sh`` tests that saturation, and the byte
  total's, on the RTL with the totals preloaded through the hierarchy, and fails on mutant 30's
  change. Sign-off builds its mutants as a flat netlist without those names, so it cannot use that
  bench, and the mutant still survives there.


Clock stop around mode changes
==============================

The clock muxes are not glitch-free, so the tester may change ``scan_en`` and ``test_mode`` only
with the clocks stopped low (Serin-MBD interface, Test modes). Around a ``scan_en`` or
``test_mode`` change every scan clock must have been low for 2.5 ns and must stay low for 2.5 ns
more, and so must ``clk`` and ``pclk`` around a ``test_mode`` change. ``clk`` and ``pclk`` must not
rise while ``test_mode`` is high (Serin-MBD design review, C6).

Both benches check these rules at the design's pins in every run, on the RTL and on the netlists.

* The benches' own shift and capture sequences keep the spacing, so every bench and gate-level run
  passes the check, those of run ``release_1_1`` among them.
* ``tests/cases/scan_control_fault.sh`` (``make own-faults``) makes 20 fault runs, 8 at the
  partition and 12 at the top. Each breaks one part of the rule once, and each is caught by the part
  of the check that it breaks.

The check judges the benches' own sequences at the design's pins. A tester's patterns, and the
chip's wiring to the pins, are not seen by it.


Margins
=======

The smallest margins that run ``release_1_1`` left are listed below. Each is met, and each is
judged again by every ``make signoff``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - hold of ``mbd_part`` at FF, sign-off
     - +3.1 ps
     - 0
   * - flat hold in shift at FF
     - +3.1 ps
     - 0
   * - flat setup in func at SS, inside a partition
     - +4.5 ps
     - 0
   * - setup of ``mbd_part`` at SS, sign-off
     - +4.8 ps
     - 0
   * - hold of ``mbd_top`` in shift at FF, sign-off
     - +6.6 ps
     - 0
   * - flat hold in capture at FF
     - +7.7 ps
     - 0
   * - shift skew of phase 1 at SS, flat
     - 92.3 ps
     - 100 ps
   * - hold buffers of ``mbd_top``
     - 7.51% of cell area (6.86% on run ``closure_trunk_spacing``)
     - 8%

The specification keeps 6 ps of hold in a partition for flat timing, where hold inside a block can
read 4 to 6 ps worse than in the block alone. The partition's +3.1 ps is under that margin, but flat
timing's worst hold, +3.1 ps in shift at FF, is no worse.

On the layout of the mended RTL (run ``eco_keep_swaps``, with the top's ECO of run
``eco_slow_hold``) the thinnest margins are flat capture hold at SS, +4.3 ps at
``u_cfg_cdc.request_address[0]`` from an input port, the top's capture hold at FF in sign-off,
+5.0 ps, and flat setup in func at SS, +10.0 ps.


Limits of the checks
====================

* The top's phase 0 registers are balanced a fixed ``phase_register_delay`` (40 ps at SS) after the
  phase trees. The figure was taken from the flat spread of one partition build, because the
  partition's views carry clock tree paths on ``clk`` alone and none on each scan clock. A partition
  built again can move its group A registers without the balance seeing it. The flat shift spread of
  every ``make signoff`` run is the check (Serin-MBD design review, D5).
* The top's flow and sign-off read the partition's functional views in every mode, so the top's own
  timing has no path across a partition's edge in shift and capture. Flat timing judges those paths.

=======================
Serin-MBD design review
=======================

Each row is a fault shown by working a concrete case through the plan, with the change made to the
plan and the test or run that covers it. Rows R1 to R11 come from the review of the first plan, and
rows N1 to N5 from a second reading of the fixed plan. Rows N6 to N9 come from a review of the
revised floorplan, in which every partition macro stands upright, and row N10 from the routed top
with the spine registers. Rows C1 to C7 come from a review of the changed clock structure and scan
chains (group muxes on the strip's middle with latency matching, group B capturing on
``scan_clk_a``, thirteen chains a partition and five at the top), given only the requirements and
the specification. Rows D1 to D8 come from a review, given only the requirements and the
specification, of the top's phase 0 register offset (the top's registers balanced 40 ps at SS after
the phase trees, in front of the core and APB muxes' scan inputs). Row P1 comes from a reading of
the sign-off power figures against the specification's macro powers. The fixes are part of the
Serin-MBD specification. Bench runs are named as ``mbd_part +test=NAME`` or ``mbd_top +test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flow A, then B, then A again. The second A reads the counter on the edge that writes the first
       A's sum, and the only bypass held B's word, so A counts 64 bytes where 128 is right.
     - high
     - A second bypass source, the last written word held one cycle with its address, newest first
     - ``mbd_part +test=interleave`` (passes)
   * - R2
     - All four ports of a partition end at one rollover. One snapshot and one queue slot dropped two
       records with ready high.
     - high
     - No snapshot. An ended port's table is frozen and holds the record's entries until it leaves.
     - ``mbd_part +test=rollover`` (passes)
   * - R3
     - A steady 20 Gb/s flow on port 1 had 32.6 KB in the sketch from port 0's long burst, against
       3.2 KB for the incast flow that caused port 1's burst, and ranked first.
     - high
     - Tables updated only in their port's burst, starting empty. A count is the growth of the
       estimate since the flow entered.
     - ``mbd_part +test=incast`` (passes)
   * - R4
     - Misses X then Y back to back on a full table. Y picked before X's write and overwrote X. An
       8-way minimum in one cycle is about 950 ps against 941.
     - high
     - Pairwise order matrix per port, updated in parallel, with a forward path to the next pick
     - ``mbd_part +test=evict`` (passes); table paths met at placement at SS within 6 ps (run
       ``mbd_part_entries4_place``); routed, the partition's sign-off meets setup at SS on every
       path, the table loop among them, by +4.8 ps at worst, and flat func setup at SS reads
       +4.5 ps (run ``closure_accept``)
   * - R5
     - Four rotated sketch macros are 134.4 um long against a 102 um western half, and R90 turned
       their pins into the die edge.
     - high
     - One sketch row along the south edge in R270, pins north, and the ring in R90 on the north
       edge. That fix did not hold: both macros have their pins as small M4 squares on one edge under
       M1 to M4 obstructions, so turned by 90 degrees no pin can be reached. Revised: every macro
       stands upright, pins west, with each pin edge midway between two M5 strap pairs, in a strip of
       159.408 x 88.56 um at 53%. The strip is 1.8:1, not 4:1 (listed as open).
     - ``make -f flow/Makefile BLOCK=mbd_part pin-access`` (no DRT-0073) and detailed routing of the
       partition (run ``mbd_part_route``); the floorplan check ``make -f flow/Makefile check`` passes
   * - R6
     - After power-up, scan or a core reset in mid-burst, the first burst's estimates came from
       arbitrary memory words.
     - high
     - Sketch clear after every core reset. No burst starts while a clear runs.
     - ``mbd_part +test=reset`` (passes)
   * - R7
     - The 256-bucket window leaves from the slot being written. Writing first made the 32 us sum
       constant from rollover 257 on.
     - high
     - Four reads of the leaving buckets before the write
     - ``mbd_part +test=long`` (passes, about 1,380 rollovers)
   * - R8
     - ``tod`` steps forward five buckets in a burst. Only one bucket leaves the 8-bucket sum, a later
       idle period wraps the sum, and the port never leaves its burst.
     - high
     - Rollover only on a step of exactly one bucket. Any other change restarts the window engine
       and ends bursts with RESTART.
     - ``mbd_part +test=todstep`` (passes)
   * - R9
     - APB write to a threshold with ``rst_n`` low and ``presetn`` high. No acknowledge comes and the
       bus hangs, and a request across the reset could be performed twice.
     - high
     - Core reset synchronized into the APB domain, ``apb_pslverr`` during it, ``rst_n`` at least
       40 ns
     - ``mbd_top +test=resets`` (passes)
   * - R10
     - At 16 entries about 7,000 registers on eight chains is 876 a chain. Groups split at the
       strip's middle were unbalanced.
     - medium
     - Twelve chains per partition, six per group, group boundary set by register count
     - floorplan check of the placed partition: 12 chains of 617 to 620 registers, groups of 3,716 and
       3,706 (run ``mbd_part_reset_bound_place``). With thirteen chains (rows C1 to C7), the chain
       check of the routed design: 109 chains of 570 to 585 registers, 2.6% apart (run
       ``closure_accept``)
   * - R11
     - The macros draw 88 mW over 0.1 mm2, and alternating bumps halve each rail's density. One source
       point a bump leaves the top's 1.9% little room.
     - medium
     - Wide M8 and M9 straps and several source points under each pad. The split stays 0.5% and
       1.9%.
     - IR run on the first top floorplan, both modes: the top's share is missed, func 3.8% and 4.5%, shift
       1.9% and 2.3% (run record on the top's IR). On the routed top with each macro at the
       specification's power, sign-off reads 1.074% and 1.040% in func and 0.493% and 0.477% in shift
       (run ``macro_power``)
   * - N1
     - A flow evicted from a full table loses its count. Returning, it starts again from its packet
       length and can be evicted again, so the largest contributor can be missing.
     - medium
     - A new flow inherits the victim's count. Every flow with more bytes than the final minimum
       count is in the table.
     - ``mbd_part +test=evict`` (passes)
   * - N2
     - Capture ran the partitions from four separate tester clock inputs as one waveform, which is
       only correct if they arrive without skew.
     - high
     - Phase muxes in ``mbd_test`` selected by ``scan_en``. Capture runs from ``scan_clk_p0`` alone.
     - ``mbd_top +test=capture`` (passes) for the function. Capture-mode timing: the slack check of
       the top's sign-off times capture at SS and FF and passes, and flat timing, which alone sees the paths across a
       partition's edge, reads capture setup +13.6 ps at SS and hold +7.7 ps at FF (run
       ``closure_accept``)
   * - N3
     - Port 0 ends a second burst while its first record still waits behind ``rec_tready`` low. The
       second header had no storage.
     - high
     - Header queue of 8, two per port. A third end is held with flag HELD.
     - ``mbd_part +test=held`` (passes)
   * - N4
     - The same flow key on ports 0 and 1 hits the same counters, so port 0's bytes are credited to
       the flow in port 1's burst.
     - high
     - Port salt XORed into every row index
     - ``mbd_part +test=ports`` (passes)
   * - N5
     - One port stays in a burst until a sketch counter passes 2^32 bytes, at least 86 ms at the
       partition's 400 Gb/s. The counter saturates, estimates stop growing and counts freeze.
     - medium
     - Sketch cleared at the rollover after a counter passes 2^31. Open bursts end with SATURATED.
     - ``mbd_part +test=long`` (passes, half range reached in each row)
   * - N6
     - The upright strip stretches the spine from 499 to 724 um. The skid buffer beside ``u_part7``
       sits about 220 um further from the packing registers at the north end, which adds about 80 to
       130 ps to the merge's worst path (+1.27 ps at placement on the old outline).
     - high
     - Registers along the spine, so that no register-to-register path crosses more than half of it
       (362 um). ``tod`` keeps exactly 3 cycles at every strip, through the pin stage, one copy per
       half (the southern one at the middle of the spine) and one copy per pair of strips, and the
       copies carry
       ``keep`` so that synthesis does not merge them. The records of ``u_part4`` to ``u_part7``,
       whose skid buffers lie 427 to 724 um south of the arbiter, pass a two-entry spine buffer at
       the middle, which adds one cycle. The northern skid buffers lie within 361 um and feed the
       arbiter as before. 788 registers are added (256 ``tod``, 532 merge). The floorplan must
       hold the new registers and the skid buffers in regions at those places. Left to itself, the
       placer put the spine buffers beside the skid buffers, and once those were held it drew the
       southern skid buffers away from their strips.
     - ``mbd_top`` ``+test=merge`` and ``+test=workload``, and the other four top tests, at seeds 1
       to 5 (pass). Coverage of the top 98.8% of lines and 97.3% of branches, mutants 28 of 30 and
       16 of 20 (``signoff run`` on the top, bench, coverage and mutants). The synthesized top holds
       all 448 ``tod`` registers. The top's floorplan holds the skid buffers, the ``tod`` copies
       and the spine buffers in regions of the spine (run ``mbd_top_spine_regions``). Routed on the
       partition's final views (run ``mbd_top_tracks``), no ``tod`` or record path misses setup;
       what misses is row N10 and ``tlm_tready``
   * - N7
     - The bump array was the old die's, 6 columns by 10 rows from (9.298, 30.96) um: two columns fall
       off a 192.888 um die and the top 256 um have no bump.
     - medium
     - Bumps redone for the new outline from its own dimensions (``flow/mbd_top/setup.tcl``), with the
       source points regenerated in ``signoff/mbd_top.bumps.toml``.
     - IR of the top on the new outline, both modes (run ``mbd_top_route``), and sign-off's IR of the
       routed top (run ``macro_power``)
   * - N8
     - Figures quoted from the rotated floorplan (chain lengths, group split at x = 129 um, hold
       buffers, hold and capture results) cannot hold on the new outline, where everything east of
       x = 129 um is the ring and the east column.
     - low
     - The chains, groups and trees are rebuilt on the upright floorplan and the figures restated from
       its runs.
     - floorplan check and chain maps on the routed partition
   * - N9
     - The top's M6 straps over the west band repeat every 5.4 um while the strips repeat every
       90.72 um (4.32 um mod 5.4), so an M6 descriptor pin that clears one strip's straps can sit
       under a top strap in another, and the straight 6.5 um descriptor wire must detour.
     - low
     - Descriptor pins on M4, or no M6 straps over the west band.
     - top detailed routing (run ``mbd_top_route``)
   * - N10
     - The synchronized core reset leaves the synchronizer at the middle of the east edge and reaches
       the ``rst_n`` pins of ``u_part0`` and ``u_part7``, about 360 um away, in one cycle. The
       partition budgets ``rst_n`` like its other east inputs, as if a spine register stood within
       110 um, and its clock gate enables, which are clocked early, read ``rst_n``. On the
       partition's final views the path misses by 137 ps at SS at ``u_part7``.
     - high
     - A copy of the synchronized core reset for each pair of strips, held in the spine region
       between the pair's ``rst_n`` pins, asserted with the pin and released one edge after the
       synchronizer. ``descK_tready`` now rises at edge *a* + 3 (Serin-MBD interface, Top ports).
     - ``mbd_top`` bench, edge 0 checked at *a* + 4 in every reset (passes); top sign-off on run
       ``mbd_top_reset_pairs``
   * - C1
     - Group B's test clock passes the scan clock select, one AO22 more than its functional clock.
       With matching only between each group mux and its driver, which moves both modes alike, a
       34 ps difference between func and capture at SS cannot fit a 15 ps budget in both modes.
     - high
     - The capture session matches the groups again on the earlier group's scan clock input, which
       only the test modes use, so each mode is matched at its own point.
     - ``scripts/check_clock_groups.tcl`` in func and capture at SS and FF on the routed partition;
       capture session of run ``mbd_part_clock_groups`` (16.9 ps before, -8.9 ps after at SS)
   * - C2
     - The budget leaves 5 ps for the change from global-route to extracted parasitics, while the
       muxes at the pins moved 25 ps between the two (40 ps at global route, 65 ps routed).
     - medium
     - The groups are matched again on global-route parasitics, and the routed gap is measured by the
       project's check. With the muxes on the strip's middle the gap moved from 2.6 ps at global
       route to 1.8 ps routed at SS (run ``mbd_part_group_muxes``), so no matching runs on the routed
       database.
     - ``scripts/check_clock_groups.tcl`` on the routed partition (runs ``mbd_part_group_muxes`` and
       ``mbd_part_clock_groups``; run ``closure_accept``: medians 0.3 and 2.1 ps apart in func and
       11.1 and 3.5 ps in capture, at SS and FF)
   * - C3
     - The top's own registers pass one clock mux in every mode, while a partition's registers pass
       the top's phase mux only in test modes, and group B the scan clock select as well. A top tree
       balanced in func leaves the partitions' port registers later in capture.
     - medium
     - The top's trees are balanced against the partitions' pin latencies from their timing views of
       each mode.
     - flat timing at SS and FF in func, shift and capture (``scripts/flat_timing.tcl``)
   * - C4
     - With a copy of clk's trunk per group mux, scan_clk_a reached the two groups through separate
       copies from the strip's pin, so in capture the groups shared no tree inside the partition and
       5% OCV acted on about 960 ps each way.
     - medium
     - One trunk copy per scan clock port feeds all of the port's loads, and group B's scan clock
       select stands beside the group muxes, so in capture both groups share scan_clk_a's trunk to
       the strip's middle.
     - clock tree stage of run ``mbd_part_clock_groups``; flat capture hold
   * - C5
     - The group boundary at x = 73.1 um puts sketch row 3's read, bypass and add registers in group B
       while its macro is clocked by group A, so the read-to-add path crosses the groups.
     - medium
     - None. On global-route parasitics the row's read path keeps +0.4 ps against +5.4 ps for rows 0
       and 1 (run ``mbd_part_group_muxes``), and sign-off's setup check covers it.
     - sign-off slack on the routed partition (run ``closure_accept``: setup +4.8 ps at SS at worst)
   * - C6
     - A ``test_mode`` change while ``clk`` or ``pclk`` is high sends a runt pulse to every register.
     - low
     - The rule in the Serin-MBD interface, Test modes, holds ``clk`` and ``pclk`` low as well.
       Both benches hold them low at the design's pins while ``test_mode`` is high and check, in every
       run, that ``test_mode`` changes only while ``clk`` (and ``pclk`` at the top) is low and away
       from their edges, and that neither rises while ``test_mode`` is high. They also check the
       2.5 ns spacing on each side of every ``scan_en`` and ``test_mode`` change, against the scan
       clocks and, for ``test_mode``, against ``clk`` and ``pclk``. The benches' own sequences keep
       it: ``clk`` rises 3.48 ns (partition) and 2.97 ns (top) after ``test_mode`` falls at the end
       of the shift runs, and ``scan_clk_a`` first rises 2.5 ns after ``test_mode`` in
       ``mbd_part +test=ports``.
     - ``mbd_part`` and ``mbd_top`` benches, scan control check, in every run (pass). Fault runs
       ``test_mode_clk``, ``clk_test_mode``, ``test_mode_after_clk`` and ``test_mode_before_clk``
       at both levels, ``test_mode_pclk``, ``pclk_test_mode``, ``test_mode_after_pclk`` and
       ``test_mode_before_pclk`` at the top, are caught (``tests/cases/scan_control_fault.sh``)
   * - C7
     - In capture, ``capture_clk`` on ``scan_clk_b`` still reaches group B's registers through the
       scan clock select, since OpenSTA's clock network ignores case analysis inside the AO22.
     - low
     - The capture constraints disable the select's ``scan_clk_b`` arc, as shift disables its
       ``scan_clk_a`` arc, in the partition's constraints and in flat timing.
     - partition sign-off in capture; flat timing in capture
   * - D1
     - The merge's valid flags and head pointer sit behind the core mux and take the offset in capture
       and shift, while ``tlm_tready`` keeps its budget against the mean arrival, so its hold at FF
       needs more delay, which the same endpoints' func setup at SS cannot give up.
     - high
     - None beyond the ECO's 20 ps setup target: the delay is not on the functional clock, so func
       setup keeps its margin, and the hold repairs after the tree see the offset.
     - flat capture and shift hold at FF and flat func setup at SS (run ``closure_accept``: +7.7,
       +3.1 and +4.5 ps); the telemetry endpoints +20.0 ps at the top (trial
       ``closure_register_offset``, whose routed top run ``closure_accept`` repeats byte for byte)
   * - D2
     - Capture hold from the partitions into the top's registers (skid buffers, the fabric's return
       stage) loses the offset at FF, about 21 ps, and the odd strips share only the ``scan_clk_p0``
       port with the top.
     - high
     - None. Flat timing out of every partition in capture at FF is the measure, and the tree step and
       global route repair capture hold with the offset in place.
     - flat capture hold at FF, every path out of the partitions among them (run ``closure_accept``:
       +7.7 ps at worst)
   * - D3
     - The reset synchronizers and pair copies behind the core mux move later in capture, so their
       removal from ``rst_n`` and ``presetn`` tightens, and a repair on ``rst_n`` would lengthen its
       1 ns path to ``descK_tready``.
     - medium
     - None. The reset nets to the partitions and outputs stay out of the hold repair (Serin-MBD flow
       and own checks, Flow).
     - flat capture removal at FF and capture setup from ``rst_n`` at SS (run ``closure_accept``:
       +7.7 and +13.6 ps)
   * - D4
     - The delay cells keep about half their SS delay at FF, so 40 ps at SS is about 21 ps at FF,
       where the top needed 30 ps to enter the partitions' window.
     - medium
     - None. The tree step balances at SS, and routing added its own offset; the figure stands on the
       routed flat spread at both corners.
     - flat shift skew within each phase at SS and FF (run ``closure_accept``: phase 0 90.6 and
       78.0 ps)
   * - D5
     - The 40 ps is fitted to one partition build, the gap between group A's registers and the middle
       of ``clk``'s clock tree paths in the view, and a partition rebuild can move it without notice.
     - medium
     - Open: views with clock tree paths of their own on ``scan_clk_a`` and ``scan_clk_b`` would let
       the balance take each group's window, and are not written yet. Listed in the Serin-MBD
       verification notes, Limits of the checks.
     - flat shift skew within each phase at SS and FF in every ``make signoff`` run
   * - D6
     - The ECO's shift session balances the top's registers by Vt and may swap the delay cells in front
       of the muxes' scan inputs, which changes the offset after the capture session has balanced.
     - medium
     - None. On the trial the session swapped one repair buffer (two steps), and the flat figures are
       taken after the ECO.
     - flat shift skew and capture hold at FF after the ECO (trial ``closure_register_offset``, and
       run ``closure_accept`` on the same routed top)
   * - D7
     - Shift hold across phase pairs and partition boundaries, the top's scan ports and the functional
       clocks.
     - low
     - None. Cross-phase paths keep at least 1.25 ns, the scan inputs need about 21 ps more hold at FF,
       and the functional clocks enter the muxes on their other input.
     - flat shift hold at FF per phase pair and partition boundary, flat func timing (run
       ``closure_accept``: shift hold +3.1 ps at FF, func setup +4.5 ps at SS and hold +9.0 ps at FF)
   * - D8
     - The skew budget gave the top 20 ps against the partitions' mean, while the offset puts the top
       inside the partitions' phase 0 window, which alone spans 93.7 ps at SS, leaving about 6 ps.
     - medium
     - The specification's skew budget now states that phase 0's spread is the partitions' own once
       the top sits inside their window. Narrowing group A's spread is a partition change, not made.
     - flat shift skew within a phase at SS and FF (run ``closure_accept``: phase 0 90.6 and 78.0 ps)
   * - P1
     - Sign-off adds ``macro_mw`` to each macro's own Liberty power, and the kit's memory views carry
       internal and leakage power of their own. The partition's macros came to 37.38 mW where the
       specification gives 11 mW (each ``fakeregfile_128x64`` at 5.85 mW, the ring at 2.99 mW from
       its view alone), the partition to 48.67 mW and the top to 396 mW, which put the top's IR at
       2.34% against 1.9%. The shift variants added 0.2 mW to each macro's leakage the same way.
     - high
     - Both levels' sign-off configurations and their shift variants name the kit's memory views
       without power groups, generated at build time by ``scripts/macro_power_libs.py`` with every
       other line unchanged, and keep ``macro_mw``. The top's shift variant takes each partition at
       its new shift figure.
     - sign-off of both levels and their shift variants (run ``macro_power``): macros 11.01 mW of the
       partition's 22.29 mW, top 185.28 mW and IR 1.074%; every timing item of every mode and corner
       as on the kit's views

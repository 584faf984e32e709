=======================
Serin-MBD specification
=======================

Serin-MBD watches the descriptor streams of a 32-port 100GbE packet broker. It finds microbursts on
each port and names the flows that caused them. The design is one partition, ``mbd_part``, which
serves four ports and is placed eight times, and a top level, ``mbd_top``, which holds the spine:
the APB registers, the time distribution, the merge of records into one telemetry stream and the
scan phase control. The kit is ASAP7 and the core clock runs at 1.0625 GHz (941 ps).

Each partition accepts one 128-bit descriptor every cycle and never stalls its input. That is
1,062 M descriptors/s against the 595 Mpps of four ports of minimum-size frames. The testbench's
workload run counts accepted descriptors per 1,000 cycles, and the figure must be 1,000.

Sizes, timing and drops below come from the flow's runs, each named by its row in the run table.
Sizes that name no run are estimates. The SRAM views are typical-only abstracts, so every figure
that rests on macro timing or power is an estimate as well. Power comes from sign-off's simulation
of the routed netlist with the specification's macro powers.

=========  ============  ==========================  =====================================  ==================================================
level      module        instances                   cells                                  macros
=========  ============  ==========================  =====================================  ==================================================
partition  ``mbd_part``  ``u_part0`` to ``u_part7``  35,791 (estimate 25,000)               1 ``fakeram_256x128``, 4 ``fakeregfile_128x64``
top        ``mbd_top``   1                           10,926 of its own (estimate 14,000)    the eight partitions
=========  ============  ==========================  =====================================  ==================================================

Cell counts are from the flow's synthesis on the SS Liberty with the delay-driven ABC script,
before scan insertion, with ``TABLE_ENTRIES`` at 4 (sign-off size check of run ``release_1_1``).

Both levels have the modes ``func``, ``shift`` and ``capture``. The ports, the record format and
the registers are specified in the Serin-MBD interface.


Partition pipeline
==================

A descriptor accepted at edge *m* moves through a fixed pipeline. Nothing in it stalls.

=========  ===============  ===========================================================================
edge       unit             work
=========  ===============  ===========================================================================
*m*        ``mbd_ingress``  register the descriptor (key, length, port)
*m* + 1    ``mbd_hash``     four 8-bit row indices and a 32-bit signature, registered
*m* + 2    ``mbd_sketch``   read the four row macros at ``index[7:1]``
*m* + 3    ``mbd_sketch``   select the half by ``index[0]``, bypass, saturating 32-bit add, registered
*m* + 4    ``mbd_sketch``   write the four counters with the half mask, register the estimate
*m* + 5    ``mbd_table``    match the signature, pick the hit, a free entry or the victim
*m* + 6    ``mbd_table``    write the entry and update the order matrix
=========  ===============  ===========================================================================

Descriptor to table update takes 7 cycles, inside the 10 allowed. The RTL documents any stage that
timing closure moves. The behaviour below depends only on the state at the descriptor's own
acceptance edge, so a moved stage changes no result.

Hash
----

The hash is a set of XOR matrices. We take the splitmix64 sequence ``v[0]``, ``v[1]`` and so on
from the state ``0x5345_5249_4E4D_4244``. Each step adds ``0x9E3779B97F4A7C15`` to the state *s*,
then computes ``z = (s ^ (s >> 30)) * 0xBF58476D1CE4E5B9``, ``z = (z ^ (z >> 27)) * 0x94D049BB133111EB`` and
``v = z ^ (z >> 31)``, all modulo 2^64.

* Bit *i* of the hash of row *r* (0 to 3) is the parity of ``key & v[8r+i]``.
* Bit *i* of the signature (0 to 31) is the parity of ``key & v[32+i]``.
* The row index is the row hash XOR a port salt, ``salt[r][p] = v[64+r][8p+7:8p]``. The salt keeps
  one flow key on different ports in different counters, so bytes seen on one port are never
  credited to the same key on another. The four salts of each row differ.

The masks are generated into the package ``mbd_hash_pkg``, and the generator is kept beside it.
These values check an implementation.

=========================================  ======================================================================================
item                                       value
=========================================  ======================================================================================
``v[0]``                                   ``0x82384A5F13B5C2FB``
``v[64]`` to ``v[67]``                     ``0x966E4069CF79972B``, ``0x22429E39FE5199EE``, ``0x1920205D985EC58B``, ``0x6DE7D7BD9052D123``
key ``0x0123456789ABCDEF``, signature      ``0xD08D4F40``
same key, rows 0 to 3, port 0              ``0x79``, ``0xEB``, ``0x62``, ``0x0E``
same key, port 1                           ``0xC5``, ``0x9C``, ``0x2C``, ``0xFC``
same key, port 2                           ``0x2B``, ``0x54``, ``0xB7``, ``0x7F``
same key, port 3                           ``0x9D``, ``0xFB``, ``0x71``, ``0xBD``
=========================================  ======================================================================================

Sketch
------

The sketch is a count-min sketch of four rows of 256 counters of 32 bits. Row *r* lives in sketch
macro *r*, a ``fakeregfile_128x64``, at word ``index_r[7:1]`` and half ``index_r[0]`` (0 is bits
[31:0]). Both macro clocks are connected to the core clock.

* A descriptor updates the sketch when, at its acceptance edge, some port of the partition is in a
  burst and no sketch clear is busy.
* The update adds the length to the row's counter, saturating at 2^32 - 1, in all four rows. The
  estimate E is the smallest of the four new values.
* Updates have sequential semantics. Every descriptor sees every earlier update, whatever the
  spacing.

A descriptor reads its counter two edges before the previous descriptor's write lands, and one edge
before the write of the descriptor ahead of that. The bypass therefore has two sources, newest
first: the word being written at the next edge, and the word written at the last edge, held one
more cycle with its address. A descriptor two behind reads on the same edge as the write it needs,
and the macro's read of a word written on the same edge is never used. For that reason the bypass
compares the 7-bit word address and forwards whole 64-bit words. The 3:1 mux and the 32-bit add sit
in one cycle, which is the partition's critical path, on LVT or SLVT cells.

The sketch is cleared by writing zeros to all 128 words, in all four macros in parallel, which
takes 128 cycles. A clear window lasts 136 cycles (``CLEAR_WINDOW``), which leaves room for the last
updates in flight before the first zero is written. Clears are placed by the burst control below.

Tables
------

Each port has a table of ``TABLE_ENTRIES`` entries in flops. An entry holds a valid bit, the 32-bit
signature, a 24-bit count and a 32-bit baseline. A table is in one of three states.

* FREE: empty and unused.
* ACTIVE: attributing the port's open burst.
* FROZEN: holding the record of an ended burst until the record has left.

A descriptor of port *p* updates *p*'s table when, at its acceptance edge, *p*'s burst is open,
the table is ACTIVE and the descriptor updates the sketch. An update is one of three cases.

* Hit, a valid entry with the same signature (at most one exists). The count becomes
  ``min((E - baseline) mod 2^32, 2^24 - 1)``.
* Miss with an invalid entry. The lowest-numbered invalid entry becomes valid with the signature,
  count = length and baseline = E - length.
* Miss on a full table. The victim is the entry with the lowest count, and among equal counts the
  one updated longest ago. It takes the signature, count = ``min(victim count + length,
  2^24 - 1)`` and baseline = ``(E - count) mod 2^32``.

A count is therefore the growth of the flow's estimate since it entered the table, so traffic
from before the burst does not rank a flow. A flow that enters a full table inherits the victim's
count. The smallest count in a table never falls, so a flow's count is never below its bytes since
the table became ACTIVE. Every flow whose bytes in that time exceed the smallest count in the final
table is in the table, and its count overstates its bytes by at most the inherited count plus the
sketch's collision error. Descriptors in a clear window do not count towards this.

Rank order is by count, larger first, and among equal counts the more recently updated entry
first. Each port keeps the pairwise order of its entries (6 bits at 4 entries, 120 at 16). An
update of entry *i* to count *c* sets *i* below every other valid entry *j* with ``c < count_j``
and above the rest, all in parallel. The victim is the entry below every other one. The pick at
*m* + 5 sees the write of the descriptor ahead through a forward path, so back-to-back misses on
one port evict different entries.


Window engine
=============

``mbd_window`` bins each port's bytes and packets into buckets of 128 ns and keeps running sums
over 8, 32, 128 and 256 buckets (1.024, 4.096, 16.384 and 32.768 us). A bucket follows ``tod``.
``b(n)`` is ``tod[63:7]`` as sampled at edge *n*, the same edge that samples the descriptor, and a
descriptor accepted at edge *n* counts in bucket ``b(n)`` of its port. The descriptor's own
timestamp and reserved bits are not used.

``tod`` advances at real time, so a bucket lasts 136 or 137 cycles. At edge 0 after reset the
previous bucket is ``b(0)``, the fill counter and the sums are zero and every port is idle.

* A rollover happens at edge *n* when ``b(n) = b(n-1) + 1`` modulo 2^57 and the last change of
  ``tod[63:7]`` was at *n* - 16 or earlier.
* A restart happens at edge *n* when ``b(n)`` differs from ``b(n-1)`` in any other way, a step
  forward of more than one bucket or any step back, and at every change of ``tod[63:7]`` at
  *n* + 1 to *n* + 15 after a change at *n*, whatever its value. Only a stepped ``tod`` brings two
  changes that close. The burst decision of the earlier change is then dropped: no burst starts or
  ends for it, and ``BURSTS``, ``HELD`` and ``SATURATIONS`` do not count it. The restart ends the
  open bursts as below.

The ring is one ``fakeram_256x128`` holding 256 buckets. Word ``bucket mod 256`` holds, for port
*p*, the bucket's bytes in bits [32p+15:32p] and its packets in bits [32p+31:32p+16], both 16-bit
and saturating. At a rollover at edge *n* the finished bucket is ``f = b(n-1)`` and, for each port
and each window of W buckets, the engine works in this order.

1. Read the bucket leaving the window, ``f - W``, at word ``(f - W) mod 256``. It counts as zero
   unless the fill counter is at least W.
2. Add the finished bucket to the sum and subtract the leaving one.
3. Write the finished bucket at word ``f mod 256``, then raise the fill counter by one, to at most
   256.

The 256-bucket window leaves from the very word that is written, so the four reads come before the
write. Four reads and one write in a bucket of at least 136 cycles fit the single-port macro
easily. The fill counter means the ring is never cleared.

Sums are 24 bits for bytes and 24 bits for packets, and they are exact. While ``tod`` runs at real
time, a bucket holds at most 65,535 bytes and 137 packets, so 256 of them cannot overflow 24 bits. A
port is OVER at a rollover if, for some window, the byte sum exceeds that window's 24-bit byte
threshold or the packet sum exceeds its 16-bit packet threshold. Thresholds reset to all ones, which
no sum can exceed while ``tod`` runs at real time. A rollover at edge *n* uses every threshold write
whose ``cfg_ack`` is sampled at an edge up to *n*.

A restart clears the sums and the fill counter, restarts the bucket accumulators with the
descriptors of edge *n*, ends the open bursts (below) and counts the event in ``RESTARTS``. There is
no comparison at a restart.


Bursts
======

Burst state changes only at a rollover or a restart. A change decided at edge *n* takes effect for
descriptors accepted at edges from *n* + 16 (``EFFECT_DELAY``), which covers the ring accesses, the
sums and the comparison. The effective edge of an event at *n* is *n* + 16. At a rollover each port
is handled in ascending order.

* An idle port that is OVER starts a burst, unless the rollover is a half-range rollover or the
  effective edge falls in a clear window. A suppressed start is tried again at the next rollover.
  The start time is ``{b(n), 7'b0}`` and ``BURSTS[p]`` counts the start.
* An open port that is not OVER ends its burst, with end time ``{b(n), 7'b0}``, if fewer than two
  of its records are waiting. Otherwise the burst stays open with flag HELD and its end is pending.
* A pending end is tried again at every later rollover or restart and happens at the first one at
  which fewer than two records of the port are waiting, whether or not the port is OVER then.
  ``HELD`` counts each burst that gets the flag, once.

A restart at edge *n* tries to end every open burst in the same way, with flag RESTART and end
time ``{b(n), 7'b0}``.

For these rules a record is waiting from the edge that decides its end until the edge that accepts
its last beat on ``rec_``, that edge included. Records decided at earlier edges count, whether or
not their effective edge has come.

Half range
----------

A long burst could saturate the sketch counters. A rollover at edge *n* is a half-range rollover
when a descriptor accepted at an edge up to *n* - 5 has made some sketch counter at least 2^31 since
the last clear. The sketch sets its sticky half-range flag at edge *m* + 4 for a descriptor accepted
at *m*, and the control samples the flag at the rollover edge. A rollover up to five edges after a
clear window starts still sees a flag set before the clear. At a half-range rollover every open
burst tries to end with flag SATURATED under the same waiting rule, no burst starts, the sketch is
cleared and ``SATURATIONS`` counts the event. The flag clears with the sketch. Even with a
65,535-byte descriptor in every cycle, a counter needs 32,768 descriptors to climb from 2^31 to
saturation, far more than the cycles left before the clear.

A flag RESTART or SATURATED is set only in the record of a burst that the event ends. A held burst
that ends later keeps HELD and gets no flag for the earlier event.

Sketch clears
-------------

A clear window ``[e, e + 136)`` starts at one of these edges.

* Edge 0 after every core reset, so the first burst never sees the arbitrary words of a memory
  that was powered up, scanned or interrupted.
* The effective edge of an event after which no burst is open while one was open before.
* The effective edge of a half-range rollover.

Descriptors accepted inside a clear window update neither the sketch nor any table. For every
descriptor accepted from *e* on, all counters read as zero before its own update. If a clear falls
while a held burst's table is ACTIVE, the table is emptied, stays ACTIVE and the record gets flag
PARTIAL.

Tables and totals
-----------------

At a start's effective edge a FREE table becomes ACTIVE and empty. If the table is not FREE, the
burst starts unattributed and its record gets flag PARTIAL. At an end's effective edge an ACTIVE
table becomes FROZEN and carries the record's entries. An end with no ACTIVE table gives a record
with a header only and an entry count of 0.

When the last beat of the record that froze a table is accepted at edge *t*, the table empties and
is FREE for descriptors accepted from *t* + 8 (``FREE_DELAY``). If the port's burst is open by then,
the table becomes ACTIVE at that edge and the record carries PARTIAL.

A burst's totals are the bytes (48-bit, saturating) and packets (32-bit, saturating) of the port's
descriptors accepted from the start's effective edge up to, but not including, the end's effective
edge. Totals count every descriptor of the port, inside clear windows too.


Records
=======

``mbd_record`` emits the records of ended bursts one at a time, in the order of their effective
edges, and the ports that end at one event in ascending port order. A record has four header beats
and one beat per valid entry in rank order, read through the order matrix. The header carries the
port, the start and end times, the totals, the entry count and the flags {SATURATED, RESTART, HELD,
PARTIAL}. The beat layout is in the Serin-MBD interface, Record stream.

Headers wait in a queue of 8 (``RECORD_QUEUE``), two per port (``RECORDS_PER_PORT``), which the
HELD rule never overfills. A record's entries stay in its frozen table, so no snapshot is copied.
No record is dropped when all four ports end together, and the input is never stalled.


Top
===

* ``mbd_apb`` is the APB3 slave and holds the top registers in the APB domain.
* ``mbd_cfg_cdc`` carries each access to a partition register into the core domain by a
  four-phase request and acknowledge handshake through two-register synchronizers. The address,
  write data and direction are held stable while the request is up, and the read data while the
  acknowledge is up.
* ``mbd_cfg_fabric`` sends a one-cycle ``cfg_req`` to the selected partition and returns its read
  data. It is registered once every two strips along the spine, so an access to partition K reaches
  it K/2 + 1 cycles after the crossing's ``cfg_req`` (K/2 rounded down), and the answer takes as
  many cycles back.
* ``mbd_tod`` registers ``tod`` at the north pins and retimes it in three stages, so that every
  partition sees the top's ``tod`` exactly 3 cycles late (``TOD_LATENCY``). The first stage is one
  register per bit, the second has one copy for each half of the spine, and the third one copy for
  each pair of strips.
* ``mbd_merge`` takes the eight ``rec_`` streams through two-entry skid buffers, grants them round
  robin at record boundaries, writes the partition number into the header, packs two 64-bit beats
  into each 128-bit beat and drives ``tlm_`` from a two-entry output buffer through a multiplexer
  on its head pointer. ``tlm_tready`` arrives late from the distant receiver (510 ps outside), so it
  loads only the valid flags and the head pointer, never the 128 data registers. The streams of ``u_part4`` to
  ``u_part7`` pass a second two-entry buffer (spine buffer) between the skid buffer and the
  arbiter, so their records arrive one cycle later.
* ``mbd_test`` holds the top's clock muxes and the phase muxes, and distributes ``test_mode``,
  ``scan_en`` and the phase clocks to the strips.

Descriptors go straight from the ``descK_`` pins to ``u_partK``, with no top register. Every
clock-domain crossing is in the top, and a partition holds only the core domain.

Top size
--------

The top synthesizes to 10,926 cells of its own, against the estimate of 14,000 (run
``release_1_1``, with the spine registers of review N6, the reset copies of review N10 and the
telemetry output multiplexer). It holds every function listed above, and nothing was added
to reach the estimate. Its 2,930 registers are spread as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - registers
   * - ``mbd_merge``
     - eight two-entry skid buffers of 66 bits, four two-entry spine buffers of 66 bits, the packing
       register and the two-entry output buffer with its head pointer
     - 1,927
   * - ``mbd_cfg_fabric``
     - four stages of request, address, write data, acknowledge and read data
     - 316
   * - ``mbd_tod``
     - seven registers of 64 bits: one at the pins, two copies of the second stage and four of the
       third
     - 448
   * - ``mbd_cfg_cdc``
     - the held request and access, the core-side access and response, three synchronizers
     - 130
   * - ``mbd_apb``
     - ``SCRATCH``, ``ERRORS``, read data, response and state
     - 101
   * - ``mbd_reset_sync`` and ``mbd_top``
     - two synchronizers and the core reset's four pair copies
     - 8

The rest is mostly multiplexers in front of these registers: the skid buffers' load selects, the
merge's 8:1 grant select of a 64-bit beat, the packing and output buffer, the fabric's AND-OR read
merge and the top registers' read mux. Since the kit's flops have only ``QN``, most registers also
drive an inverter (1,459 in all on the top's synthesis of run ``mbd_top_telemetry_buffer``). The
only arithmetic is the 32-bit ``ERRORS`` counter. Five things keep the count low.

* ``tod`` is copied only as far as the spine needs: two copies in the second stage and four in the
  third, not one per strip. The copies are equal registers, which synthesis would merge, so their
  processes carry the ``keep`` attribute. The synthesized netlist holds all 448 registers.
* Only the four southern record streams have a spine buffer, because the northern skid buffers are
  within half the spine of the arbiter (see Top outline). With a spine buffer on every stream and a
  third ``tod`` stage per strip, the top would hold 3,713 registers, 743 a chain on its five scan
  chains. That is 30% longer than the partition's chains, where 5% is allowed.
* The fabric is registered once every two strips, four stages in all.
* ``mbd_test`` is six clock muxes (an inverter and an AND-OR cell each) and wiring. The scan flops
  and the top's lockup latch come with scan insertion after synthesis.
* The count is taken before scan insertion, port buffers, the clock tree and hold repair.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period and edges
     - mode
     - level
   * - ``core_clk``
     - ``clk``
     - 941 ps
     - func
     - both
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - func
     - top
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - ports of the same names
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift
     - top
   * - ``scan_clk_a``, ``scan_clk_b``
     - ports of the same names
     - 5 ns, rising at 0 and 2.5 ns
     - shift
     - partition
   * - ``capture_clk``
     - ``scan_clk_p0`` (top), ``scan_clk_a`` and ``scan_clk_b`` (partition)
     - 5 ns, one waveform
     - capture
     - both

=======  =============  ===========  =====================================================================
mode     ``test_mode``  ``scan_en``  registers clocked by
=======  =============  ===========  =====================================================================
func     0              0            ``clk`` in the core domain, ``pclk`` in the APB domain
shift    1              1            the group's phase clock, ``scan_clk_p0`` for the top's own registers
capture  1              0            ``scan_clk_p0`` everywhere
=======  =============  ===========  =====================================================================

Inside each partition two ``mbd_clock_mux`` instances (``u_clock_mux_a``, ``u_clock_mux_b``) select
``clk`` when ``test_mode`` is low and the group's test clock when it is high. Group A's test clock is
``scan_clk_a``. Group B's comes from a third ``mbd_clock_mux``, ``u_scan_clock_mux_b``, which passes
``scan_clk_b`` while ``scan_en`` is high and ``scan_clk_a`` while it is low. In functional mode both
group muxes pass ``clk`` and the tree is balanced across both groups. At the top, ``mbd_clock_mux``
instances select ``scan_clk_p0`` for the core-domain and the APB-domain registers in test mode.

=======  ==================  ==================================================
mode     group A             group B
=======  ==================  ==================================================
func     ``clk``             ``clk``
shift    ``scan_clk_a``      ``scan_clk_b``, through ``u_scan_clock_mux_b``
capture  ``scan_clk_a``      ``scan_clk_a``, through ``u_scan_clock_mux_b``
=======  ==================  ==================================================

Both groups therefore hang from one root whenever they capture data from each other, ``clk`` in
functional mode and ``scan_clk_a`` in capture. In shift the two groups run half a period apart on
purpose, and no chain leaves its group. Before this, each group took its own port in
capture as well, and capture hold through the hierarchy failed by 82.2 ps at SS and 57.8 ps at FF
(flat timing on runs ``mbd_part_tracks`` and ``mbd_top_telemetry_buffer``), mostly between the two
groups of one partition. At the top their capture clocks left ``scan_clk_p0`` through different
phase muxes and shared only the first 65 ps, so 5% of derating on about 1 ns of separate tree each
way opened a window that no balance inside the partition could close. Through ``scan_clk_a`` the two
groups now share the whole phase tree of the top down to the strip's pin. Inside the partition the
clock tree script gives each group mux's scan input copies of the buffers on that mux's path from
``clk``, so the groups keep their functional balance in both test modes. Group B's test clock
passes one AO22 more than its functional clock, which the copies do not cover: with the muxes at the
pins it trailed group A by 34 ps more in capture than in func at SS (run
``mbd_part_thirteen_chains``, placement parasitics). The capture session of the flow therefore
matches the groups' medians again, with delay buffers on the earlier group's scan clock input (see
Partition clock tree).

``mbd_test`` drives each partition's scan clocks through a phase mux whose select is ``scan_en``.
With ``scan_en`` high it passes the partition's own phase, with ``scan_en`` low it passes
``scan_clk_p0``. Even partitions get phases p0 and p2 on ``scan_clk_a`` and ``scan_clk_b``, odd
partitions p1 and p3. All four phase clocks pass one mux, the p0 path included, so their insertion
delays match. Capture therefore runs from one root, and ``capture_clk`` is defined on
``scan_clk_p0`` alone at the top. Capture never depends on four tester clocks arriving without
skew.

The core clock enters at the middle of the top's east edge and runs down the spine on a balanced
trunk to the eight strips' ``clk`` pins. Each partition's tree starts at its own east-end pin and
passes its two clock muxes, which stand on the strip's middle (see Partition clock tree). The
top's own registers are balanced to the partitions' port registers, whose latency the partition's
timing views give. The phase clocks follow the same path
through ``mbd_test``.

The tester stops every scan clock low while ``scan_en`` or ``test_mode`` changes, because the muxes
are not glitch-free, and ``scan_en`` now selects a clock inside each partition as well as the phase
muxes of the top. ``clk`` and ``pclk`` are held low in test mode. The intervals are given in the
Serin-MBD interface, Test modes.

Clock gating uses the kit's ``ICGx1`` behind ``mbd_clock_gate``, with its test enable on
``scan_en``. The SRAM clock pins are taken off the tree builder's macro tree and driven from the
register tree, up to 50 ps ahead of the register leaves. This covers part of the macros' 50 ps
input hold and gives the read-to-add path of the sketch the same time. The clock tree script does
not do this yet, so the macros are still clocked from the tree builder's own macro tree.

Partition clock tree
--------------------

The two group muxes stand on the strip's middle, where group A (west) meets group B (east). The
core clock runs one trunk from the east pin to them, and each group's tree starts there at about the
same distance from its registers. A strong buffer beside each mux drives the group's root wire.
The tree builder balances the groups on its own wire estimate, which moved them 40 ps apart at
global route and 65 ps after routing when the muxes stood at the east pins (run
``mbd_part_tracks``). The flow therefore matches the groups' median
clock arrivals after the tree and again on global-route parasitics, by delay buffers between the
earlier group's mux and its driver, and the project's own check measures them on the routed
database and its SPEF.

The budget is 15 ps between the groups' medians, at SS and at FF, in func and capture. One matching
buffer (``BUFx4`` LVT) adds about 20 ps at SS, so matching stops within about 11 ps, and 4 ps are
left for the change from global-route to extracted parasitics. With the muxes on the middle that
change was 0.8 ps (2.6 ps at global route, 1.8 ps routed, run ``mbd_part_group_muxes``). On the
routed partition of run ``release_1_1`` the medians lie 0.3 ps (SS) and 2.1 ps (FF) apart in func
and 11.1 ps and 3.5 ps in capture. A gap of *g* moves one group's port registers by about *g*/2
from the mean arrival that the port budgets count from, and the registers at each end already
spread about 30 ps within their group, which leaves the sign-off port skew bar of 47 ps about 10 ps
at 15 ps.

Insertion at SS was about 550 ps for group A and 610 ps for group B with RVT clock buffers and
the muxes at the pins. LVT clock buffers and the shorter trunk bring both near 465 ps on
global-route parasitics and 433 ps routed (run ``mbd_part_group_muxes``). Every 100 ps of tree that a path's launch and capture do not share costs
about 10 ps under 5% OCV, so a path between the groups gives up about 35 ps below the muxes, and a
path from the top into a partition more, which the top's budget carries.


Top clock trees
===============

The top's registers sit behind the two clock muxes of ``mbd_test`` at the middle of the east edge,
and the core registers get a balanced binary tree along the spine from the core clock mux. The
partitions take ``clk`` at the port and their scan clocks at the four phase muxes. Each of these
five nets drives a pin tree of its own down the spine's west edge. Its pins are halved at every
level, every node stands at the middle of its pins and every stage spans at most about one strip
pitch (92 um) on an LVT x16 buffer. The strips stack at one pitch, so every path to a pin has the
same wire and cells and the pins of one tree stay together at both corners. The core clock mux
leaves the ``clk`` tree at its first split, and the core and APB muxes leave phase 0's tree at its
first split, so the trunk up to there is shared with the partitions. No trunk can be shared further,
since every top register is behind the one core clock mux at the middle of the spine and the strips
lie on both sides of it. The two groups of one partition share only the ``scan_clk_p0`` port in
capture, because each group has its own phase mux.

Latency budget
--------------

The partition's registers sit *I* behind its clock pins. The clock tree script reads *I* from the
partition's Liberty view at every run, as the middle of the view's earliest and latest clock tree
paths, and a scan clock pin takes the figure of ``clk`` as long as the view carries none of its own.
The views of run ``mbd_part_tracks`` give 535.2 ps at SS and 281.2 ps at FF. With the top's
registers at *T*, the target at the partition pins is *T* - *I* + 20 ps, since the partitions run 20
ps behind the top's registers for the hold of the merge's skid buffers.

The pin trees set the floor. A partition pin is at best the distance along the spine away, about 255
ps at SS on these trunks, so the partitions' registers come at 790 ps, and the top's registers,
whose own tree takes about 520 ps, are delayed to meet them. Delay goes only after the shared trunk:
in front of a core or APB clock mux, or in front of both branches of a pin tree's first split. The
``clk`` pins are balanced at the mean of the SS and FF mismatch, and the phase trees at SS, where
the partitions' own group trees spread most. All four phases end on one target, so capture is
balanced as well.

.. list-table:: Latency at placement, nominal delays (run ``mbd_top_pin_trees`` against the trees of run ``mbd_top_telemetry_buffer``)
   :header-rows: 1

   * - item, SS / FF (ps)
     - before
     - after
   * - ``clk`` pins of the partitions
     - 284 to 358 / 175 to 185
     - 254 to 255 / 162
   * - partitions' registers, pins plus *I*
     - 820 to 893 / 457 to 466
     - 789 to 790 / 443 to 444
   * - top's core registers, mean
     - 903 / 465
     - 778 / 428
   * - phase 0 in shift, top's registers
     - 1,038 to 1,081 / 554 to 572
     - 790 to 818 / 429 to 454
   * - trunk shared by top and partition registers in func
     - the port, 10
     - 66 / 36
   * - 5% OCV on the unshared latency of a spine-to-partition path at SS
     - 87
     - 72

Skew budget
-----------

Skew within a shift phase is the spread of one group's registers inside a partition, plus the spread
of that phase's partition pins, plus the offset of the top's registers on phase 0. In flat timing of
run ``mbd_part_tracks`` a partition's group A spreads 57 ps and group B 73 ps at SS (41 and 48 ps at
FF), so at SS the top keeps 43 ps in phases 0 and 1 and 27 ps in phases 2 and 3. The pin trees hold
the pins of a phase within 6 ps at placement. At global route they part by up to 14 ps, because the
router takes the north and south halves of a tree differently. On phase 0 the top's own registers
spread 27 ps at placement, and the balance centres them on the partitions' registers, taking each
load at the middle of its earliest and latest register.

The view's clock tree paths are ``clk``'s, from group B's earliest register to group A's latest, and
phase 0 reaches group A alone, so a partition's phase 0 registers sit later than the middle of
those paths. Centred on that middle, the top's registers came early in phase 0: flat at FF they
reached 381.0 ps and the partitions' phase 0 registers 493.0 ps, 112.0 ps through the hierarchy
(run ``closure_trunk_spacing``). The balance therefore takes the top's registers
``phase_register_delay`` (40 ps at SS) early, so that they end that much after the phase trees,
inside the partitions' window at both corners. The delay stands in front of the core and APB clock
muxes' scan inputs, which the functional clocks do not pass. Phase 0 then spread 78.0 ps at FF and
90.6 ps at SS, set by the partitions' own registers (trial ``closure_register_offset`` and run
``release_1_1``).

The table gives flat timing of both levels with the top's parasitics from global route and the
partition's extraction of run ``mbd_part_tracks``, before and after. The same method on the earlier
trees read up to 38 ps below their routed figures, mostly because routing pulled their partition
pins 42 ps apart, so the routed shift skew is measured by flat timing in every ``make signoff``. On
run ``release_1_1`` it reads 90.6, 92.3, 75.4 and 74.4 ps on phases 0 to 3 at SS and 78.0, 81.3,
55.7 and 49.0 ps at FF.

.. list-table:: Shift skew within a phase, SS / FF (ps), run ``mbd_top_telemetry_buffer`` before and run ``mbd_top_pin_trees`` after
   :header-rows: 1

   * - phase
     - routed, before
     - global route, before
     - global route, after
   * - p0
     - 116.9 / 67.2
     - 79.0 / 60.2
     - 75.5 / 67.3
   * - p1
     - 90.0 / 74.4
     - 64.0 / 51.8
     - 66.7 / 47.0
   * - p2
     - 80.3 / 63.9
     - 97.4 / 58.0
     - 86.7 / 58.5
   * - p3
     - 112.9 / 88.2
     - 100.3 / 58.6
     - 86.2 / 58.5

Capture ports
-------------

In capture every port has 2 ns outside against ``capture_clk``, in and out. The tester drives and
strobes the top's pins through the chip's pads and wiring, which this level does not see, and the 2
ns on each side are the allowance for that path and for the tester's edge placement. Capture and
shift run at 200 MHz and are not at-speed tests, so the top keeps 3 ns of the 5 ns cycle for a path
between a port and a register, and gives the rest to the chip.

A path between two ports keeps 1 ns. In test mode the reset synchronizer and the pair copies pass
``rst_n`` straight through, so ``rst_n`` reaches every ``descK_tready`` through a partition, which
ands it with its ready register. These eight paths are the only ones between ports in capture, and
the partition's own arc from ``rst_n`` to ``desc_tready`` takes 340 to 390 ps of them at SS. The
gates that pass ``rst_n`` to the pairs' bypass gates are constant in func, the only mode that
placement times, so wire length alone had put one of them beside the northern pair, and the path to
``u_part4`` ran 560 um north and back. The capture session of the clock tree stage therefore moves
those gates to the ``rst_n`` port, removes the buffers between them and the pairs, and buffers and
repairs the nets under the capture constraints. The hold repair in capture then keeps the path from
``rst_n`` to the asynchronous resets of the synchronizer and the pair copies long enough for
removal.

.. list-table:: Capture paths from ``rst_n`` at global route (run ``mbd_top_pin_trees`` against run ``mbd_top_telemetry_buffer``)
   :header-rows: 1

   * - check
     - before (ps)
     - after (ps)
   * - setup, ``rst_n`` to ``desc7_tready`` at SS
     - -94.5
     - +66.0
   * - removal at the synchronizer and the pair copies, SS / FF
     - -9.9 / +1.8
     - +72.7 / +12.1

Routed, flat timing in capture reads setup +13.6 ps at SS and hold +7.7 ps at FF at worst, these
paths among them (run ``release_1_1``).


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted
asynchronously and released through two-register synchronizers (``mbd_reset_sync``) in ``mbd_top``.
In test mode the synchronizers are bypassed by ``test_mode`` and the pins act directly. Every
register behind a synchronizer takes a synchronous reset, since the kit's scan flops have no
asynchronous reset. The partitions get the synchronized core reset on their ``rst_n`` port through
one more register for each pair of strips, which sits in the spine between the pair's ``rst_n``
pins. Each copy asserts asynchronously with the pin and releases one edge after the synchronizer,
so no reset path crosses the whole spine in one cycle. The core reset is also synchronized into the APB domain, where it drives ``STATUS[0]`` and the
response to core-register accesses.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - cleared
     - kept
     - ports while in reset
   * - ``rst_n``
     - every core register of the partitions and the top: pipelines, burst states, tables (valid
       bits), record queues, thresholds, counters, skid buffers, the fabric and the core half of
       ``mbd_cfg_cdc``. A sketch clear starts at edge 0. Once the APB domain sees the core reset,
       the crossing's request is withdrawn in any state.
     - SRAM contents, which the fill counter and the clear make harmless. The APB registers.
     - ``descK_tready``, ``rec_tvalid``, ``cfg_ack`` and ``tlm_tvalid`` low. Core-register accesses
       end with ``apb_pslverr``. Top registers answer normally.
   * - ``presetn``
     - the APB registers in ``mbd_apb``
     - the whole core domain, traffic and records included, and the crossing's handshake. A request
       already raised stays up until its own acknowledge.
     - ``apb_pready`` low

Every port refuses transfers while the logic behind it is in reset. ``desc_tready`` rises at the
first edge that samples ``rst_n`` high, and edge 0, the first edge that can accept a descriptor, is
the next one. A ``cfg_req`` sampled during the core reset is never acknowledged. A record that
``tlm_`` was sending when the core reset asserted is cut short without ``tlm_tlast``, and the
telemetry receiver discards it. An APB access present while the APB domain is in reset waits with
``apb_pready`` low and is performed once the reset has ended. The outcome of each access that meets
a reset is listed in the Serin-MBD interface, Collisions and ordering.

Configuration crossing
----------------------

``presetn`` leaves the crossing's handshake alone. A request that ``mbd_cfg_cdc`` has raised stays
up through ``presetn`` until its own acknowledge, because the core can finish the access until it
sees the request fall, and that late acknowledge would otherwise complete the next access with old
data. No request is raised while ``presetn`` is low. An access whose request was raised is
therefore performed exactly once in the core, and one not yet raised is not performed. After the
release, a new partition access waits until the abandoned handshake has closed.

Only the core reset withdraws a request, in any state, including one that ``presetn`` left up. It
also clears the request at power-up, so both resets must be applied at power-up with both clocks
running.

Minimum lengths
---------------

``rst_n`` must be low for at least 40 ns (four ``pclk`` cycles).

* The APB side sees the core reset through its two-register synchronizer and withdraws the request
  at the next ``pclk`` edge, at most about 30 ns after the assertion. The core side sees the request
  fall two core edges later, some 33 ns in all. The 40 ns minimum keeps the core in reset until
  then, so a withdrawn access is never performed after the core leaves reset, and never twice.
* 40 ns is 42 core cycles. A synchronous reset needs one edge. The three ``tod`` retiming stages
  fill with valid time during the reset, so every partition samples a valid ``tod`` at edge 0.
* In test mode the pin drives the registers directly, and 40 ns covers eight 200 MHz scan clock
  periods.

``presetn`` must be low for at least 30 ns (three ``pclk`` cycles).

* ``presetn`` clears only the APB registers, which need one edge. Its synchronizer holds the APB
  domain in reset from the fall of the pin until the second ``pclk`` edge after it rises, so every
  pulse gives them that edge. The testbench applies the reset at the 30 ns minimum.
* In test mode the pin drives the registers directly, and 30 ns covers six scan clock periods.

The synchronized core reset and its pair copies fan out to every core register in one cycle and
are timed in func mode like any data net. The exception is its path to the three handshake outputs that it gates inside
the partition (Budgets, Ports).


Scan
====

Every register is a scan flop except the reset synchronizers and the core reset's pair copies,
which need an asynchronous reset.
The kit's ``SDFHx1`` has only ``QN``, so chains invert between registers, and the shift simulation
allows for it. No chain ends on a synchronizer's first stage.

Partition chains
----------------

Each partition has thirteen chains, six in group A and seven in group B. ``scan_in[5:0]`` and
``scan_out[5:0]`` belong to group A on ``scan_clk_a``, and ``[12:6]`` to group B on ``scan_clk_b``.

* The RTL puts ingress, hash and sketch on ``clk_a`` and the rest on ``clk_b``. The flow then
  reassigns registers by region, one clock unit at a time (a register, or all the registers under one
  clock gate). Units join group A from the west, in the order of their mean x, until group A holds
  6/13 of the registers. A unit that would carry group A past that share goes to group B, and the
  single registers after it fill the share. The mean chain lengths of the two groups must agree
  within 2%. In functional mode both muxes pass ``clk``, so the reassignment changes nothing there.
* The sketch macros are on group A's clock and the ring on group B's.
* Chains are stitched by placement within one group. No chain crosses a group, so a partition needs
  no lockup latch.
* Every chain of the design is within 5% of every other, and none is longer than 800 registers.

The tester shifts all chains together, so they are balanced across the whole design and not within
one level. With 7,422 registers in a partition and 2,922 of the top's own, twelve chains a partition
(about 619 each) come within 5% of no whole number of top chains (four give 731, five 584).
Thirteen chains a partition give 570 and 571, and five top chains 584 and 585, 2.6% apart.

Group B takes the seventh chain for two reasons.

* The top's own registers shift on ``scan_clk_p0``, which is group A's phase in the even partitions.
  With six chains in group A the four phases carry 16,622 (p0), 13,700 (p1) and 15,988 (p2 and p3)
  registers, against 18,910 on p0 with seven chains in group A. Fewer registers on the busiest edge
  lower the peak of the shift current.
* Group B lies at the east end beside the scan pins, so its extra chain adds two short wires,
  while each group A chain runs its ends along the strip.

The partition holds 7,422 registers at 4 entries (run ``mbd_part_entries4_place``). The placed
partition splits them at x = 73.1 um into 3,425 registers in group A and 3,997 in group B, mean
chains of 570.8 and 571.0, and stitches chains of 570 and 571 registers (run
``mbd_part_thirteen_chains``). A plain cut in x there missed the share by 98 registers, because the
eight record slots of 199 registers and the sixteen table entries of 88, each behind one clock gate,
spread along the strip and have their centres near the middle. In that run one record slot, centred
at x = 69.1 um, went to group B, and 100 single registers between it and the boundary went to group
A. The routed partition of run ``release_1_1`` has the same groups and chains (its chain and
phase maps). At 8 entries the partition held 8,943 registers in chains of 745 and 746 (run
``mbd_part_first_cts``).

.. list-table::
   :header-rows: 1

   * - store at 4 entries
     - registers
   * - tables, 4 x 4 x 89
     - 1,424
   * - order matrices, 4 x 6
     - 24
   * - header queue, 8 records of 199 bits
     - 1,592
   * - sums (4 x 4 x 48) and thresholds (4 x 4 x 40)
     - 1,408
   * - sketch pipeline and bypass, window engine, counters, ``tod``, burst control, totals, ingress,
       hash, record output and configuration interface
     - 2,974
   * - total, after synthesis
     - 7,422

Top chains
----------

``scan_in[13K+12:13K]`` and ``scan_out[13K+12:13K]`` belong to ``u_partK``, group A on
``[13K+5:13K]`` and group B on ``[13K+12:13K+6]``. The top's own registers form ``[108:104]``, five
chains on ``scan_clk_p0``. Its 2,922 scan registers give chains of 584 and 585, and the 109 chains of
the design run from 570 to 585 registers, 2.6% apart (global placement of run
``mbd_top_thirteen_chains``, on the views of run ``mbd_part_thirteen_chains``, and the routed design
of run ``release_1_1``). With four chains the
top's were 730 and 731, 19.6% longer than the shortest partition chain of that time. The spine
registers of review N6 had raised the count from 2,134. The core-domain and the APB-domain registers
are both on ``scan_clk_p0`` in test mode, but through different muxes and trees. Each top chain
crosses between them at most once, through a lockup latch (``DLLx1``) clocked by the launching side,
and the routed top of run ``release_1_1`` has one such latch, in chain 108. The APB tree is the smaller and comes last, so the last top
chain ends on an APB-domain register.

Timing of the phases
--------------------

Neighbouring strips shift on different phases, so no two adjacent strips switch on one edge.
Functional paths between groups or strips are cut by ``scan_en`` in shift. The few paths that
still cross phases, into the macros and through the top, have at least 1.25 ns of setup and of hold
margin, since no two phases are closer. Hold in shift must be clean at the fast corner across every
phase pair and partition boundary.


Floorplan
=========

The partition is an east-west strip with sibling strips above and below, so its long edges carry
no pins. The descriptor enters at the west end from the port group's parser. Records,
configuration, time, clock, reset and scan leave at the east end to the spine. The strip is 1.8:1
and not the 4:1 of the requirements, because the ring macro must stand upright (see Macro pin
access below). This is listed as open in the sign-off pending list.

Partition size
--------------

The floorplan script sizes the strip from the synthesized netlist. It takes the standard-cell area
after the scan swap, adds 1.5% for the taps at the kit's 25 um pitch, and divides by the 53%
target. The macros are added with a 1.08 um halo on every side. Utilization is standard-cell area,
taps included and fill excluded, over the core area left after the macros and their halos. The 53%
holds at RTL freeze, and we measure it at that point: the frozen netlist with its scan flops and
taps in the outline, before timing repair and before clock and hold buffers. The floorplan database
holds exactly that netlist (35,791 cells, as synthesized), and the project's own check judges it
within half a point. Timing-driven global placement is already repair. On run closure_capture it
took out 1,091 synthesized cells (77 um2) and inserted 1,554 buffers of its own (147 um2), which
takes the figure from 53.0% to 53.7%. The check reports the placement's and the routed figures
beside the judged one, since the placer, the tree, hold buffers and repair add to the cells after
freeze. Run ``release_1_1`` reads 53.0% on the frozen netlist, 53.7% on the placement and 59.0%
routed. The figures below are for 4 entries (run ``mbd_part_upright_place``).

====================================  ====================================  ==========
item                                  derivation                            area (um2)
====================================  ====================================  ==========
standard cells after the scan swap    7,422 registers as ``SDFHx1``         5,458.9
cells and taps                        x 1.015                               5,540.8
at 53% utilization                    / 0.53                                10,454.3
ring, upright                         (16.72 + 2.16) x (84.00 + 2.16)       1,626.7
sketch, four upright                  4 x (8.36 + 2.16) x (33.60 + 2.16)    1,504.8
core                                  sum                                   13,585.8
====================================  ====================================  ==========

The core is as tall as the upright ring with its halos, 84.00 + 2.16 = 86.16 um, which rounds up
to 86.40 um (320 rows of 0.27 um, taken in pairs). Its length is 13,585.8 / 86.40 = 157.24 um,
which rounds up to 157.248 um (2,912 sites of 0.054 um). A margin of 1.08 um (four rows) around the
core keeps each strip's boundary rails clear of its neighbours', so the partition outline is
159.408 x 88.56 um.

Macro placement
---------------

Every signal pin of both macros is a 24 x 24 nm square on M4 along one long edge, the west edge in
R0, under obstructions on M1 to M4 over the whole macro. The router reaches such a pin only with an
M4 stub from the side (see Macro pin access), so every macro stands upright with its pin edge
vertical.

* The four sketch macros stand on the south core edge east of the hash, all in R0 with their pins
  facing west, at x = 14.88, 36.48, 58.08 and 79.68 um and y = 1.104 um. Each has a channel of
  13.24 um of its own in front of its pins (the first is the hash's column), where its read
  register, bypass and add sit before they spread north over the macros. The row ends at
  x = 88.04 um.
* The ring stands at the east end in R0, from x = 128.304 to 145.024 um and from y = 2.16 to
  86.16 um, with its pins facing west to the window engine.
* Every pin edge stands midway between two M5 strap pairs, and every macro origin is placed so
  that the centre of its pins lies on an M4 track and an M5 track. The router enters a macro pin
  only along an M4 track through its centre. With the sketch macros on the core's edge at
  y = 1.08 um, every pin lay midway between two M4 tracks (DRT-0418 on all 840 pins), each wire
  jogged through M5 at the pin edge, and at the pin pitch of 0.144 um those jogs left 1,734
  violations after 24 iterations of detailed routing (run ``mbd_part_route``). On the tracks, a
  trial route of the same database was clean at the pin edges after one iteration. It spans the core's height, so every
  net between the east pins and the rest of the strip crosses it on M5 and M6, which the macro
  leaves free.
* The column of 10.77 um east of the ring holds the time register, the configuration interface
  and the test logic beside their pins.
* Rows are cut from every halo.
* The hash sits just east of the descriptor pins, west of the sketch row and above it. The tables,
  the order matrices and the record logic take the middle of the strip, above and east of the
  sketch row, and the window engine sits beside the ring's pins.

Macro pin access
----------------

The first floorplan turned every macro by 90 degrees so that the ring fit a 4:1 strip of 60.48 um.
The router could not reach the pins of either macro type that way (run
``mbd_part_pin_access``)::

    [ERROR DRT-0073] No access point for u_sketch.gen_row\[0\].u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_window.u_ring.u_macro/rd_out[0] (fakeram_256x128).

M4 runs east-west. In R0 the router enters each pin with an M4 stub in the preferred direction.
Turned by 90 degrees the pins face north or south, and the router neither leaves a macro pin in the
non-preferred direction nor takes a via up from it. Removing the power grid, moving the macros
onto the M4 and M5 tracks and the router's via-access options changed nothing. Orientations that
keep the pin edge vertical (R0, R180, MX and MY) are reached.

An upright ring needs a taller strip, and the options were costed on the partition at 4 entries:

.. list-table::
   :header-rows: 1

   * - option
     - partition outline (um)
     - utilization
     - top outline (um)
     - other cost
   * - taller strip, 4:1 kept
     - 347.76 x 88.56
     - 20.7%
     - 381.24 x 736.56, 2.0 times the area
     - utilization far below the 53% target
   * - taller strip, length kept
     - 235.116 x 88.56
     - 32.6%
     - 268.596 x 736.56, 1.44 times the area
     - strip 2.7:1, utilization below the target
   * - taller strip, 53% kept (chosen)
     - 159.408 x 88.56
     - 53%
     - 192.888 x 736.56, 1.03 times the area
     - strip 1.8:1, not 4:1
   * - different ring organisation, for example two ``fakeram_256x64`` upright, two ports each
     - 233.712 x 61.02
     - 53%
     - 267.192 x 516.24, 1.003 times the area
     - 48 macros in all against the 40 of the requirements, and the ring is no longer one
       256 x 128 macro
   * - the project's own abstract of the rotated macros
     - 235.116 x 60.48
     - 53.5%
     - 268.596 x 511.92, unchanged
     - a view of a kit macro written by the project

We chose the taller strip at 53%. It keeps the 53% utilization target, the pins at the two ends
only, the 40 macros of the kit's own shapes and about the planned top area. It gives up the 4:1
shape and stretches the spine from 499 um to 724 um, which lengthens the ``tod`` delivery and the
merge's grant select. The router's pin access on the chosen floorplan reaches every macro pin (run
``mbd_part_upright_place``). A first arrangement put the sketch macros in two pairs whose pin edges
faced one shared channel, and detailed routing found no path out of it (``DRT-0255`` on 420 pins in
10.8 um), so each macro now has a channel of its own.

Partition pins
--------------

The west edge carries ``desc_tdata``, ``desc_tvalid`` and ``desc_tready`` (130 pins over 88.56 um,
0.68 um apart on average). The east edge carries 236 pins in bands from north to south: ``tod`` over
the top 30%, the ``cfg_`` bus over the next 32%, then clock, reset, test and scan over 10%, and
``rec_`` over the bottom 28%. Pins use M4 and M6, at least two
tracks apart. No pins sit on the north or south edges.

Top outline
-----------

The eight strips are stacked from ``u_part0`` at the north to ``u_part7`` at the south, all in R0.
A mirrored copy cannot have its pins on track, because the partition has pins on M4 (48 nm pitch,
tracks from 12 nm) and on M6 (64 nm pitch, from 16 nm), and a copy in MX would need both offsets to
agree modulo 16 nm (``MPL-0005``). The figures are for the upright partition at 4 entries (run
``mbd_top_route``).

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - reason
   * - west band
     - 5.4
     - room for a port buffer beside each of the 1,040 descriptor pins, each strip's pins in line
       with its own
   * - strips
     - 159.408 wide, 8 x 88.56 tall
     - partition outline
   * - channels
     - 7 of 2.11 to 2.30
     - two 1.08 um halos. No signal crosses between strips, so the channels hold no rows and no
       wires. Placement moves each copy onto the M4 and M6 tracks, which changes a channel by up
       to 0.15 um from 2.16.
   * - spine
     - 25.92
     - about 690 north-south wires at its north end (8 x 67 record wires, 78 configuration, 64
       time and about 10 clock, reset and test). M3, M5 and M7 give about 38 usable tracks a um
       after cells and straps (estimate), so 18 um is needed, and 25.92 um keeps it under 70%.
   * - north band
     - 10.8
     - the 282 APB, time and telemetry pins and their wires east to the spine on M4 and M6
   * - margin
     - 1.08 all round
     - end caps of the top's rows
   * - die
     - 192.888 x 736.56, 0.1421 mm2
     - 1.08 + 5.4 + 159.408 + 25.92 + 1.08 by 1.08 + 8 x 88.56 + 7 x 2.16 + 10.8 + 1.08

The spine holds ``mbd_apb``, ``mbd_cfg_cdc``, ``mbd_merge``'s arbiter and packing and the first
``tod`` stage at its north end, the fabric stages and the skid buffers beside their strips, and
``mbd_test`` with the reset synchronizers beside the clock pins at the middle of the east edge. The
top's cells take 1,717 um2 with taps and end caps, 13% of the spine's 13,213 um2, and they also fill
the east part of the north band. That figure predates the spine registers below, which add 351 um2
of cells at synthesis (1,166 to 1,517 um2).

No register-to-register path of the top may cross more than half the spine (362 um) in one cycle.
On the old outline the top met setup at placement with ideal clocks, the worst path being the
telemetry packing registers at +1.27 ps. On the upright outline, which stretches the spine from 499
to 724 um, that path missed by 171.8 ps after routing (run ``mbd_top_route``), because the grant
selected among skid buffers up to 700 um south of the packing registers. The ``tod`` delivery
missed for the same reason, with one register driving all eight strips. Distances below are
measured south from the north end of the strips (y = 724.66 um), beside which the arbiter, the
packing registers and the first ``tod`` stage sit.

.. list-table::
   :header-rows: 1

   * - path
     - registers on the way
     - longest hop
   * - ``tod`` to ``u_part0`` to ``u_part3``
     - pin stage, northern copy of the second stage, copy of the third stage beside each pair of
       strips
     - under 362 um, since those ``tod`` pins lie 0 to 299 um south
   * - ``tod`` to ``u_part4`` to ``u_part7``
     - pin stage, southern copy of the second stage at the middle of the spine, copy of the third
       stage between the two strips of each pair
     - about 360 um to the middle, then at most 90 um from the pair copy to a strip's pins
   * - records of ``u_part0`` to ``u_part3``
     - skid buffer, arbiter
     - 361 um (``u_part3``'s ``rec_`` pins lie 336 to 361 um south)
   * - records of ``u_part4`` to ``u_part7``
     - skid buffer, spine buffer at the middle of the spine, arbiter
     - about 360 um each way (``u_part7``'s ``rec_`` pins lie 699 to 724 um south)

The ``take`` decode runs the same hops north to south, from the arbiter's registers to the skid
buffers of the northern strips and to the spine buffers. A register between two points of the spine
costs the same wire wherever it sits between them, so the placer does not put these registers at
the middle by itself. Left free in a trial placement of the top, the spine buffers landed beside
their skid buffers, and the pair copy for ``u_part6`` and ``u_part7`` 130 to 230 um north of the pins
it drives.
The floorplan must therefore hold the southern second-stage copy and the four spine buffers in a
region at the middle of the spine (y = 340 to 410 um), each pair copy of the third stage in a region
between its two strips' ``tod`` pins, and each skid buffer beside its strip's ``rec_`` pins. With the
first two kinds of region in place, a trial placement put every spine buffer and ``tod`` copy inside
them and met setup with ideal clocks (+3.3 ps, on the grant to the packing registers), but it drew
the skid buffers of ``u_part6`` and ``u_part7`` 250 um north of their pins, which the third kind of
region is for. The top's floorplan now holds all three kinds in regions of the spine's east half
(run ``mbd_top_spine_regions``), and routed on the partition's final views (run ``mbd_top_tracks``)
no ``tod`` or record hop misses setup. The synchronized core reset still crosses half the spine in one
cycle to the end strips (design review N10).

A region also holds the logic that feeds only its registers. A combinational cell joins the region
once every load of its outputs is in it, so logic shared with other registers stays free. Without
this, the placer put the load multiplexers of the southern spine buffer beside the skid buffer of
``u_part7``, 290 um south of their registers, and the 66-bit load select ran down the spine and the
data back up in one cycle (-58.2 ps at SS on run ``mbd_top_telemetry_buffer``). A fourth kind of
region, under the telemetry pins at the north end of the spine's east half, holds the head pointer
and the multiplexers that drive ``tlm_tdata`` and ``tlm_tlast`` from the two output entries (run
``mbd_top_spine_plan``).

The nets between the spine's registers (the ``tod`` copies, the record buffers and the reset copies)
run north to south on M3 and get repeaters at a fixed pitch along the line from their driver, placed
by the flow after the tree. The pitch comes from the slew limit at SS:

* M3 has 36 ohm/um. The extraction gives about 0.19 fF/um, mostly coupling to the neighbouring spine
  wires, and it lumps that coupling at the far end of each straight piece. The far end of a piece of
  length L then sees about the driver's slew plus ln 9 times r L (c L + C_in).
* A ``BUFx6f`` (RVT) drives 20 fF with about 55 ps of slew at SS and loads the next piece with 1.1 fF.
* The target is 256 ps, 80% of the 320 ps limit, for the route's detours and vias. That allows
  L = 110 um, and the pitch is 100 um.

The same formula gives 0.38 ns for the 124 um piece that sign-off read at 0.35 ns on run
``mbd_top_telemetry_buffer``, so it errs on the safe side. The estimate of the flow spreads the
coupling along the wire and read 0.19 ns there, which is why its own slew repair left these nets long.

Each descriptor pin stands on the west edge level with the partition pin that it feeds, on the same
layer, so every descriptor wire is a straight run of 6.5 um. Each strip's 26 scan pins leave the
east edge level with the strip. Clocks, resets, test controls and the top's five chains sit within
8 um of the middle of the east edge. The telemetry pins stand on the north edge above the spine,
beside the merge's output buffer, because ``tlm_tready`` and ``tlm_tdata`` have 431 ps inside the top.
APB and time take the north edge west of them, within 140 um of the east end.


Layers, power grid and bumps
============================

=========  ========  ==============================================
level      signals   supply
=========  ========  ==============================================
partition  M2 to M6  M1 and M2 rails, M5 and M6 straps, pins on M6
top        M2 to M7  M7 straps, M8 and M9 mesh, bumps on M9
=========  ========  ==============================================

Clock nets use M4 to M6 in the partition and M4 to M7 in the top.

* Partition grid. M1 and M2 follow the rows. M5 straps are 0.12 um wide, a VDD and VSS pair every
  2.7 um, and M6 straps 0.288 um, a pair every 5.4 um. The M6 straps run the length of the strip and
  are its supply pins. With M5 pairs every 5.4 um, a clock buffer 2.7 um along the 18 nm rails from
  its strap dropped 0.91% on VSS, against the partition's share of 0.5%.
* Macros. The upright macros present their M4 supply bars running east-west, so a macro grid of M5
  straps joins them to M6. A sketch row draws about 12 mA a net (its Liberty's internal power and
  the 2 mW of the workload), so it has four pairs 0.216 um wide, 1.6 um apart. The ring has pairs
  0.12 um wide every 5.4 um. The core's M5 straps give way over each macro and its halo, so every
  pin edge keeps a gap of about 2.4 um on each side. Sign-off's IR on the routed database with this
  grid laid in read 0.27% on VDD and 0.26% on VSS, against 1.21% and 0.91% with one pair every
  5.4 um, where the VDD strap at a sketch row's east edge lost its vias to the bars.
* Top rows. M1 and M2 rails and M5 and M6 straps at 5.4 um serve the top's own rows. M7 straps of
  0.544 um at 5.4 um run north-south across the die and leave M7 tracks in the spine.
* Over the strips. No top signal runs over a strip, and the partition obstructs M1 to M6 there.
  Each strip's own grid adds M7 straps of 0.544 um in VDD and VSS pairs 0.072 um apart every
  2.16 um, joined by vias to the partition's M6 supply pins and to M8. One pair straddles the
  strip's middle, where sign-off's IR solver takes each partition's current off its supply pins,
  and the V6 arrays onto the pins use a 0.078 um cut pitch, 28 cuts at each crossing (run
  ``mbd_top_strip_pairs``).
* Mesh. M8 and M9 straps are 1.6 um wide, a VDD and VSS pair every 5.556 um, nine pairs to a bump
  pitch. Each net's straps stand a quarter pitch either side of every bump centre, so each pad
  covers three M9 straps of its own net. The vias from M6 to M7 (cut pitch 0.34 x 0.08 um in the top's
  rows, 0.078 um over the strips) and from M8 to M9 (0.114 um) use cut pitches that the deck
  accepts.
* Bumps. VDD and VSS bumps alternate at 50 um pitch in both directions over the whole die, 4
  columns by 15 rows from (21.444, 18.28) um, centred on the outline with VDD at the south-west
  corner, 30 of each. Each bump is given to sign-off as source points every 4 um along the three M9
  straps of its net under its 16 um pad, 12 points a bump, 360 on each net.


Budgets
=======

Power and IR drop
-----------------

Each macro draws the specification's figure: 3 mW for the ring and 2 mW for each sketch macro at
full rate, 0.2 mW each in shift. Sign-off gives the macros these figures alone, with the kit's
memory views stripped of their power groups. On the routed design with the workload's activity at
SS, a partition draws 22.29 mW in func, 11.01 mW of it in the macros, and 10.21 mW in shift. The
top draws 185.28 mW in func and 87.81 mW in shift, 6.94 mW and 6.13 mW of it in its own cells (run
``release_1_1``). That is 1.3 W/mm2 over the top's 0.142 mm2.

The plan was first sized on estimates from the placements with vectorless activity (run
``mbd_top_ir``): 35.3 mW a partition in func, 22.1 mW in shift and 286 mW at the top, or 2.1
W/mm2. The grid and bump figures below were set against those.

Static drop is at most 3% per rail at 1.25 times the functional peak, which is all ports bursting
at minimum frame size as in the sustained workload. It is also at most 3% in shift with the shift
simulation's activity. We split the limit between the levels, because their drops add. The
partition's drop is measured from its own M6 pins, and the top's from the bumps down to those pins.

.. list-table::
   :header-rows: 1

   * - level
     - share at the workload's power
     - basis
   * - partition
     - 0.5%
     - The ASAP7 reference figure of 0.2% for a block's own drop at 1.6 W/mm2 scales to 0.31% at
       the partition's 2.5 W/mm2 (35.3 mW over the first outline of 235.116 x 60.48 um; the upright
       outline of 159.408 x 88.56 um has the same area within 1%).
   * - top
     - 1.9%
     - wide M8 and M9 straps and several source points a bump
   * - sum
     - 2.4%
     - static drop scales with current, so this is 3.0% at 1.25 times the power

Both modes use the same split. Shift power is expected to stay below the functional peak, since the
shift clock is a fifth of the core clock. The staggered phases spread the register current over
four edges a period, so each edge draws about a quarter of an unstaggered shift's peak. A static
run sees only the mean current. Alternating bumps give each rail half the bump density, which is why
each bump is fed at several points.

The top missed its share on the first floorplan in both modes (run ``mbd_top_ir``, OpenROAD's
power grid analysis from the bump source points, on the placement at 4 entries, Serin-MBD design
review R11). The table keeps that run.

==============  ==========  ===============  ===============  ================
mode            power (mW)  VDD drop         VSS drop         top's share
==============  ==========  ===============  ===============  ================
func, 1.25 x    358.0       24.1 mV, 3.82%   28.2 mV, 4.48%   1.9%, missed
shift           179.3       12.1 mV, 1.91%   14.2 mV, 2.25%   1.9%, missed
==============  ==========  ===============  ===============  ================

The worst node is a partition's in every case. The cause is the M8 and M9 mesh between bumps. On
the first grid, lowering each part's resistance in turn put about 13 mV of the 23.9 mV on VDD in
M8 and M9, spread between bumps 100 um apart on one net, 4 mV in M7 and 5 mV in the vias from M6 to
M8. The feed under each pad is not the limit. The mesh already covers 58% of each layer with 1.6 um
straps, the width known to pass the deck, and 2.0 um straps on M8 would take off only about 1.5
mV. With the bump pitch fixed at 50 um, the split of 0.5% and 1.9% does not hold for this floorplan
at 358 mW. The figures rest on estimated power. The run also models each partition as one current
source at the M6 straps in its strip's middle, which concentrates the current at that node, and the
sign-off command judges the drop at the same node. The run was made before the clock tree,
repair and routing.

On the routed design at the power above, sign-off reads these drops (run ``release_1_1``).

================  ==========  =========  =========  ==========
level, mode       power (mW)  VDD drop   VSS drop   share
================  ==========  =========  =========  ==========
partition func    22.29       0.205%     0.218%     0.5%, met
partition shift   10.21       0.107%     0.077%     0.5%, met
top func          185.28      1.074%     1.040%     1.9%, met
top shift         87.81       0.493%     0.477%     1.9%, met
================  ==========  =========  =========  ==========

With both levels' drops added on each rail, func reaches 1.28% (VDD), which is 1.6% at 1.25 times the power,
within the 3% limit.

Ports
-----

The top's port budgets, which the chip must meet at its pins, are in the Serin-MBD integration
notes, Port budgets. The partition's follow from them and from the spine. All are in func mode
against ``core_clk`` unless stated, taken from the mean clock arrival at the port registers, with
30 ps of setup uncertainty.

Every partition port except the descriptor inputs is registered inside the partition, and
``desc_tready``, ``rec_tvalid`` and ``cfg_ack`` are their registers anded with ``rst_n``. On the
top side the ``cfg_`` bus is registered once every two strips and ``rec_`` enters a skid buffer
beside its strip. ``tod`` comes from the copy of the last ``tod`` stage beside each pair of strips.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the partition
     - reason
   * - ``desc_*``
     - 440 ps in and out
     - The top's 420 ps leave 521 ps. Its port buffer and 6.5 um of wire take 20 ps, which leaves
       the partition 471 ps for its input buffer and the register's setup.
   * - ``tod``, ``cfg_*``, ``rec_*``, ``rst_n``, ``scan_in``, ``scan_out``
     - 330 ps in and out
     - the spine register's clock-to-output and up to 110 um of spine wire, which leaves the
       partition 581 ps
   * - ``rst_n`` to ``desc_tready``, ``rec_tvalid`` and ``cfg_ack``
     - 2 ns, no hold check
     - The gating keeps a transfer from being taken at an edge that samples the reset. The rising
       edge of ``rst_n`` never reaches these ports, because their registers still hold zero in that
       cycle, and the testbench checks all three low while ``rst_n`` is low and in the cycle it
       rises. The falling edge comes from the top's reset synchronizer, which asserts
       asynchronously, so the path gets a bound in place of the cycle.
   * - every port in shift
     - 2.0 ns in and out, against the chain's own phase clock, and against ``scan_clk_a`` for the
       functional ports
     - 40% of the 5 ns tester cycle
   * - every port in capture
     - 2.0 ns in and out, against ``capture_clk``
     - 40% of the 5 ns tester cycle

Clocks, hold and threshold voltage
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - uncertainty
     - setup 30 ps, hold 10 ps in every mode, with 5% OCV and 10% on the typical-only macros
   * - port registers
     - within 5% of the period or 30 ps of the mean clock arrival, at every corner
   * - shift skew
     - 100 ps within one phase over the top and every partition: 50 ps inside a partition, 30 ps
       between the eight strips' scan clock pins and 20 ps for the top's own registers against the
       partitions' mean
   * - hold margin in a partition
     - 6 ps, since hold inside a block reads 4 to 6 ps worse in flat timing
   * - hold buffers
     - under 8% of cell area
   * - threshold voltage
     - RVT, LVT and SLVT loaded, LVT for registers and clock buffers, SLVT at most 35% of instances
       and used on the sketch add and the table pick

The port drivers in the limits are RVT cells, so RVT stays among the loaded libraries.

Hold buffers have two main sources. The macros need 50 ps of hold on each of their 714 inputs at
every corner, which takes about five buffers an input, or 7.4% of cell area, when the macros are
clocked like the registers. Clocking them up to 50 ps early should cut that to about one buffer an
input, 1.5%. The ASAP7 reference figure for shift hold at the fast corner is 800 buffers for 2,900
scan registers, about 0.28 a register, which is about 4.9% here with chains stitched by placement.
The total of about 6.4% (estimate) is under the 8% limit. Routed, hold buffers take 2.92% of the
partition's cell area (2,480 buffers) and 7.51% of the top's (3,212 buffers), run ``release_1_1``.

At the top, shift hold is repaired once more on the global route's parasitics, after the stage's
functional repairs. Repaired only at the tree, a chain link in the spine read +2.9 ps at global route
and -5.2 ps at sign-off (run ``mbd_top_telemetry_buffer``). Capture hold is repaired at the tree only,
because its input hold on ``tlm_tready`` needs more delay than the functional setup of the head
pointer allows (run ``mbd_top_spine_plan``). The functional estimate at global route
also reads hold about 16 ps better than sign-off at FF on a spine register pair (``u_cfg_fabric``
stage 1 to 2, +10.6 ps against -5.7 ps), 8 ps of it in the clock arrivals and 8 ps in the data
path, so the 10 ps margin of the tree and route stages does not cover it.

The first clock tree at 4 entries, with each clock gate's registers kept together on a chain, needed
2,108 hold buffers in the functional repair, 2.1% of the design's area (run
``mbd_part_cts_branch_order``). Shift hold is clean on that database. Capture hold fails on 280
endpoints by up to 98 ps, because the tree builder balanced the two groups through the muxes from
``clk``, and in capture group B's registers then arrive 117 ps before group A's. The clock tree
script now gives each group mux's scan input copies of the buffers on its path from ``clk``, the
flow repairs hold in capture and in shift as well, and group B captures on ``scan_clk_a`` (Clocks
and modes).


Sizing parameter TABLE_ENTRIES
==============================

``TABLE_ENTRIES`` is the number of entries in each port table, from 4 to 16. It is a parameter of
``mbd_part`` whose default comes from ``mbd_pkg`` and is never overridden at instantiation.
Throughput does not depend on it, and the ranking depth of a record equals it. It was fixed once, at
first synthesis, at 4, the value whose cell count comes nearest the partition's estimate of 25,000
cells.

=======  ========  ==========================================
entries  cells     run
=======  ========  ==========================================
4        35,603    ``mbd_part_entries4_place``
6        39,276    first synthesis at 6 entries, not placed
8        43,419    ``mbd_part_abc_delay``
=======  ========  ==========================================

The counts are from the flow's synthesis of ``mbd_part`` on the SS Liberty with the delay-driven ABC
script. The ranking depth is therefore 4. At 4 entries the other conditions hold as well.

* The pick at *m* + 5 and the write at *m* + 6 met at placement at the slow corner with the 30 ps
  of setup uncertainty, within 6 ps (run ``mbd_part_entries4_place``).
* The 7,422 registers fit thirteen chains of 570 and 571, against 800.
* The strip fits the top outline (159.408 x 88.56 um upright), and the clock tree's hold buffers
  take well under 8% of the design's area (run ``mbd_part_upright_place``).

A larger table ranks more flows and lowers the inherited-count error of the admission rule. A
smaller one shortens the pick path.


RTL freeze
==========

The RTL is frozen at commit 3a6225f, which mends three faults that simulation against this
specification found: the merge arbiter's signed index, the reset gating of ``tlm_tvalid``,
``tlm_tlast`` and ``apb_pready``, and close changes of ``tod[63:7]``. Any later change to the RTL
needs a reason from a report, a review or a failing test, given in its commit.

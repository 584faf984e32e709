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

No synthesis has been run yet. Every cell count, area, register count and power figure below is an
estimate, and the sizes derived from them are redone at first synthesis with the same arithmetic.
The SRAM views are typical-only abstracts, so every figure that rests on macro timing or power is an
estimate as well.

=========  ============  ==========================  =================  ==================================================
level      module        instances                   cells (estimate)   macros
=========  ============  ==========================  =================  ==================================================
partition  ``mbd_part``  ``u_part0`` to ``u_part7``  25,000             1 ``fakeram_256x128``, 4 ``fakeregfile_128x64``
top        ``mbd_top``   1                           14,000 of its own  the eight partitions
=========  ============  ==========================  =================  ==================================================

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
first. Each port keeps the pairwise order of its entries (28 bits at 8 entries, 120 at 16). An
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

``tod`` advances at real time, so a bucket lasts 136 or 137 cycles. Two changes of ``tod[63:7]``
must be at least 16 edges apart, which real time always gives. Closer changes, which only a
stepped ``tod`` can produce, are outside this specification. At edge 0 after reset the previous
bucket is ``b(0)``, the fill counter and the sums are zero and every port is idle.

* A rollover happens at edge *n* when ``b(n) = b(n-1) + 1``.
* A restart happens at edge *n* when ``b(n)`` differs from ``b(n-1)`` in any other way, a step
  forward of more than one bucket or any step back.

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

Sums are 24 bits for bytes and 24 bits for packets, and they are exact. A bucket holds at most
65,535 bytes and 137 packets, so 256 of them cannot overflow 24 bits. A port is OVER at a rollover
if, for some window, the byte sum exceeds that window's 24-bit byte threshold or the packet sum
exceeds its 16-bit packet threshold. Thresholds reset to all ones, which no sum can exceed. A
rollover at edge *n* uses every threshold write whose ``cfg_ack`` is sampled at an edge up to *n*.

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
its last beat on ``rec_``. Records decided at earlier edges count, whether or not their effective
edge has come.

Half range
----------

A long burst could saturate the sketch counters. A rollover at edge *n* is a half-range rollover
when a descriptor accepted at an edge up to *n* - 5 has made some sketch counter at least 2^31 since
the last clear. The sketch sets its sticky half-range flag at edge *m* + 4 for a descriptor
accepted at *m*, and the control samples the flag at the rollover edge. At a half-range rollover
every open burst tries to end with flag SATURATED under the same waiting rule, no burst starts, the
sketch is cleared and ``SATURATIONS`` counts the event. The flag clears with the sketch. Even with
a 65,535-byte descriptor in every cycle, a counter needs 32,768 descriptors to climb from 2^31 to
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
  data. It is registered once every two strips along the spine.
* ``mbd_tod`` registers ``tod`` at the north pins and retimes it down the spine, so that every
  partition sees the top's ``tod`` exactly 3 cycles late (``TOD_LATENCY``).
* ``mbd_merge`` takes the eight ``rec_`` streams through two-entry skid buffers, grants them round
  robin at record boundaries, writes the partition number into the header, packs two 64-bit beats
  into each 128-bit beat and drives ``tlm_`` from registers.
* ``mbd_test`` holds the top's clock muxes and the phase muxes, and distributes ``test_mode``,
  ``scan_en`` and the phase clocks to the strips.

Descriptors go straight from the ``descK_`` pins to ``u_partK``, with no top register. Every
clock-domain crossing is in the top, and a partition holds only the core domain.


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
``clk`` when ``test_mode`` is low and the group's scan clock when it is high. In functional mode
both pass ``clk`` and the tree is balanced across both groups. At the top, ``mbd_clock_mux``
instances select ``scan_clk_p0`` for the core-domain and the APB-domain registers in test mode.

``mbd_test`` drives each partition's scan clocks through a phase mux whose select is ``scan_en``.
With ``scan_en`` high it passes the partition's own phase, with ``scan_en`` low it passes
``scan_clk_p0``. Even partitions get phases p0 and p2 on ``scan_clk_a`` and ``scan_clk_b``, odd
partitions p1 and p3. All four phase clocks pass one mux, the p0 path included, so their insertion
delays match. Capture therefore runs from one root, and ``capture_clk`` is defined on
``scan_clk_p0`` alone at the top. Capture never depends on four tester clocks arriving without
skew.

The core clock enters at the middle of the top's east edge and runs down the spine on a balanced
trunk to the eight strips' ``clk`` pins. Each partition's tree starts at its own east-end pin and
passes its two clock muxes. The top's own registers are balanced to the partitions' port
registers, whose latency the partition's timing views give. The phase clocks follow the same path
through ``mbd_test``.

The tester holds every scan clock low while ``scan_en`` or ``test_mode`` changes, because the muxes
are not glitch-free. ``clk`` and ``pclk`` are held low in test mode.

Clock gating uses the kit's ``ICGx1`` behind ``mbd_clock_gate``, with its test enable on
``scan_en``. The SRAM clock pins are taken off the tree builder's macro tree and driven from the
register tree, up to 50 ps ahead of the register leaves. This covers part of the macros' 50 ps
input hold and gives the read-to-add path of the sketch the same time.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted
asynchronously and released through two-register synchronizers (``mbd_reset_sync``) in ``mbd_top``.
In test mode the synchronizers are bypassed by ``test_mode`` and the pins act directly. Every
register behind a synchronizer takes a synchronous reset, since the kit's scan flops have no
asynchronous reset. The partitions get the synchronized core reset on their ``rst_n`` port. The
core reset is also synchronized into the APB domain, where it drives ``STATUS[0]`` and the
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
       ``mbd_cfg_cdc``. A sketch clear starts at edge 0.
     - SRAM contents, which the fill counter and the clear make harmless. The APB registers.
     - ``descK_tready``, ``rec_tvalid``, ``cfg_ack`` and ``tlm_tvalid`` low. Core-register accesses
       end with ``apb_pslverr``. Top registers answer normally.
   * - ``presetn``
     - the APB registers and the APB half of ``mbd_cfg_cdc``
     - the whole core domain, traffic and records included
     - ``apb_pready`` low

Every port refuses transfers while the logic behind it is in reset. ``desc_tready`` rises at the
first edge that samples ``rst_n`` high, and edge 0, the first edge that can accept a descriptor, is
the next one. A ``cfg_req`` sampled during the core reset is never acknowledged. A record that
``tlm_`` was sending when the core reset asserted is cut short without ``tlm_tlast``, and the
telemetry receiver discards it. An APB access present while the APB domain is in reset waits with
``apb_pready`` low and is performed once the reset has ended. The outcome of each access that meets
a reset is listed in the Serin-MBD interface, Collisions and ordering.

Minimum lengths
---------------

``rst_n`` must be low for at least 40 ns (four ``pclk`` cycles).

* The APB domain sees the core reset through a two-register synchronizer within three ``pclk``
  edges (30 ns) and withdraws a request in flight at that edge. The fourth cycle is margin, so the
  request is low before the core half of ``mbd_cfg_cdc`` leaves reset and an access is never
  performed twice.
* 40 ns is 42 core cycles. A synchronous reset needs one edge. The three ``tod`` retiming stages
  fill with valid time during the reset, so every partition samples a valid ``tod`` at edge 0.
* In test mode the pin drives the registers directly, and 40 ns covers eight 200 MHz scan clock
  periods.

``presetn`` must be low for at least 30 ns (three ``pclk`` cycles).

* The APB half drops its request at the first ``pclk`` edge. The core half sees the request fall
  within three core edges (3 ns) and drops its acknowledge. The APB half's acknowledge synchronizer
  is held in reset for two more edges after the release, so it cannot see a stale acknowledge.
* A request, once raised, stays up for at least one ``pclk`` cycle, which is more than ten core
  cycles. The core always sees it, and an access whose request was raised is performed exactly
  once. One not yet raised is not performed.

The synchronized core reset fans out to every core register in one cycle and is timed in func mode
like any data net.


Scan
====

Every register is a scan flop except the reset synchronizers, which need an asynchronous reset.
The kit's ``SDFHx1`` has only ``QN``, so chains invert between registers, and the shift simulation
allows for it. No chain ends on a synchronizer's first stage.

Partition chains
----------------

Each partition has twelve chains, six in each phase group. ``scan_in[5:0]`` and ``scan_out[5:0]``
belong to group A on ``scan_clk_a``, and ``[11:6]`` to group B on ``scan_clk_b``.

* The RTL puts ingress, hash and sketch on ``clk_a`` and the rest on ``clk_b``. The flow then
  reassigns registers by region. Every register west of a north-south boundary goes to group A and
  every register east of it to group B. The boundary is placed so that the two groups hold equal
  register counts within 2%. In functional mode both muxes pass ``clk``, so the reassignment
  changes nothing there.
* The sketch macros are on group A's clock and the ring on group B's.
* Chains are stitched by placement within one group. No chain crosses a group, so a partition needs
  no lockup latch.
* The six chains of a group are balanced within 5%, and none is longer than 800 registers.

The partition holds about 8,400 registers at 8 entries (estimate). That is about 4,200 per group
and 700 per chain.

=========================================================================  =========
store (estimate at 8 entries)                                              registers
=========================================================================  =========
tables, 4 x 8 x 89                                                         2,848
order matrices, 4 x 28                                                     112
header queue, 8 records of about 205 bits                                  1,640
sums (4 x 4 x 48) and thresholds (4 x 4 x 40)                              1,408
sketch pipeline and bypass                                                 830
counters, ``tod``, accumulators, burst control and totals                  1,350
ingress, hash, record output and configuration interface                   200
=========================================================================  =========

Top chains
----------

``scan_in[12K+11:12K]`` and ``scan_out[12K+11:12K]`` belong to ``u_partK``. The top's own registers
form ``[99:96]``, four chains of about 500 registers (estimate) on ``scan_clk_p0``. The count is set
at first synthesis so that no top chain is longer than the partition's chains, and the top's chains
are balanced within 5% among themselves. The core-domain and the APB-domain
registers are both on ``scan_clk_p0`` in test mode, but through different muxes and trees. Each top
chain crosses between them at most once, through a lockup latch (``DLLx1``) clocked by the
launching side.

Timing of the phases
--------------------

Neighbouring strips shift on different phases, so no two adjacent strips switch on one edge.
Functional paths between groups or strips are cut by ``scan_en`` in shift. The few paths that
still cross phases, into the macros and through the top, have at least 1.25 ns of setup and of hold
margin, since no two phases are closer. Hold in shift must be clean at the fast corner across every
phase pair and partition boundary.


Floorplan
=========

The partition is a 4:1 east-west strip with sibling strips above and below, so its long edges carry
no pins. The descriptor enters at the west end from the port group's parser. Records,
configuration, time, clock, reset and scan leave at the east end to the spine.

Partition size
--------------

We size the strip from the cell area at 53% utilization, plus the macros with a 2 um halo on every
side. Utilization is standard-cell area, taps included and fill excluded, over the core area left
after the macros and their halos. It is measured by the project's own script on the placed
partition.

====================  ==============================  ==========
item                  derivation                      area (um2)
====================  ==============================  ==========
standard cells        3,500 um2 (estimate) / 0.53     6,604
ring, R90             (84.0 + 4) x (16.72 + 4)        1,823
sketch, four in R270  4 x (33.6 + 4) x (8.36 + 4)     1,859
core                  sum                             10,286
====================  ==============================  ==========

A 4:1 core of 10,286 um2 is 50.7 um tall and 202.8 um long. We round up to 189 rows of 0.27 um and
3,780 sites of 0.054 um, which gives a core of 204.12 x 51.03 um at 52% utilization. A margin of
1.08 um (four rows) around the core keeps each strip's boundary rails clear of its neighbours', so
the partition outline is 206.28 x 53.19 um.

The register estimate above puts the scan flops alone near 3,050 um2 (``SDFHx1``, 0.3645 um2 each),
so the cell area will probably come out above 3,500 um2. The first synthesis resizes the strip with
the same arithmetic, and 4,500 um2 would give a core of about 221 x 55 um.

Macro placement
---------------

The ring macro is 84 um long, which cannot stand upright in a 51 um strip, so every macro is
rotated, as the LEF's symmetry allows. All signal pins of both macros are on one long edge, on M4.
Every macro keeps its 2 um halo inside the core, and neighbouring halos touch.

* The four sketch macros form one row along the south edge from the west end, in R270 so that
  their pins face north. Their bodies start 2 um from the south edge at x = 2.0, 39.6, 77.2 and
  114.8 um. The row with halos is 4 x 37.6 = 150.4 um long. A gap is needed between the macros
  because their outermost M4 supply bars lie at the macro edge.
* The ring lies along the north edge in the eastern half, in R90 so that its pins face south. Its
  body runs from x = 109.32 to 193.32 um and ends 2 um below the north edge.
* The ring body ends 10.8 um from the east edge. The column of 8.8 um beyond its halo, at full
  strip height, holds the time register, the configuration interface and the test logic beside
  their pins.
* The hash sits just east of the descriptor pins and above the first sketch macro. Each sketch
  row's add and bypass sit above its own macro. The tables, the order matrices and the record logic
  sit east of the sketch row and below the ring, the largest register group at about 3,000
  registers, and spread west along the channel as placement needs.

The datapath runs east along the channel between the two macro rows. The rows overlap for 43.1 um
(x = 107.32 to 150.4 um), and there the channel is 51.03 - 12.36 - 20.72 = 17.95 um between halos
and 21.95 um between macro bodies. Elsewhere it is at least 30.3 um. A trial placement must show,
with the router's pin access on the rotated macros, that every macro pin is reachable before the
rest of the flow is built on it.

Partition pins
--------------

The west edge carries ``desc_tdata``, ``desc_tvalid`` and ``desc_tready`` (130 pins, 0.39 um apart on
average). The east edge carries 236 pins in bands from north to south: ``tod`` beside the ring, the
``cfg_`` bus, then clock, reset, test and scan, and ``rec_`` at the south beside the tables. Pins on
the east and west edges use M4 and M6. No pins sit on the north or south edges.

Top outline
-----------

The eight strips are stacked from ``u_part0`` at the north to ``u_part7`` at the south, all in R0,
and abut. Their margins leave 2.16 um between neighbouring cores, so there is no channel between
strips. The spine runs along the east edge.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - west band
     - 5.4 um
     - the top's port buffers on the 1,040 descriptor pins, each strip's pins in line with its own
   * - strips
     - 206.28 um wide, 8 x 53.19 = 425.52 um tall
     - partition outline
   * - spine
     - 25.0 um
     - about 690 north-south wires at its north end (8 x 67 record wires, 78 configuration, 64
       time and about 10 clock, reset and test). M3, M5 and M7 give about 38 usable tracks a um
       after cells and straps (estimate), so 18 um is needed, and we take 25 um to stay under 75% there.
   * - north band
     - 10.0 um
     - the 282 APB, time and telemetry pins over the east 60 um of the north edge, and about 165
       wires that run east to the spine on M4 and M6
   * - outline
     - 236.68 x 435.52 um
     - 5.4 + 206.28 + 25.0 by 10.0 + 425.52

The spine holds ``mbd_apb``, ``mbd_cfg_cdc``, ``mbd_merge`` and the first ``tod`` stage at its north
end, ``mbd_cfg_fabric`` and the later ``tod`` stages along it, and ``mbd_test`` with the reset
synchronizers beside the east pins. The top's cells, about 1,700 um2 (estimate), fill 16% of the
spine, which its wiring sizes. ``tod`` takes three register stages, the last beside each pair of
strips, so that no stage drives more than about 220 um of wire and every partition sees the same
latency. The east edge carries ``clk``, ``rst_n``, the four phase clocks, ``test_mode``, ``scan_en``
and the 200 scan pins, with the clock pins at the middle of the edge.


Layers, power grid and bumps
============================

=========  ========  ==============================================
level      signals   supply
=========  ========  ==============================================
partition  M2 to M6  M1 and M2 rails, M5 and M6 straps, pins on M6
top        M2 to M7  M7 straps over the strips, M8 and M9 mesh
=========  ========  ==============================================

* Partition grid. M1 and M2 follow the rows. M5 straps are 0.12 um wide and M6 straps 0.288 um,
  each a VDD and VSS pair every 5.4 um. The M6 straps end at the strip's edge as its supply pins.
* Macros. The rotated macros present their M4 supply bars running north-south, parallel to M5, so
  a macro grid joins them from the M6 straps by stacked vias where the straps cross them.
* Top grid. M7 straps of 0.544 um run north-south over the strips and meet every partition's M6
  straps. M8 and M9 straps are 1.6 um wide, a VDD and VSS pair every 10 um, which is the starting
  point for the IR run. The vias from M6 to M7 and from M8 to M9 use the cut pitches that the deck
  accepts.
* Bumps. VDD and VSS bumps alternate at 50 um pitch over the whole top outline, 5 columns by 9
  rows, 23 VDD and 22 VSS. Each bump is given to sign-off as source points every 4 um along the
  M9 straps of its net under a 16 um square pad centred on it.


Budgets
=======

Power and IR drop
-----------------

The first power estimate is about 35 mW a partition, 11 mW of it in the macros (3 mW for the ring
and 2 mW for each sketch macro at full rate), and 15 mW in the top. That is about 295 mW over
0.103 mm2, or 2.9 W/mm2. In shift each macro is taken at 0.2 mW.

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
     - The ASAP7 reference figure of 0.2% for a block's own drop at 1.6 W/mm2 scales to 0.40% at
       the partition's 3.2 W/mm2 (35 mW over 10,972 um2).
   * - top
     - 1.9%
     - wide M8 and M9 straps and several source points a bump
   * - sum
     - 2.4%
     - static drop scales with current, so this is 3.0% at 1.25 times the power

Both modes use the same split. Shift power is expected to stay below the functional peak, since the
shift clock is a fifth of the core clock. The staggered phases spread the register current over
four edges a period, so each edge draws about a quarter of an unstaggered shift's peak. A static
run sees only the mean current. The top's share rests on the IR run on the first top floorplan,
which has not been run yet. Alternating bumps give each rail half the bump density, which is why
each bump is fed at several points.

Ports
-----

All budgets are in func mode against ``core_clk`` unless stated, with 30 ps of setup uncertainty.
Every partition port except the descriptor is registered next to its pin on both sides of the
boundary.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budget outside
     - reason
   * - top
     - ``descK_*``
     - 420 ps in and out
     - parser adjacent
   * - top
     - ``tod``
     - 470 ps in
     - into a register at the north pins
   * - top
     - ``tlm_*``
     - 510 ps in and out
     - telemetry is distant, from a register beside the north pins
   * - top
     - ``apb_*``
     - 4.0 ns in and out against ``apb_clk``
     - the APB master's
   * - partition
     - ``desc_*``
     - 440 ps in and out
     - 420 ps outside the top and 20 ps for the top's buffer and 5.4 um of wire, which leaves the
       partition 471 ps for its input buffer and the register's setup
   * - partition
     - ``tod``, ``cfg_*``, ``rec_*``, ``rst_n``
     - 330 ps in and out
     - the spine register's clock-to-output, its buffer and wire to the strip and the port-register
       skew, which leaves the partition 581 ps
   * - both
     - ``scan_in``, ``scan_out``
     - 2.0 ns in and out in shift, against the chain's own phase clock
     - half the shift period, less margin for the tester
   * - both
     - every data port
     - 2.0 ns in and out in capture, against ``capture_clk``
     - the capture clock is 5 ns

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
The total of about 6.4% (estimate) is under the 8% limit.


Sizing parameter TABLE_ENTRIES
==============================

``TABLE_ENTRIES`` is the number of entries in each port table, from 4 to 16. It is a parameter of
``mbd_part`` whose default comes from ``mbd_pkg`` and is never overridden at instantiation.
Throughput does not depend on it, and the ranking depth of a record equals it. We plan 8 and fix
the value once, after trial synthesis, as the largest value that meets all of these.

* The pick at *m* + 5 and the write at *m* + 6 close at the slow corner with the 30 ps of setup
  uncertainty. The match is ``TABLE_ENTRIES`` 32-bit compares, and the order matrix grows as the
  square of the entry count.
* The registers fit the chains. Each entry adds about 4 x (89 + ``TABLE_ENTRIES``) registers, so
  the estimate is about 9,170 at 10 entries and 9,960 at 12, against 12 x 800 = 9,600 with groups
  within 2%. By the estimate, 10 is the upper bound.
* The strip, resized by the floorplan arithmetic above, still fits the top outline, and the hold
  buffers stay under 8%.

A larger table ranks more flows and lowers the inherited-count error of the admission rule. A
smaller one shortens the pick path.

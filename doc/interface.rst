===================
Serin-MBD interface
===================

This is what is seen at the ports and registers of ``mbd_part`` and ``mbd_top``. The behaviour
behind it, with the constants ``TABLE_ENTRIES`` (4), ``EFFECT_DELAY`` (16), ``FREE_DELAY`` (8),
``CLEAR_WINDOW`` (136) and ``TOD_LATENCY`` (3), is given in the Serin-MBD specification. Edge *n* is
a rising edge of ``clk``, and a transfer happens at the edge that samples valid and ready both high.
Edge 0 is the first edge at which ``desc_tready`` is high after a core reset.


Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - edge
     - function
   * - ``desc_tdata[127:0]``
     - in
     - west
     - descriptor word
   * - ``desc_tvalid``
     - in
     - west
     - descriptor valid
   * - ``desc_tready``
     - out
     - west
     - Registered and anded with ``rst_n``, so it is low whenever ``rst_n`` is low. It rises at the
       first edge that samples ``rst_n`` high and stays high until the next reset, so edge 0 is the
       edge after that one.
   * - ``rec_tdata[63:0]``
     - out
     - east
     - record beat
   * - ``rec_tvalid``
     - out
     - east
     - record beat valid, low in reset
   * - ``rec_tready``
     - in
     - east
     - record beat ready
   * - ``rec_tlast``
     - out
     - east
     - last beat of a record
   * - ``cfg_req``
     - in
     - east
     - one-cycle access request
   * - ``cfg_we``
     - in
     - east
     - 1 for a write, valid with ``cfg_req``
   * - ``cfg_addr[7:0]``
     - in
     - east
     - register word index, valid with ``cfg_req``
   * - ``cfg_wdata[31:0]``
     - in
     - east
     - write data, valid with ``cfg_req``
   * - ``cfg_ack``
     - out
     - east
     - one-cycle acknowledge, low in reset
   * - ``cfg_rdata[31:0]``
     - out
     - east
     - read data, valid with ``cfg_ack`` of a read
   * - ``tod[63:0]``
     - in
     - east
     - time of day in ns, sampled at every edge
   * - ``clk``
     - in
     - east
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - east
     - core reset, active low, sampled synchronously, low for at least one edge
   * - ``scan_clk_a``, ``scan_clk_b``
     - in
     - east
     - test clocks, used when ``test_mode`` is high (see Test modes)
   * - ``test_mode``
     - in
     - east
     - selects the test clocks, static during a test
   * - ``scan_en``
     - in
     - east
     - shift enable of the scan flops, the clock gates' test enable and the select of group B's test
       clock
   * - ``scan_in[12:0]``
     - in
     - east
     - chain inputs, ``[5:0]`` group A, ``[12:6]`` group B
   * - ``scan_out[12:0]``
     - out
     - east
     - chain outputs, tied low in the RTL and driven by the chains after scan insertion

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - edge
     - function
   * - ``descK_tdata[127:0]``, ``descK_tvalid`` (K = 0 to 7)
     - in
     - west
     - descriptor of partition K, wired straight to ``u_partK`` beside its strip
   * - ``descK_tready``
     - out
     - west
     - ``desc_tready`` of ``u_partK``
   * - ``pclk``
     - in
     - north
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - north
     - APB3 control
   * - ``apb_paddr[15:0]``
     - in
     - north
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata[31:0]``
     - in
     - north
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - north
     - read data, 0 with an error
   * - ``apb_pready``
     - out
     - north
     - transfer done, low in reset
   * - ``apb_pslverr``
     - out
     - north
     - error, valid with ``apb_pready``
   * - ``tod[63:0]``
     - in
     - north
     - time of day in ns, core domain
   * - ``tlm_tdata[127:0]``
     - out
     - north
     - telemetry beat
   * - ``tlm_tvalid``, ``tlm_tlast``
     - out
     - north
     - telemetry beat valid and last, both low in reset
   * - ``tlm_tready``
     - in
     - north
     - telemetry ready
   * - ``clk``
     - in
     - east
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - east
     - core reset, active low, asynchronous
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - in
     - east
     - shift phases, 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns, and ``scan_clk_p0`` for capture
   * - ``test_mode``, ``scan_en``
     - in
     - east
     - as at the partition
   * - ``scan_in[108:0]``, ``scan_out[108:0]``
     - in, out
     - east
     - ``[13K+12:13K]`` chains of ``u_partK``, ``[108:104]`` the top's own

At the top, ``descK_tready`` rises at edge *a* + 3 and edge 0 is *a* + 4, where *a* is the first
``clk`` edge at which the core reset synchronizer samples ``rst_n`` high: the synchronized reset
passes one more register, one for each pair of strips, on its way to the partitions. ``tod`` reaches every
partition ``TOD_LATENCY`` edges late, so partition K's ``b(n)`` is ``tod[63:7]`` as sampled at the
top pins at edge *n* - 3.


Descriptor word
===============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:0]
     - flow key
   * - [79:64]
     - length in bytes
   * - [81:80]
     - port within the group of four
   * - [95:82]
     - reserved, ignored
   * - [127:96]
     - timestamp in ns, ignored (buckets follow ``tod``)

The partition accepts a descriptor at every edge with ``desc_tvalid`` high outside reset. The
sustained rate is one descriptor per cycle, 1,000 per 1,000 cycles.


Record stream
=============

``rec_`` follows AXI4-Stream rules. ``rec_tvalid`` is never withdrawn before the transfer, and
``rec_tdata`` and ``rec_tlast`` are stable while ``rec_tvalid`` is high and ``rec_tready`` low. A
record is four header beats followed by one beat for each valid entry of its table, in rank order,
with ``rec_tlast`` on the last beat. Records never interleave. Bits not listed are zero.

A record is offered (``rec_tvalid`` high) no later than 12 edges after its end takes effect, or, if
another record is ahead of it, 12 edges after that record's last beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - beat
     - bits
     - field
   * - 0
     - [1:0]
     - port
   * - 0
     - [4:2]
     - partition number, 0 from the partition, written by ``mbd_merge``
   * - 0
     - [12:8]
     - entry count, 0 to ``TABLE_ENTRIES``
   * - 0
     - [16]
     - PARTIAL: the burst was not attributed from its start, or a clear emptied its table
   * - 0
     - [17]
     - HELD: the burst's end waited for a free record slot
   * - 0
     - [18]
     - RESTART: a ``tod`` step ended the burst
   * - 0
     - [19]
     - SATURATED: a half-range rollover ended the burst
   * - 0
     - [63:32]
     - total packets, saturating
   * - 1
     - [63:0]
     - start time, ``{b(n), 7'b0}`` of the rollover that started the burst
   * - 2
     - [63:0]
     - end time, ``{b(n), 7'b0}`` of the event that ended it
   * - 3
     - [47:0]
     - total bytes, saturating
   * - 4 + *k*
     - [31:0]
     - signature of the entry of rank *k* (rank 0 has the largest count)
   * - 4 + *k*
     - [55:32]
     - count of that entry

Telemetry stream
================

``tlm_`` carries the records of all eight partitions under the same AXI4-Stream rules. Each
128-bit beat packs two record beats, the earlier in [63:0]. A record of an odd number of beats ends
with [127:64] zero, so a record with *e* entries takes ``ceil((4 + e) / 2)`` beats. ``tlm_tlast``
marks its last 128-bit beat. Beat 0 carries the partition number in bits [4:2]. Records of one
partition leave in their own order, and records never interleave. ``tlm_tdata`` is driven from
registers, and ``tlm_tvalid`` and ``tlm_tlast`` from registers anded with the synchronized core
reset.


Configuration bus
=================

The ``cfg_`` bus is the partition's register port, in the core domain.

* ``cfg_req`` is high for one cycle, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid in that
  cycle.
* The partition answers with ``cfg_ack`` high for one cycle, 1 to 32 cycles after the edge that
  sampled ``cfg_req``. ``cfg_rdata`` is valid with the acknowledge of a read.
* The master issues no new request before the acknowledge of the last one. A request may be
  sampled at the edge that samples the acknowledge.
* A write takes effect at the edge that samples ``cfg_ack`` high, at the latest. A read returns the
  register's value at some edge between the request and the acknowledge.
* A request sampled while ``rst_n`` is low is never acknowledged.
* A read of an unmapped index returns 0. A write to an unmapped or read-only index is ignored and
  acknowledged.

Partition registers
===================

``cfg_addr`` is a word index. All registers are 32 bits, and unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - index
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4D424450
     - "MBDP"
   * - 0x01
     - ``PARAMS``
     - RO
     - 0x00000404
     - [4:0] ``TABLE_ENTRIES`` (4), [15:8] 4 (ports)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00000100
     - [3:0] port *p* in a burst (open, held ones included, as effective), [7:4] port *p*'s table
       FROZEN, [8] sketch clear busy, [19:16] records waiting to leave (0 to 8)
   * - 0x03
     - ``RESTARTS``
     - RO
     - 0
     - restarts of the window engine, wrapping
   * - 0x04
     - ``SATURATIONS``
     - RO
     - 0
     - half-range rollovers, wrapping
   * - 0x05
     - ``HELD``
     - RO
     - 0
     - bursts that got the HELD flag, wrapping
   * - 0x08 + *p*
     - ``BURSTS[p]``
     - RO
     - 0
     - bursts started on port *p*, wrapping
   * - 0x10 + 4\ *p* + *w*
     - ``BYTE_THRESHOLD[p][w]``
     - RW
     - 0x00FFFFFF
     - [23:0] byte threshold of port *p*, window *w*
   * - 0x20 + 4\ *p* + *w*
     - ``PACKET_THRESHOLD[p][w]``
     - RW
     - 0x0000FFFF
     - [15:0] packet threshold of port *p*, window *w*

Window *w* = 0, 1, 2 and 3 is the sum over 8, 32, 128 and 256 buckets. ``STATUS[8]`` is 1 from edge 0
to edge 135, during the clear that follows reset. ``STATUS[19:16]`` counts records from their
effective edge up to the edge that accepts their last beat, that edge included.


APB
===

The top is an APB3 slave on ``pclk``. ``apb_paddr[15]`` selects the space.

* ``apb_paddr[15] = 0``: the top registers in the APB domain. They answer with no wait state.
  Unmapped addresses read 0, without an error.
* ``apb_paddr[15] = 1``: partition ``apb_paddr[12:10]``, register index ``apb_paddr[9:2]``. Bits
  [14:13] are ignored. The access crosses into the core domain through ``mbd_cfg_cdc`` and
  ``mbd_cfg_fabric``, and completes within 16 ``pclk`` cycles of its setup phase while the core is
  out of reset.

``apb_pslverr`` is raised only by a partition access that meets the core reset (see Collisions and
ordering). A write to a read-only register is ignored without an error.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D424454
     - "MBDT"
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no function
   * - 0x0008
     - ``STATUS``
     - RO
     - see contents
     - [0] core reset asserted, as seen in the APB domain
   * - 0x000C
     - ``ERRORS``
     - RO
     - 0
     - responses with ``apb_pslverr``, wrapping
   * - 0x0010 to 0x7FFC
     - none
     - RO
     - 0
     - unmapped, reads 0
   * - 0x8000 + 0x400 K + 4 *i*
     - partition K register *i*
     - as above
     - as above
     - see Partition registers

The top registers are reset by ``presetn`` only. ``STATUS[0]`` follows the synchronized core reset
with two or three ``pclk`` edges of delay each way.


Test modes
==========

``test_mode`` and ``scan_en`` set the mode at both levels. ``scan_en`` is low whenever ``test_mode``
is low.

=======  =============  ===========  ====================  ====================  ======================
mode     ``test_mode``  ``scan_en``  partition group A     partition group B     top's own registers
=======  =============  ===========  ====================  ====================  ======================
func     0              0            ``clk``               ``clk``               ``clk`` and ``pclk``
shift    1              1            ``scan_clk_a``        ``scan_clk_b``        ``scan_clk_p0``
capture  1              0            ``scan_clk_a``        ``scan_clk_a``        ``scan_clk_p0``
=======  =============  ===========  ====================  ====================  ======================

In capture both groups of a partition are clocked from ``scan_clk_a``, and ``scan_clk_b`` reaches no
register. At the top, ``scan_en`` low feeds both scan clock ports of every partition from
``scan_clk_p0``, so every register of the design captures on ``scan_clk_p0``, and ``scan_clk_p1`` to
``scan_clk_p3`` are unused. Even partitions take ``scan_clk_p0`` and ``scan_clk_p2`` on
``scan_clk_a`` and ``scan_clk_b`` in shift, odd partitions ``scan_clk_p1`` and ``scan_clk_p3``.

The clock muxes are not glitch-free, so ``test_mode`` and ``scan_en`` change only while the clocks
that they select are stopped low.

* ``scan_en`` changes only while every scan clock port of the level is low (``scan_clk_a`` and
  ``scan_clk_b`` at a partition, ``scan_clk_p0`` to ``scan_clk_p3`` at the top), at least 2.5 ns
  after the last falling edge of any of them and at least 2.5 ns before the next rising edge.
* ``test_mode`` changes only under the same condition, with ``clk`` and, at the top, ``pclk`` also
  held low over the same interval.
* ``clk`` and ``pclk`` are held low while ``test_mode`` is high.

Scan chains
-----------

A partition has 13 chains and the top 109. Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]`` and
shifts on one clock. Each scan register passes ``QN`` to the next one's scan input, so the data is
inverted at each register of a chain. The order of the registers is given by the chain map of each
level's final database (``scan/``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - registers
     - shift clock
   * - partition ``[5:0]``
     - group A, the western part of the strip
     - ``scan_clk_a``
   * - partition ``[12:6]``
     - group B, the eastern part of the strip
     - ``scan_clk_b``
   * - top ``[13K+5:13K]``
     - group A of ``u_partK``
     - ``scan_clk_p0`` for even K, ``scan_clk_p1`` for odd K
   * - top ``[13K+12:13K+6]``
     - group B of ``u_partK``
     - ``scan_clk_p2`` for even K, ``scan_clk_p3`` for odd K
   * - top ``[108:104]``
     - the top's own registers
     - ``scan_clk_p0``

Every chain of the design holds at most 800 registers, and the longest is at most 5% longer than the
shortest.


Collisions and ordering
=======================

Sketch counters
---------------

Updates are applied in acceptance order. Any descriptors at any spacing that hit the same counter,
or different halves of one word, give the same counters and estimates as one-at-a-time updates.
The rows are separate macros, so one descriptor's four updates never meet. The same key on two
ports uses different counters in every row.

Table entries
-------------

* Two descriptors of one flow back to back: the second is a hit on the entry the first wrote.
* Back-to-back misses on a full table: the second picks its victim after the first's write, so the
  two new flows hold different entries.
* A miss with several invalid entries takes the lowest-numbered one.
* Equal counts: the victim is the entry updated longest ago, and the rank puts the most recently
  updated first.
* Counts at 2^24 - 1 stay there and tie by recency as above.
* A table that is FROZEN or FREE takes no update, and a descriptor of another port never updates it.

Records waiting
---------------

* Ports ending at one event queue in ascending port order.
* A port's third end while two of its records wait is held. The burst stays open and attributed,
  and it ends at the first later rollover or restart with fewer than two records waiting.
* A start whose table is still FROZEN is unattributed until the table is freed. At edge *t* + 8 after
  the last beat of the freezing record, the table becomes ACTIVE if the burst is still open, and
  the record carries PARTIAL. ``STATUS[4 + p]`` shows the table FROZEN until *t* + 8. An end that
  takes effect at *t* + 8 leaves the table FREE, and its record has a header only.
* A start effective at *t* + 8 or later finds the table FREE. One effective earlier does not.
* A clear while a held burst's table is ACTIVE empties that table. The burst's record carries
  PARTIAL.
* When ``rec_tready`` stays low, records wait and descriptors are still accepted at full rate.

Window events
-------------

* A change of ``tod[63:7]`` is either a rollover (a step of exactly one bucket) or a restart, never
  both.
* A half-range rollover and an ordinary end at one edge: the end carries SATURATED.
* An end and a start of different ports at one event: no clear starts, since a burst is open after
  the event.
* A start whose effective edge lies in a clear window is suppressed, and the port stays idle.

Configuration during a burst
----------------------------

A threshold write is used at every rollover at or after the edge that samples its ``cfg_ack``, and
at none before the edge that sampled its ``cfg_req``. Between those two edges either value may be
used. A threshold change affects only later decisions, so a burst in progress ends or continues by
the new threshold from its first rollover after the write. Seen from the APB, a write is in use by
the time ``apb_pready`` rises.

Counter reads
-------------

A read of a counter or of ``STATUS`` in the cycle that it changes returns either the old or the new
value, never a mix of bits. A counter counts an event decided at edge *n* at an edge from *n* + 1 to
*n* + 16. ``ERRORS`` is in the APB domain and counts every earlier error response
exactly.

APB against core activity and core reset
----------------------------------------

APB accesses share nothing with the descriptor and record paths, and never stall them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - core reset
     - outcome
   * - already seen in the APB domain (``STATUS[0]`` = 1) at the setup phase of a partition access
     - The access ends with ``apb_pslverr`` and ``apb_prdata`` 0 in the cycle after its setup phase.
       ``ERRORS`` counts it, as it counts every error response.
   * - asserted later, while the request crosses or before the partition answers
     - The request is withdrawn, whatever state the handshake is in, and the access ends with
       ``apb_pslverr``. A write performed before the reset is undone by the reset, so the register
       holds its reset value.
   * - asserted after the acknowledge has risen, before the APB side sees it
     - Either the access completes without error, a read returning the value from before the reset,
       or it ends with ``apb_pslverr``. It never returns a value that the reset produced.
   * - asserted during a top-register access
     - no effect
   * - asserted while an access abandoned by ``presetn`` still holds its request up
     - The request is withdrawn. Whether the abandoned write was performed before the reset makes
       no difference, because the reset returns the register to its reset value.
   * - released, access in the first cycle after ``rst_n`` rises
     - Partition accesses end with ``apb_pslverr`` until ``STATUS[0]`` falls, two or three ``pclk``
       edges after the synchronized core reset is released. Later accesses are performed normally.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``presetn``
     - outcome
   * - asserted during any access
     - The access is abandoned. A partition access whose request was raised is performed exactly
       once in the core, because the request stays up until its own acknowledge. No request is
       raised while ``presetn`` is low, so an access not yet raised is not performed. No acknowledge
       from it reaches a later access.
   * - released, access in the first cycle after ``presetn`` rises
     - An access already on the bus waits with ``apb_pready`` low until the APB domain leaves reset,
       two ``pclk`` edges after the pin. A partition access then also waits for the abandoned access
       to finish its handshake in the core, and is performed normally.

Merge
-----

``mbd_merge`` grants partitions round robin, starting from the partition after the last grant, and
only between records. Beyond that rule the order of records from different partitions is free,
since it depends on when each record arrives. Each partition's records keep their order, and a
partition with a record ready never waits behind more than seven records of others. A record is
ready once its first beat is at the head of its skid buffer, or of its spine buffer for partitions
4 to 7.

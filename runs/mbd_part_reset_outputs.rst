Outputs gated by rst_n
======================

After the synthesis fixes (see the run record on adders), the placed partition met every
register-to-register path within 5 ps, and three output ports failed::

    desc_tready (output)     471.00  616.97 -145.97 (VIOLATED)
    rec_tvalid (output)      581.00  651.04  -70.04 (VIOLATED)
    cfg_ack (output)         581.00  640.22  -59.22 (VIOLATED)

All three start at the ``rst_n`` input port::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: desc_tready (output port clocked by core_clk)

Cause
-----

The RTL ands each of these registered outputs with the reset pin, so that the port drops as soon as the
reset is asserted:

- ``rtl/part/mbd_part.sv``: ``assign desc_tready = ingress_ready && rst_n;``
- ``rtl/part/mbd_record.sv``: ``assign rec_tvalid = out_valid && rst_n;``
- ``rtl/part/mbd_part_regs.sv``: ``assign cfg_ack = ack && rst_n;``

That makes each a port-to-port path. ``rst_n`` arrives at the east edge 330 ps into the cycle (the spine's
share), and ``desc_tready`` must leave the west edge 440 ps before the next edge. That leaves 141 ps, less
uncertainty, to cross the 250 um strip through the reset's buffer tree, which no placement can meet. The
two east-side outputs have 281 ps for a path that starts at the reset tree and ends at the east edge.

Trial
-----

To see what the rest of the design does, a private copy of the RTL with the three ``&& rst_n`` removed
went through the same flow (synthesis, floorplan, placement, in ``build/flow/exp_root``). The register
outputs then reach the ports directly:

.. list-table::
   :header-rows: 1

   * - RTL
     - placed WNS (ps)
     - placed TNS (ps)
     - failing endpoints
   * - as committed
     - -146
     - -296
     - 3
   * - outputs straight from their registers
     - -5.6
     - -79
     - 42

The remaining paths are the record read mux into ``rd_count`` and ``rd_signature``, the 48-bit saturating
burst byte total, and the table's order bits.

The fix belongs in the RTL: each of the three outputs should come straight from its register. The
registers are reset synchronously, so each port falls at the first edge that samples ``rst_n`` low,
which is a cycle later than now. Whether the interface allows that cycle is for the specification, since
a transfer in it meets logic that is being reset at the same edge.

Not checked: the trial's RTL against the bench.

Pin access on the rotated macros
================================

The floorplan turns the four sketch macros to R270 and the ring macro to R90, so that their pins face the
channel between the two macro rows. We ran the router's pin access on the first floorplan of the full
partition (TABLE_ENTRIES = 8) with the power grid in place, before building the rest of the flow on it::

    make -f flow/Makefile pin-access

It fails on both macro types::

    [ERROR DRT-0073] No access point for u_sketch.gen_row\[0\].u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_window.u_ring.u_macro/rd_out[0] (fakeram_256x128).

Cause
-----

Every signal pin of both macros is a 24 x 24 nm square on M4 at the macro's left edge in R0. M4 is a
horizontal layer. In R0 the router reaches each pin with a horizontal M4 stub from the west, which is the
preferred direction. Turned by 90 degrees, the pins face north or south, and the router finds no access
point: it does not leave a macro pin in the non-preferred direction, and it takes no via up from it.

We tried to rule out the other causes:

.. list-table::
   :header-rows: 1

   * - variant
     - sketch macros
     - ring macro
   * - R270 and R90 as planned, grid in place
     - no access
     - no access
   * - same, power grid removed
     - no access
     - no access
   * - sketch macros moved to R0 at the same place
     - reached
     - no access
   * - sketch macros in MXR90
     - no access
     - no access
   * - eight offsets in x (0, 24 nm) and y (0, 8, 16, 40 nm), including the one that puts every pin
       centre on an M4 and an M5 track
     - no access
     - no access
   * - ``-via_access_layer M4`` or ``M5``, ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``
     - no access
     - no access

Outcome
-------

The floorplan of the architecture (Serin-MBD architecture, Floorplan) cannot be routed as it stands. Any
orientation that keeps the macros' pin edge vertical (R0, R180, MX, MY) is reachable, but then the ring
macro stands 84 um tall and does not fit a strip of about 60 um. The choice between a taller strip, a
different ring organisation and an own abstract of the rotated macros is open and is not made by the flow.
Until it is, ``make pin-access`` fails and stays out of the placement's prerequisites, and the flow places
the macros as the architecture says, so that timing and scan can go on.

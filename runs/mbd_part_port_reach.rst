Partition trial mbd_part_port_reach
===================================

A trial of port buffers beside the partition's output pins, for the view row of the pending list.
It started from run ``closure_capture``'s partition databases (the same as run ``closure_clean``'s),
on 4 threads beside other runs, and was not kept.

Cause
-----

``scripts/check_liberty.tcl`` reads the partition's FF view 10.7 ps off its routed netlist at
``scan_out[7]`` (SS 9.9 ps). On the final database, 43 of the 113 outputs have their last buffer more
than 10 um from the pin:

- the eight scan outputs ``scan_out[0]`` to ``[3]`` and ``[5]`` to ``[8]``, each driven by a
  BUFx16f that timing-driven placement inserted (``wire4288`` to ``wire4303``, ``max_cap4292`` to
  ``max_cap4300``) 121 to 133 um from the pin, which the port-buffer step at global route takes as
  the port's buffer;
- 13 of the flow's own port buffers, left beside their drivers (``cfg_ack`` 93.5 um, ``cfg_rdata``
  30 to 59 um, ``rec_tvalid`` 77 um);
- 22 placement buffers on ``rec_tdata`` and ``rec_tlast``, 12 to 91 um away.

The view lumps the wire from an output's last cell to its pin into the output arc. The scan outputs
have the longest wires and the largest differences; the other 35 read 2 to 6 ps.

Attempt 1: buffers in the ECO
-----------------------------

A step in the partition's ECO put a BUFx4 beside each of the 43 pins. The reroute of 179 nets (86
changed, 93 neighbours) left 67, 43 and 29 DRC markers over its three rounds, so the stage refused its
repairs. 24 of the last 29 are corner spacing on M2 and M3 between rerouted and held wires in the east
column, the router limit of run ``eco_local``. On that database the view read 0.9 ps at both corners,
which confirms the cause, but flat timing fell: capture SS setup from +27.5 to -15.2 ps (the added
``desc_tready`` buffer lies on the path from ``rst_n``) and func SS setup from +1.9 to -1.7 ps at
``tlm_tready``.

Attempt 2: a reach at the port-buffer step
------------------------------------------

``buffer_bare_ports`` takes a reach: an output's buffer must stand within 10 um of its pin, and a new
one is placed at the pin. The stage buffered 110 ports instead of 84, and every output's buffer ended
within 3.2 um of its pin. The partition was routed again from global route (0 router violations) and
its ECO accepted (Vt swaps only). Sign-off timing, WNS setup / hold in ps:

============  ================  ================  ================  ================
mode          SS before         SS after          FF before         FF after
============  ================  ================  ================  ================
func          4.8 / 22.5        4.7 / 24.0        157.1 / 5.5       162.2 / 4.7
shift         1219.0 / 25.7     1147.6 / 28.4     1346.1 / 5.5      1319.8 / 6.5
capture       496.6 / 23.8      386.0 / 24.2      666.5 / 3.4       602.6 / 3.3
============  ================  ================  ================  ================

The view's largest difference fell from 10.7 ps to 0.5 ps at both corners (``rec_tdata[3]``). Flat
timing with the old top: capture SS setup +26.7 ps, func SS setup +2.5 ps and hold +15.5 ps (from
+22.1, not examined), capture FF hold +1.2 ps; func FF and shift were not run. The sign-off timing run
failed on clocks, with two clock pins at 60.8 ps against 60 ps at TT (40.2 ps before, for example at
``u_table.gen_port[2].gen_entry[3].baseline[28]``), whose cause was not found. Routing, drc, lvs,
equivalence, power and IR were not run, and the top was not rebuilt on the new views.

The change is not in the flow. It would rebuild both levels, and it first needs the clock slew miss
explained. Route took 7,972 s on 4 threads of a shared machine. The change tried:

.. code-block:: diff

   diff --git a/flow/lib/eco_repair.tcl b/flow/lib/eco_repair.tcl
   index 960d3fd..d4b8d35 100644
   --- a/flow/lib/eco_repair.tcl
   +++ b/flow/lib/eco_repair.tcl
   @@ -193,9 +193,12 @@ proc split_gate_enable_inputs {buffer_cell} {
    }

    # Sign-off wants a buffer between every switching port and its logic. Loads other than buffers on an
   -# input's net get one, and so does an output that is not the only load of a buffer.
   -proc buffer_bare_ports {buffer_cell skip} {
   +# input's net get one, and so does an output that is not the only load of a buffer. With a reach (um),
   +# an output's buffer must also stand within it of the pin, and a new one is placed at the pin: the
   +# block's Liberty view lumps the wire from an output's last cell to its pin into the output arc.
   +proc buffer_bare_ports {buffer_cell skip {reach ""}} {
      set block [ord::get_db_block]
   +  set dbu [$block getDbUnitsPerMicron]
      set count 0
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
   @@ -216,11 +219,22 @@ proc buffer_bare_ports {buffer_cell skip} {
        } else {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} continue
   -      if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
   +      set box [$bterm getBBox]
   +      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
   +      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
   +      set near 1
   +      if {$reach ne ""} {
   +        set cell [[$driver getInst] getBBox]
   +        set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
   +        set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
   +        set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= $reach}]
   +      }
   +      if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 && $near} continue
   +      set place [expr {$reach eq "" ? {} : [list -location [list $pin_x $pin_y]]}]
          if {[llength [$net getITerms]] == 1} {
   -        insert_buffer -buffer_cell $buffer_cell -net $sta_net -buffer_name ${label}_port_buffer
   +        insert_buffer -buffer_cell $buffer_cell -net $sta_net -buffer_name ${label}_port_buffer {*}$place
          } else {
   -        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [get_ports $name] -buffer_name ${label}_port_buffer
   +        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [get_ports $name] -buffer_name ${label}_port_buffer {*}$place
          }
        }
        incr count
   diff --git a/flow/lib/global_route.tcl b/flow/lib/global_route.tcl
   index 0b228e0..c225f49 100644
   --- a/flow/lib/global_route.tcl
   +++ b/flow/lib/global_route.tcl
   @@ -11,7 +11,10 @@ set_routing_layers -signal $signal_layers -clock $clock_layers
    # Only where the block names the ports that stay bare: its clock ports enter through the tree's root
    # buffers, and the test mode ports are constants.
    if {[info exists bare_ports]} {
   -  buffer_bare_ports BUFx4_ASAP7_75t_R $bare_ports
   +  if {![info exists port_buffer_reach]} {
   +    set port_buffer_reach ""
   +  }
   +  buffer_bare_ports BUFx4_ASAP7_75t_R $bare_ports $port_buffer_reach
      detailed_placement
    }

   diff --git a/flow/mbd_part/setup.tcl b/flow/mbd_part/setup.tcl
   index d6c2018..da621aa 100644
   --- a/flow/mbd_part/setup.tcl
   +++ b/flow/mbd_part/setup.tcl
   @@ -23,6 +23,7 @@ set east_column 10.8
    set place_density 0.62
    set signal_layers M2-M6
    set bare_ports {clk test_mode scan_en}
   +set port_buffer_reach 10                         ;# um from an output's last buffer to its pin
    set clock_layers M4-M6

    # eco

=============================
Serin-MBD flow and own checks
=============================

Both levels are built by a small Tcl flow library on OpenROAD, driven by make, and judged by the
machine's ``signoff`` command, which is the project's sign-off. Only SIGNOFF PASS signs a level off.
The flow's stages, the checks that the project writes itself and the two open items that come from
the sign-off command are described here. The design is specified in the Serin-MBD specification and
its chip-facing views in the Serin-MBD integration notes.


Repository
==========

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/part``, ``rtl/top``, ``rtl/common``
     - the RTL of the partition, the top and the shared wrappers
   * - ``rtl/macros``
     - behavioural models of ``fakeram_256x128`` and ``fakeregfile_128x64``
   * - ``model``
     - the reference model that both benches compare against
   * - ``tb``
     - the benches of both levels
   * - ``designs``
     - the design description of each level for ``signoff``
   * - ``flow``
     - the Tcl flow library, the per-block setup, floorplan, clock and ECO files, and the SDC of each
       level
   * - ``signoff``
     - sign-off configurations, the locked limits and the pending list
   * - ``scripts``
     - generators and the project's own checks
   * - ``scan``
     - the chain and phase maps of both levels, generated from the final databases
   * - ``tests/cases``
     - the bad inputs on which each own check must fail
   * - ``doc``
     - the specification, the interface, the integration notes, the design review table, the
       verification notes and these notes
   * - ``runs``
     - the table of runs and a record of each run that decided something

``build`` is not part of the repository. Each stage saves its database under
``build/<block>/<stage>/``.


Flow
====

The flow runs one level at a time, the partition first, since the top reads the partition's
abstract from its floorplan on.

::

    make synth BLOCK=mbd_part        # then floorplan, place, cts, route, eco, final, gds
    make -f flow/Makefile BLOCK=mbd_part check
    make -f flow/Makefile BLOCK=mbd_part ABSTRACT_STAGE=final abstract
    make place BLOCK=mbd_top
    make -f flow/Makefile BLOCK=mbd_top ir
    make signoff                     # both levels to GDS, the sign-off runs and the own checks; hours
    make views                       # hand-off views from the final databases
    make own-faults                  # each own check on its bad input, which it must fail

``make signoff`` builds both levels to GDS with the partition's abstract from its final database,
then runs ``scripts/signoff.sh``: the sign-off run of each level and of its shift variant, flat
timing, the targets that ``signoff`` does not measure, and the scan and reset simulations. ``make
views`` writes the hand-off views of both levels from the final databases as they stand (Serin-MBD
integration notes, Hand-off views), with the top's scan windows from the shift sessions of flat
timing, so it follows ``make signoff`` (or ``make own-checks``) on the same databases. ``make
own-faults`` reads the views for the constraint check's faults.

The flow runs on 14 threads (``THREADS``) and the sign-off runs on 8 jobs (``SIGNOFF_JOBS``), and a
run repeats exactly only at the same thread count.

The ECO stage repairs a routed database locally, a session for each mode and corner, slow corner
first, and every mode and corner is timed again at its end; it keeps its input unless nothing got
worse. Sizing with hold buffers beside their endpoints, with only the changed nets routed again
against held wires, did not converge in its DRC rounds, since the router does not apply its corner
spacing rule against held wires (run ``eco_local``). Both levels therefore run it with
``eco_vt_only`` set: setup by swaps to a lower Vt at the slow corner, hold by swaps to a higher Vt at
the fast corner within the setup slack that the slow sessions measured (run ``eco_vt_only``). In the
partition no wire changes; the top adds a few hold buffers, as below. ``make signoff SIGNOFF_RECORD=1`` writes both levels' figures to
``runs/signoff.csv``.

OpenSTA lists a path's pins from its endpoint back. The hold session read them in that order as if
from the start, so it reached only each path's launching register and no cell of the path, and
nothing on a path from an input port. With ``eco_hold_path_cells`` set, which the top's ECO sets,
the pins are reversed, and the capturing register follows the path's cells as a last candidate (at
RVT its hold time at FF is about 2 ps shorter than at LVT, and its own input counts among the
endpoints whose setup budget the swap must keep). On run ``eco_keep_swaps`` the top's first ECO left
capture hold at FF 1.4 ps short in sign-off at three endpoints behind input ports, two of whose paths
had only RVT cells. The partition's ECO does not set it: its layout of that run was made without it
and met hold at +6.1 ps, and the setting joins it with its next layout.

The top's ECO also weighs hold at SS (``eco_slow_hold_margin``). Once the slow sessions are done,
every mode is timed at SS again (``flow/lib/eco_budget.tcl``), and in the first fast session each
endpoint whose worst hold path there starts at an input port gets a BUFx2 in front of it while it has
under 17 ps; the hold misses at FF that the swaps leave get one too. On run ``eco_keep_swaps`` the
shift session's balance of the top's registers delayed the APB tree by 29 ps at SS after the capture
session had been timed, nothing timed hold at SS afterwards, and flat timing, which reads the input
ports' reference clock pin inside a partition, missed capture hold at SS by 3.0 ps at
``u_apb.scratch[27]``, 12.4 ps under the ECO's own estimate there. The buffers' reroute met the
router's blind spot for corner spacing against fixed shapes once more (run ``eco_slow_hold``). So a
new cell goes where no other net has M1 or M2 wire over it, where its reach has such a place, and no
neighbour loses its wires (``eco_clear_sites``); from the second DRC round on, a held clock net at a
marker is routed again with the signal nets there (``eco_drc_held_clocks``); and the top takes up to
five rounds.

The top's flow and sign-off read the partition's functional views in every mode. Those carry arcs
from ``clk`` alone, which capture and shift hold low, so the top's own timing sees no path across a
partition's edge in those modes, and flat timing judges them. A trial that gave the top's capture
sessions capture views (arcs from ``scan_clk_a``; run ``closure_capture_trees``) found 552 endpoints into the partitions under the
tree step's hold margin on placement parasitics, and its repair took 1,892 hold buffers against 562,
which would have put the top's hold buffers over 8% of its cell area; out of the partitions it found
none, since a view's early side is its late one. It was left out: flat timing on run
``closure_vt_eco`` read 9.3 ps or more of capture hold into every partition, and the misses out of
the odd partitions came from the routed phase trees, below.

Routing moves the top's trees against the global route's estimate: on run ``closure_vt_eco`` the
core tree's registers came 23 to 43 ps later at FF on the routed extraction, since the spine trunk's
wires read about half again their estimate, and the APB tree's 19 ps earlier. Global route's
capture hold repair therefore adds that shift as hold uncertainty at the registers whose asynchronous
reset comes from a reset port (45 ps) and at the core registers that APB registers feed (40 ps), and
sees the reset inputs; the other inputs stay out of its view for their functional setup. In the ECO's
capture session at SS, the pins of phase 0 and of phase 1 are balanced among themselves, and then
phase 1's trunk is brought to phase 0's by swaps of Vt on the buffers above all of a phase's pins,
which leaves each phase's own spread as it is (the routed phase 1 pins came 26 ps ahead of phase 0's
at FF on that run, within 9 ps on the global route). On the tree database of that run these changes
gave a top that passes sign-off timing in every mode and corner and flat timing in all three modes
at SS and FF (run ``closure_capture_trees``).

Run ``closure_trunk_spacing`` brought in four changes, each from a record:

* Output port buffers beside the partition's pins. ``buffer_bare_ports`` gives an output whose last
  buffer stands more than ``port_buffer_reach`` (10 um in the partition) from its pin a new buffer at
  the pin, since the partition's Liberty view lumps the wire from an output's last cell to its pin
  into the output arc; eight scan outputs had been driven from 121 to 133 um away, and the view was
  10.7 ps off the routed netlist at FF (trials ``mbd_part_port_reach`` and ``closure_port_buffers``).
* Clock nets routed again in the ECO. With the buffers at the pins, the global router sent one clock
  leaf net of the partition round 88 um, and two clock pins read 60.8 ps of slew at TT. The ECO lists
  every clock net with a clock pin over ``clock_reroute_slew_ps`` (50 ps) at TT
  (``eco_clock_wires.tcl``) and routes those nets again with every other wire held. When nets are
  still at DRC markers after three rounds, the clock nets keep their routed wires and the repairs
  are placed and routed again without them (``eco_without_clock_wires`` in the flow's Makefile), so
  that the swaps of Vt, which change no wire, do not depend on them: on run ``rtl_mends`` one clock
  net's route grew from 1 marker to 6 over three rounds and its refusal took the swaps with it,
  while its pins read 56.4 ps at TT, within the specification's 60 ps (run ``eco_keep_swaps``).
* Slew repair at the top's global route with a wider margin. Detailed routing gave three nets of the
  first top of run ``closure_trunk_spacing`` about twice their slew on the global route's estimate
  (up to 414 ps at SS against 320 ps), which the ECO, swapping Vt alone, cannot mend. Routed again in
  the ECO against held wires, they read under the limit, but the corner spacing markers beside them
  did not clear in three DRC rounds and the ECO kept its input; a plain detailed route of the whole
  top with their wires removed did not converge either (368, then 296 violations after two
  iterations of seven minutes each). The top's first capture and shift hold session now repairs
  every net over 60% of its slew limit before the hold buffers go in (``route_slew_margin``).
* Spacing on the top's clock trunks. The routed phase trees' 90 um segments read 0 to 18 fF of
  coupling each, and phase 0 reached its four partition pins 72.3 ps apart at SS on trial
  ``closure_port_buffers`` where the placement estimate had them within 0.2 ps; the Vt swaps of the
  ECO's balance do not scale alike to FF, where phase 0 spread 117.9 ps. Every clock net of the top
  spanning ``trunk_rule_length`` (40 um) or more now takes a rule of twice the minimum spacing at the
  tree step (``flow/lib/top_repair.tcl``); the tree builder's own root nets already had one.
* The capture hold allowance at the top's global route reaches its endpoints. Its endpoint names went
  to OpenSTA with the database's escapes, so 47 of its 53 endpoints were not found (STA-0363, a
  warning) on every top from run ``closure_capture_trees`` to run ``closure_clean``; a missing
  endpoint now stops the stage. With the allowance at the reset endpoints, the repair had put one
  buffer for all of them at the ``rst_n`` port, in front of the bypass gates to the partitions, and
  flat capture setup from ``rst_n`` to ``desc7_tready`` missed by 23.1 ps. The nets from the reset
  ports that lead on to a partition pin or an output port are now held out of that repair, and a
  reset pin on such a net would first get a buffer of its own beside it.

Trial ``closure_register_offset`` brought in two more:

* Phase 0's top registers after the phase trees. The partitions' views carry ``clk``'s clock tree
  paths alone, whose middle lies between the partition's two group trees, and phase 0 reaches group
  A, the later one, so the top's registers came early in phase 0: flat at FF they sat at 381.0 to
  421.7 ps and the partitions' phase 0 registers at 411.3 to 493.0 ps (112.0 ps through the
  hierarchy, run ``closure_trunk_spacing``). The phase trees' balance now takes the core and APB
  registers ``phase_register_delay`` (40 ps at SS) early, so they end that much after its target.
  The delay stands in front of the core and APB clock muxes' scan inputs, which only shift and
  capture use. Phase 0 then spread 78.0 ps at FF and 90.6 ps at SS.
* The top's ECO repairs setup to ``eco_setup_margin`` (20 ps at SS). At 5 ps no session found an
  endpoint, while its later sessions and the final extraction took 8 ps from the functional session's
  estimate and flat timing missed by 0.4 ps at the telemetry input; at 20 ps the functional session
  swapped three cells on those paths, and flat func setup at SS read +4.5 ps, inside a partition.

The test command is ``make test``. It runs ``scripts/ci.sh``: the lock, design, bench, mutant and
coverage checks of both levels, the hash package against its generator, the partition flow through
global placement with the floorplan and scan check and that check's fault test, and ``signoff run
--early`` on the placed partition and on the synthesized top, and the saturation test of the burst
totals with its fault. It ends with a line ``N passed, N failed``.


Own checks
==========

``signoff`` is the project's sign-off, and the project writes no copy or wrapper of its checks. The
targets that it does not measure are covered by short scripts of our own, which ``make signoff`` runs
after the sign-off runs of both levels and of their shift variants (``scripts/signoff.sh``). Each one
fails on a bad input kept under ``tests/cases`` (``make own-faults``).

.. list-table::
   :header-rows: 1

   * - script
     - check
     - group in ``scripts/signoff.sh``
   * - ``scripts/flat_timing.tcl``
     - flat timing of the top with both netlists and every partition copy's parasitics in sta, every
       mode at SS and FF, shift hold per phase pair and per partition boundary, skew within each shift
       phase, and in shift each phase's scan port budgets as times after the clock edge at the pin
       (``scan_windows.txt``, which the top's hand-off SDC takes); the six sessions run ``FLAT_JOBS``
       (3) at a time, about 5.4 GB and six minutes each (trial ``closure_register_offset``)
     - ``flat_timing``
   * - ``scripts/check_liberty.tcl``
     - the partition's Liberty views against its routed netlist and SPEF, port by port at SS and FF
       (below)
     - ``flat_timing``
   * - ``scripts/check_targets.tcl``
     - partition utilization of the frozen netlist in its outline, on the floorplan database (the
       specification's measurement point, within half a point of 53%), with the placement's and the
       routed figures reported beside it, SLVT share, hold-buffer area,
       and that no SDC limits clock-path slew (a clock-path slew check would then be needed)
     - ``targets``
   * - ``scripts/check_clock_groups.tcl``
     - the partition's two group trees on the routed database and its SPEF, group medians within
       15 ps at SS and FF in func and capture. Its fault (``tests/cases/clock_groups_fault.tcl``)
       puts four delay buffers after one group mux.
     - ``targets``
   * - ``scripts/scan_maps.tcl``, ``scripts/check_chains.tcl``
     - chain and phase maps of both levels (``scan/``, generated), chain lengths, balance, phases and
       chain ends
     - ``simulation``
   * - ``scripts/scan_shift.sh``
     - a shift simulation through every chain of the final netlists
     - ``simulation``
   * - ``scripts/four_state.sh``
     - a short four-state simulation in Icarus in which no control output is unknown after reset
     - ``simulation``
   * - ``scripts/saturation.sh``
     - the burst totals' saturation at 2^32 - 1 packets and 2^48 - 1 bytes, on the RTL, with the totals
       preloaded through the design's hierarchy (no run through the ports reaches them), so it runs
       outside sign-off. Its fault (``tests/cases/saturation_fault.sh``) saturates the packet total
       eight counts early.
     - ``simulation``
   * - ``scripts/check_sdc.tcl``
     - each hand-off SDC read in a fresh sta session with the netlist and the views of one corner,
       failing on any warning or error, and the top's shift SDC also timed with the top's SPEF and the
       partitions' shift views, failing on any setup or hold miss. Its faults move one reference
       register (``tests/cases/check_sdc_reference.sed``) and let every ``scan_in`` change from the
       clock edge at the pin again (``tests/cases/scan_window_edge.sed``).
     - run by ``make views``

Liberty views against the layout
--------------------------------

``signoff`` times the top with the partition's Liberty as given and does not judge that view against
the partition's layout. ``scripts/check_liberty.tcl`` does, in one sta session per mode and corner.
It times the routed netlist with its SPEF, then links a wrapper around the view under another cell
name, and compares the worst setup and hold slack at every port, rise and fall, under the same
constraints: the mode's clocks and case analysis, every other port timed against the clock edge at
the port with no input or output delay and no driver, and 4 fF on every output. That covers the
setup and hold values at the inputs, the clock-to-output arcs and the combinational arcs from
``rst_n``.

* Neither side is derated. ``write_timing_model`` writes nominal delays and leaves the session's OCV
  out: the hold check of ``cfg_addr[0]`` reads 384.2 ps in the SS view, the netlist's figure without
  derate, against 423.1 ps with the 5% OCV. The top applies its own derate to the view's delay arcs
  but not to its setup and hold values, so OCV inside the partition at its inputs is seen only by
  flat timing.
* The view carries one delay for each arc to an output, the late one, and the top reads an early
  arrival there as late as the latest. The early side of every output is therefore listed and not
  judged (up to 63.6 ps later in the view than in the netlist, on ``rec_tvalid`` at SS, run
  ``handoff_views``), and flat timing judges hold across the boundary. An input with a
  combinational arc (``rst_n``) has its early side judged on its paths into the block alone.
* Clock ports and the supply pins, which the view lists as inputs, are left out.

The tolerance is 10 ps either way. That is the hold uncertainty that every mode carries at the
boundary, so an error of the view within it is covered by margin that the top already holds. On the
func views of run ``release_1_1`` the largest difference is 0.5 ps at SS and at FF, on
``rec_tdata[3]``, over 990 port slacks. The view lumps the wire from an output's last cell to its pin
into the output arc and does not fully carry it, so before the output port buffers were placed beside
the pins the views read up to 10.7 ps off at FF, on ``scan_out[7]`` (run ``closure_clean``). The
faults that the check is for are larger. Against the netlist of run ``mbd_part_tracks``, a view of
the clock tree database fails on 962 port slacks, by up to 124.8 ps, the FF view checked at SS on
976, by up to 412.1 ps, and an SS view written with the constraints' driving cells on 8, at
``rst_n`` and ``rec_tready``, by up to 34.6 ps.

The check runs on all six hand-off views in ``make views``, and on the func views that the top is
built with (``build/mbd_part/abstract``) in the ``flat_timing`` group of ``scripts/signoff.sh``. Its
fault, ``tests/cases/check_liberty_cts_view.sh``, writes a view from the clock tree database in the
flow's own way and must fail against the routed netlist.


Tool items
==========

Two open items come from the sign-off command itself, one at each level. Each stands in
``signoff/pending`` with a reason that starts with 'tool:', and the smallest own check stands in for
it.

* DRC. The command marks M4.W.3 on the partition's V4 landings, the 0.216 x 0.096 um M4 where the
  sketch grid's M5 straps meet the 0.096 um supply bars of each ``fakeregfile_128x64`` (3,079
  markers, run ``drc_m4w3``). At the partition the command draws the macros' LEF pins, each landing
  merges into its bar and the deck finds nothing. At the top the macros sit inside the partition's
  cell and no pins are drawn for them, so each landing stands alone. The partition's own sign-off
  drc passes, and stands in.
  The release run ``release_1_1`` tried the row again with signoff 1.6d: the same 3,079 markers
  and nothing else at the top, and a clean drc at the partition. Run ``eco_keep_swaps``, a new
  layout of both levels, tried it again: 2,991 markers of the same rule on its sample, nothing
  else at the top, and a clean drc at the partition.
* Mutants. The partition's mutant 16 is equivalent, but the command's proof of it keeps a fixed CPU
  limit of 20 s and ended undecided in every run on the RTL of commit 3a6225f, so the partition's
  score is 25 of 30 against 26 and its sign-off reads OPEN. ``scripts/countdown_proof.sh``, a CI
  step, stands in (Serin-MBD verification notes, Mutants).


The IR drop at the top was a tool item until run ``macro_power``. The command's solver sinks each
hardened partition's whole current through one node at the centre of its M6 supply pin stripes, and
with the kit's memory views adding their own 3 to 6 mW a macro to the specification's figures, the
partition drew 48.7 mW and the top read 2.34% against 1.9%. The sign-off configurations now name
the memory views without power groups (``scripts/macro_power_libs.py``), so each macro draws the
specification's figure alone. The partition then draws 22.3 mW, the top 185.3 mW, and the command
reads 1.074% on VDD and 1.040% on VSS at the top. The spread model that stood in for it,
``scripts/ir_spread.tcl``, was removed with the row.


Partition shape
===============

The partition strip is 1.8:1 and not 4:1. Both macro types carry every signal pin as a small M4
square on one long edge under M1 to M4 obstructions, so the router reaches them only with the macro
upright, and the 84 um ring then sets the strip's height. The specification costs the options, and
the chosen one keeps the 53% utilization, the 40 macros and the pins at the ends. The placed
partition below is run ``mbd_part_upright_place``: 159.4 x 88.6 um, descriptor pins on the west edge,
the four sketch macros upright on the south edge, each with a channel in front of its pins, and the
ring macro upright at the east end.

.. image:: images/mbd_part_placed.png


IR maps
=======

The IR maps of both levels in both modes are ``runs/images/ir_mbd_part_func.png``,
``ir_mbd_part_shift.png``, ``ir_mbd_top_func.png`` and ``ir_mbd_top_shift.png``, drawn by
``scripts/ir_pictures.py`` from the sign-off runs of run ``macro_power``, whose voltage data run ``release_1_1`` gave again byte for byte. ``make views`` draws the same maps into the
hand-off views together with their voltage data.

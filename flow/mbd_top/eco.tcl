# Slew and capacitance first: a driver is sized up, or a BUFx4 beside it takes its farthest loads. A
# long spine net keeps its slew miss, since a buffer beside the driver leaves the wire as long. Setup is
# repaired at the slow corner by sizing alone, with SLVT kept under 34% of the cells, and hold by
# buffers in front of the failing endpoints, within 10 um, while the endpoint keeps 10 ps of setup slack
# (2 ps where its hold would fail without the buffer).
# With eco_vt_only set, sizing takes swaps of Vt alone, and hold goes first to a higher Vt on the path's
# cells: setup to 10 ps above zero at SS, hold to the block's margin at FF while every endpoint that a
# swapped cell reaches keeps 20 ps of setup at SS and 100 ps at FF. The top then buffers the hold misses
# that are left, as below.
# Setup is repaired to eco_setup_margin ps at SS. On run closure_trunk_spacing the functional session left
# +10.4 ps on its estimate, the later sessions and the extraction took 8 ps of it, and flat timing put
# the input ports' reference clock pin inside a partition, 2.8 ps later than at the top alone, so flat
# timing missed by 0.4 ps at u_merge.spare_valid from tlm_tready; at 5 ps, and at 10 ps on a copy of
# that build, no session found an endpoint under the target.
# Five endpoints lay under 20 ps on that ECO's input, all at the telemetry port.
set eco_setup_margin 20
# The trees come first, at the slow corner: the top's core registers in the functional session, the
# scan_clk_a pins of phases 0 and 1 and those two phases' trunks in the capture session, and the
# partitions' scan clock pins of each phase in the shift session (flow/lib/eco_clock.tcl).
if {$eco_vt_only} {
  if {$corner eq "slow" && $mode in {func capture shift}} {
    source $flow_dir/clock.tcl
    source flow/lib/top_clock.tcl
    source flow/lib/eco_clock.tcl
  }
  if {$corner eq "slow" && $mode eq "func"} {
    balance_clock_vt core [lmap pin [register_pins [mux_output $core_clock_mux]] {list $pin 0 0}] {} 10 60
  }
  # In capture every phase tree hangs from scan_clk_p0, and each partition's registers from its
  # scan_clk_a pin: phase 0 on the even strips, phase 1 on the odd ones. On run closure_vt_eco the
  # routed phase 1 pins came 26 ps ahead of phase 0's at FF (41 ps at SS) after the balance within each
  # phase, where the global route had read them within 9 ps, and flat timing missed capture hold by up
  # to 22.8 ps out of the odd strips into the merge's skid registers. The difference arose on the
  # branches, not on the trunks. So each of the two phases' pins are balanced among themselves first,
  # as the shift session does, and then the two phases' own trunks, the buffers above all of a phase's
  # pins, are brought together, which leaves each phase's spread as it is.
  if {$corner eq "slow" && $mode eq "capture"} {
    set sinks {}
    foreach phase {0 1} {
      set phase_sinks {}
      foreach pin [get_pins {u_part*/scan_clk_a}] {
        regexp {u_part([0-9]+)/} [get_full_name $pin] -> strip
        if {$strip % 2 == $phase} {
          lappend phase_sinks [list [get_full_name $pin] 0 0]
        }
      }
      balance_clock_vt capture_phase$phase $phase_sinks {core_clk_* clkbuf_*core_clk_spine*} 4 30
      lappend sinks {*}$phase_sinks
    }
    balance_clock_vt capture_phases $sinks {phase*_pins_0* phase*_pins_1* core_clk_* clkbuf_* clock_delay* wire*} 8 8
  }
  # In shift, phase 0 clocks the top's core and APB registers, and the APB tree, which the core tree
  # keeps as the functional session set it, is brought to the core registers: on run release_1_0 the
  # APB registers were the earliest pins of phase 0 (93.0 ps over the top's registers at SS, 32.1 ps
  # after 7 swaps on that database). Then each phase's partition scan clock pins are balanced with
  # each other; the partitions are alike, so their registers follow their pins.
  if {$corner eq "slow" && $mode eq "shift"} {
    set top_sinks {}
    foreach mux [list $core_clock_mux $apb_clock_mux] {
      foreach pin [register_pins [mux_output $mux]] {
        lappend top_sinks [list $pin 0 0]
      }
    }
    balance_clock_vt top_registers $top_sinks {core_clk_* clkbuf_*core_clk_spine*} 10 30
    foreach phase {0 1 2 3} {
      set sinks {}
      foreach pin [get_pins {u_part*/scan_clk_a u_part*/scan_clk_b}] {
        if {[get_name [lindex [get_property $pin clocks] 0]] eq "scan_clk_p$phase"} {
          lappend sinks [list [get_full_name $pin] 0 0]
        }
      }
      balance_clock_vt phase$phase $sinks {core_clk_* clkbuf_*core_clk_spine*} 4 30
    }
  }
  repair_electrical BUFx4_ASAP7_75t_R 0
  if {$corner eq "slow"} {
    size_for_setup $eco_setup_margin 4 0.34
  } else {
    # Hold swaps on the cells of each failing path and on its capturing register. On run eco_keep_swaps
    # the hold session read a path's pins in OpenSTA's order (endpoint first), found no cell on the
    # paths from input ports, and sign-off missed capture hold at FF by up to 1.4 ps at three such
    # endpoints (from tlm_tready, tod[42] and apb_pwdata[27]), two of which have only RVT cells.
    # Endpoints from input ports under eco_slow_hold_margin of hold at SS (flow/mbd_top/setup.tcl) get a
    # BUFx2 first, and the misses at FF that the swaps leave get one last. These buffers are the top's
    # only new wires in its ECO besides the clock nets that eco_clock_wires.tcl routes again.
    buffer_for_slow_hold BUFx2_ASAP7_75t_R $eco_slow_hold_margin 10 10000 26
    set ::eco_hold_path_cells 1
    swap_for_hold $eco_hold_margin 20 100 2.5 3
    buffer_for_hold BUFx2_ASAP7_75t_R $eco_hold_margin 10 2 3 10000 26
  }
  return
}
repair_electrical BUFx4_ASAP7_75t_R 0
if {$corner eq "slow"} {
  size_for_setup $eco_setup_margin 4 0.34
}
buffer_for_hold BUFx2_ASAP7_75t_R $eco_hold_margin 10 2 3 10000 26

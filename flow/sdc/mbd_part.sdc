set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "mbd_part.sdc: unknown mode $mode"
}

set west_inputs  [get_ports {desc_tdata[*] desc_tvalid}]
set west_outputs [get_ports desc_tready]
set east_inputs  [get_ports {rec_tready cfg_req cfg_we cfg_addr[*] cfg_wdata[*] tod[*] rst_n}]
set east_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast cfg_ack cfg_rdata[*]}]
set scan_a_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_b_in    [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set scan_a_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set scan_b_out   [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]

# CLOCKS AND MODE
switch $mode {
  func {
    create_clock -name core_clk -period 941 [get_ports clk]
    # Functional mode: both clock muxes pass clk and every clock gate follows its enable.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds the shift clocks low outside test mode.
    set_case_analysis 0 [get_ports {scan_clk_a scan_clk_b}]
  }
  shift {
    create_clock -name scan_clk_a -period 5000 -waveform {0 2500} [get_ports scan_clk_a]
    create_clock -name scan_clk_b -period 5000 -waveform {2500 5000} [get_ports scan_clk_b]
    # Shift: the muxes select the phase clocks, group B's through its scan clock select, the scan flops
    # select SI and the clock gates are open.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The functional clock is held low while the tester drives the phase clocks.
    set_case_analysis 0 [get_ports clk]
    # OpenSTA's clock network does not apply the case analysis inside an AO22, so every group B register
    # would also count scan_clk_a through the scan clock select. The arc that scan_en closes is disabled.
    set_disable_timing -from A1 -to Y [get_cells u_scan_clock_mux_b.u_and_or]
  }
  capture {
    create_clock -name capture_clk -period 5000 -waveform {0 2500} [get_ports {scan_clk_a scan_clk_b}]
    # Capture: the muxes still select the scan clocks and the flops take D. With scan_en low, group B's
    # scan clock select passes scan_clk_a, so both group trees hang from scan_clk_a and scan_clk_b
    # reaches no register.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The functional clock is held low while the tester drives the capture pulse.
    set_case_analysis 0 [get_ports clk]
    # As in shift, the arc of the scan clock select that scan_en closes is disabled, here scan_clk_b's.
    set_disable_timing -from B1 -to Y [get_cells u_scan_clock_mux_b.u_and_or]
  }
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN FLOP CHECKS
# Beside their checks conditioned on SE, the kit's scan flops and clock gates carry a default check with
# no condition, which case analysis on scan_en cannot turn off. In shift, scan_en is high, so the flops
# take SI and the gates pass the clock whatever ENA is, and the D and ENA checks are disabled. The
# chains, macro pins and ports stay timed, and capture times D and ENA.
if {$mode eq "shift"} {
  set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist at the typical corner only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
switch $mode {
  func {
    set core [at_mean_arrival core_clk]

    # descriptor, west
    # Of the 521 ps that the top leaves after its 420 ps outside, 20 ps go to the top's port buffer and
    # the short wire to the strip, so 440 ps are outside here and 501 ps remain inside.
    set_input_delay {*}$core -max 440 $west_inputs
    set_input_delay {*}$core -min 0 $west_inputs
    set_output_delay {*}$core -max 440 $west_outputs
    set_output_delay {*}$core -min 0 $west_outputs

    # spine, east
    # The spine registers each interface once every two strips: 330 ps cover the spine register's
    # clock-to-output and up to 110 um of spine wire, and 611 ps remain inside.
    set_input_delay {*}$core -max 330 [concat $east_inputs $scan_a_in $scan_b_in]
    set_input_delay {*}$core -min 0 $east_inputs
    # At the top, a chain head's clock and the mean arrival that its scan input counts from part at the
    # phase muxes, so 5% OCV acts on about 1 ns of tree there, twice the tree here. The scan inputs
    # therefore keep 60 ps of extra hold, in this mode too, since the flow repairs hold in this mode only.
    set_input_delay {*}$core -min -60 [concat $scan_a_in $scan_b_in]
    set_output_delay {*}$core -max 330 [concat $east_outputs $scan_a_out $scan_b_out]
    set_output_delay {*}$core -min 0 [concat $east_outputs $scan_a_out $scan_b_out]
  }
  shift {
    # Test ports get 40% of the 5 ns test period outside.
    set phase_a [at_mean_arrival scan_clk_a]
    set phase_b [at_mean_arrival scan_clk_b]

    # chains
    set_input_delay {*}$phase_a -max 2000 $scan_a_in
    set_input_delay {*}$phase_a -min -60 $scan_a_in
    set_output_delay {*}$phase_a -max 2000 $scan_a_out
    set_output_delay {*}$phase_a -min 0 $scan_a_out
    set_input_delay {*}$phase_b -max 2000 $scan_b_in
    set_input_delay {*}$phase_b -min -60 $scan_b_in
    set_output_delay {*}$phase_b -max 2000 $scan_b_out
    set_output_delay {*}$phase_b -min 0 $scan_b_out

    # functional ports
    # Timed from the group A edge, they reach group B registers 2.5 ns later, so they get 1 ns outside.
    set_input_delay {*}$phase_a -max 1000 [concat $west_inputs $east_inputs]
    set_input_delay {*}$phase_a -min 0 [concat $west_inputs $east_inputs]
    set_output_delay {*}$phase_a -max 1000 [concat $west_outputs $east_outputs]
    set_output_delay {*}$phase_a -min 0 [concat $west_outputs $east_outputs]
  }
  capture {
    set capture [at_mean_arrival capture_clk]
    set inputs  [concat $west_inputs $east_inputs $scan_a_in $scan_b_in]
    set outputs [concat $west_outputs $east_outputs $scan_a_out $scan_b_out]
    set_input_delay {*}$capture -max 2000 $inputs
    set_input_delay {*}$capture -min 0 $inputs
    set_output_delay {*}$capture -max 2000 $outputs
    set_output_delay {*}$capture -min 0 $outputs
  }
}

# RESET TO THE HANDSHAKE OUTPUTS
# desc_tready, rec_tvalid and cfg_ack are their registers anded with rst_n, so that no transfer is taken
# at an edge that samples the reset. The rising edge of rst_n never reaches these ports, because their
# registers are still held at zero by the reset in that cycle (the bench checks all three low while rst_n
# is low and in the cycle it rises). The falling edge comes from the top's reset synchronizer, which
# asserts asynchronously, so these paths get a bound of their own in place of the cycle. The bound is
# 2 ns because the input budget already carries the mean clock arrival (about 600 ps after the tree),
# which an output budget does not; 2 ns is still far inside the 40 ns minimum reset.
if {$mode eq "func"} {
  set reset_gated [get_ports {desc_tready rec_tvalid cfg_ack}]
  set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated
  set_false_path -hold -from [get_ports rst_n] -to $reset_gated
}

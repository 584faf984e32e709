set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "mbd_top.sdc: unknown mode $mode"
}

set descriptor_inputs  [get_ports {desc*_tdata[*] desc*_tvalid}]
set descriptor_outputs [get_ports {desc*_tready}]
set time_inputs        [get_ports {tod[*]}]
set telemetry_inputs   [get_ports tlm_tready]
set telemetry_outputs  [get_ports {tlm_tdata[*] tlm_tvalid tlm_tlast}]
set apb_inputs         [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs        [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set resets             [get_ports {rst_n presetn}]

# Scan ports by phase. Chain c of partition k is scan_in[13k + c]: chains 0 to 5 shift on the strip's
# group A clock, 6 to 12 on group B. Even strips take p0 and p2, odd strips p1 and p3. The top's own
# chains, from bit 104 up, shift on p0.
proc scan_phase {port} {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> bit
  if {$bit >= 104} {
    return 0
  }
  set strip [expr {$bit / 13}]
  set chain [expr {$bit % 13}]
  expr {($chain < 6 ? 0 : 2) + $strip % 2}
}
foreach phase {0 1 2 3} {
  set scan_inputs($phase) {}
  set scan_outputs($phase) {}
}
foreach port [get_ports {scan_in[*]}] {
  lappend scan_inputs([scan_phase $port]) $port
}
foreach port [get_ports {scan_out[*]}] {
  lappend scan_outputs([scan_phase $port]) $port
}

# CLOCKS AND MODE
switch $mode {
  func {
    create_clock -name core_clk -period 941 [get_ports clk]
    create_clock -name apb_clk -period 10000 [get_ports pclk]
    # Functional mode: the clock muxes in the test control pass clk and pclk, and the clock gates follow
    # their enables.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds the phase clocks low outside test mode.
    set_case_analysis 0 [get_ports {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]
  }
  shift {
    create_clock -name scan_clk_p0 -period 5000 -waveform {0 2500} [get_ports scan_clk_p0]
    create_clock -name scan_clk_p1 -period 5000 -waveform {1250 3750} [get_ports scan_clk_p1]
    create_clock -name scan_clk_p2 -period 5000 -waveform {2500 5000} [get_ports scan_clk_p2]
    create_clock -name scan_clk_p3 -period 5000 -waveform {3750 6250} [get_ports scan_clk_p3]
    # Shift: every phase tree runs on its own phase, the top's trees on p0, and the scan flops take SI.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The functional clocks are held low while the tester drives the phases.
    set_case_analysis 0 [get_ports {clk pclk}]
    # The tester holds both resets inactive while the chains shift, as the shift simulation does. No
    # scan flop has a reset, so only the bypassed synchronizers and the unused D inputs read them here.
    set_case_analysis 1 [get_ports {rst_n presetn}]
  }
  capture {
    create_clock -name capture_clk -period 5000 -waveform {0 2500} [get_ports scan_clk_p0]
    # Capture: with scan_en low every phase tree takes scan_clk_p0, so capture has one root.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The functional clocks and the other phases are held low while the tester drives the capture pulse.
    set_case_analysis 0 [get_ports {clk pclk scan_clk_p1 scan_clk_p2 scan_clk_p3}]
  }
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN FLOP CHECKS
# Beside their checks conditioned on SE, the kit's scan flops and clock gates carry a default check with
# no condition, which case analysis on scan_en cannot turn off. In shift, scan_en is high, so the flops
# take SI and the gates pass the clock whatever ENA is, and the D and ENA checks are disabled. In the
# other modes scan_en is low and the flops take D, so the SI check is disabled. The chains, lockup
# latches, macro pins and ports stay timed in shift, and capture times D and ENA.
if {$mode eq "shift"} {
  set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
} else {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [concat $telemetry_outputs $apb_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
switch $mode {
  func {
    set core [at_mean_arrival core_clk]
    set apb [at_mean_arrival apb_clk]

    # descriptors, west
    set_input_delay {*}$core -max 420 $descriptor_inputs
    set_input_delay {*}$core -min 0 $descriptor_inputs
    set_output_delay {*}$core -max 420 $descriptor_outputs
    set_output_delay {*}$core -min 0 $descriptor_outputs

    # time and telemetry, north
    set_input_delay {*}$core -max 470 $time_inputs
    set_input_delay {*}$core -min 0 $time_inputs
    set_input_delay {*}$core -max 510 $telemetry_inputs
    set_input_delay {*}$core -min 0 $telemetry_inputs
    set_output_delay {*}$core -max 510 $telemetry_outputs
    set_output_delay {*}$core -min 0 $telemetry_outputs

    # APB, north
    set_input_delay {*}$apb -max 4000 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 4000 $apb_outputs
    set_output_delay {*}$apb -min 0 $apb_outputs

    # scan ports, idle in functional mode
    # The tester holds scan_in in this mode, and no top register launches it, so its 330 ps count from
    # the clock source. Counted from the top's mean arrival (about 1,010 ps at SS), they passed the chain
    # heads of partitions whose registers are clocked about 430 ps behind their pins.
    set_input_delay -clock core_clk -max 330 [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core -max 330 [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

    # The resets assert asynchronously into their synchronizers. Their arrival is bounded by one core
    # cycle, and hold does not apply to an asynchronous assertion. They keep no phase to either clock,
    # so their delay counts from the clock source: counted from the registers' mean arrival, the
    # 965 ps of tree latency alone used up the bound, which ignores latency at the synchronizer.
    set_input_delay -clock core_clk 0 [get_ports rst_n]
    set_input_delay -clock apb_clk 0 [get_ports presetn]
    set_max_delay 941 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets

    # The APB and core domains are asynchronous. Every crossing passes a request and acknowledge
    # handshake with two-register synchronizers and data held while the request is up, so the data
    # needs only a bound of one core cycle against the request and no hold check.
    set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
  }
  shift {
    foreach phase {0 1 2 3} {
      set clock [at_mean_arrival scan_clk_p$phase]
      set_input_delay {*}$clock -max 2000 $scan_inputs($phase)
      set_input_delay {*}$clock -min 0 $scan_inputs($phase)
      set_output_delay {*}$clock -max 2000 $scan_outputs($phase)
      set_output_delay {*}$clock -min 0 $scan_outputs($phase)
    }

    # functional ports, on the top's phase
    set clock [at_mean_arrival scan_clk_p0]
    set inputs [concat $descriptor_inputs $time_inputs $telemetry_inputs $apb_inputs $resets]
    set outputs [concat $descriptor_outputs $telemetry_outputs $apb_outputs]
    set_input_delay {*}$clock -max 2000 $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max 2000 $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
  capture {
    # The tester's 2 ns in and 2 ns out leave 3 ns between a port and a register, and 1 ns for the
    # only paths between ports, rst_n through the pair copies' test mode bypass and a partition to
    # descK_tready. The flow places and repairs those paths in the capture session of its trees.
    set clock [at_mean_arrival capture_clk]
    set inputs [concat $descriptor_inputs $time_inputs $telemetry_inputs $apb_inputs $resets [get_ports {scan_in[*]}]]
    set outputs [concat $descriptor_outputs $telemetry_outputs $apb_outputs [get_ports {scan_out[*]}]]
    set_input_delay {*}$clock -max 2000 $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max 2000 $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# RESET THROUGH THE PARTITIONS
# Each partition ands desc_tready, rec_tvalid and cfg_ack with its rst_n, and its own constraints bound
# those arcs in place of the cycle. The rising edge of the core reset never reaches these outputs,
# because their registers are still held at zero in that cycle, and the falling edge comes from the
# asynchronous assertion of the reset copies for each pair of strips. The paths from those copies
# through a partition's rst_n and one of these outputs therefore get the same 2 ns bound, far inside the
# 40 ns minimum reset.
if {$mode eq "func"} {
  set partition_resets [get_pins u_part*/rst_n]
  set reset_gated [get_pins {u_part*/desc_tready u_part*/rec_tvalid u_part*/cfg_ack}]
  set_max_delay 2000 -ignore_clock_latency -through $partition_resets -through $reset_gated
  set_false_path -hold -through $partition_resets -through $reset_gated
}

# RESET TO THE HANDSHAKE OUTPUTS
# tlm_tvalid, tlm_tlast and apb_pready are their registers anded with the synchronized reset of their
# domain, so that no transfer is taken at an edge that samples the reset. The rising edge of a
# synchronizer's output never reaches these ports, because the registers are still held at zero by the
# reset in that cycle (the bench checks all three low while the reset is asserted and in the cycle it
# releases). The falling edge is the synchronizer's asynchronous assertion. These paths therefore get
# a bound in place of the cycle: the partition's 2 ns, which includes the port's output budget, and
# for apb_pready 2 ns beyond its 4 ns budget. Both are far inside the minimum resets.
if {$mode eq "func"} {
  set core_reset_sync [get_cells u_core_reset_sync.stage2*]
  set apb_reset_sync [get_cells u_apb_reset_sync.stage2*]
  set_max_delay 2000 -ignore_clock_latency -from $core_reset_sync -to [get_ports {tlm_tvalid tlm_tlast}]
  set_max_delay 6000 -ignore_clock_latency -from $apb_reset_sync -to [get_ports apb_pready]
  set_false_path -hold -from $core_reset_sync -to [get_ports {tlm_tvalid tlm_tlast}]
  set_false_path -hold -from $apb_reset_sync -to [get_ports apb_pready]
}

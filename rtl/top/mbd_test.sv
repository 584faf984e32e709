// Scan clock selection and test signal distribution to the strips.
module mbd_test (
  input  logic       clk,
  input  logic       pclk,
  input  logic       scan_clk_p0,
  input  logic       scan_clk_p1,
  input  logic       scan_clk_p2,
  input  logic       scan_clk_p3,
  input  logic       test_mode,
  input  logic       scan_en,

  // TOP TREES
  output logic       core_clk,
  output logic       apb_clk,

  // PARTITIONS
  output logic [7:0] part_scan_clk_a,
  output logic [7:0] part_scan_clk_b,
  output logic [7:0] part_test_mode,
  output logic [7:0] part_scan_en
);

  logic [3:0] phase;
  logic [3:0] phase_clk;

  // PHASE TREES
  // Shift (scan_en high) runs each tree on its own phase. Capture (scan_en low) runs all four from
  // scan_clk_p0, so capture has one root. Phase 0 gets a mux too, to keep the four trees alike.
  assign phase = {scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0};

  for (genvar p = 0; p < 4; p++) begin : g_phase
    mbd_clock_mux u_clock_mux (
      .clk0    (scan_clk_p0),
      .clk1    (phase[p]),
      .select  (scan_en),
      .clk_out (phase_clk[p])
    );
  end

  // TOP CLOCKS
  // Both top trees take phase 0 in test mode, after the same scan_en mux as the strips' phase 0, so the
  // top's chains shift with the even partitions' A group. The two trees are built separately, so their
  // skew is not bounded. Scan insertion orders each top chain by tree so that it changes tree at most
  // once, and places a lockup latch there, clocked by the tree the chain leaves and transparent while
  // that clock is low.
  mbd_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (phase_clk[0]),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  mbd_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (phase_clk[0]),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // DISTRIBUTION
  // Even partitions take phases 0 and 2, odd partitions 1 and 3.
  for (genvar k = 0; k < 8; k++) begin : g_partition
    assign part_scan_clk_a[k] = phase_clk[k % 2];
    assign part_scan_clk_b[k] = phase_clk[2 + k % 2];
    assign part_test_mode[k] = test_mode;
    assign part_scan_en[k] = scan_en;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 109;
  localparam int PHASES = 4;
`else
  localparam int CHAINS = 13;
  localparam int PHASES = 2;
`endif
  localparam real PERIOD_NS = 5.0;
  localparam int MAX_EDGES = 2048;
  localparam int WALK_EDGES = 192;     // walking one, walking zero and 0011 before the random bits

  // CHAIN TABLE
  int length [CHAINS];
  bit inverting [CHAINS];
  int phase_of [CHAINS];
  int longest = 0;
  int edges;

  initial begin
    string path;
    int file;
    int chain;
    int scanned;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan shift: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot read %0s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int read_length;
      int read_inverting;
      int read_phase;
      scanned = $fscanf(file, "%d %d %d %d\n", chain, read_length, read_inverting, read_phase);
      if (scanned != 4 || chain != c) begin
        $display("FAIL scan shift: chain table %0s ends at chain %0d", path, c);
        $finish;
      end
      length[c] = read_length;
      inverting[c] = read_inverting[0];
      phase_of[c] = read_phase;
      if (read_length > longest) longest = read_length;
    end
    $fclose(file);
  end

  // PORTS
  logic [PHASES-1:0] phase_clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] tod = '0;

`ifdef SCAN_TOP
  logic [127:0] desc0_tdata = '0, desc1_tdata = '0, desc2_tdata = '0, desc3_tdata = '0;
  logic [127:0] desc4_tdata = '0, desc5_tdata = '0, desc6_tdata = '0, desc7_tdata = '0;
  logic desc0_tvalid = 1'b0, desc1_tvalid = 1'b0, desc2_tvalid = 1'b0, desc3_tvalid = 1'b0;
  logic desc4_tvalid = 1'b0, desc5_tvalid = 1'b0, desc6_tvalid = 1'b0, desc7_tvalid = 1'b0;
  wire  desc0_tready, desc1_tready, desc2_tready, desc3_tready;
  wire  desc4_tready, desc5_tready, desc6_tready, desc7_tready;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  [127:0] tlm_tdata;
  wire  tlm_tvalid;
  logic tlm_tready = 1'b0;
  wire  tlm_tlast;
  wire  scan_clk_p0 = phase_clock[0];
  wire  scan_clk_p1 = phase_clock[1];
  wire  scan_clk_p2 = phase_clock[2];
  wire  scan_clk_p3 = phase_clock[3];

  mbd_top dut (.*);
`else
  logic [127:0] desc_tdata = '0;
  logic desc_tvalid = 1'b0;
  wire  desc_tready;
  wire  [63:0] rec_tdata;
  wire  rec_tvalid;
  logic rec_tready = 1'b0;
  wire  rec_tlast;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  scan_clk_a = phase_clock[0];
  wire  scan_clk_b = phase_clock[1];

  mbd_part dut (.*);
`endif

  // PATTERN
  // Bit k (k >= 1) enters scan_in before rising edge k of the chain's phase.
  logic history [CHAINS * MAX_EDGES];
  logic observed [CHAINS * MAX_EDGES];

  function automatic logic pattern_bit(int k);
    if (k <= 64) return k == 8;
    if (k <= 128) return k != 72;
    if (k <= WALK_EDGES) return ((k - 129) >> 1) & 1;
    return $urandom() & 1;
  endfunction

  // SHIFT CLOCKS
  // Phase p rises p * 5 ns / PHASES after phase 0, every 5 ns, and is high for half the period.
  initial begin
    #(1.0);
    edges = 2 * longest + WALK_EDGES + 64;
    if (longest == 0 || edges > MAX_EDGES) begin
      $display("FAIL scan shift: longest chain %0d gives %0d edges, table limit %0d", longest, edges, MAX_EDGES);
      $finish;
    end
  end

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    int edge_count = 0;

    initial begin
      #(10.0 + p * PERIOD_NS / PHASES);
      while (edge_count < edges) begin
        phase_clock[p] = 1'b1;
        #(PERIOD_NS / 2);
        phase_clock[p] = 1'b0;
        #(PERIOD_NS / 2);
      end
    end

    // Each chain is driven and observed at its own phase's falling edge, half a period from both
    // rising edges around it.
    always @(negedge phase_clock[p]) begin
      edge_count = edge_count + 1;
      for (int c = 0; c < CHAINS; c++) begin
        if (phase_of[c] == p) begin
          observed[c * MAX_EDGES + edge_count] = scan_out[c];
          if (edge_count + 1 <= edges) begin
            history[c * MAX_EDGES + edge_count + 1] = pattern_bit(edge_count + 1);
            scan_in[c] = history[c * MAX_EDGES + edge_count + 1];
          end
        end
      end
    end
  end

  initial begin
    #(2.0);
    for (int c = 0; c < CHAINS; c++) begin
      history[c * MAX_EDGES + 1] = pattern_bit(1);
      scan_in[c] = history[c * MAX_EDGES + 1];
    end
  end

  // CHECK
  // After edge n (n >= length) scan_out holds bit n - length + 1, inverted when the chain inverts.
  function automatic int mismatches(int c, int chain_length, bit chain_inverting, int first, int last);
    int count = 0;
    for (int n = first; n <= last; n++) begin
      if (observed[c * MAX_EDGES + n] !== (history[c * MAX_EDGES + n - chain_length + 1] ^ chain_inverting)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Variables of an initial block are static and their initializers run once at time 0, so every
  // figure is assigned where it is computed.
  initial begin
    int failed;
    int checked;
    int errors;
    int first_error;
    int found;
    failed = 0;
    wait (edges > 0);
    wait (g_phase[PHASES-1].edge_count == edges);
    #(PERIOD_NS);
    for (int c = 0; c < CHAINS; c++) begin
      checked = edges - length[c] + 1;
      errors = mismatches(c, length[c], inverting[c], length[c], edges);
      first_error = 0;
      for (int n = edges; n >= length[c]; n--) begin
        if (observed[c * MAX_EDGES + n] !== (history[c * MAX_EDGES + n - length[c] + 1] ^ inverting[c])) first_error = n;
      end
      if (errors == 0) begin
        $display("chain %3d  scan_in[%0d]  %4d registers  inverting %0d  phase %0d  %4d bits  pass",
                 c, c, length[c], inverting[c], phase_of[c], checked);
      end else begin
        found = 0;
        failed++;
        $display("FAIL chain %3d  scan_in[%0d]  %4d registers  inverting %0d  phase %0d  %4d of %4d bits wrong, first after edge %0d",
                 c, c, length[c], inverting[c], phase_of[c], errors, checked, first_error);

        // Diagnosis: the chain lengths and parities that the observed bits fit.
        for (int l = 1; l <= edges - WALK_EDGES; l++) begin
          for (int parity = 0; parity < 2; parity++) begin
            if (mismatches(c, l, parity[0], l, edges) == 0) begin
              $display("     chain %0d behaves as %0d registers, inverting %0d", c, l, parity);
              found = 1;
            end
          end
        end
        if (!found) begin
          $display("     chain %0d fits no length from 1 to %0d", c, edges - WALK_EDGES);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift edges, longest chain %0d", CHAINS, edges, longest);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

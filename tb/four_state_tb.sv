`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RST_N_NS = 40.0;       // minimum rst_n pulse, four pclk cycles
  localparam real PRESETN_NS = 30.0;     // minimum presetn pulse, three pclk cycles
  localparam int RUN_CYCLES = 400;       // core cycles after each release, beyond the 136-cycle sketch clear

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_PERIOD_NS / 2) clk = !clk;
  always #(APB_PERIOD_NS / 2) pclk = !pclk;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] tod = '0;

  // tod advances with real time
  always @(posedge clk) tod <= #0.1 64'($rtoi($realtime));

`ifdef FOUR_STATE_TOP
  logic [127:0] desc0_tdata = '0, desc1_tdata = '0, desc2_tdata = '0, desc3_tdata = '0;
  logic [127:0] desc4_tdata = '0, desc5_tdata = '0, desc6_tdata = '0, desc7_tdata = '0;
  logic desc0_tvalid = 1'b0, desc1_tvalid = 1'b0, desc2_tvalid = 1'b0, desc3_tvalid = 1'b0;
  logic desc4_tvalid = 1'b0, desc5_tvalid = 1'b0, desc6_tvalid = 1'b0, desc7_tvalid = 1'b0;
  wire  desc0_tready, desc1_tready, desc2_tready, desc3_tready;
  wire  desc4_tready, desc5_tready, desc6_tready, desc7_tready;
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
  logic tlm_tready = 1'b1;
  wire  tlm_tlast;
  logic scan_clk_p0 = 1'b0;
  logic scan_clk_p1 = 1'b0;
  logic scan_clk_p2 = 1'b0;
  logic scan_clk_p3 = 1'b0;
  logic [108:0] scan_in = '0;
  wire  [108:0] scan_out;

  mbd_top dut (.*);

  localparam int CONTROLS = 12;
  wire [CONTROLS-1:0] control = {desc7_tready, desc6_tready, desc5_tready, desc4_tready, desc3_tready,
                                 desc2_tready, desc1_tready, desc0_tready, tlm_tvalid, tlm_tlast,
                                 apb_pready, apb_pslverr};
  string control_name [CONTROLS] = '{"desc7_tready", "desc6_tready", "desc5_tready", "desc4_tready",
                                     "desc3_tready", "desc2_tready", "desc1_tready", "desc0_tready",
                                     "tlm_tvalid", "tlm_tlast", "apb_pready", "apb_pslverr"};
`else
  logic [127:0] desc_tdata = '0;
  logic desc_tvalid = 1'b0;
  wire  desc_tready;
  wire  [63:0] rec_tdata;
  wire  rec_tvalid;
  logic rec_tready = 1'b1;
  wire  rec_tlast;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  cfg_ack;
  wire  [31:0] cfg_rdata;
  logic scan_clk_a = 1'b0;
  logic scan_clk_b = 1'b0;
  logic [12:0] scan_in = '0;
  wire  [12:0] scan_out;

  mbd_part dut (.*);

  localparam int CONTROLS = 4;
  wire [CONTROLS-1:0] control = {desc_tready, rec_tvalid, rec_tlast, cfg_ack};
  string control_name [CONTROLS] = '{"desc_tready", "rec_tvalid", "rec_tlast", "cfg_ack"};
`endif

  // CHECK
  // From the release of reset on, every control output is 0 or 1 at every core edge.
  bit checking = 1'b0;
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
            $display("FAIL %0s is %b at %0.3f ns (core cycle %0d)", control_name[i], control[CONTROLS-1-i], $realtime, cycle);
          end
          unknown[i]++;
        end
      end
    end
  end

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(0.2);
  endtask

`ifdef FOUR_STATE_TOP
  task automatic apb_read(logic [15:0] address);
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    $display("     APB read %h at %0.3f ns: %h, pready %b, pslverr %b", address, $realtime, apb_prdata, apb_pready, apb_pslverr);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic traffic;
    desc0_tdata = {32'h0, 14'h0, 2'd1, 16'd64, 64'h0123_4567_89AB_CDEF};
    desc3_tdata = {32'h0, 14'h0, 2'd2, 16'd1500, 64'hFEDC_BA98_7654_3210};
    desc0_tvalid = 1'b1;
    desc3_tvalid = 1'b1;
    core_cycles(16);
    desc0_tvalid = 1'b0;
    desc3_tvalid = 1'b0;
    apb_read(16'h0000);
    apb_read(16'h8000);
  endtask
`else
  task automatic traffic;
    desc_tdata = {32'h0, 14'h0, 2'd1, 16'd64, 64'h0123_4567_89AB_CDEF};
    desc_tvalid = 1'b1;
    core_cycles(16);
    desc_tvalid = 1'b0;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_addr = 8'h00;
    @(negedge clk);
    cfg_req = 1'b0;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (cfg_ack === 1'b1) begin
        $display("     cfg read 00: %h", cfg_rdata);
        break;
      end
    end
    core_cycles(8);
  endtask
`endif

  initial begin
    for (int i = 0; i < CONTROLS; i++) unknown[i] = 0;

    // Power-up: both resets at their minimum length, every register at X.
`ifdef FOUR_STATE_TOP
    #(PRESETN_NS);
    presetn = 1'b1;
    #(RST_N_NS - PRESETN_NS);
`else
    #(RST_N_NS);
`endif
    rst_n = 1'b1;
    checking = 1'b1;
    $display("     reset released at %0.3f ns, control outputs %b", $realtime, control);
    core_cycles(RUN_CYCLES);
    traffic();
    core_cycles(RUN_CYCLES);

    // Each reset alone, at its minimum length, in mid-traffic.
    $display("     rst_n alone at %0.3f ns", $realtime);
    fork
      traffic();
      begin
        core_cycles(4);
        rst_n = 1'b0;
        #(RST_N_NS);
        rst_n = 1'b1;
      end
    join
    core_cycles(RUN_CYCLES);
`ifdef FOUR_STATE_TOP
    $display("     presetn alone at %0.3f ns", $realtime);
    presetn = 1'b0;
    #(PRESETN_NS);
    presetn = 1'b1;
    traffic();
    core_cycles(RUN_CYCLES);
`endif

    begin
      int failed;
      failed = 0;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i] != 0) begin
          failed++;
          $display("FAIL %-13s unknown at %0d core edges, first at cycle %0d", control_name[i], unknown[i], first_unknown[i]);
        end else begin
          $display("     %-13s known at every core edge after reset", control_name[i]);
        end
      end
      if (failed == 0) $display("FOUR STATE PASS: %0d control outputs known after reset", CONTROLS);
      else $display("FOUR STATE FAIL: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule

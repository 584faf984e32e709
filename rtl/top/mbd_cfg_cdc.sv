// Four-phase request and acknowledge carrying one configuration access from pclk to clk.
module mbd_cfg_cdc (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        presetn,         // synchronized
  input  logic        apb_start,       // only while apb_ready
  input  logic        apb_cancel,
  input  logic        apb_write,
  input  logic [10:0] apb_address,     // partition in [10:8], register in [7:0]
  input  logic [31:0] apb_wdata,
  output logic        apb_ready,
  output logic        apb_done,
  output logic [31:0] apb_rdata,       // valid with apb_done
  output logic        apb_core_reset,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,           // synchronized
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [2:0]  cfg_partition,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  logic        request;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_wdata;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic [31:0] response;             // core domain, stable while acknowledge is high
  logic        raise;
  logic        busy;
  logic        start;
  logic        finish;

  // SYNCHRONIZERS
  mbd_sync2 u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  mbd_sync2 u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  // The core reset is seen here two or three pclk edges after it asserts, the withdrawn request one
  // edge later, and the core sees that request low about two core cycles after, some 33 ns in all. The
  // 40 ns minimum on rst_n keeps the core in reset until then, so a withdrawn access is never performed
  // once the core comes out of reset.
  mbd_sync2 u_sync_core_reset (
    .clk (pclk),
    .d   (!rst_n),
    .q   (apb_core_reset)
  );

  // APB SIDE
  assign apb_ready = !request && !acknowledge_apb;
  assign apb_done = request && acknowledge_apb;
  assign apb_rdata = response;
  assign raise = apb_start && presetn;

  // presetn leaves a raised request up until its acknowledge, because the core can finish the access
  // until it sees the request fall, and that late acknowledge would otherwise complete the next access.
  // Only the core reset withdraws the request, which also clears it at power-up.
  always_ff @(posedge pclk) begin
    if (apb_cancel) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (apb_done) begin
      request <= 1'b0;
    end
  end

  // The core samples these only after it sees request high, and they change only while request and
  // acknowledge are both low, so they need no reset.
  always_ff @(posedge pclk) begin
    if (raise) begin
      request_write <= apb_write;
      request_address <= apb_address;
      request_wdata <= apb_wdata;
    end
  end

  // CORE SIDE
  assign start = request_core && !busy && !acknowledge;
  assign finish = busy && cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      cfg_req <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (finish && request_core) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // access and response registers
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_we <= request_write;
      cfg_partition <= request_address[10:8];
      cfg_addr <= request_address[7:0];
      cfg_wdata <= request_wdata;
    end

    if (finish) begin
      response <= cfg_rdata;
    end
  end

endmodule

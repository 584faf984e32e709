// APB3 slave holding the top registers and sequencing partition accesses through the crossing.
module mbd_apb (
  input  logic        pclk,
  input  logic        presetn,          // synchronized
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // see DECODE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,        // [1:0] ignored, word accesses only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // PARTITION ACCESS
  output logic        cdc_start,
  output logic        cdc_cancel,
  output logic        cdc_write,
  output logic [10:0] cdc_address,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_ready,
  input  logic        cdc_done,
  input  logic [31:0] cdc_rdata,
  input  logic        core_reset        // core reset asserted, seen in this domain
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_READY,                         // previous handshake still closing
    WAIT_DONE                           // request raised
  } state_t;

  state_t      state;
  logic        in_transfer;             // taken, not yet answered
  logic        ready;                   // response registered
  logic        setup;
  logic        top_setup;
  logic        partition_setup;
  logic        pending;
  logic        fail;
  logic        finish;
  logic [31:0] scratch;
  logic [31:0] errors;
  logic [31:0] top_rdata;

  // DECODE
  // A transfer is taken in the first cycle with psel high and no transfer open, whatever penable says.
  // The presetn synchronizer releases two cycles after the pin, so a master leaving reset at the same time
  // can already be in the access phase, and that transfer must still be answered.
  assign setup = apb_psel && !in_transfer;
  assign top_setup = setup && !apb_paddr[15];
  assign partition_setup = setup && apb_paddr[15];

  // The APB address and data are stable for the whole transfer, so the crossing takes them from the bus.
  assign cdc_write = apb_pwrite;
  assign cdc_address = apb_paddr[12:2];
  assign cdc_wdata = apb_pwdata;

  // PARTITION ACCESS CONTROL
  assign pending = partition_setup || state == WAIT_READY;
  assign cdc_start = pending && cdc_ready && !core_reset;
  assign cdc_cancel = core_reset;
  assign fail = (partition_setup || state != IDLE) && core_reset;
  assign finish = state == WAIT_DONE && cdc_done && !core_reset;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      in_transfer <= 1'b0;
    end else if (setup) begin
      in_transfer <= 1'b1;
    end else if (ready) begin
      in_transfer <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
    end else if (fail || finish) begin
      state <= IDLE;
    end else if (cdc_start) begin
      state <= WAIT_DONE;
    end else if (pending) begin
      state <= WAIT_READY;
    end
  end

  // TOP REGISTERS
  always_comb begin
    case (apb_paddr[14:2])
      13'd0: top_rdata = mbd_pkg::TOP_ID;
      13'd1: top_rdata = scratch;
      13'd2: top_rdata = {31'd0, core_reset};
      13'd3: top_rdata = errors;
      default: top_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      scratch <= 32'd0;
    end else if (top_setup && apb_pwrite && apb_paddr[14:2] == 13'd1) begin
      scratch <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      errors <= 32'd0;
    end else if (fail) begin
      errors <= errors + 32'd1;
    end
  end

  // RESPONSE
  // The response is registered at the end of the setup phase, so top registers answer with no wait state.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready <= top_setup || fail || finish;
      apb_pslverr <= fail;

      if (top_setup && !apb_pwrite) begin
        apb_prdata <= top_rdata;
      end else if (finish && !apb_pwrite) begin
        apb_prdata <= cdc_rdata;
      end else if (fail) begin
        apb_prdata <= 32'd0;
      end
    end
  end

  // apb_pready is anded with presetn, so that no transfer completes at an edge that samples the reset: the
  // synchronizer asserts presetn asynchronously, while the register clears only at the next edge.
  assign apb_pready = ready && presetn;

endmodule

// Configuration and status registers of the partition on the cfg_ bus.
module mbd_part_regs #(
  parameter int TABLE_ENTRIES = mbd_pkg::TABLE_ENTRIES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_wdata,           // thresholds use the low 24 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic [3:0][3:0][23:0] byte_threshold,
  output logic [3:0][3:0][15:0] packet_threshold,
  input  logic                  threshold_freeze,
  input  logic [3:0]            burst_open,
  input  logic [3:0]            table_frozen,
  input  logic                  clear_busy,
  input  logic [3:0]            records_waiting,
  input  logic                  restart_event,
  input  logic                  saturation_event,
  input  logic [3:0]            held_counted,
  input  logic [3:0]            start_counted
);

  import mbd_pkg::*;

  // REQUEST CAPTURE
  logic        request_pending;
  logic        request_write;
  logic [7:0]  request_address;
  logic [23:0] request_data;

  // THRESHOLD STAGING
  // A threshold write is acknowledged when it enters staging and reaches the bank two edges later, unless
  // a rollover is comparing. A write whose cfg_ack is sampled at edge n or earlier is therefore used by a
  // rollover at edge n, and one sampled later is not.
  logic        staging_valid;
  logic        staging_aged;
  logic        staging_packet;                 // packet threshold, else byte threshold
  logic [3:0]  staging_index;                  // 4 x port + window
  logic [23:0] staging_data;
  logic        commit;

  logic        serve;
  logic        threshold_write;
  logic [31:0] read_value;

  assign serve = request_pending && !staging_valid;
  assign threshold_write = request_write
                           && ((request_address[7:4] == ADDR_BYTE_THRESHOLD[7:4])
                               || (request_address[7:4] == ADDR_PACKET_THRESHOLD[7:4]));
  assign commit = staging_valid && staging_aged && !threshold_freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (cfg_req) begin
      request_pending <= 1'b1;
    end else if (serve) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      staging_aged <= 1'b0;
    end else if (serve && threshold_write) begin
      staging_valid <= 1'b1;
      staging_aged <= 1'b0;
    end else if (commit) begin
      staging_valid <= 1'b0;
    end else if (staging_valid) begin
      staging_aged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (serve && threshold_write) begin
      staging_packet <= (request_address[7:4] == ADDR_PACKET_THRESHOLD[7:4]);
      staging_index <= request_address[3:0];
      staging_data <= request_data;
    end
  end

  // THRESHOLD BANK
  for (genvar i = 0; i < PORTS * WINDOWS; i++) begin : gen_threshold
    localparam int P = i / WINDOWS;
    localparam int W = i % WINDOWS;
    logic byte_clk;
    logic packet_clk;
    logic byte_enable;
    logic packet_enable;

    assign byte_enable = !rst_n || (commit && !staging_packet && staging_index == 4'(i));
    assign packet_enable = !rst_n || (commit && staging_packet && staging_index == 4'(i));

    mbd_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    mbd_clock_gate u_packet_gate (
      .clk         (clk),
      .enable      (packet_enable),
      .test_enable (scan_en),
      .gated_clk   (packet_clk)
    );

    logic [23:0] byte_value;
    logic [15:0] packet_value;

    always_ff @(posedge byte_clk) begin
      if (!rst_n) begin
        byte_value <= '1;
      end else begin
        byte_value <= staging_data;
      end
    end

    always_ff @(posedge packet_clk) begin
      if (!rst_n) begin
        packet_value <= '1;
      end else begin
        packet_value <= staging_data[15:0];
      end
    end

    assign byte_threshold[P][W] = byte_value;
    assign packet_threshold[P][W] = packet_value;
  end

  // EVENT COUNTERS
  logic [31:0]      restarts;
  logic [31:0]      saturations;
  logic [31:0]      held_count;
  logic [3:0][31:0] bursts;
  logic [2:0]       held_increment;

  always_comb begin
    held_increment = '0;
    for (int p = 0; p < PORTS; p++) begin
      held_increment = held_increment + {2'd0, held_counted[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarts <= '0;
      saturations <= '0;
      held_count <= '0;
      bursts <= '0;
    end else begin
      restarts <= restarts + {31'd0, restart_event};
      saturations <= saturations + {31'd0, saturation_event};
      held_count <= held_count + {29'd0, held_increment};
      for (int p = 0; p < PORTS; p++) begin
        bursts[p] <= bursts[p] + {31'd0, start_counted[p]};
      end
    end
  end

  // READ MULTIPLEXER
  logic [PORTS*WINDOWS*24-1:0] byte_bank;
  logic [PORTS*WINDOWS*16-1:0] packet_bank;
  logic [23:0]                 byte_read;
  logic [15:0]                 packet_read;

  assign byte_bank = byte_threshold;
  assign packet_bank = packet_threshold;
  assign byte_read = byte_bank[24*request_address[3:0] +: 24];
  assign packet_read = packet_bank[16*request_address[3:0] +: 16];

  always_comb begin
    read_value = '0;
    case (request_address[7:4])
      4'h0: begin
        case (request_address[3:0])
          ADDR_ID[3:0]:            read_value = PART_ID;
          ADDR_PARAMS[3:0]:        read_value = {16'd0, 8'(PORTS), 3'd0, 5'(TABLE_ENTRIES)};
          ADDR_STATUS[3:0]:        read_value = {12'd0, records_waiting, 7'd0, clear_busy, table_frozen, burst_open};
          ADDR_RESTARTS[3:0]:      read_value = restarts;
          ADDR_SATURATIONS[3:0]:   read_value = saturations;
          ADDR_HELD[3:0]:          read_value = held_count;
          ADDR_BURSTS[3:0]:        read_value = bursts[0];
          ADDR_BURSTS[3:0] + 4'd1: read_value = bursts[1];
          ADDR_BURSTS[3:0] + 4'd2: read_value = bursts[2];
          ADDR_BURSTS[3:0] + 4'd3: read_value = bursts[3];
          default:                 read_value = '0;
        endcase
      end
      ADDR_BYTE_THRESHOLD[7:4]:   read_value = {8'd0, byte_read};
      ADDR_PACKET_THRESHOLD[7:4]: read_value = {16'd0, packet_read};
      default:                    read_value = '0;
    endcase
  end

  // ACKNOWLEDGE
  logic ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack <= serve;
      if (serve) begin
        cfg_rdata <= request_write ? 32'd0 : read_value;
      end
    end
  end

  // No acknowledge is given while the partition is in reset.
  assign cfg_ack = ack && rst_n;

endmodule

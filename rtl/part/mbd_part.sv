// Microburst detector partition for one group of four ports.
module mbd_part #(
  parameter int TABLE_ENTRIES = mbd_pkg::TABLE_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] desc_tdata,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  output logic [63:0]  rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         rec_tlast,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic [63:0]  tod,
  input  logic         scan_clk_a,
  input  logic         scan_clk_b,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out
);

  // CLOCKS
  // Group A holds the ingress, hash and sketch, group B the rest. The flow moves registers between the
  // groups by region, and scan chains are stitched after synthesis.
  logic clk_a;
  logic clk_b;
  logic test_clk_b;                              // scan_clk_b in shift, scan_clk_a in capture

  mbd_clock_mux u_clock_mux_a (
    .clk0    (clk),
    .clk1    (scan_clk_a),
    .select  (test_mode),
    .clk_out (clk_a)
  );

  // Capture takes group B from scan_clk_a as well, so that both group trees hang from one root in
  // capture as they do from clk in functional mode. The select is scan_en, which changes only while
  // the scan clocks are held low.
  mbd_clock_mux u_scan_clock_mux_b (
    .clk0    (scan_clk_a),
    .clk1    (scan_clk_b),
    .select  (scan_en),
    .clk_out (test_clk_b)
  );

  mbd_clock_mux u_clock_mux_b (
    .clk0    (clk),
    .clk1    (test_clk_b),
    .select  (test_mode),
    .clk_out (clk_b)
  );

  assign scan_out = '0;

  // DESCRIPTOR PIPELINE
  logic            ingress_ready;
  logic            s0_valid;
  logic [63:0]     s0_key;
  logic [15:0]     s0_length;
  logic [1:0]      s0_port;
  logic            attr_sketch;
  logic            attr_table;
  logic            s1_sketch;
  logic            s1_table;
  logic [3:0][7:0] s1_index;
  logic [31:0]     s1_signature;
  logic [15:0]     s1_length;
  logic [1:0]      s1_port;
  logic            clear_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic            sketch_busy;                  // the window keeps its own, longer clear window
  /* verilator lint_on UNUSEDSIGNAL */
  logic            half_range;
  logic            s4_table;
  logic [1:0]      s4_port;
  logic [31:0]     s4_signature;
  logic [15:0]     s4_length;
  logic [31:0]     s4_estimate;
  logic [3:0]      table_clear;
  logic [3:0][4:0] entry_count;
  logic [1:0]      rd_port;
  logic [3:0]      rd_rank;
  logic [31:0]     rd_signature;
  logic [23:0]     rd_count;

  mbd_ingress u_ingress (
    .clk         (clk_a),
    .rst_n       (rst_n),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (ingress_ready),
    .s0_valid    (s0_valid),
    .s0_key      (s0_key),
    .s0_length   (s0_length),
    .s0_port     (s0_port)
  );

  // The ready register falls one edge after rst_n, so the port is masked to accept nothing in that cycle.
  assign desc_tready = ingress_ready && rst_n;

  mbd_hash u_hash (
    .clk          (clk_a),
    .rst_n        (rst_n),
    .s0_valid     (s0_valid),
    .s0_key       (s0_key),
    .s0_length    (s0_length),
    .s0_port      (s0_port),
    .attr_sketch  (attr_sketch),
    .attr_table   (attr_table),
    .s1_sketch    (s1_sketch),
    .s1_table     (s1_table),
    .s1_index     (s1_index),
    .s1_signature (s1_signature),
    .s1_length    (s1_length),
    .s1_port      (s1_port)
  );

  mbd_sketch u_sketch (
    .clk          (clk_a),
    .rst_n        (rst_n),
    .s1_sketch    (s1_sketch),
    .s1_table     (s1_table),
    .s1_index     (s1_index),
    .s1_signature (s1_signature),
    .s1_length    (s1_length),
    .s1_port      (s1_port),
    .clear_start  (clear_start),
    .clear_busy   (sketch_busy),
    .half_range   (half_range),
    .s4_table     (s4_table),
    .s4_port      (s4_port),
    .s4_signature (s4_signature),
    .s4_length    (s4_length),
    .s4_estimate  (s4_estimate)
  );

  mbd_table #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_table (
    .clk          (clk_b),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .s4_table     (s4_table),
    .s4_port      (s4_port),
    .s4_signature (s4_signature),
    .s4_length    (s4_length),
    .s4_estimate  (s4_estimate),
    .table_clear  (table_clear),
    .entry_count  (entry_count),
    .rd_port      (rd_port),
    .rd_rank      (rd_rank),
    .rd_signature (rd_signature),
    .rd_count     (rd_count)
  );

  // WINDOW ENGINE
  logic [3:0][3:0][23:0] byte_threshold;
  logic [3:0][3:0][15:0] packet_threshold;
  logic                  threshold_freeze;
  logic [3:0]            table_active;
  logic [3:0]            table_frozen;
  logic [3:0]            end_allowed;
  logic [3:0]            burst_start;
  logic [3:0]            burst_end;
  logic [3:0]            burst_held;
  logic                  end_restart;
  logic                  end_saturated;
  logic                  sketch_clear;
  logic [3:0]            burst_open;
  logic [3:0]            burst_open_next;
  logic [3:0][56:0]      start_bucket;
  logic [56:0]           end_bucket;
  logic [3:0][47:0]      total_bytes;
  logic [3:0][31:0]      total_packets;
  logic                  clear_busy;
  logic                  restart_event;
  logic                  saturation_event;
  logic [3:0]            start_counted;
  logic [3:0]            held_counted;
  logic [3:0]            records_waiting;

  mbd_window u_window (
    .clk              (clk_b),
    .rst_n            (rst_n),
    .tod              (tod),
    .s0_valid         (s0_valid),
    .s0_length        (s0_length),
    .s0_port          (s0_port),
    .attr_sketch      (attr_sketch),
    .attr_table       (attr_table),
    .half_range       (half_range),
    .clear_start      (clear_start),
    .byte_threshold   (byte_threshold),
    .packet_threshold (packet_threshold),
    .threshold_freeze (threshold_freeze),
    .table_active     (table_active),
    .end_allowed      (end_allowed),
    .burst_start      (burst_start),
    .burst_end        (burst_end),
    .burst_held       (burst_held),
    .end_restart      (end_restart),
    .end_saturated    (end_saturated),
    .sketch_clear     (sketch_clear),
    .burst_open       (burst_open),
    .burst_open_next  (burst_open_next),
    .start_bucket     (start_bucket),
    .end_bucket       (end_bucket),
    .total_bytes      (total_bytes),
    .total_packets    (total_packets),
    .clear_busy       (clear_busy),
    .restart_event    (restart_event),
    .saturation_event (saturation_event),
    .start_counted    (start_counted),
    .held_counted     (held_counted)
  );

  // RECORDS
  mbd_record u_record (
    .clk             (clk_b),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .burst_start     (burst_start),
    .burst_end       (burst_end),
    .burst_held      (burst_held),
    .end_restart     (end_restart),
    .end_saturated   (end_saturated),
    .sketch_clear    (sketch_clear),
    .burst_open_next (burst_open_next),
    .start_bucket    (start_bucket),
    .end_bucket      (end_bucket),
    .total_bytes     (total_bytes),
    .total_packets   (total_packets),
    .table_active    (table_active),
    .table_frozen    (table_frozen),
    .end_allowed     (end_allowed),
    .records_waiting (records_waiting),
    .table_clear     (table_clear),
    .entry_count     (entry_count),
    .rd_port         (rd_port),
    .rd_rank         (rd_rank),
    .rd_signature    (rd_signature),
    .rd_count        (rd_count),
    .rec_tdata       (rec_tdata),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tlast       (rec_tlast)
  );

  // REGISTERS
  mbd_part_regs #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_regs (
    .clk              (clk_b),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .byte_threshold   (byte_threshold),
    .packet_threshold (packet_threshold),
    .threshold_freeze (threshold_freeze),
    .burst_open       (burst_open),
    .table_frozen     (table_frozen),
    .clear_busy       (clear_busy),
    .records_waiting  (records_waiting),
    .restart_event    (restart_event),
    .saturation_event (saturation_event),
    .held_counted     (held_counted),
    .start_counted    (start_counted)
  );

endmodule

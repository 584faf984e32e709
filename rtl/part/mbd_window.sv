// Window engine with bucket accounting, sliding sums, threshold compares and burst state per port.
module mbd_window (
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           tod,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s0_valid,
  input  logic [15:0]           s0_length,
  input  logic [1:0]            s0_port,
  output logic                  attr_sketch,
  output logic                  attr_table,
  input  logic                  half_range,
  output logic                  clear_start,
  input  logic [3:0][3:0][23:0] byte_threshold,
  input  logic [3:0][3:0][15:0] packet_threshold,
  output logic                  threshold_freeze,
  input  logic [3:0]            table_active,
  input  logic [3:0]            end_allowed,
  output logic [3:0]            burst_start,
  output logic [3:0]            burst_end,
  output logic [3:0]            burst_held,
  output logic                  end_restart,
  output logic                  end_saturated,
  output logic                  sketch_clear,
  output logic [3:0]            burst_open,
  output logic [3:0]            burst_open_next,
  output logic [3:0][56:0]      start_bucket,
  output logic [56:0]           end_bucket,
  output logic [3:0][47:0]      total_bytes,
  output logic [3:0][31:0]      total_packets,
  output logic                  clear_busy,
  output logic                  restart_event,
  output logic                  saturation_event,
  output logic [3:0]            start_counted,
  output logic [3:0]            held_counted
);

  import mbd_pkg::*;

  // EVENT PHASES, CYCLES AFTER THE EVENT EDGE n
  //   1      event registered, accumulators swapped, first ring read address registered
  //   2-5    ring reads of the leaving buckets at f-8, f-32, f-128 and f on edges n+3 to n+6
  //   6      ring write of the finished bucket f on edge n+7
  //   3-6    read data, masked by the fill counter into the leaving register
  //   4-7    sum update, one window per cycle for all four ports
  //   5-8    threshold compares, OVER complete in phase 9
  //   9      burst decision registered, start suppression
  //   15     decision applied and counted, so it is effective for the descriptor accepted at edge n+16
  // A change of tod[63:7] at edge n+1 to n+15 is a restart whatever its value. It starts the sequence
  // again, so the decision of the change at n is never applied nor counted, and the restart clears the
  // sums and the fill counter that the cut sequence left part-way.
  localparam logic [4:0] APPLY_PHASE = 5'(EFFECT_DELAY - 1);
  localparam logic [4:0] DECISION_PHASE = 5'd9;
  localparam logic [3:0] SKETCH_CLEAR_DELAY = 4'd5;    // clear_start sampled at e+5
  localparam logic [7:0] CLEAR_CYCLES = 8'(CLEAR_WINDOW);

  // RUN STATE
  logic run;                                     // high from the edge that samples rst_n high
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      started <= 1'b0;
    end else begin
      run <= 1'b1;
      started <= run;
    end
  end

  // BUCKET NUMBER AND EVENT DETECTION
  logic [56:0] bucket;                           // b(n) after edge n
  logic [56:0] bucket_previous;
  logic [56:0] bucket_increment;                 // b(n-1) + 1 after edge n
  logic        bucket_valid;
  logic        previous_valid;
  logic        bucket_change;
  logic        bucket_rollover;
  logic        change_close;                     // change inside the sequence of the last change
  logic        change_rollover;                  // rollover that gets its full sequence

  always_ff @(posedge clk) begin
    bucket <= tod[63:7];
    bucket_previous <= bucket;
    bucket_increment <= bucket + 57'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      bucket_valid <= run;
      previous_valid <= bucket_valid;
    end
  end

  assign bucket_change = previous_valid && (bucket != bucket_previous);
  assign bucket_rollover = previous_valid && (bucket == bucket_increment);

  // EVENT SEQUENCE
  logic [4:0]  phase;

  assign change_close = (phase != '0);
  assign change_rollover = bucket_rollover && !change_close;
  logic        event_rollover;
  logic [7:0]  event_finished;                   // f mod 256
  logic [3:0]  end_allowed_previous;
  logic [3:0]  end_allowed_sample;
  logic        half_range_previous;
  logic        half_range_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      event_rollover <= 1'b0;
    end else if (bucket_change) begin
      phase <= 5'd1;
      event_rollover <= change_rollover;
    end else if (phase == APPLY_PHASE) begin
      phase <= '0;
    end else if (phase != '0) begin
      phase <= phase + 5'd1;
    end
  end

  // Both samples are taken one edge late. A record whose last beat is accepted at the event edge n still
  // counts as waiting there. The sketch sets half_range on edge m+4 for descriptor m, so the half-range test
  // at edge n sees the descriptors accepted up to edge n-5.
  always_ff @(posedge clk) begin
    end_allowed_previous <= end_allowed;
    half_range_previous <= half_range;
  end

  always_ff @(posedge clk) begin
    if (bucket_change) begin
      end_bucket <= bucket;
      event_finished <= bucket_previous[7:0];
      end_allowed_sample <= end_allowed_previous;
      half_range_sample <= half_range_previous;
    end
  end

  assign restart_event = bucket_change && !change_rollover;
  assign threshold_freeze = event_rollover && (phase != '0) && (phase < DECISION_PHASE);

  // DESCRIPTOR DELAY FOR THE ACCUMULATORS
  logic        d1_valid;
  logic [15:0] d1_length;
  logic [1:0]  d1_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_length <= s0_length;
    d1_port <= s0_port;
  end

  // BUCKET ACCUMULATORS
  // The descriptor of the event edge is in d1 during phase 1 and opens the new bucket.
  logic [3:0][15:0] acc_bytes;
  logic [3:0][15:0] acc_packets;
  logic [3:0][15:0] finished_bytes;
  logic [3:0][15:0] finished_packets;

  for (genvar p = 0; p < PORTS; p++) begin : gen_acc
    logic        hit;
    logic [16:0] bytes_sum;
    logic [15:0] bytes_add;
    logic [15:0] packets_add;

    assign hit = d1_valid && (d1_port == 2'(p));
    assign bytes_add = hit ? d1_length : 16'd0;
    assign bytes_sum = {1'b0, acc_bytes[p]} + {1'b0, bytes_add};
    assign packets_add = (hit && (acc_packets[p] != 16'hFFFF)) ? 16'd1 : 16'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_bytes[p] <= '0;
        acc_packets[p] <= '0;
      end else if (phase == 5'd1) begin
        acc_bytes[p] <= bytes_add;
        acc_packets[p] <= {15'd0, hit};
      end else begin
        acc_bytes[p] <= bytes_sum[16] ? 16'hFFFF : bytes_sum[15:0];
        acc_packets[p] <= acc_packets[p] + packets_add;
      end
    end

    always_ff @(posedge clk) begin
      if (phase == 5'd1) begin
        finished_bytes[p] <= acc_bytes[p];
        finished_packets[p] <= acc_packets[p];
      end
    end
  end

  // RING SEQUENCE
  // The macro inputs are registered, so the access set up in phase k happens on edge n+k+2. Every leaving
  // bucket is read before the finished bucket is written, which matters for the 256-bucket window.
  logic         ring_enable;
  logic         ring_write;
  logic [7:0]   ring_address;
  logic [127:0] ring_write_data;
  logic [127:0] ring_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_enable <= 1'b0;
      ring_write <= 1'b0;
    end else begin
      ring_enable <= event_rollover && (phase >= 5'd1) && (phase <= 5'd5);
      ring_write <= event_rollover && (phase == 5'd5);
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      5'd1:    ring_address <= event_finished - 8'd8;
      5'd2:    ring_address <= event_finished - 8'd32;
      5'd3:    ring_address <= event_finished - 8'd128;
      default: ring_address <= event_finished;
    endcase
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ring_write_data[32*p +: 16] = finished_bytes[p];
      ring_write_data[32*p+16 +: 16] = finished_packets[p];
    end
  end

  mbd_ram_ring u_ring (
    .clk          (clk),
    .chip_enable  (ring_enable),
    .write_enable (ring_write),
    .address      (ring_address),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data)
  );

  // FILL COUNTER AND LEAVING BUCKETS
  // A bucket not written since the last restart counts as zero, so the ring needs no clear.
  logic [8:0]       fill;
  logic [1:0]       read_window;
  logic             read_valid;
  logic             leave_enough;
  logic [1:0]       leave_window;
  logic             leave_valid;
  logic [3:0][15:0] leave_bytes;
  logic [3:0][15:0] leave_packets;

  assign read_valid = event_rollover && (phase >= 5'd3) && (phase <= 5'd6);
  assign read_window = 2'(phase - 5'd3);

  always_comb begin
    case (read_window)
      2'd0:    leave_enough = (fill >= 9'd8);
      2'd1:    leave_enough = (fill >= 9'd32);
      2'd2:    leave_enough = (fill >= 9'd128);
      default: leave_enough = (fill == 9'd256);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (phase == 5'd1 && !event_rollover) begin
      fill <= '0;
    end else if (event_rollover && phase == 5'd7 && fill != 9'd256) begin
      fill <= fill + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
    end else begin
      leave_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    leave_window <= read_window;
    for (int p = 0; p < PORTS; p++) begin
      leave_bytes[p] <= leave_enough ? ring_read_data[32*p +: 16] : 16'd0;
      leave_packets[p] <= leave_enough ? ring_read_data[32*p+16 +: 16] : 16'd0;
    end
  end

  // SLIDING SUMS
  logic [3:0][3:0][23:0] sum_bytes;              // [port][window]
  logic [3:0][3:0][23:0] sum_packets;
  logic [3:0][23:0]      compare_bytes;
  logic [3:0][23:0]      compare_packets;
  logic [1:0]            compare_window;
  logic                  compare_valid;

  for (genvar p = 0; p < PORTS; p++) begin : gen_sum
    logic [23:0] bytes_next;
    logic [23:0] packets_next;

    assign bytes_next = sum_bytes[p][leave_window] + {8'd0, finished_bytes[p]} - {8'd0, leave_bytes[p]};
    assign packets_next = sum_packets[p][leave_window] + {8'd0, finished_packets[p]} - {8'd0, leave_packets[p]};

    for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
      always_ff @(posedge clk) begin
        if (!rst_n || (phase == 5'd1 && !event_rollover)) begin
          sum_bytes[p][w] <= '0;
          sum_packets[p][w] <= '0;
        end else if (leave_valid && leave_window == 2'(w)) begin
          sum_bytes[p][w] <= bytes_next;
          sum_packets[p][w] <= packets_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      compare_bytes[p] <= bytes_next;
      compare_packets[p] <= packets_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= leave_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_window <= leave_window;
  end

  // THRESHOLD COMPARES
  // The register block holds back threshold commits while threshold_freeze is high, so the compares see
  // exactly the writes acknowledged up to the rollover edge.
  logic [3:0] over;

  for (genvar p = 0; p < PORTS; p++) begin : gen_compare
    always_ff @(posedge clk) begin
      if (!rst_n || phase == 5'd1) begin
        over[p] <= 1'b0;
      end else if (compare_valid) begin
        over[p] <= over[p]
                   || (compare_bytes[p] > byte_threshold[p][compare_window])
                   || (compare_packets[p] > {8'd0, packet_threshold[p][compare_window]});
      end
    end
  end

  // BURST DECISION
  // A held end stays pending and is taken at the first later event with a free record slot, whether or
  // not the port is still over. A start is suppressed when the clear window is busy at its effect edge
  // n+16, which is seven edges after the decision.
  logic [7:0] busy_count;                        // busy edges left in the clear window
  logic       decide;
  logic       busy_at_effect;
  logic [3:0] start_try;
  logic [3:0] end_try;
  logic [3:0] end_pending;
  logic [3:0] decided_start;
  logic [3:0] decided_end;
  logic [3:0] decided_held;
  logic [3:0] decided_held_first;                // ends held for the first time
  logic       decided_restart;
  logic       decided_saturate;

  assign decide = (phase == DECISION_PHASE);
  assign busy_at_effect = (busy_count > 8'(EFFECT_DELAY - DECISION_PHASE));

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      start_try[p] = event_rollover && !half_range_sample && !burst_open[p] && over[p] && !busy_at_effect;
      end_try[p] = burst_open[p] && (!event_rollover || half_range_sample || end_pending[p] || !over[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decided_start <= start_try;
      decided_end <= end_try & end_allowed_sample;
      decided_held <= end_try & ~end_allowed_sample;
      decided_held_first <= end_try & ~end_allowed_sample & ~end_pending;
      decided_restart <= !event_rollover;
      decided_saturate <= event_rollover && half_range_sample;
    end
  end

  // DECISION APPLIED
  // A change at the applying edge cuts the sequence like any other close change. The pending ends and the
  // counters change only here, so a decision that is cut leaves no trace.
  logic apply;

  assign apply = (phase == APPLY_PHASE) && !bucket_change;
  assign clear_busy = (busy_count != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= '0;
    end else if (apply) begin
      end_pending <= decided_held;
    end
  end

  assign start_counted = burst_start;
  assign held_counted = apply ? decided_held_first : 4'd0;
  assign saturation_event = apply && decided_saturate;

  always_comb begin
    burst_start = '0;
    burst_end = '0;
    burst_held = '0;
    if (apply) begin
      burst_start = decided_start;
      burst_end = decided_end;
      burst_held = decided_held;
    end
  end

  assign burst_open_next = (burst_open & ~burst_end) | burst_start;
  assign end_restart = decided_restart;
  assign end_saturated = decided_saturate;
  assign sketch_clear = apply && (decided_saturate || ((|burst_open) && !(|burst_open_next)));

  // CLEAR WINDOW
  // The count starts at one more than the window, so that the first edge after reset (edge 0) opens it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= CLEAR_CYCLES + 8'd1;
    end else if (sketch_clear) begin
      busy_count <= CLEAR_CYCLES;
    end else if (run && busy_count != 8'd0) begin
      busy_count <= busy_count - 8'd1;
    end
  end

  // The sketch is told SKETCH_CLEAR_DELAY edges into the window, after the write of the last descriptor
  // accepted before it and after that descriptor can set half_range.
  logic [3:0] clear_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_timer <= '0;
    end else if (sketch_clear || (run && !started)) begin
      clear_timer <= SKETCH_CLEAR_DELAY;
    end else if (clear_timer != '0) begin
      clear_timer <= clear_timer - 4'd1;
    end
  end

  assign clear_start = (clear_timer == 4'd1);

  // EFFECTIVE BURST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= '0;
    end else begin
      burst_open <= burst_open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (burst_start[p]) begin
        start_bucket[p] <= end_bucket;
      end
    end
  end

  // BURST TOTALS
  for (genvar p = 0; p < PORTS; p++) begin : gen_total
    logic        hit;
    logic [48:0] bytes_sum;

    assign hit = s0_valid && (s0_port == 2'(p)) && burst_open[p];
    assign bytes_sum = {1'b0, total_bytes[p]} + {33'd0, s0_length};

    always_ff @(posedge clk) begin
      if (burst_start[p]) begin
        total_bytes[p] <= '0;
        total_packets[p] <= '0;
      end else if (hit) begin
        total_bytes[p] <= bytes_sum[48] ? '1 : bytes_sum[47:0];
        total_packets[p] <= total_packets[p] + {31'd0, (total_packets[p] != '1)};
      end
    end
  end

  // ATTRIBUTION OF THE DESCRIPTOR IN S0
  assign attr_sketch = (|burst_open) && !clear_busy;
  assign attr_table = attr_sketch && burst_open[s0_port] && table_active[s0_port];

endmodule

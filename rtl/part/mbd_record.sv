// Table states, header queue and the record stream.
module mbd_record (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       burst_start,
  input  logic [3:0]       burst_end,
  input  logic [3:0]       burst_held,
  input  logic             end_restart,
  input  logic             end_saturated,
  input  logic             sketch_clear,
  input  logic [3:0]       burst_open_next,
  input  logic [3:0][56:0] start_bucket,
  input  logic [56:0]      end_bucket,
  input  logic [3:0][47:0] total_bytes,
  input  logic [3:0][31:0] total_packets,
  output logic [3:0]       table_active,
  output logic [3:0]       table_frozen,
  output logic [3:0]       end_allowed,
  output logic [3:0]       records_waiting,
  output logic [3:0]       table_clear,
  input  logic [3:0][4:0]  entry_count,
  output logic [1:0]       rd_port,
  output logic [3:0]       rd_rank,
  input  logic [31:0]      rd_signature,
  input  logic [23:0]      rd_count,
  output logic [63:0]      rec_tdata,
  output logic             rec_tvalid,
  input  logic             rec_tready,
  output logic             rec_tlast
);

  import mbd_pkg::*;

  localparam int SLOTS = RECORD_QUEUE;
  localparam logic [2:0] FREE_COUNT = 3'(FREE_DELAY - 1);
  localparam logic [3:0] TABLE_CLEAR_DELAY = 4'd8;     // table_clear high at e+7, past the last update at e+5
  localparam logic [3:0] LAUNCH_DELAY = 4'd6;          // first queue push at e+8, last table write at e+5

  // HEADER SLOT FIELDS
  localparam int PACKETS_LSB = 0;
  localparam int BYTES_LSB = 32;
  localparam int END_LSB = 80;
  localparam int START_LSB = 137;
  localparam int HOLDS_BIT = 194;
  localparam int FLAGS_LSB = 195;
  localparam int HEADER_WIDTH = 199;

  // TABLE STATES
  localparam logic [1:0] TABLE_FREE = 2'd0;
  localparam logic [1:0] TABLE_ACTIVE = 2'd1;
  localparam logic [1:0] TABLE_FROZEN = 2'd2;

  // TABLE STATE PER PORT
  logic [1:0]       state [PORTS];
  logic [1:0]       state_next [PORTS];
  logic [3:0]       partial;                     // flags of the open burst
  logic [3:0]       held;
  logic [3:0]       partial_next;
  logic [3:0]       held_next;
  logic [3:0]       holds_next;                  // an ending burst keeps its table
  logic [3:0]       clear_next;                  // held burst with an active table at a clear
  logic [3:0]       free_armed;
  logic [3:0][2:0]  free_count;
  logic [3:0]       free_now;                    // table is FREE from the next edge, t+8

  // The table freed at an edge counts as FREE for a start at that edge, and the burst then has its whole
  // attribution, so no PARTIAL flag. A burst that ends on that edge leaves the table FREE.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0] after_free;
      free_now[p] = free_armed[p] && (free_count[p] == 3'd0);
      after_free = free_now[p] ? TABLE_FREE : state[p];
      state_next[p] = after_free;
      partial_next[p] = partial[p];
      held_next[p] = held[p];
      holds_next[p] = 1'b0;
      if (burst_start[p]) begin
        state_next[p] = (after_free == TABLE_FREE) ? TABLE_ACTIVE : after_free;
        partial_next[p] = (after_free != TABLE_FREE);
        held_next[p] = 1'b0;
      end else if (burst_end[p]) begin
        holds_next[p] = (after_free == TABLE_ACTIVE);
        state_next[p] = holds_next[p] ? TABLE_FROZEN : after_free;
      end else if (free_now[p] && burst_open_next[p]) begin
        state_next[p] = TABLE_ACTIVE;
        partial_next[p] = 1'b1;
      end
      if (burst_held[p]) begin
        held_next[p] = 1'b1;
      end
      clear_next[p] = sketch_clear && (state_next[p] == TABLE_ACTIVE);
      if (clear_next[p]) begin
        partial_next[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        state[p] <= TABLE_FREE;
        partial[p] <= 1'b0;
        held[p] <= 1'b0;
      end else begin
        state[p] <= state_next[p];
        partial[p] <= partial_next[p];
        held[p] <= held_next[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      table_active[p] = (state[p] == TABLE_ACTIVE);
      table_frozen[p] = (state[p] == TABLE_FROZEN);
    end
  end

  // TABLE CLEARS
  // A freed table is emptied on edge t+8. A held burst's active table is emptied inside the clear window,
  // after the writes of the descriptors accepted before it.
  logic [3:0] clear_mask;
  logic [3:0] clear_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_timer <= '0;
    end else if (|clear_next) begin
      clear_timer <= TABLE_CLEAR_DELAY;
    end else if (clear_timer != '0) begin
      clear_timer <= clear_timer - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (|clear_next) begin
      clear_mask <= clear_next;
    end
  end

  assign table_clear = free_now | ((clear_timer == 4'd1) ? clear_mask : 4'd0);

  // CAPTURE OF ENDED BURSTS
  // The end applies on edge e, which claims one of the port's two slots. The header is written on e+1,
  // when the totals hold every descriptor accepted before e.
  logic [3:0]       capture_mask;
  logic [3:0]       capture_holds;
  logic [3:0][3:0]  capture_flags;
  logic [3:0]       capture_second;              // port's record goes to its second slot
  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_claim;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_done;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_claim[2*p] = burst_end[p] && !slot_used[2*p];
      slot_claim[2*p+1] = burst_end[p] && slot_used[2*p];
      slot_write[2*p] = capture_mask[p] && !capture_second[p];
      slot_write[2*p+1] = capture_mask[p] && capture_second[p];
      end_allowed[p] = !(slot_used[2*p] && slot_used[2*p+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_mask <= '0;
      slot_used <= '0;
    end else begin
      capture_mask <= burst_end;
      slot_used <= (slot_used & ~slot_done) | slot_claim;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (burst_end[p]) begin
        capture_second[p] <= slot_used[2*p];
        capture_holds[p] <= holds_next[p];
        capture_flags[p] <= {end_saturated, end_restart, held[p], partial[p]};
      end
    end
  end

  always_comb begin
    records_waiting = '0;
    for (int s = 0; s < SLOTS; s++) begin
      records_waiting = records_waiting + {3'd0, slot_used[s]};
    end
  end

  // HEADER SLOTS
  logic [HEADER_WIDTH-1:0] slot_header [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    localparam int P = s / 2;
    logic slot_clk;

    mbd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [HEADER_WIDTH-1:0] contents;

    always_ff @(posedge slot_clk) begin
      contents <= {capture_flags[P], capture_holds[P], start_bucket[P], end_bucket, total_bytes[P],
                   total_packets[P]};
    end

    assign slot_header[s] = contents;
  end

  // RECORD ORDER QUEUE
  // Records enter in end order, ports of one event in ascending order, one per cycle from e+8.
  logic [3:0]            push_pending;
  logic [3:0]            push_second;
  logic [3:0]            push_delay;
  logic                  push;
  logic [2:0]            push_slot;
  logic                  pop;
  logic [SLOTS-1:0][2:0] queue;
  logic [3:0]            queue_count;

  always_comb begin
    push_slot = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (push_pending[p]) begin
        push_slot = {2'(p), push_second[p]};
      end
    end
  end

  assign push = (push_delay == '0) && (push_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= '0;
      push_delay <= '0;
    end else if (capture_mask != '0) begin
      push_pending <= capture_mask;
      push_delay <= LAUNCH_DELAY;
    end else if (push_delay != '0) begin
      push_delay <= push_delay - 4'd1;
    end else if (push) begin
      push_pending[push_slot[2:1]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_mask != '0) begin
      push_second <= capture_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] tail;
    tail = queue_count[2:0] - {2'd0, pop};
    if (pop) begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        queue[i] <= queue[i+1];
      end
    end
    if (push) begin
      queue[tail] <= push_slot;
    end
  end

  // STREAM OUTPUT
  // Header beats come from the slot. Each entry beat waits one cycle for the table read of its rank.
  logic                    emitting;
  logic [2:0]              current_slot;
  logic [4:0]              current_entries;
  logic [4:0]              beat;
  logic                    fetched;
  logic [HEADER_WIDTH-1:0] header;
  logic [63:0]             beat_data;
  logic                    beat_last;
  logic                    beat_ready;
  logic                    load;
  logic                    out_valid;
  logic                    out_last;
  logic [63:0]             out_data;
  logic [2:0]              out_slot;
  logic                    out_holds;
  logic                    head_holds;

  assign header = slot_header[current_slot];
  assign head_holds = slot_header[queue[0]][HOLDS_BIT];
  assign pop = !emitting && (queue_count != '0);

  always_comb begin
    case (beat)
      5'd0: begin
        beat_data = '0;
        beat_data[1:0] = current_slot[2:1];
        beat_data[12:8] = current_entries;
        beat_data[FLAG_PARTIAL] = header[FLAGS_LSB];
        beat_data[FLAG_HELD] = header[FLAGS_LSB+1];
        beat_data[FLAG_RESTART] = header[FLAGS_LSB+2];
        beat_data[FLAG_SATURATED] = header[FLAGS_LSB+3];
        beat_data[63:32] = header[PACKETS_LSB +: 32];
      end
      5'd1:    beat_data = {header[START_LSB +: 57], 7'd0};
      5'd2:    beat_data = {header[END_LSB +: 57], 7'd0};
      5'd3:    beat_data = {16'd0, header[BYTES_LSB +: 48]};
      default: beat_data = {8'd0, rd_count, rd_signature};
    endcase
  end

  assign beat_last = (beat == current_entries + 5'd3);
  assign beat_ready = emitting && ((beat < 5'd4) || fetched);
  assign load = beat_ready && (!out_valid || rec_tready);
  assign rd_port = current_slot[2:1];
  assign rd_rank = beat[3:0] - 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (pop) begin
        emitting <= 1'b1;
      end else if (load && beat_last) begin
        emitting <= 1'b0;
      end
      fetched <= emitting && (beat >= 5'd4) && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_slot <= queue[0];
      current_entries <= head_holds ? entry_count[queue[0][2:1]] : 5'd0;
      beat <= '0;
    end else if (load) begin
      beat <= beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last <= beat_last;
      out_data <= beat_data;
    end else if (rec_tready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_slot <= current_slot;
      out_holds <= header[HOLDS_BIT];
    end
  end

  // No transfer is offered while the partition is in reset.
  assign rec_tvalid = out_valid && rst_n;
  assign rec_tdata = out_data;
  assign rec_tlast = out_last;

  // RECORD COMPLETION
  // The last beat accepted on edge t releases the slot, and a table the record held is FREE from t+8.
  logic record_done;

  assign record_done = out_valid && out_last && rec_tready;

  always_comb begin
    slot_done = '0;
    if (record_done) begin
      slot_done[out_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        free_armed[p] <= 1'b0;
        free_count[p] <= '0;
      end else if (record_done && out_holds && out_slot[2:1] == 2'(p)) begin
        free_armed[p] <= 1'b1;
        free_count[p] <= FREE_COUNT;
      end else if (free_now[p]) begin
        free_armed[p] <= 1'b0;
      end else if (free_count[p] != 3'd0) begin
        free_count[p] <= free_count[p] - 3'd1;
      end
    end
  end

endmodule

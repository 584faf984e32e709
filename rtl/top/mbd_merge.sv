// Merge of the eight partition record streams into the 128-bit telemetry stream.
module mbd_merge (
  input  logic             clk,
  input  logic             rst_n,

  // PARTITION RECORDS
  input  logic [7:0][63:0] part_rec_tdata,
  input  logic [7:0]       part_rec_tvalid,
  output logic [7:0]       part_rec_tready,
  input  logic [7:0]       part_rec_tlast,

  // TELEMETRY
  output logic [127:0]     tlm_tdata,
  output logic             tlm_tvalid,
  input  logic             tlm_tready,
  output logic             tlm_tlast
);

  logic [7:0]       skid_valid;
  logic [7:0][63:0] skid_data;
  logic [7:0]       skid_last;
  logic [7:0]       skid_take;
  logic [7:0]       head_valid;
  logic [7:0][63:0] head_data;
  logic [7:0]       head_last;
  logic [7:0]       take;

  logic             locked;              // a record is being moved
  logic [2:0]       grant;
  logic             first;               // next beat is beat 0
  logic [2:0]       winner;
  logic             found;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic             beat_taken;
  logic             low_valid;
  logic [63:0]      low_data;
  logic             word_push;
  logic [127:0]     word_data;
  logic             space;               // output buffer can take a word
  logic             spare_valid;         // both entries hold a word
  logic             head;                // entry shown on tlm_
  logic             fill;                // entry that takes the next word
  logic [1:0][127:0] entry_data;
  logic [1:0]       entry_last;
  logic             tlm_pop;
  logic             out_valid;           // head entry holds a word

  // SKID BUFFERS
  // Two entries per partition, so rec_tready comes from a register and a full stream still moves one beat
  // a cycle. Each buffer sits beside its strip, and its pop depends only on its own head and on a register
  // of the next stage, so no path crosses the spine twice in one cycle.
  for (genvar k = 0; k < 8; k++) begin : g_skid
    logic        push;
    logic        pop;
    logic        valid;
    logic [63:0] data;
    logic        last;
    logic        extra_valid;
    logic [63:0] extra_data;
    logic        extra_last;
    logic        valid_next;
    logic        extra_valid_next;
    logic        ready;

    assign push = part_rec_tvalid[k] && ready;
    assign pop = skid_take[k] && valid;
    assign valid_next = push || (valid && (!pop || extra_valid));
    assign extra_valid_next = (extra_valid && !pop) || (push && valid && !pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        extra_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        valid <= valid_next;
        extra_valid <= extra_valid_next;
        ready <= !extra_valid_next;
      end
    end

    // A free entry loads whatever is on its input, so the data enables need neither rec_tvalid nor the
    // arbiter's decision. The valid flags say which contents count.
    always_ff @(posedge clk) begin
      if (!valid || pop) begin
        data <= extra_valid ? extra_data : part_rec_tdata[k];
        last <= extra_valid ? extra_last : part_rec_tlast[k];
      end

      if (!extra_valid) begin
        extra_data <= part_rec_tdata[k];
        extra_last <= part_rec_tlast[k];
      end
    end

    assign part_rec_tready[k] = ready;
    assign skid_valid[k] = valid;
    assign skid_data[k] = data;
    assign skid_last[k] = last;
  end

  // SPINE BUFFERS
  // The skid buffers of u_part4 to u_part7 sit 427 to 724 um south of the arbiter, so their records
  // pass a second two-entry buffer, placed at the middle of the spine, which makes each hop at most half
  // the spine. It costs these partitions one cycle of latency. The northern buffers are within half the
  // spine of the arbiter and feed it directly.
  for (genvar k = 0; k < 4; k++) begin : g_direct
    assign head_valid[k] = skid_valid[k];
    assign head_data[k] = skid_data[k];
    assign head_last[k] = skid_last[k];
    assign skid_take[k] = take[k];
  end

  for (genvar k = 4; k < 8; k++) begin : g_slice
    logic        push;
    logic        pop;
    logic        valid;
    logic [63:0] data;
    logic        last;
    logic        extra_valid;
    logic [63:0] extra_data;
    logic        extra_last;
    logic        valid_next;
    logic        extra_valid_next;
    logic        ready;

    assign push = skid_valid[k] && ready;
    assign pop = take[k] && valid;
    assign valid_next = push || (valid && (!pop || extra_valid));
    assign extra_valid_next = (extra_valid && !pop) || (push && valid && !pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        extra_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        valid <= valid_next;
        extra_valid <= extra_valid_next;
        ready <= !extra_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!valid || pop) begin
        data <= extra_valid ? extra_data : skid_data[k];
        last <= extra_valid ? extra_last : skid_last[k];
      end

      if (!extra_valid) begin
        extra_data <= skid_data[k];
        extra_last <= skid_last[k];
      end
    end

    assign skid_take[k] = ready;
    assign head_valid[k] = valid;
    assign head_data[k] = data;
    assign head_last[k] = last;
  end

  // ARBITER
  // Round robin from the partition after the last grant. A grant is made only in a cycle with no record
  // locked. That costs one cycle per record but keeps take decoded from registers alone.
  for (genvar k = 0; k < 8; k++) begin : g_take
    assign take[k] = locked && space && grant == 3'(k);
  end

  always_comb begin
    winner = grant;
    found = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      if (!found && head_valid[grant + 3'(i)]) begin
        winner = grant + 3'(i);
        found = 1'b1;
      end
    end
  end

  assign beat_valid = head_valid[grant];
  assign beat_last = head_last[grant];
  assign beat_taken = locked && space && beat_valid;

  // partition number into beat 0
  always_comb begin
    beat_data = head_data[grant];
    if (first) begin
      beat_data[4:2] = grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      grant <= 3'd7;
      first <= 1'b0;
    end else if (!locked) begin
      locked <= found;
      grant <= winner;
      first <= 1'b1;
    end else if (beat_taken) begin
      locked <= !beat_last;
      first <= 1'b0;
    end
  end

  // PACKING
  // The earlier beat goes in [63:0]. A record with an odd number of beats ends with [127:64] zero.
  assign word_push = beat_taken && (low_valid || beat_last);
  assign word_data = low_valid ? {beat_data, low_data} : {64'd0, beat_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else if (beat_taken) begin
      low_valid <= !low_valid && !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!low_valid) begin
      low_data <= beat_data;
    end
  end

  // OUTPUT BUFFER
  // Two entries shown through a multiplexer, so tlm_tready, which arrives late from the distant
  // receiver, loads only the valid flags and the head pointer and never the 128 data registers.
  assign tlm_pop = out_valid && tlm_tready;
  assign space = !spare_valid;
  assign fill = head ^ out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      head <= 1'b0;
    end else begin
      out_valid <= word_push || (out_valid && (!tlm_pop || spare_valid));
      spare_valid <= (spare_valid && !tlm_pop) || (word_push && out_valid && !tlm_pop);
      head <= head ^ tlm_pop;
    end
  end

  // As in the skid buffers, a free entry loads without waiting for word_push.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      entry_data[fill] <= word_data;
      entry_last[fill] <= beat_last;
    end
  end

  // tlm_tvalid and tlm_tlast are anded with rst_n, so that no beat is offered at an edge that samples the
  // reset: the synchronizer asserts rst_n asynchronously, while the registers clear only at the next edge.
  // tlm_tlast is low while tlm_tvalid is, so that no control output is unknown after reset.
  assign tlm_tdata = entry_data[head];
  assign tlm_tvalid = out_valid && rst_n;
  assign tlm_tlast = tlm_tvalid && entry_last[head];

endmodule

`timescale 1ns/1ps

module mbd_merge_tb;

  localparam int PARTS = 8;
  localparam int DEPTH = 4096;             // beats per partition source
  localparam int ERROR_LIMIT = 10;
  localparam real RESET_OFFSET = 0.267;    // rst_n falls this long after an edge, 674 ps before the next

  // PORTS
  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic [7:0][63:0] part_rec_tdata;
  logic [7:0] part_rec_tvalid = '0;
  wire  [7:0] part_rec_tready;
  logic [7:0] part_rec_tlast;
  wire  [127:0] tlm_tdata;
  wire  tlm_tvalid;
  logic tlm_tready = 1'b0;
  wire  tlm_tlast;

  mbd_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .part_rec_tdata  (part_rec_tdata),
    .part_rec_tvalid (part_rec_tvalid),
    .part_rec_tready (part_rec_tready),
    .part_rec_tlast  (part_rec_tlast),
    .tlm_tdata       (tlm_tdata),
    .tlm_tvalid      (tlm_tvalid),
    .tlm_tready      (tlm_tready),
    .tlm_tlast       (tlm_tlast)
  );

  // CLOCK
  always begin
    #0.470 clk = 1'b0;
    #0.471 clk = 1'b1;
  end

  // BENCH STATE
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;                     // from the first release of rst_n
  logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;

  // Each partition's records, beat by beat, with the last flag in bit 64
  logic [64:0] source [PARTS][DEPTH];
  int tail [PARTS];                        // next free slot
  int offered [PARTS];                     // next beat to offer
  int expected [PARTS];                    // next beat to see on tlm_
  int rate [PARTS];                        // percent of cycles with a beat offered
  int ready_percent = 100;

  // telemetry record in progress
  bit in_record = 1'b0;
  int record_part = 0;
  int record_beats = 0;
  longint records_seen = 0;
  longint words_seen = 0;
  int order [$];                           // partitions of the records seen, in order

  // tlm_ held by backpressure
  bit held = 1'b0;
  logic [127:0] held_data;
  logic held_last;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("MERGE FOUR STATE FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int below(int n);
    return n <= 1 ? 0 : int'(random32() % n);
  endfunction

  // RECORDS
  // Beat 0 carries the port and flags in its low bits and 0 in [4:2], as a partition sends it.
  function automatic void add_record(int k, int beats);
    logic [63:0] data;
    for (int i = 0; i < beats; i++) begin
      data = {random32(), random32()};
      if (i == 0)
        data[4:2] = 3'd0;
      source[k][tail[k]] = {i == beats - 1, data};
      tail[k]++;
    end
  endfunction

  function automatic bit drained();
    for (int k = 0; k < PARTS; k++)
      if (expected[k] != tail[k])
        return 1'b0;
    return !in_record;
  endfunction

  function automatic logic [63:0] expected_beat(int k, int index, bit first);
    logic [63:0] beat;
    beat = source[k][index][63:0];
    if (first)
      beat[4:2] = 3'(k);
    return beat;
  endfunction

  // One beat of the word against the next beat of the record. Returns 1 when it was the record's last.
  function automatic bit check_beat(logic [63:0] beat, string half);
    logic [64:0] want;
    if (expected[record_part] >= offered[record_part] || expected[record_part] >= tail[record_part]) begin
      fail($sformatf("%s beat %h of partition %0d, which has no beat waiting", half, beat, record_part));
      return 1'b1;
    end
    want = source[record_part][expected[record_part]];
    if (beat !== expected_beat(record_part, expected[record_part], record_beats == 0))
      fail($sformatf("partition %0d record beat %0d in %s: got %h, expected %h", record_part, record_beats, half, beat,
                     expected_beat(record_part, expected[record_part], record_beats == 0)));
    expected[record_part]++;
    record_beats++;
    return want[64];
  endfunction

  task automatic check_word(logic [127:0] word, logic last);
    bit ended;
    words_seen++;
    if (!in_record) begin
      record_part = int'(word[4:2]);
      record_beats = 0;
      in_record = 1'b1;
      order.push_back(record_part);
    end
    ended = check_beat(word[63:0], "[63:0]");
    if (ended) begin
      if (word[127:64] !== 64'd0)
        fail($sformatf("partition %0d: [127:64] is %h after the record's last beat", record_part, word[127:64]));
    end else begin
      ended = check_beat(word[127:64], "[127:64]");
    end
    if (last !== ended)
      fail($sformatf("partition %0d: tlm_tlast %b on a word that %s the record", record_part, last,
                     ended ? "ends" : "does not end"));
    if (ended) begin
      in_record = 1'b0;
      records_seen++;
    end
  endtask

  // EDGE CHECKS
  // Sampled at the edge, before the design's registers move.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // control outputs known from the first release of reset
    if (checking && ($isunknown(tlm_tvalid) || $isunknown(tlm_tlast) || $isunknown(part_rec_tready)))
      fail($sformatf("unknown control output: tlm_tvalid %b tlm_tlast %b part_rec_tready %b", tlm_tvalid, tlm_tlast,
                     part_rec_tready));

    // No beat is offered at an edge that samples rst_n low, the first one of a reset included.
    if (checking && !rst_n && (tlm_tvalid !== 1'b0 || tlm_tlast !== 1'b0))
      fail($sformatf("tlm_tvalid %b tlm_tlast %b at an edge with rst_n low", tlm_tvalid, tlm_tlast));

    if (checking && rst_n) begin
      // AXI4-Stream rules on tlm_
      if (held && (tlm_tvalid !== 1'b1 || tlm_tdata !== held_data || tlm_tlast !== held_last))
        fail("tlm_ word changed or withdrawn before it was accepted");
      held = tlm_tvalid === 1'b1 && !tlm_tready;
      held_data = tlm_tdata;
      held_last = tlm_tlast;
      if (tlm_tvalid === 1'b1 && tlm_tready)
        check_word(tlm_tdata, tlm_tlast);

      for (int k = 0; k < PARTS; k++)
        if (part_rec_tvalid[k] && part_rec_tready[k] === 1'b1)
          offered[k]++;
    end
  end

  // SOURCES AND READY
  // A beat stays offered until it is taken. Data and last are unknown while valid is low.
  always @(negedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      if (!rst_n || (part_rec_tvalid[k] && part_rec_tready[k] === 1'b1) || !part_rec_tvalid[k]) begin
        if (rst_n && offered[k] < tail[k] && below(100) < rate[k]) begin
          part_rec_tvalid[k] = 1'b1;
          part_rec_tdata[k] = source[k][offered[k]][63:0];
          part_rec_tlast[k] = source[k][offered[k]][64];
        end else begin
          part_rec_tvalid[k] = 1'b0;
          part_rec_tdata[k] = 'x;
          part_rec_tlast[k] = 1'bx;
        end
      end
    end
    tlm_tready = below(100) < ready_percent;
  end

  // SEQUENCES
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.1;
    if (!drained())
      for (int k = 0; k < PARTS; k++)
        if (expected[k] != tail[k])
          fail($sformatf("%s: partition %0d has %0d beats not seen on tlm_ after %0d cycles (%0d taken by the merge)",
                         what, k, tail[k] - expected[k], limit, offered[k] - expected[k]));
  endtask

  // Everything still queued is dropped with the reset.
  task automatic reset_merge(int length);
    @(posedge clk);
    #(RESET_OFFSET);
    rst_n = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      offered[k] = tail[k];
      expected[k] = tail[k];
    end
    in_record = 1'b0;
    held = 1'b0;
    cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    cycles(2);
  endtask

  function automatic void all_rates(int percent);
    for (int k = 0; k < PARTS; k++)
      rate[k] = percent;
  endfunction

  // Records offered together, with tlm_ stalled first, are granted round robin, so each partition
  // follows the one before it modulo 8.
  task automatic check_rotation(int from, string what);
    for (int i = from + 1; i < order.size(); i++)
      if (order[i] != (order[i - 1] + 1) % PARTS)
        fail($sformatf("%s: partition %0d granted after %0d", what, order[i], order[i - 1]));
  endtask

  initial begin
    int first;
    int alone;
    part_rec_tdata = 'x;
    part_rec_tlast = 'x;
    for (int k = 0; k < PARTS; k++) begin
      tail[k] = 0;
      offered[k] = 0;
      expected[k] = 0;
      rate[k] = 100;
    end

    // Power-up, then one record of one beat from partition 4, 6 and 2 alone after their own reset.
    // From reset the last grant is 7, so partition 4 is found at the fifth step of the search.
    for (int i = 0; i < 3; i++) begin
      alone = i == 0 ? 4 : i == 1 ? 6 : 2;
      reset_merge(4);
      first = words_seen;
      add_record(alone, 1);
      cycles(200);
      drain(1, $sformatf("partition %0d alone after reset", alone));
      if (words_seen - first != 1)
        fail($sformatf("partition %0d alone after reset: %0d telemetry words, expected 1", alone, words_seen - first));
    end

    // Partitions 4 to 7 alone with records of 1 to 6 beats.
    for (int k = 4; k < PARTS; k++)
      for (int beats = 1; beats <= 6; beats++) begin
        add_record(k, beats);
        drain(100, $sformatf("partition %0d alone, %0d beats", k, beats));
      end

    // Every pair of last grant and next partition, so the search wraps from each grant.
    for (int a = 0; a < PARTS; a++)
      for (int b = 0; b < PARTS; b++) begin
        add_record(a, 1 + below(5));
        drain(100, $sformatf("grant of %0d", a));
        add_record(b, 1 + below(5));
        drain(100, $sformatf("partition %0d after a grant of %0d", b, a));
      end

    // All eight together behind a stalled tlm_, from every last grant.
    for (int a = 0; a < PARTS; a++) begin
      add_record(a, 2);
      drain(100, $sformatf("grant of %0d", a));
      ready_percent = 0;
      first = order.size();
      for (int k = 0; k < PARTS; k++)
        add_record(k, 1 + below(8));
      cycles(30);
      ready_percent = 100;
      drain(200, "all eight together");
      if (order.size() - first != PARTS)
        fail($sformatf("all eight together after a grant of %0d: %0d records", a, order.size() - first));
      check_rotation(first, $sformatf("all eight after a grant of %0d", a));
    end

    // Random traffic with gaps inside records and backpressure.
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < PARTS; k++)
        rate[k] = 20 + below(81);
      ready_percent = round == 0 ? 100 : 20 + below(81);
      for (int i = 0; i < 60; i++)
        add_record(below(PARTS), 1 + below(10));
      drain(4000, $sformatf("random round %0d", round));
    end
    all_rates(100);

    // A reset while words wait on a stalled tlm_, then traffic from every partition.
    ready_percent = 0;
    for (int k = 0; k < PARTS; k++)
      add_record(k, 3);
    cycles(40);
    if (tlm_tvalid !== 1'b1)
      fail("no word waiting before the reset");
    reset_merge(3);
    ready_percent = 100;
    for (int k = PARTS - 1; k >= 0; k--)
      add_record(k, 1 + below(6));
    drain(300, "traffic after a reset in mid-record");

    cycles(20);
    if (tlm_tvalid !== 1'b0)
      fail("tlm_tvalid high with no record left");
    $display("merge: %0d records, %0d words, %0d errors", records_seen, words_seen, errors);
    if (errors == 0)
      $display("MERGE FOUR STATE PASS");
    else
      $display("MERGE FOUR STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule

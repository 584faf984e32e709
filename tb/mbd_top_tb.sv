module mbd_top_tb;
  import mbd_pkg::*;

  localparam int PARTS = 8;
  localparam int FLOWS = 64;                      // flow keys per port, the first flow_count in use
  localparam int APB_TIMEOUT = 200;               // pclk cycles
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_SETTLE_NS = 50.0;         // rst_n is seen by the APB domain within this time
  localparam real DRIVE_DELAY = 0.1;              // inputs change this long after the clock edge
  localparam logic [23:0] BYTE_THRESHOLD_RESET = 24'hFF_FFFF;
  localparam logic [15:0] PACKET_THRESHOLD_RESET = 16'hFFFF;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // DUT PORTS
  logic [127:0] desc_tdata [PARTS];
  logic [PARTS-1:0] desc_tvalid;
  logic [PARTS-1:0] desc_tready;
  logic [63:0] tod;
  logic [127:0] tlm_tdata;
  logic tlm_tvalid;
  logic tlm_tready;
  logic tlm_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic capture_mode;                      // test_mode high, scan_en low, everything on scan_clk_p0
  logic scan_clock;
  logic shift_mode = 1'b0;                 // the shift sequence drives the scan ports, clk and pclk held low
  logic shift_done = 1'b0;
  logic [3:0] shift_phase = '0;
  logic test_mode;
  logic scan_en;
  logic [108:0] scan_in;
  logic [108:0] scan_out;

  logic [3:0] scan_clocks;
  assign scan_clock = capture_mode & clk;

  // The tester holds clk and pclk low at the design while test_mode is high. The bench's own clocks
  // keep running, and its APB side follows clk in capture.
  logic dut_clk;
  logic dut_pclk;
  logic clk_fault = 1'b0;                  // a fault run lets clk through in test mode
  logic pclk_fault = 1'b0;
  assign dut_clk = test_mode && !clk_fault ? 1'b0 : clk;
  assign dut_pclk = test_mode && !pclk_fault ? 1'b0 : pclk;

  // Every phase tree takes scan_clk_p0 in capture, so the other phases stay low there.
  assign scan_clocks = shift_mode ? shift_phase : {3'b000, scan_clock};

  // BENCH STATE
  int errors;
  string test;
  logic [63:0] seq_state;                  // random numbers of the sequence
  logic [63:0] core_state;                 // random numbers of the per-edge sources

  longint cycle;                           // core edges since time zero
  int rst_low_edges;                       // consecutive edges with rst_n sampled low
  int rst_high_edges;
  bit core_reset_seen;                     // a core reset has been applied since time zero
  bit live [PARTS];                        // partition past its edge 0
  int tready_latency;                      // largest count of edges from rst_n high to desc_tready high
  realtime rst_change_time;
  realtime rst_fall_time;

  // time of day
  logic [56:0] tod_bucket;
  int tod_phase;
  int bucket_cycles;
  bit tod_frozen;
  bit tod_jump_request;
  logic [56:0] tod_jump;
  logic [63:0] tod_history [TOD_LATENCY];  // index 0 holds the pin value of the previous edge

  // descriptor sources
  bit gen_on [PARTS];
  logic [128:0] planned [PARTS][$];         // descriptors for the next edges, ahead of the sources
  bit thaw_request;                        // the edge process releases tod and starts the plans
  int gen_rate [PARTS];                    // percent of cycles with a descriptor
  int port_weight [PARTS][PORTS];
  int flow_count [PARTS][PORTS];
  bit gen_min_length;
  bit twin_flows;                          // sources send the twins and their neighbours alone
  logic [63:0] flow_key [PARTS][PORTS][FLOWS];

  // throughput
  bit count_on;
  longint offered [PARTS];
  longint accepted [PARTS];

  // telemetry sink
  int tlm_ready_pct;
  bit tlm_hold;                            // tvalid high and not accepted at the last edge
  logic [127:0] tlm_hold_data;
  logic tlm_hold_last;
  logic [63:0] assembly [$];
  int assembly_beats;
  int assembly_part;
  longint records_matched;
  longint records_matched_part [PARTS];
  int records_port [PARTS][PORTS];
  longint record_beats;                    // 128-bit beats accepted
  longint quiet_since [PARTS];             // last record activity of the partition
  longint assembly_start;
  longint last_end [PARTS];                // last beat of the partition's previous record
  longint grant_start [$];                 // first beats of recent records
  int grant_part [$];
  longint beat_cycle [$];                  // recent transfers on tlm
  int last_grant;                          // partition of the last record, or -1

  class top_record;
    logic [63:0] beat [$];
    longint cycle;                         // made by the model, or last beat on tlm
    longint start;                         // first beat on tlm
  endclass

  top_record expected [PARTS][$];
  top_record received [PARTS][$];
  bit whole_records;                       // the models free each record as it leaves on tlm

  // APB
  int apb_error_count;                     // pslverr responses since presetn
  logic [31:0] scratch;
  bit window_active;                       // partition read in flight, model values collected
  int window_part;
  logic [7:0] window_addr;
  logic [31:0] window_values [$];
  bit window_drained;
  logic [23:0] byte_threshold [PARTS][PORTS][WINDOWS];
  logic [15:0] packet_threshold [PARTS][PORTS][WINDOWS];
  bit doubt_valid;                         // a write abandoned by presetn, performed or not
  int doubt_part;
  logic [7:0] doubt_register;
  logic [31:0] doubt_data;

  // DUT
  mbd_top dut (
    .desc0_tdata(desc_tdata[0]),
    .desc0_tvalid(desc_tvalid[0]),
    .desc0_tready(desc_tready[0]),
    .desc1_tdata(desc_tdata[1]),
    .desc1_tvalid(desc_tvalid[1]),
    .desc1_tready(desc_tready[1]),
    .desc2_tdata(desc_tdata[2]),
    .desc2_tvalid(desc_tvalid[2]),
    .desc2_tready(desc_tready[2]),
    .desc3_tdata(desc_tdata[3]),
    .desc3_tvalid(desc_tvalid[3]),
    .desc3_tready(desc_tready[3]),
    .desc4_tdata(desc_tdata[4]),
    .desc4_tvalid(desc_tvalid[4]),
    .desc4_tready(desc_tready[4]),
    .desc5_tdata(desc_tdata[5]),
    .desc5_tvalid(desc_tvalid[5]),
    .desc5_tready(desc_tready[5]),
    .desc6_tdata(desc_tdata[6]),
    .desc6_tvalid(desc_tvalid[6]),
    .desc6_tready(desc_tready[6]),
    .desc7_tdata(desc_tdata[7]),
    .desc7_tvalid(desc_tvalid[7]),
    .desc7_tready(desc_tready[7]),
    .pclk(dut_pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tod(tod),
    .tlm_tdata(tlm_tdata),
    .tlm_tvalid(tlm_tvalid),
    .tlm_tready(tlm_tready),
    .tlm_tlast(tlm_tlast),
    .clk(dut_clk),
    .rst_n(rst_n),
    .scan_clk_p0(scan_clocks[0]),
    .scan_clk_p1(scan_clocks[1]),
    .scan_clk_p2(scan_clocks[2]),
    .scan_clk_p3(scan_clocks[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    string name;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    // clk is held low until the shift sequence has ended
    if ($value$plusargs("test=%s", name) && name == "shift")
      wait (shift_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB RESET
  int presetn_low_edges;
  int presetn_high_edges;
  bit presetn_seen;
  realtime presetn_rise_time;
  realtime pclk_edge_time;

  // No transfer completes at an edge that samples presetn low, the first one included, nor at the edges up
  // to the one after the synchronized reset releases (the second edge after the pin, or the pin itself in
  // test mode). The constraints' bound on the paths from the reset synchronizer to apb_pready rests on this.
  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (presetn === 1'b0) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
      presetn_seen = 1'b1;
    end else begin
      presetn_low_edges = 0;
      presetn_high_edges++;
    end
    if (presetn_seen && (presetn_low_edges != 0 || presetn_high_edges <= (capture_mode ? 1 : 3))
        && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b at an APB edge in reset (presetn low for %0d edges, high for %0d)", apb_pready,
                     presetn_low_edges, presetn_high_edges));
  end

  // RANDOM NUMBERS
  // The bench keeps its own generators, so a sequence depends only on the seed.
  function automatic logic [31:0] step_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic logic [31:0] rnd();
    return step_random(seq_state);
  endfunction

  function automatic logic [31:0] rnd_core();
    return step_random(core_state);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // REFERENCE MODEL
  // One partition model per strip, stepped at the partition's own edges. The bench adds the
  // top's part: the tod latency, the partition number in beat 0 and the telemetry packing.
  // The model's record port is always ready, except while whole_records is set, when the model
  // frees each record as its last beat leaves on tlm. At the top the bench cannot see when a
  // record leaves its partition's rec_ port, so no test lets a port end or start a burst while
  // its previous record may still be waiting, unless no event and no descriptor falls between
  // the two times. The FREE_DELAY cases that hang on that timing are left to the partition's
  // own bench.
  mbd_model_pkg::mbd_part_model part_model [PARTS];

  function automatic void reference_init();
    for (int k = 0; k < PARTS; k++)
      part_model[k] = new(TABLE_ENTRIES);
  endfunction

  function automatic void reference_reset(int k);
    part_model[k].reset();
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WINDOWS; w++) begin
        part_model[k].cfg_write(byte_threshold_addr(p, w), {8'd0, byte_threshold[k][p][w]});
        part_model[k].cfg_write(packet_threshold_addr(p, w), {16'd0, packet_threshold[k][p][w]});
      end
  endfunction

  function automatic void reference_edge(int k, logic valid, logic [127:0] data, logic [63:0] part_tod);
    bit [63:0] beat;
    bit last;
    if (!whole_records)
      void'(part_model[k].rec_beat(beat, last));
    part_model[k].step(valid, data, part_tod);
  endfunction

  function automatic bit reference_record(int k, output top_record record);
    mbd_model_pkg::mbd_record source;
    record = null;
    if (part_model[k].records.size() == 0)
      return 1'b0;
    source = part_model[k].records.pop_front();
    record = new();
    for (int i = 0; i < source.beats(); i++)
      record.beat.push_back(source.beat(i));
    return 1'b1;
  endfunction

  // No record in the model that has not reached the bench, and none decided.
  function automatic bit reference_idle(int k);
    if (part_model[k].records.size() != 0 || part_model[k].output_queue.size() != 0
        || !part_model[k].decision_idle())
      return 1'b0;
    foreach (part_model[k].effects[i])
      if (part_model[k].effects[i].kind == 1)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] reference_register(int k, logic [7:0] register);
    return part_model[k].reg_value(register);
  endfunction

  function automatic void reference_write(int k, logic [7:0] register, logic [31:0] data);
    part_model[k].cfg_write(register, data);
  endfunction

  function automatic logic [7:0] byte_threshold_addr(int p, int w);
    return ADDR_BYTE_THRESHOLD + 8'(4 * p + w);
  endfunction

  function automatic logic [7:0] packet_threshold_addr(int p, int w);
    return ADDR_PACKET_THRESHOLD + 8'(4 * p + w);
  endfunction

  // CORE EDGE
  // Everything in the core domain is sampled and driven here, once per edge. Inputs change a
  // little after the edge, so the DUT samples the values set at the previous edge.
  always @(posedge clk) begin
    logic [63:0] part_tod;
    logic [127:0] next_data [PARTS];
    logic [PARTS-1:0] next_valid;
    logic next_ready;
    logic [63:0] next_tod;

    cycle++;
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges == 1)
        core_reset_flush();
      core_reset_seen = 1'b1;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end

    // partitions and their models
    part_tod = tod_history[TOD_LATENCY - 1];
    for (int k = 0; k < PARTS; k++) begin
      if (core_reset_seen && rst_low_edges == 0 && desc_tready[k] === 1'b1) begin
        if (!live[k]) begin
          live[k] = 1'b1;
          if (rst_high_edges > tready_latency)
            tready_latency = rst_high_edges;
          if (rst_high_edges != (capture_mode ? 2 : 5))
            fail($sformatf("partition %0d edge 0 at edge %0d with rst_n high", k, rst_high_edges));
          reference_reset(k);
        end
        reference_edge(k, desc_tvalid[k], desc_tdata[k], part_tod);
        if (count_on) begin
          offered[k] += longint'(desc_tvalid[k]);
          accepted[k] += longint'(desc_tvalid[k]);
        end
      end else begin
        if (live[k] && rst_low_edges == 0)
          fail($sformatf("desc%0d_tready fell while rst_n is high", k));
        live[k] = 1'b0;
        if (count_on)
          offered[k] += longint'(desc_tvalid[k]);
      end
      if (core_reset_seen && rst_low_edges >= 3 && desc_tready[k] !== 1'b0)
        fail($sformatf("desc%0d_tready high in reset", k));
      if (core_reset_seen && rst_high_edges == 16 && desc_tready[k] !== 1'b1)
        fail($sformatf("desc%0d_tready still low 16 edges after reset", k));
      collect_records(k);
    end
    for (int i = TOD_LATENCY - 1; i > 0; i--)
      tod_history[i] = tod_history[i - 1];
    tod_history[0] = tod;

    if (window_active)
      collect_window();

    telemetry_edge();

    // next descriptors, held while offered and not taken
    for (int k = 0; k < PARTS; k++) begin
      next_data[k] = desc_tdata[k];
      next_valid[k] = desc_tvalid[k];
      if (rst_n !== 1'b1) begin
        next_valid[k] = 1'b0;
      end else if (!(desc_tvalid[k] && desc_tready[k] !== 1'b1)) begin
        if (planned[k].size() != 0 && !tod_frozen) begin
          logic [128:0] entry;
          entry = planned[k].pop_front();
          next_valid[k] = entry[128];
          next_data[k] = entry[127:0];
        end else begin
          next_valid[k] = gen_on[k] && (gen_rate[k] >= 100 || int'(rnd_core() % 100) < gen_rate[k]);
          if (next_valid[k])
            next_data[k] = new_descriptor(k);
        end
      end
    end

    // next time of day
    if (thaw_request) begin
      tod_frozen = 1'b0;
      thaw_request = 1'b0;
    end
    if (tod_jump_request) begin
      tod_bucket = tod_bucket + tod_jump;
      tod_phase = 0;
      tod_jump_request = 1'b0;
    end else if (!tod_frozen) begin
      tod_phase++;
      if (tod_phase >= bucket_cycles) begin
        tod_phase = 0;
        tod_bucket++;
      end
    end
    next_tod = {tod_bucket, 7'(tod_phase * 128 / bucket_cycles)};

    next_ready = tlm_ready_pct >= 100 || int'(rnd_core() % 100) < tlm_ready_pct;

    #(DRIVE_DELAY);
    desc_tdata = next_data;
    desc_tvalid = next_valid;
    tod = next_tod;
    tlm_tready = next_ready;
  end

  // DESCRIPTORS
  function automatic logic [15:0] pick_length();
    int choice;
    if (gen_min_length)
      return 16'd64;
    choice = int'(rnd_core() % 64);
    if (choice == 0)
      return 16'hFFFF;
    if (choice == 1)
      return 16'd9000;
    return 16'(64 + rnd_core() % 1455);
  endfunction

  function automatic int pick_port(int k);
    int total;
    int draw;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += port_weight[k][p];
    if (total == 0)
      return int'(rnd_core() % PORTS);
    draw = int'(rnd_core() % 32'(total));
    for (int p = 0; p < PORTS; p++) begin
      if (draw < port_weight[k][p])
        return p;
      draw -= port_weight[k][p];
    end
    return PORTS - 1;
  endfunction

  // Half the draws go to the first quarter of the port's flows, so a table sees heavy flows,
  // misses and evictions together.
  function automatic int pick_flow(int k, int p);
    int count;
    int heavy [6] = '{1, 2, 3, 4, 5, 7};
    int draw;
    if (twin_flows) begin
      draw = int'(rnd_core() % 16);
      return draw < 14 ? heavy[draw % 6] : draw == 14 ? 6 : 8;
    end
    count = flow_count[k][p];
    if (count >= 4 && rnd_core() % 2 == 0)
      return int'(rnd_core() % 32'(count / 4));
    return int'(rnd_core() % 32'(count));
  endfunction

  function automatic logic [127:0] new_descriptor(int k);
    logic [127:0] word;
    int p;
    p = pick_port(k);
    word = '0;
    word[63:0] = flow_key[k][p][pick_flow(k, p)];
    word[79:64] = pick_length();
    word[81:80] = 2'(p);
    word[95:82] = 14'(rnd_core());
    word[127:96] = tod[31:0];
    return word;
  endfunction

  // TELEMETRY
  // At the top the bench cannot see when a partition's record leaves its rec_ port, so it
  // compares whole records per partition, in order, and leaves the merge order free.
  task automatic core_reset_flush();
    for (int k = 0; k < PARTS; k++) begin
      if (received[k].size() != 0)
        fail($sformatf("partition %0d: %0d records on tlm that the model never made", k, received[k].size()));
      expected[k].delete();
      received[k].delete();
      quiet_since[k] = cycle;
      last_end[k] = cycle;
      live[k] = 1'b0;
    end
    assembly.delete();
    grant_start.delete();
    grant_part.delete();
    beat_cycle.delete();
    last_grant = -1;
    tlm_hold = 1'b0;
  endtask

  task automatic telemetry_edge();
    // No beat is offered at an edge that samples rst_n low, the first one included, nor at the edges up to
    // the one after the synchronized core reset releases. The constraints' bound on the paths from the reset
    // synchronizer to tlm_tvalid and tlm_tlast rests on this.
    if (core_reset_seen && (rst_low_edges != 0 || rst_high_edges <= (capture_mode ? 1 : 3))
        && (tlm_tvalid !== 1'b0 || tlm_tlast !== 1'b0))
      fail($sformatf("tlm_tvalid %b tlm_tlast %b at a core edge in reset (rst_n low for %0d edges, high for %0d)",
                     tlm_tvalid, tlm_tlast, rst_low_edges, rst_high_edges));
    if (!core_reset_seen || rst_low_edges != 0 || rst_high_edges < 2) begin
      tlm_hold = 1'b0;
      return;
    end

    // stream rules
    if (tlm_hold) begin
      if (tlm_tvalid !== 1'b1)
        fail("tlm_tvalid withdrawn before it was accepted");
      else if (tlm_tdata !== tlm_hold_data || tlm_tlast !== tlm_hold_last)
        fail("tlm_tdata or tlm_tlast changed before it was accepted");
    end
    tlm_hold = tlm_tvalid === 1'b1 && tlm_tready !== 1'b1;
    tlm_hold_data = tlm_tdata;
    tlm_hold_last = tlm_tlast;
    if (tlm_tvalid !== 1'b1 || tlm_tready !== 1'b1)
      return;
    record_beats++;
    beat_cycle.push_back(cycle);
    if (beat_cycle.size() > 4)
      void'(beat_cycle.pop_front());

    // two 64-bit beats per transfer, the earlier one low
    if (assembly.size() == 0) begin
      assembly_start = cycle;
      assembly_part = int'(tlm_tdata[4:2]);
      check_round_robin(assembly_part);
      assembly_beats = 4 + int'(tlm_tdata[12:8]);
      if (int'(tlm_tdata[12:8]) > TABLE_ENTRIES)
        fail($sformatf("record header with %0d entries: %h", tlm_tdata[12:8], tlm_tdata[63:0]));
    end
    assembly.push_back(tlm_tdata[63:0]);
    if (assembly.size() < assembly_beats)
      assembly.push_back(tlm_tdata[127:64]);
    else if (tlm_tdata[127:64] !== 64'd0)
      fail($sformatf("record of an odd beat count ends with %h in the upper half", tlm_tdata[127:64]));
    if ((assembly.size() >= assembly_beats) != (tlm_tlast === 1'b1))
      fail($sformatf("tlm_tlast %b after %0d of %0d beats of a partition %0d record",
                     tlm_tlast, assembly.size(), assembly_beats, assembly_part));
    if (tlm_tlast === 1'b1 || assembly.size() >= assembly_beats) begin
      top_record record;
      record = new();
      record.beat = assembly;
      record.cycle = cycle;
      record.start = assembly_start;
      received[assembly_part].push_back(record);
      if (whole_records)
        void'(part_model[assembly_part].take_record());
      quiet_since[assembly_part] = cycle;
      assembly.delete();
      compare_records(assembly_part);
    end
  endtask

  function automatic string record_text(top_record record);
    string text;
    text = "";
    foreach (record.beat[i])
      text = {text, $sformatf(" %h", record.beat[i])};
    return text;
  endfunction

  task automatic compare_records(int k);
    top_record model;
    top_record seen;
    while (expected[k].size() != 0 && received[k].size() != 0) begin
      model = expected[k].pop_front();
      seen = received[k].pop_front();
      model.beat[0][4:2] = 3'(k);
      if (seen.beat != model.beat) begin
        fail($sformatf("partition %0d record %0d differs (made by the model at edge %0d)", k,
                       records_matched_part[k], model.cycle));
        $display("  tlm  %s", record_text(seen));
        $display("  model%s", record_text(model));
      end
      records_matched++;
      records_matched_part[k]++;
      records_port[k][seen.beat[0][1:0]]++;
      check_fairness(k, model.cycle, seen);
    end
  endtask

  // Round robin from the partition after the last grant: no partition between the two may have
  // had a record ready when this one was granted. The grant is taken as no earlier than three
  // transfers back, and a record as ready only well after the model made it and after the
  // partition's previous record left.
  task automatic check_round_robin(int granted);
    longint grant_from;
    int j;
    if (last_grant >= 0 && beat_cycle.size() >= 4) begin
      grant_from = beat_cycle[0];
      j = (last_grant + 1) % PARTS;
      while (j != granted) begin
        if (expected[j].size() != 0 && received[j].size() == 0 && expected[j][0].cycle + 64 <= grant_from
            && last_end[j] + 16 <= grant_from)
          fail($sformatf("partition %0d granted after partition %0d while partition %0d had a record ready",
                         granted, last_grant, j));
        j = (j + 1) % PARTS;
      end
    end
    last_grant = granted;
  endtask

  // A partition with a record ready waits behind at most seven records of others. The record is
  // taken as ready a while after the model made it and after the partition's previous record left.
  task automatic check_fairness(int k, longint made, top_record seen);
    longint ready;
    int ahead;
    ready = made + 64;
    if (last_end[k] + 16 > ready)
      ready = last_end[k] + 16;
    ahead = 0;
    foreach (grant_start[i])
      if (grant_part[i] != k && grant_start[i] > ready && grant_start[i] < seen.start)
        ahead++;
    if (ahead > 7)
      fail($sformatf("partition %0d record waited behind %0d records of others", k, ahead));
    last_end[k] = seen.cycle;
    grant_start.push_back(seen.start);
    grant_part.push_back(k);
    if (grant_start.size() > 64) begin
      void'(grant_start.pop_front());
      void'(grant_part.pop_front());
    end
  endtask

  task automatic collect_records(int k);
    top_record record;
    while (reference_record(k, record)) begin
      record.cycle = cycle;
      expected[k].push_back(record);
      quiet_since[k] = cycle;
      compare_records(k);
    end
    if (received[k].size() != 0) begin
      top_record oldest;
      oldest = received[k][0];
      if (cycle - oldest.cycle > 2000) begin
        fail($sformatf("partition %0d: record on tlm that the model never made:%s", k, record_text(oldest)));
        void'(received[k].pop_front());
      end
    end
  endtask

  function automatic bit partition_drained(int k);
    return expected[k].size() == 0 && received[k].size() == 0 && !(assembly.size() != 0 && assembly_part == k)
           && cycle - quiet_since[k] > 32 && reference_idle(k);
  endfunction

  // Values the model gives at each edge of a partition read, any of which the read may return.
  task automatic collect_window();
    logic [31:0] value;
    bit seen;
    value = reference_register(window_part, window_addr);
    seen = 1'b0;
    foreach (window_values[i])
      seen |= window_values[i] == value;
    if (!seen)
      window_values.push_back(value);
    window_drained &= partition_drained(window_part);
  endtask

  // SEQUENCE HELPERS
  task automatic wait_core(int edges);
    repeat (edges) @(posedge clk);
  endtask

  task automatic wait_pclk(int edges);
    repeat (edges) @(posedge pclk);
  endtask

  // Resets are asserted and released away from the clock edges.
  task automatic pulse_rst_n(real length_ns, real delay = 0.13);
    #(delay);
    rst_n = 1'b0;
    rst_change_time = $realtime;
    rst_fall_time = $realtime;
    reset_thresholds();
    #(length_ns);
    rst_n = 1'b1;
    rst_change_time = $realtime;
  endtask

  task automatic pulse_presetn(int pclk_cycles);
    @(posedge pclk);
    #(1.7);
    presetn = 1'b0;
    apb_error_count = 0;
    scratch = 32'd0;
    repeat (pclk_cycles) @(posedge pclk);
    #(1.7);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
  endtask

  task automatic wait_live();
    int waited;
    bit all;
    waited = 0;
    all = 1'b0;
    while (!all) begin
      @(posedge clk);
      all = 1'b1;
      for (int k = 0; k < PARTS; k++)
        all &= live[k];
      waited++;
      if (waited > 400) begin
        fail("partitions did not leave reset");
        return;
      end
    end
  endtask

  // tod is held from before a threshold write until the partitions have passed its acknowledge,
  // so no rollover falls inside the access and its edge does not matter.
  task automatic freeze_tod();
    tod_frozen = 1'b1;
    wait_core(24);
  endtask

  task automatic thaw_tod();
    wait_core(8);
    tod_frozen = 1'b0;
  endtask

  // Any change of the bucket other than one up restarts the window engines.
  task automatic jump_tod();
    logic [56:0] delta;
    case (rnd() % 4)
      0: delta = 57'd2;
      1: delta = 57'd5;
      2: delta = -57'd1;
      default: delta = -57'd9;
    endcase
    tod_jump = delta;
    tod_jump_request = 1'b1;
    wait_core(2);
  endtask

  // Wait until every record the model made has come out on tlm.
  task automatic wait_drained(int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int k = 0; k < PARTS; k++)
        done &= partition_drained(k);
      if (!done && waited > limit) begin
        for (int k = 0; k < PARTS; k++)
          if (!partition_drained(k))
            fail($sformatf("partition %0d not drained after %0d edges: %0d records from the model and %0d from tlm unmatched",
                           k, limit, expected[k].size(), received[k].size()));
        return;
      end
    end
  endtask

  // Ends every open burst by a restart, then keeps restarting before each rollover so that no
  // burst starts until every record has left.
  task automatic end_bursts_and_drain(int limit);
    int waited;
    bit done;
    jump_tod();
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      wait_core(16);
      waited += 16;
      done = 1'b1;
      for (int k = 0; k < PARTS; k++)
        done &= partition_drained(k);
      if (tod_phase > bucket_cycles - 24)
        jump_tod();
    end
    wait_drained(limit);
  endtask

  // APB MASTER
  task automatic apb_raw(input bit write, input logic [15:0] addr, input logic [31:0] data,
                         output logic [31:0] rdata, output bit error, output bit aborted, output int cycles);
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    cycles = 0;
    while (presetn !== 1'b1)
      @(posedge pclk);

    // setup phase, away from the edge that samples it
    if ($realtime - pclk_edge_time > APB_PERIOD - 1.0)
      @(posedge pclk);
    if ($realtime - pclk_edge_time < DRIVE_DELAY)
      #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
    end else begin
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        if (presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr === 1'b1;
          break;
        end
        if (cycles > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h did not end in %0d pclk cycles", addr, APB_TIMEOUT));
          $finish;
        end
      end
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (!aborted && error)
      apb_error_count++;
  endtask

  // paddr[14:13] and [1:0] are ignored, so they carry random values
  function automatic logic [15:0] part_address(int k, logic [7:0] register);
    return {1'b1, 2'(rnd()), 3'(k), register, 2'(rnd())};
  endfunction

  function automatic bit is_threshold(logic [7:0] register);
    return register >= ADDR_BYTE_THRESHOLD && register < ADDR_PACKET_THRESHOLD + 8'd16;
  endfunction

  function automatic logic [31:0] register_bits(logic [7:0] register, logic [31:0] data);
    return register < ADDR_PACKET_THRESHOLD ? {8'd0, data[23:0]} : {16'd0, data[15:0]};
  endfunction

  function automatic logic [31:0] shadow_value(int k, logic [7:0] register);
    if (register < ADDR_PACKET_THRESHOLD)
      return {8'd0, byte_threshold[k][register[3:2]][register[1:0]]};
    return {16'd0, packet_threshold[k][register[3:2]][register[1:0]]};
  endfunction

  function automatic void shadow_write(int k, logic [7:0] register, logic [31:0] value);
    if (!is_threshold(register))
      return;
    if (register < ADDR_PACKET_THRESHOLD)
      byte_threshold[k][register[3:2]][register[1:0]] = value[23:0];
    else
      packet_threshold[k][register[3:2]][register[1:0]] = value[15:0];
    if (live[k])
      reference_write(k, register, value);
  endfunction

  // rst_n level if it has been steady for the settling time before since, else 2
  function automatic int core_reset_level(realtime since);
    if (rst_change_time <= since - RESET_SETTLE_NS)
      return rst_n === 1'b0 ? 1 : 0;
    return 2;
  endfunction

  // Top register access; these never answer with pslverr.
  task automatic apb_top(input bit write, input logic [15:0] addr, input logic [31:0] data,
                         output logic [31:0] rdata, output bit aborted);
    bit error;
    int cycles;
    int level;
    realtime start;
    start = $realtime;
    addr[1:0] = 2'(rnd());
    apb_raw(write, addr, data, rdata, error, aborted, cycles);
    if (aborted)
      return;
    if (error)
      fail($sformatf("pslverr from top address %h", addr));
    // an access on the bus as presetn ends waits for the APB domain to leave reset
    if (cycles != 1 && !(start - presetn_rise_time < 3 * APB_PERIOD && cycles <= 4))
      fail($sformatf("top address %h answered after %0d wait states", addr, cycles - 1));
    if (write) begin
      if (addr[15:2] == 14'h0001)
        scratch = data;
      return;
    end
    level = core_reset_level(start);
    if (level != core_reset_level($realtime))
      level = 2;
    case ({addr[15:2], 2'b00})
      16'h0000: if (rdata !== TOP_ID) fail($sformatf("top ID read %h", rdata));
      16'h0004: if (rdata !== scratch) fail($sformatf("SCRATCH read %h, holds %h", rdata, scratch));
      16'h0008: begin
        if (rdata[31:1] !== 31'd0 || (level != 2 && rdata[0] !== 1'(level)))
          fail($sformatf("top STATUS read %h with rst_n %b since %0.1f ns", rdata, rst_n, rst_change_time));
      end
      16'h000C: begin
        if (rdata !== 32'(apb_error_count))
          fail($sformatf("ERRORS read %0d after %0d pslverr responses", rdata, apb_error_count));
      end
      default: if (rdata !== 32'd0) fail($sformatf("unmapped top address %h read %h", addr, rdata));
    endcase
  endtask

  // Partition register access. pslverr is expected while the core reset is seen in the APB
  // domain. Near an edge of rst_n either answer is accepted, but an access that ends without
  // pslverr must have been performed exactly, and one that ends with it not at all.
  task automatic apb_part(input bit write, input int k, input logic [7:0] register, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error, output bit aborted);
    int cycles;
    int level_before;
    int level_after;
    realtime start;
    logic [31:0] mask;
    logic [31:0] held;
    bit found;
    string text;
    start = $realtime;
    level_before = core_reset_level(start);
    held = is_threshold(register) ? shadow_value(k, register) : 32'd0;
    if (!write) begin
      window_values.delete();
      window_part = k;
      window_addr = register;
      window_drained = partition_drained(k);
      window_active = 1'b1;
    end
    apb_raw(write, part_address(k, register), data, rdata, error, aborted, cycles);
    window_active = 1'b0;
    level_after = core_reset_level($realtime);
    if (aborted) begin
      if (write && is_threshold(register) && rst_fall_time < start) begin
        doubt_valid = 1'b1;
        doubt_part = k;
        doubt_register = register;
        doubt_data = data;
      end
      return;
    end
    if (level_before == 1 && level_after == 1) begin
      if (!error)
        fail($sformatf("access to partition %0d register %h ended without pslverr while rst_n is low", k, register));
      else if (cycles != 1)
        fail($sformatf("access to partition %0d register %h in core reset took %0d pclk cycles", k, register, cycles));
    end
    if (level_before == 0 && level_after == 0 && cycles > 16 && start - presetn_rise_time > 3 * APB_PERIOD
        && !capture_mode)
      fail($sformatf("access to partition %0d register %h took %0d pclk cycles", k, register, cycles));
    if (error && rdata !== 32'd0)
      fail($sformatf("error response from partition %0d register %h with prdata %h", k, register, rdata));
    if (level_before == 0 && level_after == 0 && error)
      fail($sformatf("pslverr from partition %0d register %h with rst_n high since %0.1f ns, access from %0.1f ns", k, register, rst_change_time, start));
    if (error)
      return;

    // a write done before a core reset that fell inside the access is undone by the reset
    if (write) begin
      if (rst_fall_time < start)
        shadow_write(k, register, data);
      return;
    end

    if (doubt_valid && doubt_part == k && doubt_register == register) begin
      if (rdata !== shadow_value(k, register) && rdata !== register_bits(register, doubt_data))
        fail($sformatf("partition %0d register %h read %h after an abandoned write of %h",
                       k, register, rdata, doubt_data));
      shadow_write(k, register, rdata);
      doubt_valid = 1'b0;
      return;
    end
    // a read taken before a core reset that fell inside the access returns the old value
    if (is_threshold(register)) begin
      if (rdata !== shadow_value(k, register) && !(rst_fall_time >= start && rdata === held))
        fail($sformatf("partition %0d register %h read %h, expected %h", k, register, rdata, shadow_value(k, register)));
      return;
    end
    if (window_values.size() == 0)
      window_values.push_back(reference_register(k, register));

    // STATUS fields that follow the record port's timing are compared only when drained
    mask = 32'hFFFF_FFFF;
    if (register == ADDR_STATUS && !window_drained)
      mask = 32'hFFF0_FF0F;
    found = 1'b0;
    text = "";
    foreach (window_values[i]) begin
      found |= (window_values[i] & mask) == (rdata & mask);
      text = {text, $sformatf(" %h", window_values[i] & mask)};
    end
    if (!found)
      fail($sformatf("partition %0d register %h read %h (mask %h), model gave%s", k, register, rdata, mask, text));
  endtask

  task automatic part_write(int k, logic [7:0] register, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_part(1'b1, k, register, data, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("write of partition %0d register %h failed", k, register));
  endtask

  task automatic part_read(int k, logic [7:0] register);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_part(1'b0, k, register, 32'd0, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("read of partition %0d register %h failed", k, register));
  endtask

  task automatic part_try(bit write, int k, logic [7:0] register, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_part(write, k, register, data, rdata, error, aborted);
  endtask

  task automatic top_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit aborted;
    apb_top(1'b1, addr, data, rdata, aborted);
  endtask

  task automatic top_read(logic [15:0] addr);
    logic [31:0] rdata;
    bit aborted;
    apb_top(1'b0, addr, 32'd0, rdata, aborted);
  endtask

  // Packet thresholds of window 0 for the ports set in the mask, with tod held.
  task automatic set_packet_thresholds(logic [PARTS*PORTS-1:0] ports, logic [15:0] value);
    freeze_tod();
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (ports[PORTS * k + p])
          part_write(k, packet_threshold_addr(p, 0), {16'd0, value});
    thaw_tod();
  endtask

  // A write whose outcome cannot change a burst decision within these tests: the largest
  // byte window sum stays far below 2^23 in a run of this length.
  function automatic logic [31:0] harmless_value();
    return {8'd0, 1'b1, 23'(rnd())};
  endfunction

  // RESET STATE OF THE BENCH
  task automatic reset_thresholds();
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < WINDOWS; w++) begin
          byte_threshold[k][p][w] = BYTE_THRESHOLD_RESET;
          packet_threshold[k][p][w] = PACKET_THRESHOLD_RESET;
        end
    doubt_valid = 1'b0;
  endtask

  task automatic traffic(bit on, int rate);
    for (int k = 0; k < PARTS; k++) begin
      gen_on[k] = on;
      gen_rate[k] = rate;
    end
  endtask

  // Both resets at their minimum length, overlapping, from whatever state the DUT starts in.
  task automatic power_up();
    #(2.0 + real'(rnd() % 4000) / 1000.0);
    fork
      pulse_rst_n(40.0);
      begin
        #(real'(rnd() % 5000) / 1000.0);
        pulse_presetn(3);
      end
    join
    wait_live();
  endtask

  task automatic finish_test();
    wait_drained(20000);
    freeze_tod();
    for (int k = 0; k < PARTS; k++) begin
      part_read(k, ADDR_RESTARTS);
      part_read(k, ADDR_BURSTS + 8'(k % PORTS));
      part_read(k, ADDR_STATUS);
    end
    $display("records checked %0d in %0d transfers, reset to desc_tready at most %0d edges, %0d core edges",
             records_matched, record_beats, tready_latency, cycle);
    if (records_matched == 0)
      fail("no record was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Restarts away from the rollovers, so that two events are never closer than 16 edges.
  task automatic safe_jump();
    while (tod_phase < 24 || tod_phase > bucket_cycles - 36)
      @(posedge clk);
    jump_tod();
  endtask

  function automatic bit ports_open(logic [PARTS*PORTS-1:0] ports);
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (ports[PORTS * k + p] && !part_model[k].open_decided[p])
          return 1'b0;
    return 1'b1;
  endfunction

  // EXACT ROLLOVERS
  // tod is held just after a rollover while each partition gets one live threshold at or one below
  // the sum that the next rollover will give, so that decision turns on every bit of the sum. The
  // rest of the bucket is planned whole and sent as tod runs again, the last descriptor at the final
  // edge of the bucket. The live threshold moves to another port every round, so a burst that it
  // starts ends at the next round, long before that port is live again. The twin flows and their
  // neighbours are sent, so that every estimate turns on every index bit.
  task automatic exact_rollovers(int rounds);
    logic [7:0] live [PARTS];
    int port [PARTS];
    bit intended [PARTS];
    int matched;
    int remaining;
    for (int k = 0; k < PARTS; k++) begin
      live[k] = 8'd0;
      gen_on[k] = 1'b0;
    end
    twin_flows = 1'b1;
    matched = 0;
    while (tod_phase != 6)
      @(posedge clk);
    tod_frozen = 1'b1;
    for (int round = 0; round <= rounds; round++) begin
      wait_core(4);
      for (int k = 0; k < PARTS; k++)
        if (live[k] != 8'd0) begin
          part_write(k, live[k], live[k] < ADDR_PACKET_THRESHOLD ? {8'd0, BYTE_THRESHOLD_RESET}
                                                                 : {16'd0, PACKET_THRESHOLD_RESET});
          live[k] = 8'd0;
        end
      if (round == rounds)
        break;

      // the bucket's remaining descriptors, the last one sampled at the edge before the rollover
      remaining = bucket_cycles - tod_phase + 1;
      for (int k = 0; k < PARTS; k++) begin
        longint bytes [PORTS];
        longint packets [PORTS];
        int slot;
        int w;
        logic [7:0] leaving;
        longint next_sum;
        longint value;
        for (int p = 0; p < PORTS; p++) begin
          bytes[p] = part_model[k].acc_bytes[p];
          packets[p] = part_model[k].acc_packets[p];
        end
        for (int i = 0; i < remaining; i++) begin
          logic [128:0] entry;
          int p;
          entry = '0;
          if (rnd_core() % 10 != 0) begin
            p = int'(rnd_core() % PORTS);
            entry[128] = 1'b1;
            entry[63:0] = flow_key[k][p][pick_flow(k, p)];
            entry[79:64] = rnd_core() % 8 == 0 ? 16'hFFFF : 16'(64 + rnd_core() % 1455);
            entry[81:80] = 2'(p);
            bytes[p] += longint'(entry[79:64]);
            packets[p]++;
          end
          planned[k].push_back(entry);
        end
        port[k] = (round + k) % PORTS;
        slot = (3 * round + k) % 8;
        w = slot % 4;
        leaving = part_model[k].previous_bucket[7:0] - 8'(mbd_model_pkg::WINDOW_BUCKETS[w]);
        if (slot < 4) begin
          next_sum = longint'(part_model[k].sum_bytes[port[k]][w]) + (bytes[port[k]] > 65535 ? 65535 : bytes[port[k]]);
          if (part_model[k].fill >= mbd_model_pkg::WINDOW_BUCKETS[w])
            next_sum -= longint'(part_model[k].ring_bytes[leaving][port[k]]);
        end else begin
          next_sum = longint'(part_model[k].sum_packets[port[k]][w]) + packets[port[k]];
          if (part_model[k].fill >= mbd_model_pkg::WINDOW_BUCKETS[w])
            next_sum -= longint'(part_model[k].ring_packets[leaving][port[k]]);
        end
        value = next_sum - longint'(rnd() % 2);
        if (value < 0)
          value = 0;
        if (slot >= 4 && value > 65535)
          value = 65535;
        intended[k] = value < next_sum;
        live[k] = slot < 4 ? byte_threshold_addr(port[k], w) : packet_threshold_addr(port[k], w);
        part_write(k, live[k], 32'(value));
      end

      // tod runs to the rollover, and is held again once the partitions have passed it
      thaw_request = 1'b1;
      wait_core(remaining + 6);
      tod_frozen = 1'b1;
      for (int k = 0; k < PARTS; k++)
        if (part_model[k].over[port[k]] == intended[k])
          matched++;
    end
    tod_frozen = 1'b0;
    twin_flows = 1'b0;
    if (matched != rounds * PARTS)
      fail($sformatf("exact rollovers: %0d of %0d decisions as planned", matched, rounds * PARTS));
  endtask

  // HELD RECORDS
  // With tlm stopped no record can leave, so two ports of every partition end two bursts each and
  // then have their third end held. Restarts end the bursts and rollovers start them. tlm then runs
  // with tod held and no descriptors, so the edge at which each record leaves changes nothing, and
  // the held bursts end at the next rollover with tables taken after their records left. The
  // tables see the twin flows and their neighbours.
  task automatic held_records();
    logic [PARTS*PORTS-1:0] ports;
    int waited;
    ports = '0;
    for (int k = 0; k < PARTS; k++) begin
      ports[PORTS * k + k % PORTS] = 1'b1;
      ports[PORTS * k + (k + 2) % PORTS] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        port_weight[k][p] = 1;
        flow_count[k][p] = FLOWS;
      end
    end
    twin_flows = 1'b1;
    traffic(1'b1, 70);
    whole_records = 1'b1;
    tlm_ready_pct = 0;
    set_packet_thresholds(ports, 16'd10);
    for (int burst = 0; burst < 3; burst++) begin
      waited = 0;
      while (!ports_open(ports) && waited < 2000) begin
        wait_core(8);
        waited += 8;
      end
      if (!ports_open(ports))
        fail($sformatf("held records: burst %0d did not start on every chosen port", burst));
      wait_core(150);
      safe_jump();
      wait_core(40);
    end
    wait_core(bucket_cycles + 40);
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (ports[PORTS * k + p] && !(part_model[k].open_decided[p] && part_model[k].end_pending[p]))
          fail($sformatf("held records: partition %0d port %0d not held", k, p));

    // records leave with tod held and no descriptors
    freeze_tod();
    traffic(1'b0, 70);
    wait_core(8);
    tlm_ready_pct = 100;
    waited = 0;
    while (waited < 4000) begin
      bit done;
      done = 1'b1;
      for (int k = 0; k < PARTS; k++)
        done &= part_model[k].output_queue.size() == 0 && expected[k].size() == 0 && received[k].size() == 0;
      if (done)
        break;
      wait_core(8);
      waited += 8;
    end
    // the held ends come at the next rollover, and no burst starts after them
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (ports[PORTS * k + p])
          part_write(k, packet_threshold_addr(p, 0), {16'd0, PACKET_THRESHOLD_RESET});
    traffic(1'b1, 70);
    thaw_tod();
    wait_core(2 * bucket_cycles);
    wait_drained(4000);
    whole_records = 1'b0;
    freeze_tod();
    for (int k = 0; k < PARTS; k++) begin
      part_read(k, ADDR_HELD);
      part_read(k, ADDR_STATUS);
    end
    thaw_tod();
    twin_flows = 1'b0;
    end_bursts_and_drain(4000);
  endtask

  // WORKLOAD
  // Every port of every partition bursts at one minimum-size descriptor per cycle on each input.
  // The thresholds are written with tod held, so the first bucket is long; the run then bursts
  // twice, ending each time with a restart, and keeps the inputs busy throughout.
  task automatic test_workload();
    int lowest;
    realtime burst_from;
    gen_min_length = 1'b1;
    tlm_ready_pct = 80;
    traffic(1'b1, 100);
    power_up();
    count_on = 1'b1;

    set_packet_thresholds('1, 16'd48);
    burst_from = $realtime;
    wait_core(1600);
    for (int k = 0; k < PARTS; k++)
      part_read(k, ADDR_STATUS);

    end_bursts_and_drain(3000);
    wait_core(1400);
    end_bursts_and_drain(3000);
    count_on = 1'b0;
    $display("FIGURE bursting_from_ns %0d", longint'(burst_from));
    $display("FIGURE bursting_to_ns %0d", longint'($realtime));

    lowest = 1000;
    for (int k = 0; k < PARTS; k++) begin
      int rate;
      rate = offered[k] == 0 ? 0 : int'(accepted[k] * 1000 / offered[k]);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE desc_per_kcycle %0d", lowest);
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (records_port[k][p] < 2)
          fail($sformatf("partition %0d port %0d ended %0d bursts, not 2", k, p, records_port[k][p]));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [31:0] value;
    int chosen [3];
    logic [7:0] unmapped [9] = '{8'h06, 8'h07, 8'h0C, 8'h0F, 8'h30, 8'h3F, 8'h40, 8'h80, 8'hFF};

    power_up();

    // top registers
    top_read(16'h0000);
    top_write(16'h0000, 32'hFFFF_FFFF);
    top_read(16'h0000);
    top_read(16'h0004);
    for (int i = 0; i < 4; i++) begin
      value = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'd0 : i == 2 ? 32'hA5A5_5A5A : rnd();
      top_write(16'h0004, value);
      top_read(16'h0004);
    end
    top_read(16'h0008);
    top_write(16'h0008, 32'hFFFF_FFFF);
    top_read(16'h0008);
    top_read(16'h000C);
    top_write(16'h000C, 32'hFFFF_FFFF);
    top_read(16'h000C);
    top_write(16'h0010, 32'h1234_5678);
    top_read(16'h0010);
    top_read(16'h0100);
    top_read(16'h7FFC);
    top_read(16'h0004);

    // identification of every partition
    for (int k = 0; k < PARTS; k++) begin
      part_read(k, ADDR_ID);
      part_read(k, ADDR_PARAMS);
    end

    // every threshold of every partition, all written before any is read back
    for (int k = 0; k < PARTS; k++)
      for (int register = ADDR_BYTE_THRESHOLD; register < ADDR_PACKET_THRESHOLD + 16; register++)
        part_write(k, 8'(register), rnd());
    for (int k = 0; k < PARTS; k++)
      for (int register = ADDR_BYTE_THRESHOLD; register < ADDR_PACKET_THRESHOLD + 16; register++)
        part_read(k, 8'(register));

    // read-only and unmapped registers of three partitions
    chosen[0] = 0;
    chosen[1] = rnd_range(1, 6);
    chosen[2] = 7;
    foreach (chosen[i]) begin
      int k;
      k = chosen[i];
      for (int register = 0; register < 8'h0C; register++) begin
        if (register == 6 || register == 7)
          continue;
        part_write(k, 8'(register), rnd());
        part_read(k, 8'(register));
      end
      foreach (unmapped[j]) begin
        part_write(k, unmapped[j], rnd());
        part_read(k, unmapped[j]);
      end
      for (int register = ADDR_BYTE_THRESHOLD; register < ADDR_PACKET_THRESHOLD + 16; register++)
        part_read(k, 8'(register));
    end

    // counters, with bursts on the three partitions and restarts
    for (int k = 0; k < PARTS; k++)
      gen_rate[k] = 60;
    traffic(1'b1, 60);
    begin
      logic [PARTS*PORTS-1:0] ports;
      ports = '0;
      foreach (chosen[i])
        ports[PORTS * chosen[i] +: PORTS] = '1;
      set_packet_thresholds(ports, 16'd20);
    end
    wait_core(900);
    end_bursts_and_drain(3000);
    wait_core(700);
    freeze_tod();
    foreach (chosen[i])
      for (int register = 0; register < 8'h0C; register++)
        part_read(chosen[i], 8'(register));
    thaw_tod();
    end_bursts_and_drain(3000);
    jump_tod();
    freeze_tod();
    foreach (chosen[i])
      for (int register = 2; register < 8'h0C; register++)
        part_read(chosen[i], 8'(register));
    thaw_tod();

    // core registers in core reset, top registers still served
    traffic(1'b0, 0);
    fork
      pulse_rst_n(300.0);
      begin
        #(RESET_SETTLE_NS + 10.0);
        part_try(1'b0, rnd_range(0, 7), ADDR_ID, 32'd0);
        top_read(16'h000C);
        top_read(16'h0008);
        top_write(16'h0004, rnd());
        top_read(16'h0004);
        top_read(16'h0000);
        part_try(1'b1, 2, byte_threshold_addr(1, 2), 32'h55);
        top_read(16'h000C);
      end
    join
    wait_live();
    #(RESET_SETTLE_NS);
    top_read(16'h0008);
    top_read(16'h000C);
    part_read(2, byte_threshold_addr(1, 2));
    traffic(1'b1, 60);
    wait_core(300);

    // decisions on exact sums, with every threshold at its reset value before
    wait_drained(4000);
    exact_rollovers(12);
    end_bursts_and_drain(4000);
  endtask

  // MERGE
  // Every partition ends its bursts at one edge, first with slow telemetry and then with it
  // stopped. Then half the ports end at one rollover as their thresholds go back up, and the
  // rest as their traffic stops. Bursts start on packet or byte thresholds.
  task automatic test_merge();
    logic [7:0] lowered [PARTS][PORTS];    // threshold that starts the port's bursts
    logic [31:0] level [PARTS][PORTS];
    bit half [PARTS][PORTS];
    for (int k = 0; k < PARTS; k++) begin
      gen_on[k] = 1'b1;
      gen_rate[k] = rnd_range(40, 100);
      for (int p = 0; p < PORTS; p++) begin
        port_weight[k][p] = rnd_range(1, 4);
        flow_count[k][p] = rnd_range(1, FLOWS);
        half[k][p] = (k + p) % 2 == 0;
        case (half[k][p] ? rnd() % 3 : p / 2)
          0: begin
            lowered[k][p] = packet_threshold_addr(p, 0);
            level[k][p] = 32'd10;
          end
          1: begin
            lowered[k][p] = byte_threshold_addr(p, 0);
            level[k][p] = 32'(rnd_range(3000, 12000));
          end
          default: begin
            lowered[k][p] = byte_threshold_addr(p, 1);
            level[k][p] = 32'(rnd_range(20000, 40000));
          end
        endcase
      end
    end
    tlm_ready_pct = 30;
    power_up();
    freeze_tod();
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        part_write(k, lowered[k][p], level[k][p]);
    thaw_tod();

    // all end together, telemetry slow
    wait_core(700);
    end_bursts_and_drain(4000);

    // all end together with telemetry stopped
    wait_core(700);
    tlm_ready_pct = 0;
    jump_tod();
    wait_core(110);
    jump_tod();
    wait_core(110);
    jump_tod();
    tlm_ready_pct = 60;
    end_bursts_and_drain(4000);

    // half the ports end at one rollover as their thresholds go back up
    wait_core(700);
    tlm_ready_pct = 50;
    freeze_tod();
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (half[k][p])
          part_write(k, lowered[k][p], lowered[k][p] < ADDR_PACKET_THRESHOLD ? 32'h00FF_FFFF : 32'h0000_FFFF);
    thaw_tod();
    wait_core(2 * bucket_cycles);
    wait_drained(3000);

    // the rest of the 8-bucket ports go quiet and end as their busy buckets leave the window
    wait_core(3 * bucket_cycles);
    for (int k = 0; k < PARTS; k++)
      for (int p = 0; p < PORTS; p++)
        if (!half[k][p] && lowered[k][p] != byte_threshold_addr(p, 1))
          port_weight[k][p] = 0;
    wait_core(10 * bucket_cycles);
    wait_drained(3000);
    end_bursts_and_drain(4000);

    // one partition alone, then two neighbours, end four bursts each, so the merge grants a
    // partition again and again, and the one before the last grant
    for (int round = 0; round < 2; round++) begin
      int k;
      k = rnd_range(0, 7);
      for (int i = 0; i < PARTS; i++) begin
        gen_on[i] = i == k || (round == 1 && i == (k + 1) % PARTS);
        for (int p = 0; p < PORTS; p++)
          port_weight[i][p] = 1;
      end
      freeze_tod();
      for (int i = 0; i < PARTS; i++)
        if (gen_on[i])
          for (int p = 0; p < PORTS; p++)
            part_write(i, packet_threshold_addr(p, 0), 32'd10);
      thaw_tod();
      wait_core(600);
      end_bursts_and_drain(4000);
    end

    // held ends, from the reset state of every threshold
    traffic(1'b0, 0);
    pulse_rst_n(40.0);
    wait_live();
    held_records();
  endtask

  // CAPTURE
  // With test_mode high and scan_en low every register runs on scan_clk_p0 and the reset
  // synchronizers pass the pins straight through. The design must work as in functional mode.
  task automatic test_capture();
    tlm_ready_pct = 60;
    power_up();
    top_read(16'h0000);
    top_write(16'h0004, rnd());
    top_read(16'h0004);
    top_read(16'h0008);
    for (int k = 0; k < PARTS; k++)
      gen_rate[k] = 80;
    traffic(1'b1, 80);
    set_packet_thresholds('1, 16'd16);
    wait_core(700);
    for (int k = 0; k < PARTS; k++)
      part_read(k, ADDR_STATUS);
    end_bursts_and_drain(3000);
    for (int k = 0; k < PARTS; k++)
      part_read(k, ADDR_BURSTS + 8'(k % PORTS));

    // With one clock the request can fall at any point of the crossing, even while the
    // partition is still to answer.
    for (int step = 0; step < 40; step++) begin
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int k;
      logic [7:0] register;
      k = step < 20 ? 0 : 7;
      register = byte_threshold_addr(rnd_range(0, 3), 3);
      fork
        apb_part(1'b1, k, register, harmless_value(), rdata, error, aborted);
        begin
          wait_pclk(step % 20);
          #(DRIVE_DELAY);
          presetn = 1'b0;
          apb_error_count = 0;
          scratch = 32'd0;
          wait_pclk(3);
          #(DRIVE_DELAY);
          presetn = 1'b1;
          presetn_rise_time = $realtime;
        end
      join
      part_read((k + 5) % PARTS, ADDR_ID);
      part_read(k, register);
    end
  endtask

  // SCAN CONTROL
  // The tester changes scan_en and test_mode only while every scan clock is low, at least 2.5 ns after
  // the last falling edge of any of them and at least 2.5 ns before the next rising edge. test_mode
  // changes only under the same condition on clk and pclk, which are held low while test_mode is
  // high. The fault runs (+test=capture with +fault=scan_en, test_mode, clk_test_mode or
  // pclk_test_mode, +test=workload with +fault=test_mode_clk or test_mode_pclk, +test=shift with
  // +fault=scan_en_after_fall, scan_en_before_rise, test_mode_after_clk, test_mode_before_clk,
  // test_mode_after_pclk or test_mode_before_pclk) break the rule once, and
  // tests/cases/scan_control_fault.sh holds them.
  localparam real CONTROL_GAP = 2.5;       // clocks low on each side of a scan_en or test_mode change
  localparam real TIME_TOLERANCE = 0.001;

  string fault_name = "";
  realtime control_change = -1.0;
  realtime scan_clock_rise = -1.0;
  realtime scan_clock_fall = -1.0;
  realtime test_mode_change = -1.0;
  realtime clk_edge = -1.0;
  realtime clk_fall = -1.0;
  realtime pclk_edge = -1.0;
  realtime pclk_fall = -1.0;

  // Time zero only sets the starting levels, so the spacing counts from edges and changes after it.
  function automatic bit too_close(realtime since);
    return since > 0 && $realtime - since < CONTROL_GAP - TIME_TOLERANCE;
  endfunction

  task automatic check_control(string name);
    if (scan_clocks[0] === 1'b1 || scan_clocks[1] === 1'b1 || scan_clocks[2] === 1'b1 || scan_clocks[3] === 1'b1
        || $realtime == scan_clock_rise)
      fail($sformatf("%s changed at %0.3f ns while a scan clock is high (scan_clk_p3 to p0 %b)", name, $realtime,
                     scan_clocks));
    else if (too_close(scan_clock_fall))
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after a scan clock fell (at least %0.1f ns)", name,
                     $realtime, $realtime - scan_clock_fall, CONTROL_GAP));
    control_change = $realtime;
  endtask

  always @(scan_en) check_control("scan_en");
  always @(test_mode) check_control("test_mode");

  always @(posedge scan_clocks[0] or posedge scan_clocks[1] or posedge scan_clocks[2] or posedge scan_clocks[3]) begin
    if ($realtime == control_change)
      fail($sformatf("a scan clock rose at %0.3f ns as scan_en or test_mode changed", $realtime));
    else if (too_close(control_change))
      fail($sformatf("a scan clock rose at %0.3f ns, %0.3f ns after scan_en or test_mode changed (at least %0.1f ns)",
                     $realtime, $realtime - control_change, CONTROL_GAP));
    scan_clock_rise = $realtime;
  end

  always @(negedge scan_clocks[0] or negedge scan_clocks[1] or negedge scan_clocks[2] or negedge scan_clocks[3])
    if ($realtime > 0) begin
      if ($realtime == control_change)
        fail($sformatf("a scan clock fell at %0.3f ns as scan_en or test_mode changed", $realtime));
      scan_clock_fall = $realtime;
    end

  // The bench's own gates lower clk and pclk as test_mode rises, so a change while one of them is high
  // shows at the design's pin as an edge at the same instant, seen by whichever of the two checks runs
  // second.
  task automatic clock_edge_fault(string name);
    fail($sformatf("test_mode changed at %0.3f ns while %s is high or at a %s edge", $realtime, name, name));
  endtask

  task automatic clock_spacing_fault(string name, realtime fall);
    fail($sformatf("test_mode changed at %0.3f ns, %0.3f ns after %s fell (at least %0.1f ns)", $realtime,
                   $realtime - fall, name, CONTROL_GAP));
  endtask

  task automatic clock_rise_fault(string name);
    fail($sformatf("%s rose at %0.3f ns, %0.3f ns after test_mode changed (at least %0.1f ns)", name, $realtime,
                   $realtime - test_mode_change, CONTROL_GAP));
  endtask

  always @(test_mode) if ($realtime > 0) begin
    if (dut_clk === 1'b1 || $realtime == clk_edge)
      clock_edge_fault("clk");
    else if (too_close(clk_fall))
      clock_spacing_fault("clk", clk_fall);
    if (dut_pclk === 1'b1 || $realtime == pclk_edge)
      clock_edge_fault("pclk");
    else if (too_close(pclk_fall))
      clock_spacing_fault("pclk", pclk_fall);
    test_mode_change = $realtime;
  end

  always @(dut_clk) if ($realtime > 0) begin
    if ($realtime == test_mode_change)
      clock_edge_fault("clk");
    else if (dut_clk === 1'b1 && test_mode === 1'b1)
      fail($sformatf("clk rose at %0.3f ns while test_mode is high", $realtime));
    else if (dut_clk === 1'b1 && too_close(test_mode_change))
      clock_rise_fault("clk");
    clk_edge = $realtime;
    if (dut_clk === 1'b0)
      clk_fall = $realtime;
  end

  always @(dut_pclk) if ($realtime > 0) begin
    if ($realtime == test_mode_change)
      clock_edge_fault("pclk");
    else if (dut_pclk === 1'b1 && test_mode === 1'b1)
      fail($sformatf("pclk rose at %0.3f ns while test_mode is high", $realtime));
    else if (dut_pclk === 1'b1 && too_close(test_mode_change))
      clock_rise_fault("pclk");
    pclk_edge = $realtime;
    if (dut_pclk === 1'b0)
      pclk_fall = $realtime;
  end

  // The spacing faults act in the shift sequence, so they need +test=shift.
  function automatic bit sequence_fault();
    return fault_name == "scan_en_after_fall" || fault_name == "scan_en_before_rise"
           || fault_name == "test_mode_after_clk" || fault_name == "test_mode_before_clk"
           || fault_name == "test_mode_after_pclk" || fault_name == "test_mode_before_pclk";
  endfunction

  // The fault runs scan_en_after_fall and scan_en_before_rise move the scan_en change before capture
  // by 1.5 ns, to 1.0 ns after the last shift edge or 1.0 ns before the first capture pulse.
  function automatic realtime control_offset();
    return fault_name == "scan_en_after_fall" ? -1.5 : fault_name == "scan_en_before_rise" ? 1.5 : 0.0;
  endfunction

  task automatic scan_control_fault();
    logic scan_en_before;
    logic test_mode_before;
    scan_en_before = scan_en;
    test_mode_before = test_mode;
    if (sequence_fault()) begin
      if (test != "shift")
        fail($sformatf("fault %s needs +test=shift", fault_name));
      return;
    end
    case (fault_name)

      // one clk or pclk pulse in capture
      "clk_test_mode": begin
        @(negedge clk);
        clk_fault = 1'b1;
        @(negedge clk);
        clk_fault = 1'b0;
      end
      "pclk_test_mode": begin
        @(negedge pclk);
        pclk_fault = 1'b1;
        @(negedge pclk);
        pclk_fault = 1'b0;
      end

      // A test_mode pulse in functional mode, while clk is high and pclk low, or while pclk is high
      // and clk low. The second one ends only once pclk has fallen, so the design loses a core edge
      // or two as well.
      "test_mode_clk": begin
        wait_core(200);
        @(negedge pclk);
        @(posedge clk);
        #(DRIVE_DELAY) test_mode = ~test_mode;
        @(negedge clk);
        #(DRIVE_DELAY) test_mode = test_mode_before;
      end
      "test_mode_pclk": begin
        wait_core(200);
        @(posedge pclk);
        do
          @(negedge clk);
        while ($realtime - pclk_edge_time < APB_PERIOD / 2.0 - 1.5);
        #(DRIVE_DELAY) test_mode = ~test_mode;
        @(negedge pclk);
        @(negedge clk);
        #(DRIVE_DELAY) test_mode = test_mode_before;
      end

      // a scan_en or test_mode pulse while scan_clk_p0 is high in capture
      "scan_en", "test_mode": begin
        @(posedge scan_clocks[0]);
        #0.1;
        if (fault_name == "scan_en")
          scan_en = ~scan_en;
        else
          test_mode = ~test_mode;
        @(negedge scan_clocks[0]);
        scan_en = scan_en_before;
        test_mode = test_mode_before;
      end
      default: fail($sformatf("unknown fault %s", fault_name));
    endcase
  endtask

  // SHIFT
  // Partition K shifts group A on phase K % 2 and group B on phase 2 + K % 2, the top's own chains on
  // phase 0. Every scan clock is low for 2.5 ns on each side of a test_mode or scan_en change, and clk
  // and pclk stay low from time zero to 2.5 ns after test_mode falls.
  localparam int SHIFT_CYCLES = 300;
  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 109;
  localparam int PART_CHAINS = 13;

  realtime phase_rise [4] = '{0.0, 0.0, 0.0, 0.0};
  int phase_rises [4] = '{0, 0, 0, 0};
  logic [CHAINS-1:0] phase_bits [4];
  logic [CHAINS-1:0] last_scan_out = '0;
  int chain_phase [CHAINS];              // phase of each chain from its first change in shift, -1 before

  // Partition K's chains may shift on either of its two phases, the top's own on phase 0 alone.
  function automatic bit phase_allowed(int i, int p);
    if (i >= PARTS * PART_CHAINS)
      return p == 0;
    return p == (i / PART_CHAINS) % 2 || p == 2 + (i / PART_CHAINS) % 2;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_phase
    always @(posedge shift_phase[p]) if (shift_mode) begin
      if (scan_en && phase_rises[p] > 0 && ($realtime - phase_rise[p] < SHIFT_PERIOD - 0.001
                                            || $realtime - phase_rise[p] > SHIFT_PERIOD + 0.001))
        fail($sformatf("scan_clk_p%0d period %0.3f ns in shift", p, $realtime - phase_rise[p]));
      if (scan_en && p > 0 && ($realtime - phase_rise[p - 1] < SHIFT_PERIOD / 4 - 0.001
                               || $realtime - phase_rise[p - 1] > SHIFT_PERIOD / 4 + 0.001))
        fail($sformatf("scan_clk_p%0d rises %0.3f ns after scan_clk_p%0d in shift", p, $realtime - phase_rise[p - 1],
                       p - 1));
      phase_rise[p] = $realtime;
      phase_rises[p]++;
    end
  end

  // Each scan_out bit changes only at rising edges of one phase, the first one seen, and one that
  // its chain may use.
  always @(scan_out) begin
    if (shift_mode && scan_en)
      for (int i = 0; i < CHAINS; i++)
        if (scan_out[i] !== last_scan_out[i]) begin
          int phase;
          phase = -1;
          for (int p = 0; p < 4; p++)
            if ($realtime == phase_rise[p] && phase_rises[p] > 0)
              phase = p;
          if (phase < 0 || !phase_allowed(i, phase))
            fail($sformatf("scan_out[%0d] changed at %0.3f ns, away from an edge of its phases", i, $realtime));
          else if (chain_phase[i] < 0)
            chain_phase[i] = phase;
          else if (chain_phase[i] != phase)
            fail($sformatf("scan_out[%0d] changed on scan_clk_p%0d at %0.3f ns after changing on scan_clk_p%0d", i,
                           phase, $realtime, chain_phase[i]));
        end
    last_scan_out = scan_out;
  end

  task automatic shift_sequence();
    realtime from_ns;
    shift_mode = 1'b1;
    shift_phase = '0;
    scan_in = '0;
    for (int p = 0; p < 4; p++) begin
      phase_rises[p] = 0;
      phase_bits[p] = '0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain_phase[i] = -1;
      for (int p = 0; p < 4; p++)
        phase_bits[p][i] = phase_allowed(i, p);
    end

    // The fault runs test_mode_after_clk and test_mode_after_pclk give one clk or pclk pulse that ends
    // 1.0 ns before test_mode rises.
    if (fault_name == "test_mode_after_clk") begin
      #(0.5) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
    if (fault_name == "test_mode_after_pclk") begin
      #(0.5) pclk = 1'b1;
      #(APB_PERIOD / 2.0) pclk = 1'b0;
    end
    #(1.0);
    test_mode = 1'b1;
    #(1.0);
    scan_en = 1'b1;
    last_scan_out = scan_out;
    #(3.0);
    from_ns = $realtime;
    for (int i = 0; i < SHIFT_CYCLES; i++)
      for (int p = 0; p < 4; p++) begin
        shift_phase[p] = 1'b1;
        shift_phase[(p + 2) % 4] = 1'b0;
        if (p == 0 && $isunknown({desc_tready, apb_prdata, apb_pready, apb_pslverr, tlm_tdata, tlm_tvalid, tlm_tlast,
                                  scan_out}))
          fail("unknown value on an output in shift");
        #(SHIFT_PERIOD / 8);
        scan_in = (scan_in & ~phase_bits[p]) | (CHAINS'({rnd(), rnd(), rnd(), rnd()}) & phase_bits[p]);
        #(SHIFT_PERIOD / 8);
      end
    shift_phase[2] = 1'b0;
    #(SHIFT_PERIOD / 4);
    shift_phase[3] = 1'b0;
    $display("FIGURE shift_from_ns %0d", longint'(from_ns));
    $display("FIGURE shift_to_ns %0d", longint'($realtime));
    for (int p = 0; p < 4; p++)
      if (phase_rises[p] != SHIFT_CYCLES)
        fail($sformatf("scan_clk_p%0d rose %0d times in %0d shift cycles", p, phase_rises[p], SHIFT_CYCLES));

    // two capture pulses on scan_clk_p0, which clocks every register with scan_en low
    #(CONTROL_GAP + control_offset());
    scan_en = 1'b0;
    #(CONTROL_GAP - control_offset());
    repeat (2) begin
      shift_phase[0] = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_phase[0] = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
    test_mode = 1'b0;

    // clk rises half a period after shift_done. The fault run test_mode_before_pclk gives one pclk
    // pulse 1.0 ns after test_mode falls, and test_mode_before_clk sets shift_done 1.0 ns after it.
    if (fault_name == "test_mode_before_pclk") begin
      #(1.0) pclk = 1'b1;
      #(APB_PERIOD / 2.0) pclk = 1'b0;
    end
    #(fault_name == "test_mode_before_clk" ? 1.0 : CONTROL_GAP);
    shift_mode = 1'b0;
    shift_done = 1'b1;
  endtask

  // After the shift, both resets and a burst on every port from the state that the chains left.
  task automatic test_shift();
    tlm_ready_pct = 80;
    power_up();
    traffic(1'b1, 60);
    set_packet_thresholds('1, 16'd16);
    wait_core(700);
    end_bursts_and_drain(3000);
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int k;
    logic [7:0] register;

    // each reset alone from the start state, at its minimum length
    #(3.1);
    pulse_presetn(3);
    #(7.3);
    pulse_rst_n(40.0);
    wait_live();
    top_read(16'h0000);
    part_read(0, ADDR_ID);

    // bursts on half the partitions, then rst_n alone while records are on their way
    for (int i = 0; i < PARTS; i++) begin
      gen_on[i] = 1'b1;
      gen_rate[i] = 70;
    end
    tlm_ready_pct = 20;
    set_packet_thresholds({PARTS * PORTS / 2{2'b01}}, 16'd12);
    wait_core(600);
    tlm_ready_pct = 0;
    jump_tod();
    wait_core(30);
    for (int i = 0; i < 200 && tlm_tvalid !== 1'b1; i++)
      @(posedge clk);
    if (tlm_tvalid !== 1'b1)
      fail("no telemetry beat waiting before the core reset");
    // rst_n falls 674 ps before an edge, with a beat waiting on tlm_
    @(posedge clk);
    fork
      pulse_rst_n(40.0, period_ns - 0.674);
      begin
        @(posedge rst_n);
        // an access in the first cycle after the reset ends
        apb_part(1'b1, 3, byte_threshold_addr(2, 3), harmless_value(), rdata, error, aborted);
      end
    join
    wait_live();
    #(RESET_SETTLE_NS);
    part_read(3, byte_threshold_addr(2, 3));
    tlm_ready_pct = 70;
    set_packet_thresholds({PARTS * PORTS / 2{2'b10}}, 16'd12);
    wait_core(600);
    end_bursts_and_drain(4000);

    // presetn alone in mid-traffic, with a partition write in flight
    wait_core(500);
    fork
      begin
        k = rnd_range(0, 7);
        register = byte_threshold_addr(rnd_range(0, 3), 3);
        apb_part(1'b1, k, register, harmless_value(), rdata, error, aborted);
      end
      begin
        wait_pclk(rnd_range(0, 2));
        pulse_presetn(3);
        // an access in the first cycle after the reset ends
        part_read(rnd_range(0, 7), ADDR_ID);
        top_read(16'h000C);
        top_read(16'h0004);
      end
    join
    part_read(k, register);
    end_bursts_and_drain(4000);

    // presetn falls between the edge that samples a SCRATCH read's setup phase and the edge of its answer
    top_write(16'h0004, rnd());
    fork
      apb_top(1'b0, 16'h0004, 32'd0, rdata, aborted);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        #(4.0);
        presetn = 1'b0;
        apb_error_count = 0;
        scratch = 32'd0;
        wait_pclk(3);
        #(1.7);
        presetn = 1'b1;
        presetn_rise_time = $realtime;
      end
    join
    if (!aborted)
      fail("SCRATCH read completed across a presetn reset");
    top_read(16'h0004);

    // both together in mid-traffic
    wait_core(500);
    jump_tod();
    fork
      begin
        k = rnd_range(0, 7);
        apb_part(1'b1, k, byte_threshold_addr(1, 3), harmless_value(), rdata, error, aborted);
      end
      begin
        wait_pclk(2);
        fork
          pulse_rst_n(40.0);
          pulse_presetn(3);
        join
        part_try(1'b1, rnd_range(0, 7), byte_threshold_addr(0, 3), harmless_value());
      end
    join
    wait_live();
    #(RESET_SETTLE_NS);
    part_read(k, byte_threshold_addr(1, 3));
    top_read(16'h000C);

    // presetn asserted at each point of a partition write, then an access in the first cycle after
    for (int step = 0; step < 32; step++) begin
      k = step % 2 == 0 ? 0 : 7;
      register = byte_threshold_addr(rnd_range(0, 3), 3);
      wait_pclk(1);
      fork
        apb_part(1'b1, k, register, harmless_value(), rdata, error, aborted);
        begin
          #(2.5 * (step / 2) + real'(rnd() % 2500) / 1000.0);
          presetn = 1'b0;
          apb_error_count = 0;
          scratch = 32'd0;
          wait_pclk(3);
          #(1.7);
          presetn = 1'b1;
          presetn_rise_time = $realtime;
          part_read((k + 3) % PARTS, ADDR_ID);
        end
      join
      part_read(k, register);
    end
    top_read(16'h000C);

    // core reset held: core registers end with pslverr at once, top registers are served
    fork
      pulse_rst_n(200.0);
      begin
        #(RESET_SETTLE_NS + 5.0);
        part_try(1'b0, 1, ADDR_PARAMS, 32'd0);
        top_read(16'h0008);
        top_write(16'h0004, rnd());
        top_read(16'h0004);
        part_try(1'b1, 4, byte_threshold_addr(3, 3), harmless_value());
        top_read(16'h000C);
      end
    join
    wait_live();

    // rst_n asserted in each cycle of a partition access, writes and reads in turn
    for (int step = 0; step < 16; step++) begin
      bit write;
      write = step % 2 == 0;
      k = rnd_range(0, 7);
      register = write || step % 4 == 1 ? byte_threshold_addr(rnd_range(0, 3), rnd_range(0, 3)) : ADDR_ID;
      if (!write && register != ADDR_ID)
        part_write(k, register, harmless_value());
      wait_pclk(1);
      // tod also steps while the core is in reset, which edge 0 must not take for a restart
      fork
        apb_part(write, k, register, harmless_value(), rdata, error, aborted);
        begin
          #(APB_PERIOD * step / 2 + real'(rnd() % 9000) / 1000.0);
          fork
            pulse_rst_n(40.0);
            begin
              #(10.0);
              jump_tod();
            end
          join
        end
      join
      if (rst_n !== 1'b1)
        @(posedge rst_n);
      // first cycle after the reset ends
      apb_part(1'b1, (k + 1) % PARTS, byte_threshold_addr(0, 3), harmless_value(), rdata, error, aborted);
      wait_live();
      #(RESET_SETTLE_NS);
      part_read(k, register);
      part_read((k + 1) % PARTS, byte_threshold_addr(0, 3));
    end
    top_read(16'h000C);
    for (int i = 0; i < PARTS; i++)
      part_read(i, ADDR_RESTARTS);

    // records still come right after all this
    set_packet_thresholds({PARTS * PORTS{1'b1}}, 16'd12);
    wait_core(500);
    end_bursts_and_drain(4000);
  endtask

  // START
  initial begin
    int seed;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("fault=%s", fault_name));
    seq_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'h5EED_0001};
    core_state = 64'hD1B5_4A32_D192_ED03 ^ {32'h0, 32'(seed)};
    errors = 0;
    cycle = 0;
    presetn_low_edges = 0;
    presetn_high_edges = 0;
    presetn_seen = 1'b0;
    last_grant = -1;
    presetn_rise_time = 0.0;
    pclk_edge_time = 0.0;
    assembly_start = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    core_reset_seen = 1'b0;
    tready_latency = 0;
    rst_change_time = 0.0;
    rst_fall_time = 0.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    pclk = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_error_count = 0;
    scratch = '0;
    window_active = 1'b0;
    window_part = 0;
    window_addr = '0;
    window_drained = 1'b0;
    doubt_valid = 1'b0;
    doubt_part = 0;
    doubt_register = '0;
    doubt_data = '0;
    tlm_ready_pct = 100;
    tlm_tready = 1'b0;
    tlm_hold = 1'b0;
    tlm_hold_data = '0;
    tlm_hold_last = 1'b0;
    assembly_beats = 0;
    assembly_part = 0;
    records_matched = 0;
    record_beats = 0;
    count_on = 1'b0;
    gen_min_length = 1'b0;
    twin_flows = 1'b0;
    tod_bucket = {25'd0, rnd()};
    tod_phase = 0;
    bucket_cycles = 136;
    tod_frozen = 1'b0;
    tod_jump_request = 1'b0;
    tod_jump = '0;
    thaw_request = 1'b0;
    whole_records = 1'b0;
    tod = {tod_bucket, 7'd0};
    for (int i = 0; i < TOD_LATENCY; i++)
      tod_history[i] = tod;
    for (int k = 0; k < PARTS; k++) begin
      live[k] = 1'b0;
      desc_tdata[k] = '0;
      gen_on[k] = 1'b0;
      gen_rate[k] = 100;
      offered[k] = 0;
      accepted[k] = 0;
      quiet_since[k] = 0;
      last_end[k] = 0;
      records_matched_part[k] = 0;
      for (int p = 0; p < PORTS; p++)
        records_port[k][p] = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_weight[k][p] = 1;
        flow_count[k][p] = FLOWS;
        for (int f = 0; f < FLOWS; f++)
          flow_key[k][p][f] = {rnd(), rnd()};
      end
      // one key on every port of the partition, counted apart by the port salt
      for (int p = 1; p < PORTS; p++)
        flow_key[k][p][0] = flow_key[k][0][0];
      // Twin flows share their counter in all four rows, across every two ports and on each port,
      // so an estimate shows a change of any index bit for one of the two. They are among the
      // heavy flows, which stay in the tables.
      flow_key[k][1][1] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][0][1], 0, 1, 6 * k);
      flow_key[k][2][2] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][0][2], 0, 2, 6 * k + 1);
      flow_key[k][3][3] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][0][3], 0, 3, 6 * k + 2);
      flow_key[k][2][1] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][1][2], 1, 2, 6 * k + 3);
      flow_key[k][3][2] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][1][3], 1, 3, 6 * k + 4);
      flow_key[k][3][1] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][2][3], 2, 3, 6 * k + 5);
      for (int p = 0; p < PORTS; p++)
        flow_key[k][p][5] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][p][4], p, p, 6 * k + 8 + p);
      // Flow 6 holds the other counter of flow 4's word in every row, flow 7 the other half of the
      // next word and flow 8 the other counter of flow 7's word. With 6 and 8 light, a write of the
      // wrong half of a word lowers a heavy flow's estimate.
      for (int p = 0; p < PORTS; p++) begin
        flow_key[k][p][6] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][p][4], p, p, 6 * k + 12 + p, 8'd1);
        flow_key[k][p][7] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][p][4], p, p, 6 * k + 16 + p, 8'd3);
        flow_key[k][p][8] = mbd_model_pkg::mbd_model_hash::twin_key(flow_key[k][p][7], p, p, 6 * k + 20 + p, 8'd1);
      end
    end
    desc_tvalid = '0;
    reset_thresholds();
    reference_init();

    // in capture mode the bench's APB side follows the one clock as well
    capture_mode = test == "capture";
    test_mode = capture_mode;
    scan_en = 1'b0;
    scan_in = '0;
    if (test == "shift")
      shift_sequence();
    fork
      if (capture_mode) begin
        forever begin
          @(clk);
          pclk = clk;
        end
      end else begin
        #(1.0 + real'(rnd() % 9000) / 1000.0);
        forever #(APB_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none

    case (test)
      "config": watchdog_ns = 150000.0;
      "resets": watchdog_ns = 80000.0;
      "merge": watchdog_ns = 60000.0;
      default: watchdog_ns = 40000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (fault_name != "")
      fork
        scan_control_fault();
      join_none

    case (test)
      "workload": test_workload();
      "resets": test_resets();
      "config": test_config();
      "merge": test_merge();
      "capture": test_capture();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

endmodule

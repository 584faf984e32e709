`timescale 1ns/1ps

module mbd_part_tb;
  import mbd_model_pkg::*;

  localparam int RESET_CYCLES     = 43;   // minimum rst_n pulse of 40 ns, in core cycles
  localparam int ACK_LIMIT        = 32;
  localparam int TOD_PS_PER_CYCLE = 941;  // tod advances in real time, so a bucket is 136 or 137 cycles
  localparam int ERROR_LIMIT      = 10;

  localparam int S_RESET   = 0;
  localparam int S_RELEASE = 1;
  localparam int S_RUN     = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;
  localparam int READY_WINDOW = 3;

  // PORTS

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;
  logic [127:0] desc_tdata = '0;
  logic         desc_tvalid = 1'b0;
  wire          desc_tready;
  wire  [63:0]  rec_tdata;
  wire          rec_tvalid;
  logic         rec_tready = 1'b0;
  wire          rec_tlast;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic [63:0]  tod = '0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [12:0]  scan_in = '0;
  logic         tester_mode = 1'b0;    // the tester sequences drive the scan clocks and hold clk low
  logic         tester_clk_a = 1'b0;
  logic         tester_clk_b = 1'b0;
  logic         clk_fault = 1'b0;      // a fault run lets clk through in test mode
  wire          dut_clk;
  wire          dut_scan_clk_a;
  wire          dut_scan_clk_b;
  wire  [12:0]  scan_out;

  // In test mode the bench clock reaches the design through scan_clk_a alone, and clk is held low.
  // scan_en stays low there, so both groups must run on scan_clk_a while scan_clk_b is held low.
  assign dut_clk = tester_mode || (test_mode && !clk_fault) ? 1'b0 : clk;
  assign dut_scan_clk_a = tester_mode ? tester_clk_a : test_mode ? clk : scan_clk;
  assign dut_scan_clk_b = tester_mode ? tester_clk_b : test_mode ? 1'b0 : scan_clk;

  mbd_part dut (
    .clk         (dut_clk),
    .rst_n       (rst_n),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tlast   (rec_tlast),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .tod         (tod),
    .scan_clk_a  (dut_scan_clk_a),
    .scan_clk_b  (dut_scan_clk_b),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK

  int period_ps = 941;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(0.001 * (period_ps / 2)) clk = 1'b0;
      #(0.001 * (period_ps - period_ps / 2)) clk = 1'b1;
    end
  end

  // The scan clocks run in functional mode too, where test_mode low must keep them out.
  always #2.5 scan_clk = ~scan_clk;


  // RUN STATE

  string         test_name = "workload";
  int            seed = 1;
  int            errors = 0;
  longint        watchdog_cycles = 200000;
  longint        cycle = 0;            // index of the edge being prepared
  longint        edge_number = -1;     // edges since edge 0, -1 outside RUN
  int            state = S_RESET;
  int            reset_left = RESET_CYCLES;
  bit            previous_edge_reset = 0;
  bit            desc_taken = 0;
  bit            mid_reset = 0;        // a reset after the power-up one
  mbd_part_model model;

  // sampled outputs
  bit            o_desc_tready = 0;
  bit            o_rec_tvalid = 0;
  bit [63:0]     o_rec_tdata = '0;
  bit            o_rec_tlast = 0;
  bit            o_cfg_ack = 0;
  bit [31:0]     o_cfg_rdata = '0;

  // rec_ protocol
  bit            rec_pending = 0;      // valid beat not yet accepted at the previous edge
  bit [63:0]     rec_pending_data = '0;
  bit            rec_pending_last = 0;
  int            ready_mode = READY_ALWAYS;
  int            ready_percent = 50;
  longint        ready_from = 0;       // READY_WINDOW: the head record leaves from this edge
  longint        ready_to = 0;         // with its last beat at this edge
  longint        beats_checked = 0;
  longint        records_checked = 0;
  localparam int RECORD_LATENCY = 12;  // edges from a record's end taking effect to rec_tvalid
  mbd_record     latency_head = null;
  longint        latency_since = 0;
  int            record_beat = 0;

  // time
  bit [63:0]     tod_origin = 64'h0000_0123_4567_8000;
  longint        tod_offset = 0;
  longint        tod_offset_next = 0;
  longint        tod_switch_cycle = 0;
  bit [56:0]     last_bucket = '0;
  longint        last_event_cycle = -1000;
  int            rollovers = 0;
  int            events = 0;

  // traffic
  bit [129:0]    script [$];           // [129] takes the cycle from the random traffic
  bit            traffic_on = 0;
  int            port_rate [4] = '{0, 0, 0, 0};        // descriptors per 1024 cycles
  bit [63:0]     heavy_key [4] = '{0, 0, 0, 0};
  int            heavy_share [4] = '{0, 0, 0, 0};      // per 1024 of the port's descriptors
  int            pool_size [4] = '{16, 16, 16, 16};
  int            pool_group [4] = '{100, 101, 102, 103};
  int            length_min [4] = '{64, 64, 64, 64};
  int            length_max [4] = '{64, 64, 64, 64};
  longint        offered = 0;
  longint        accepted = 0;
  bit [63:0]     rng = 64'h9E37_79B9_7F4A_7C15;

  bit [3:0]      adapt_ports = '0;     // ports whose thresholds follow their sums
  int            adapt_slot [4] = '{-1, -1, -1, -1};

  // configuration access
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit        timed;    // issued at once, even next to a rollover
  } cfg_access_t;

  cfg_access_t   cfg_queue [$];
  bit            cfg_busy = 0;
  cfg_access_t   cfg_current;
  longint        cfg_request_edge = 0;
  bit [31:0]     cfg_seen [$];
  int            cfg_issued = 0;
  int            cfg_done = 0;
  bit [31:0]     cfg_result = '0;
  int            cfg_latency = 0;
  bit            cfg_in_reset = 0;     // a write request sampled during the next reset

  // ERRORS

  function void fail(string message);
    errors++;
    $display("ERROR test=%s seed=%0d cycle %0d edge %0d: %s", test_name, seed, cycle, edge_number, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS

  function bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function int below(int n);
    return n <= 1 ? 0 : int'(random32() % n);
  endfunction

  function bit [63:0] flow_key(int group, int index);
    bit [63:0] z;
    z = {32'(group), 32'(index)} + 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // TIME

  function bit [63:0] tod_at(longint at);
    longint offset;
    offset = at >= tod_switch_cycle ? tod_offset_next : tod_offset;
    return tod_origin + 64'((at * TOD_PS_PER_CYCLE) / 1000) + 64'(offset);
  endfunction

  function bit bucket_change(longint at);
    return tod_at(at) >> 7 != tod_at(at - 1) >> 7;
  endfunction

  // The edge at which a rollover or restart is decided in [n-3, n+12] of a last beat makes the
  // outcome depend on the same-edge order of the two, which the bench keeps out of its records.
  function bit near_event();
    if (cycle - last_event_cycle <= 12)
      return 1;
    for (int k = 0; k <= 3; k++)
      if (bucket_change(cycle + k))
        return 1;
    return 0;
  endfunction

  function longint next_bucket_edge();
    longint c;
    c = cycle + 1;
    while (!bucket_change(c))
      c++;
    return c;
  endfunction

  function longint edge_of(longint at);
    return edge_number + (at - cycle);
  endfunction

  // DESCRIPTORS

  function bit [128:0] descriptor(bit [63:0] key, int length, int port);
    bit [128:0] d;
    d = '0;
    d[128] = 1'b1;
    d[63:0] = key;
    d[79:64] = 16'(length);
    d[81:80] = 2'(port);
    d[95:82] = 14'(random32());
    d[127:96] = random32();
    return d;
  endfunction

  function bit [128:0] next_descriptor();
    int r;
    int sum;
    bit [63:0] key;
    bit [129:0] entry;
    if (script.size() > 0) begin
      entry = script.pop_front();
      if (!entry[129])
        return entry[128:0];
    end
    if (!traffic_on)
      return '0;
    r = below(1024);
    sum = 0;
    for (int p = 0; p < 4; p++) begin
      sum += port_rate[p];
      if (r < sum) begin
        if (below(1024) < heavy_share[p])
          key = heavy_key[p];
        else
          key = flow_key(pool_group[p], below(pool_size[p]));
        return descriptor(key, length_min[p] + below(length_max[p] - length_min[p] + 1), p);
      end
    end
    return '0;
  endfunction

  function bit ready_policy();
    if (ready_mode == READY_NEVER)
      return 0;
    if (ready_mode == READY_WINDOW)
      return model.output_queue.size() > 0 && cycle >= ready_from
             && (model.output_queue[0].beats() - model.output_beat > 1 ? cycle < ready_to : cycle == ready_to);
    if (near_event())
      return 0;
    if (ready_mode == READY_ALWAYS)
      return 1;
    return below(100) < ready_percent;
  endfunction

  // CHECKS AT ONE EDGE

  function void check_configuration();
    bit match;
    if (o_cfg_ack) begin
      if (!cfg_busy) begin
        fail("cfg_ack without a request");
        return;
      end
      cfg_latency = int'(edge_number - cfg_request_edge);
      if (cfg_latency < 1 || cfg_latency > ACK_LIMIT)
        fail($sformatf("cfg_ack after %0d cycles", cfg_latency));
      if (cfg_current.write)
        model.cfg_write(cfg_current.address, cfg_current.data);
      else begin
        cfg_seen.push_back(model.reg_value(cfg_current.address));
        match = 0;
        foreach (cfg_seen[i])
          if (o_cfg_rdata == cfg_seen[i])
            match = 1;
        if (!match)
          fail($sformatf("read of register %h returned %h, expected %h", cfg_current.address, o_cfg_rdata,
                         cfg_seen[0]));
      end
      cfg_result = o_cfg_rdata;
      cfg_busy = 0;
      cfg_done++;
    end
    else if (cfg_busy && edge_number - cfg_request_edge > ACK_LIMIT)
      fail($sformatf("no cfg_ack for register %h", cfg_current.address));
  endfunction

  // A rollover between the request and the acknowledge of a threshold write may use either value,
  // so untimed threshold writes wait until no rollover can fall inside the access.
  function bit threshold_write_blocked();
    if (cfg_queue.size() == 0 || !cfg_queue[0].write || cfg_queue[0].timed)
      return 0;
    if (cfg_queue[0].address < 8'h10 || cfg_queue[0].address >= 8'h30)
      return 0;
    for (int k = 0; k <= ACK_LIMIT + 1; k++)
      if (bucket_change(cycle + k))
        return 1;
    return 0;
  endfunction

  function void issue_configuration();
    cfg_req = 1'b0;
    if (state == S_RUN && !cfg_busy && !o_cfg_ack && cfg_queue.size() > 0 && !threshold_write_blocked()) begin
      cfg_current = cfg_queue.pop_front();
      cfg_req = 1'b1;
      cfg_we = cfg_current.write;
      cfg_addr = cfg_current.address;
      cfg_wdata = cfg_current.data;
      cfg_busy = 1;
      cfg_issued++;
      cfg_request_edge = edge_number;
      cfg_seen.delete();
    end
    else begin
      cfg_we = 1'b0;
      cfg_addr = 8'(random32());
      cfg_wdata = random32();
    end
    if (cfg_busy && !cfg_current.write && state == S_RUN)
      cfg_seen.push_back(model.reg_value(cfg_current.address));

    // a request sampled in reset, which must never be acknowledged or performed
    if (state == S_RESET && cfg_in_reset) begin
      cfg_in_reset = 0;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = 8'h20;
      cfg_wdata = 32'h0000_0000;
    end
  endfunction

  // A record at the head of the queue is offered within RECORD_LATENCY edges of its end taking effect, or
  // of the previous record's last beat.
  function void check_record_latency();
    mbd_record head;
    longint    due;

    head = model.output_queue.size() > 0 ? model.output_queue[0] : null;
    if (head != latency_head) begin
      latency_head = head;
      latency_since = model.clock_edge;
    end
    if (head == null || model.output_beat != 0 || o_rec_tvalid)
      return;
    due = head.end_edge + mbd_pkg::EFFECT_DELAY;
    if (latency_since > due)
      due = latency_since;
    if (model.clock_edge > due + RECORD_LATENCY)
      fail($sformatf("record of port %0d not offered %0d edges after its end took effect", head.port,
                     model.clock_edge - due));
  endfunction

  function void check_record(bit handshake);
    bit [63:0] expected;
    bit        last;
    mbd_record head;
    if (rec_pending && (!o_rec_tvalid || o_rec_tdata != rec_pending_data || o_rec_tlast != rec_pending_last))
      fail("rec_ beat changed or withdrawn before it was accepted");
    rec_pending = o_rec_tvalid && !handshake;
    rec_pending_data = o_rec_tdata;
    rec_pending_last = o_rec_tlast;
    if (!handshake)
      return;
    head = model.output_queue.size() > 0 ? model.output_queue[0] : null;
    if (!model.rec_beat(expected, last)) begin
      fail($sformatf("unexpected record beat %h", o_rec_tdata));
      return;
    end
    if (o_rec_tdata != expected || o_rec_tlast != last) begin
      fail($sformatf("record %0d beat %0d: got %h last %b, expected %h last %b", records_checked, record_beat,
                     o_rec_tdata, o_rec_tlast, expected, last));
      $display("  expected record: %s", head.image());
    end
    beats_checked++;
    record_beat++;
    if (last) begin
      records_checked++;
      record_beat = 0;
    end
  endfunction

  // No transfer is taken at an edge that samples rst_n low, the first one of a reset included. With the
  // check in the driver below (all three low in the cycle that rst_n rises), this is what the constraints'
  // bound on the rst_n paths to these ports rests on.
  always @(negedge clk) begin
    #0.1;
    if (!rst_n && mid_reset && (desc_tready || rec_tvalid || cfg_ack))
      fail($sformatf("output active while rst_n is low: desc_tready %b rec_tvalid %b cfg_ack %b", desc_tready,
                     rec_tvalid, cfg_ack));
  end

  // DRIVER

  // The driver and the model stand still while a tester sequence has the design.
  always @(negedge clk) if (!tester_mode) begin
    bit [128:0] d;
    bit         handshake;

    o_desc_tready = desc_tready;
    o_rec_tvalid = rec_tvalid;
    o_rec_tdata = rec_tdata;
    o_rec_tlast = rec_tlast;
    o_cfg_ack = cfg_ack;
    o_cfg_rdata = cfg_rdata;
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR test=%s: watchdog after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // outputs while in reset
    if (previous_edge_reset && (o_desc_tready || o_rec_tvalid || o_cfg_ack))
      fail($sformatf("output active in reset: desc_tready %b rec_tvalid %b cfg_ack %b", o_desc_tready,
                     o_rec_tvalid, o_cfg_ack));

    // reset sequence
    if (reset_left > 0) begin
      if (state != S_RESET) begin
        mid_reset = 1;
        state = S_RESET;
        if (cfg_busy)
          cfg_done++;
        cfg_busy = 0;
        rec_pending = 0;
        record_beat = 0;
      end
      model.reset();
      rst_n = 1'b0;
      reset_left--;
      edge_number = -1;
    end
    else begin
      rst_n = 1'b1;
      if (state == S_RESET)
        state = S_RELEASE;
      else if (state == S_RELEASE) begin
        state = S_RUN;
        edge_number = 0;
      end
      else
        edge_number++;
    end
    previous_edge_reset = !rst_n;

    // inputs for this edge
    tod = tod_at(cycle);
    if (cycle >= tod_switch_cycle)
      tod_offset = tod_offset_next;
    if (!(desc_tvalid && !desc_taken)) begin
      d = next_descriptor();
      desc_tvalid = d[128];
      desc_tdata = d[127:0];
    end
    rec_tready = ready_policy();
    if (state == S_RUN)
      check_configuration();
    issue_configuration();
    desc_taken = state == S_RUN && desc_tvalid && o_desc_tready;

    // handshakes at this edge, then the model
    if (state == S_RUN) begin
      if (!o_desc_tready)
        fail("desc_tready low out of reset");
      if (desc_tvalid)
        offered++;
      if (desc_tvalid && o_desc_tready)
        accepted++;
      handshake = o_rec_tvalid && rec_tready;
      check_record_latency();
      check_record(handshake);
      if (edge_number > 0 && tod[63:7] != last_bucket) begin
        events++;
        if (tod[63:7] == last_bucket + 57'd1)
          rollovers++;
        last_event_cycle = cycle;
      end
      last_bucket = tod[63:7];
      model.step(desc_tvalid && o_desc_tready, desc_tdata, tod);
    end
  end

  // TEST HELPERS

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_rollovers(int n);
    int target;
    target = rollovers + n;
    while (rollovers < target)
      @(posedge clk);
  endtask

  task automatic wait_events(int n);
    int target;
    target = events + n;
    while (events < target)
      @(posedge clk);
  endtask

  // Waits until the coming edge is `at`, so that a change made now is seen at that edge.
  task automatic wait_until_edge(longint at);
    while (cycle < at - 1)
      @(posedge clk);
  endtask

  task automatic cfg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result);
    int target;
    target = cfg_issued + cfg_queue.size() + 1;
    cfg_queue.push_back('{write, address, data, 0});
    while (cfg_done < target)
      @(posedge clk);
    result = cfg_result;
  endtask

  task automatic cfg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1, address, data, unused);
  endtask

  task automatic cfg_read(bit [7:0] address, output bit [31:0] data);
    cfg_access(0, address, 0, data);
  endtask

  task automatic check_register(bit [7:0] address);
    bit [31:0] unused;
    cfg_access(0, address, 0, unused);
  endtask

  task automatic packet_threshold(int port, int window, int value);
    cfg_write(8'(8'h20 + 4 * port + window), 32'(value));
  endtask

  task automatic byte_threshold(int port, int window, int value);
    cfg_write(8'(8'h10 + 4 * port + window), 32'(value));
  endtask

  // A port with traffic in its 8-bucket window is over a packet threshold of zero.
  task automatic force_over(int port);
    packet_threshold(port, 0, 0);
  endtask

  task automatic release_over(int port);
    packet_threshold(port, 0, 16'hFFFF);
  endtask

  // After every rollover, each chosen port gets one live threshold a little above or below its
  // present sum, so that the next decision turns on the exact sums. The live threshold moves
  // through the eight sums every 16 rollovers.
  task automatic adapt_thresholds();
    int last;
    int slot;
    int value;
    last = rollovers;
    forever begin
      @(posedge clk);
      if (rollovers != last) begin
        last = rollovers;
        for (int p = 0; p < 4; p++) begin
          slot = adapt_ports[p] ? (rollovers / 16 + 3 * p) % 8 : -1;
          if (adapt_slot[p] >= 0 && adapt_slot[p] != slot) begin
            if (adapt_slot[p] < 4)
              byte_threshold(p, adapt_slot[p], 24'hFF_FFFF);
            else
              packet_threshold(p, adapt_slot[p] - 4, 16'hFFFF);
          end
          adapt_slot[p] = slot;
          if (slot >= 0 && slot < 4) begin
            value = int'(model.sum_bytes[p][slot]) + below(80_001) - 40_000;
            byte_threshold(p, slot, value < 0 ? 0 : value);
          end
          else if (slot >= 4) begin
            value = int'(model.sum_packets[p][slot - 4]) + below(81) - 40;
            packet_threshold(p, slot - 4, value < 0 ? 0 : value > 65535 ? 65535 : value);
          end
        end
      end
    end
  endtask

  task automatic default_thresholds();
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 4; w++) begin
        if (model.byte_threshold[p][w] != 24'hFF_FFFF)
          byte_threshold(p, w, 24'hFF_FFFF);
        if (model.packet_threshold[p][w] != 16'hFFFF)
          packet_threshold(p, w, 16'hFFFF);
      end
  endtask

  task automatic send(bit [63:0] key, int length, int port);
    script.push_back({1'b0, descriptor(key, length, port)});
  endtask

  // cycles left to the random traffic
  task automatic gap(int n);
    repeat (n) script.push_back({1'b1, 129'd0});
  endtask

  // cycles with no descriptor
  task automatic idle(int n);
    repeat (n) script.push_back('0);
  endtask

  task automatic wait_script();
    while (script.size() > 0)
      @(posedge clk);
  endtask

  task automatic traffic(int port, int rate, int group, int pool, int low, int high);
    port_rate[port] = rate;
    pool_group[port] = group;
    pool_size[port] = pool;
    length_min[port] = low;
    length_max[port] = high;
    heavy_share[port] = 0;
  endtask

  task automatic quiet();
    traffic_on = 0;
    for (int p = 0; p < 4; p++) begin
      port_rate[p] = 0;
      heavy_share[p] = 0;
    end
  endtask

  task automatic reset_core(int length);
    reset_left = length;
    while (state != S_RESET)
      @(posedge clk);
    while (state != S_RUN)
      @(posedge clk);
  endtask

  function bit any_burst();
    for (int p = 0; p < 4; p++)
      if (model.open_decided[p] || model.open_effective[p])
        return 1;
    return model.effects.size() > 0 || !model.decision_idle();
  endfunction

  // Ends every burst, lets every record leave and waits out the clear.
  task automatic settle();
    int limit;
    adapt_ports = '0;
    cycles(400);
    quiet();
    wait_script();
    ready_mode = READY_ALWAYS;
    default_thresholds();
    limit = 0;
    while ((any_burst() || model.beats_pending() > 0) && limit < 40) begin
      wait_rollovers(1);
      limit++;
    end
    cycles(40);
    if (any_burst() || model.beats_pending() > 0)
      fail("bursts or records still open after settling");
    cycles(160);
  endtask

  task automatic check_counters();
    for (bit [7:0] a = 8'h02; a <= 8'h05; a++)
      check_register(a);
    for (bit [7:0] a = 8'h08; a <= 8'h0B; a++)
      check_register(a);
  endtask

  function int signature_rank(int port, bit [63:0] key, int nth);
    int seen;
    seen = 0;
    foreach (model.records[i])
      if (model.records[i].port == port) begin
        if (seen == nth) begin
          foreach (model.records[i].signature[k])
            if (model.records[i].signature[k] == mbd_model_hash::signature(key))
              return k;
          return -1;
        end
        seen++;
      end
    return -2;
  endfunction

  function void scenario(bit condition, string what);
    if (!condition)
      fail({"scenario did not reach its case: ", what});
  endfunction

  function int record_count(int port);
    int n;
    n = 0;
    foreach (model.records[i])
      if (port < 0 || model.records[i].port == port)
        n++;
    return n;
  endfunction

  // A key of another port or flow that shares a sketch counter with `key` in one row.
  function bit [63:0] colliding_key(bit [63:0] key, int key_port, int row, int port, int group);
    bit [7:0] target;
    target = mbd_model_hash::index(key, key_port, row);
    for (int i = 0; i < 100000; i++)
      if (mbd_model_hash::index(flow_key(group, i), port, row) == target && flow_key(group, i) != key)
        return flow_key(group, i);
    return key;
  endfunction

  function int table_slot(int port, bit [63:0] key);
    for (int i = 0; i < model.entries_per_table; i++)
      if (model.entry_valid[port][i] && model.entry_signature[port][i] == mbd_model_hash::signature(key))
        return i;
    return -1;
  endfunction

  // SCAN CONTROL
  // The tester changes scan_en and test_mode only while both scan clocks are low, at least 2.5 ns
  // after the last falling edge of either and at least 2.5 ns before the next rising edge. test_mode
  // changes only under the same condition on clk, which is held low while test_mode is high. The
  // fault runs (+fault=scan_en, test_mode, test_mode_clk, clk_test_mode, scan_en_after_fall,
  // scan_en_before_rise, test_mode_after_clk, test_mode_before_clk) break the rule once, and
  // tests/cases/scan_control_fault.sh holds them.

  localparam real CONTROL_GAP = 2.5;         // clocks low on each side of a scan_en or test_mode change
  localparam real TIME_TOLERANCE = 0.001;

  string   fault_name = "";
  realtime control_change = -1.0;
  realtime scan_clock_rise = -1.0;
  realtime scan_clock_fall = -1.0;
  realtime test_mode_change = -1.0;
  realtime clk_edge = -1.0;
  realtime clk_fall = -1.0;

  // Time zero only sets the starting levels, so the spacing counts from edges and changes after it.
  function bit too_close(realtime since);
    return since > 0 && $realtime - since < CONTROL_GAP - TIME_TOLERANCE;
  endfunction

  function void check_control(string name);
    if (dut_scan_clk_a === 1'b1 || dut_scan_clk_b === 1'b1 || $realtime == scan_clock_rise
        || $realtime > 0 && $realtime == scan_clock_fall)
      fail($sformatf("%s changed at %0.3f ns while a scan clock is high (scan_clk_a %b, scan_clk_b %b)", name,
                     $realtime, dut_scan_clk_a, dut_scan_clk_b));
    else if (too_close(scan_clock_fall))
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after a scan clock fell (at least %0.1f ns)", name,
                     $realtime, $realtime - scan_clock_fall, CONTROL_GAP));
    control_change = $realtime;
  endfunction

  always @(scan_en) check_control("scan_en");
  always @(test_mode) check_control("test_mode");

  always @(posedge dut_scan_clk_a or posedge dut_scan_clk_b) begin
    if ($realtime == control_change)
      fail($sformatf("a scan clock rose at %0.3f ns as scan_en or test_mode changed", $realtime));
    else if (too_close(control_change))
      fail($sformatf("a scan clock rose at %0.3f ns, %0.3f ns after scan_en or test_mode changed (at least %0.1f ns)",
                     $realtime, $realtime - control_change, CONTROL_GAP));
    scan_clock_rise = $realtime;
  end

  // The bench's own muxes switch the design's clocks as test_mode changes, so a change while one of
  // them is high shows at the design's pins as an edge at the same instant, seen by whichever of the
  // two checks runs second.
  always @(negedge dut_scan_clk_a or negedge dut_scan_clk_b) if ($realtime > 0) begin
    if ($realtime == control_change)
      fail($sformatf("a scan clock fell at %0.3f ns as scan_en or test_mode changed", $realtime));
    scan_clock_fall = $realtime;
  end

  function void clk_edge_fault();
    fail($sformatf("test_mode changed at %0.3f ns while clk is high or at a clk edge", $realtime));
  endfunction

  always @(test_mode) if ($realtime > 0) begin
    if (dut_clk === 1'b1 || $realtime == clk_edge)
      clk_edge_fault();
    else if (too_close(clk_fall))
      fail($sformatf("test_mode changed at %0.3f ns, %0.3f ns after clk fell (at least %0.1f ns)", $realtime,
                     $realtime - clk_fall, CONTROL_GAP));
    test_mode_change = $realtime;
  end

  always @(dut_clk) if ($realtime > 0) begin
    if ($realtime == test_mode_change)
      clk_edge_fault();
    else if (dut_clk === 1'b1 && test_mode === 1'b1)
      fail($sformatf("clk rose at %0.3f ns while test_mode is high", $realtime));
    else if (dut_clk === 1'b1 && too_close(test_mode_change))
      fail($sformatf("clk rose at %0.3f ns, %0.3f ns after test_mode changed (at least %0.1f ns)", $realtime,
                     $realtime - test_mode_change, CONTROL_GAP));
    clk_edge = $realtime;
    if (dut_clk === 1'b0)
      clk_fall = $realtime;
  end

  // The spacing faults act in the shift sequence, so they need +test=shift.
  function bit sequence_fault();
    return fault_name == "scan_en_after_fall" || fault_name == "scan_en_before_rise"
           || fault_name == "test_mode_after_clk" || fault_name == "test_mode_before_clk";
  endfunction

  // The fault runs scan_en_after_fall and scan_en_before_rise move the scan_en change before capture
  // by 1.5 ns, to 1.0 ns after the last shift edge or 1.0 ns before the first capture pulse.
  function realtime control_offset();
    return fault_name == "scan_en_after_fall" ? -1.5 : fault_name == "scan_en_before_rise" ? 1.5 : 0.0;
  endfunction

  task automatic scan_control_fault();
    logic scan_en_before;
    logic test_mode_before;
    scan_en_before = scan_en;
    test_mode_before = test_mode;

    if (sequence_fault()) begin
      if (test_name != "shift")
        fail({"fault ", fault_name, " needs +test=shift"});
      return;
    end

    // one clk pulse in test mode
    if (fault_name == "clk_test_mode") begin
      @(negedge clk);
      clk_fault = 1'b1;
      @(negedge clk);
      clk_fault = 1'b0;
      return;
    end

    // A test_mode pulse while clk is high and scan_clk low. The bench feeds clk to scan_clk_a in test
    // mode, so the scan clock check fails at the same instant.
    if (fault_name == "test_mode_clk") begin
      @(negedge scan_clk);
      @(posedge clk);
      #0.1 test_mode = ~test_mode;
      @(negedge clk);
      #0.1 test_mode = test_mode_before;
      return;
    end

    @(posedge dut_scan_clk_a);
    #0.1;
    case (fault_name)
      "scan_en":   scan_en = ~scan_en;
      "test_mode": test_mode = ~test_mode;
      default:     fail({"unknown fault ", fault_name});
    endcase
    @(negedge dut_scan_clk_a);
    scan_en = scan_en_before;
    test_mode = test_mode_before;
  endtask

  // SHIFT AND CAPTURE

  localparam int  SHIFT_CYCLES = 300;
  localparam int  FLUSH_CYCLES = 850;   // past the longest chain, 800 registers and its lockup latches
  localparam real SHIFT_PERIOD = 5.0;   // 200 MHz, scan_clk_b rising half a period after scan_clk_a
  localparam bit [31:0] PART_ID = 32'h4D42_4450;

  realtime       phase_rise [2] = '{0.0, 0.0};
  int            phase_rises [2] = '{0, 0};
  bit            shift_waveform = 0;   // both phases running, half a period apart
  int            chain_group [13] = '{default: -1};
  bit            chains_seen = 0;
  logic [12:0]   last_scan_out = '0;

  always @(posedge dut_scan_clk_a) if (tester_mode) begin
    if (scan_en && shift_waveform && phase_rises[0] > 0 && ($realtime - phase_rise[0] < SHIFT_PERIOD - 0.001
                                                            || $realtime - phase_rise[0] > SHIFT_PERIOD + 0.001))
      fail($sformatf("scan_clk_a period %0.3f ns in shift", $realtime - phase_rise[0]));
    phase_rise[0] = $realtime;
    phase_rises[0]++;
  end

  always @(posedge dut_scan_clk_b) if (tester_mode) begin
    if (scan_en && shift_waveform && ($realtime - phase_rise[0] < SHIFT_PERIOD / 2 - 0.001
                                      || $realtime - phase_rise[0] > SHIFT_PERIOD / 2 + 0.001))
      fail($sformatf("scan_clk_b rises %0.3f ns after scan_clk_a in shift", $realtime - phase_rise[0]));
    phase_rise[1] = $realtime;
    phase_rises[1]++;
  end

  // Each chain stays in one group, so in shift its scan_out bit changes only at rising edges of one of
  // the two clocks, the one seen at its first change. The RTL ties scan_out low, so chains are seen
  // only in a scan-inserted netlist.
  always @(scan_out) begin
    if (tester_mode && scan_en)
      for (int i = 0; i < 13; i++)
        if (scan_out[i] !== last_scan_out[i]) begin
          int group;
          chains_seen = 1;
          group = $realtime == phase_rise[0] ? 0 : $realtime == phase_rise[1] ? 1 : -1;
          if (group < 0)
            fail($sformatf("scan_out[%0d] changed at %0.3f ns, away from a scan clock edge", i, $realtime));
          else if (chain_group[i] < 0)
            chain_group[i] = group;
          else if (chain_group[i] != group)
            fail($sformatf("scan_out[%0d] changed on scan_clk_%s at %0.3f ns after changing on scan_clk_%s", i,
                           group == 0 ? "a" : "b", $realtime, chain_group[i] == 0 ? "a" : "b"));
        end
    last_scan_out = scan_out;
  end

  // One 5 ns tester cycle: scan_clk_a high for the first half, scan_clk_b for the second. New scan_in
  // bits arrive a quarter period after scan_clk_a rises, clear of both rising edges.
  task automatic tester_cycle(bit pulse_a, bit pulse_b, bit new_scan_in);
    tester_clk_a = pulse_a;
    if (scan_en && $isunknown({desc_tready, rec_tvalid, rec_tdata, rec_tlast, cfg_ack, cfg_rdata, scan_out}))
      fail("unknown value on an output in shift");
    #(SHIFT_PERIOD / 4);
    if (new_scan_in)
      scan_in = 13'(random32());
    #(SHIFT_PERIOD / 4) tester_clk_a = 1'b0;
    tester_clk_b = pulse_b;
    #(SHIFT_PERIOD / 2) tester_clk_b = 1'b0;
  endtask

  task automatic shift_cycles(int n);
    last_scan_out = scan_out;
    phase_rises = '{0, 0};
    shift_waveform = 1;
    repeat (n)
      tester_cycle(1, 1, 1);
    shift_waveform = 0;
  endtask

  // A register access on one group's clock, with cfg_req high for the first cycle. The acknowledge is
  // sampled at the end of each cycle, and desc_tready must hold while only scan_clk_b runs.
  task automatic tester_access(bit write, bit [7:0] address, bit [31:0] data, bit on_b, output bit acked,
                               output bit [31:0] value);
    logic ready;
    ready = desc_tready;
    acked = 0;
    value = '0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    for (int i = 0; i < ACK_LIMIT && !acked; i++) begin
      tester_cycle(!on_b, on_b, 0);
      cfg_req = 1'b0;
      if (on_b && desc_tready !== ready)
        fail("desc_tready moved on scan_clk_b in shift");
      if (cfg_ack === 1'b1) begin
        acked = 1;
        value = cfg_rdata;
      end
    end
    tester_cycle(!on_b, on_b, 0);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack high for more than one cycle in test mode");
  endtask

  // Shift from test mode entry to the capture pulses. Every scan clock is low for 2.5 ns on each side
  // of a test_mode or scan_en change, and clk is held low throughout. The functional inputs stay as
  // they were.
  task automatic shift_sequence();
    realtime from_ns;

    // The fault run test_mode_after_clk lets clk reach the design until 1.0 ns before test_mode rises.
    if (fault_name == "test_mode_after_clk")
      @(negedge clk);
    tester_mode = 1'b1;
    rst_n = 1'b1;
    #1.0 test_mode = 1'b1;
    #1.0 scan_en = 1'b1;
    #3.0 from_ns = $realtime;
    shift_cycles(SHIFT_CYCLES);
    $display("FIGURE shift_from_ns %0d", longint'(from_ns));
    $display("FIGURE shift_to_ns %0d", longint'($realtime));
    scenario(phase_rises[0] == SHIFT_CYCLES && phase_rises[1] == SHIFT_CYCLES, "every shift cycle on both phases");

    // two capture pulses, the one tester waveform on both scan clocks
    #(CONTROL_GAP + control_offset()) scan_en = 1'b0;
    #(CONTROL_GAP - control_offset());
    repeat (2) begin
      tester_clk_a = 1'b1;
      tester_clk_b = 1'b1;
      #(SHIFT_PERIOD / 2) tester_clk_a = 1'b0;
      tester_clk_b = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
    test_mode = 1'b0;

    // back to clk 2.5 ns later, straight into the power-up reset
    if (fault_name != "test_mode_before_clk")
      #(CONTROL_GAP);
    @(negedge clk);
    tester_mode = 1'b0;
    rst_n = 1'b0;
  endtask

  // Capture runs both groups on scan_clk_a, and shift runs group B on scan_clk_b. In capture, with
  // scan_clk_b held low, a reset, desc_tready and a register write and read must all follow
  // scan_clk_a. In shift, scan_clk_a alone must leave every group B output as it was, and scan_clk_b
  // alone must answer a register read and leave desc_tready alone. The functional run that follows
  // stays in capture on scan_clk_a.
  task automatic test_mode_sequence();
    bit        acked;
    bit        shift_acked;
    bit [31:0] value;
    bit [31:0] shift_value;
    bit [31:0] data;
    logic [98:0] held;
    int          moved_pulse;
    tester_mode = 1'b1;
    rst_n = 1'b0;
    #1.0 test_mode = 1'b1;
    #(CONTROL_GAP);

    // capture on scan_clk_a alone
    repeat (4)
      tester_cycle(1, 0, 0);
    rst_n = 1'b1;
    if (desc_tready !== 1'b0 || cfg_ack !== 1'b0 || rec_tvalid !== 1'b0)
      fail("outputs active after a reset on scan_clk_a in capture");
    tester_cycle(1, 0, 0);
    if (desc_tready !== 1'b1)
      fail("desc_tready did not rise on scan_clk_a in capture");
    data = random32() & 32'h0000_FFFF;
    tester_access(1, 8'h2D, data, 0, acked, value);
    if (!acked)
      fail("no cfg_ack for a write on scan_clk_a in capture");
    tester_access(0, 8'h2D, 0, 0, acked, value);
    if (!acked || value != data)
      fail($sformatf("register 2d read %h (acknowledged %b) on scan_clk_a in capture, written %h", value, acked,
                     data));

    // shift on scan_clk_a alone, with a read request waiting for group B
    #(SHIFT_PERIOD / 2) scan_en = 1'b1;
    last_scan_out = scan_out;
    #(SHIFT_PERIOD / 2);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    held = {cfg_ack, cfg_rdata, rec_tvalid, rec_tlast, rec_tdata};
    moved_pulse = -1;
    for (int i = 0; i < 8; i++) begin
      tester_cycle(1, 0, 0);
      if ({cfg_ack, cfg_rdata, rec_tvalid, rec_tlast, rec_tdata} !== held && moved_pulse < 0)
        moved_pulse = i;
    end
    cfg_req = 1'b0;

    // shift on scan_clk_b alone, then every chain flushed
    tester_access(0, 8'h00, 0, 1, shift_acked, shift_value);
    shift_cycles(FLUSH_CYCLES);

    // A scan-inserted netlist shifts its chains instead of the functional update, and the flow assigns
    // its registers to the groups by region, so the outputs on scan_clk_a and the read above are judged
    // only where scan_out stayed low through the flush.
    if (chains_seen) begin
      string groups;
      groups = "";
      foreach (chain_group[i])
        groups = {groups, chain_group[i] == 0 ? "a" : chain_group[i] == 1 ? "b" : "-"};
      $display("note: chains seen on scan_out (clocks of chains 0 to 12: %s), so the group B outputs on %s",
               groups, "scan_clk_a and the read on scan_clk_b in shift were not judged");
    end
    else begin
      if (moved_pulse >= 0)
        fail($sformatf("group B outputs moved at scan_clk_a pulse %0d in shift", moved_pulse));
      if (!shift_acked || shift_value != PART_ID)
        fail($sformatf("register 00 read %h (acknowledged %b) on scan_clk_b in shift, expected %h", shift_value,
                       shift_acked, PART_ID));
    end

    // capture pulses, then the functional run in capture
    #(CONTROL_GAP) scan_en = 1'b0;
    #(CONTROL_GAP);
    repeat (2)
      tester_cycle(1, 0, 0);
    @(negedge clk);
    tester_mode = 1'b0;
    rst_n = 1'b0;
  endtask

  // TESTS

  // After the shift and the reset, every port bursts once from the state that the chains left.
  task automatic test_shift();
    for (int p = 0; p < 4; p++) begin
      traffic(p, 200, 240 + p, 16, 64, 1500);
      force_over(p);
    end
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    wait_rollovers(3);
    for (int p = 0; p < 4; p++)
      release_over(p);
    wait_rollovers(2);
    scenario(record_count(-1) >= 4, "records after the shift");
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint all_open_ns;
    check_register(8'h00);
    check_register(8'h01);
    for (int p = 0; p < 4; p++) begin
      traffic(p, 256, 10 + p, 256, 64, 64);
      heavy_key[p] = flow_key(20 + p, 0);
      heavy_share[p] = 128;
      packet_threshold(p, 0, 180);
      byte_threshold(p, 1, 24'd40_000);
    end
    wait_rollovers(1);
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    start_cycle = cycle;
    offered = 0;
    accepted = 0;
    all_open_ns = 0;
    for (int k = 0; k < 45; k++) begin
      wait_rollovers(1);
      if (all_open_ns == 0 && model.open_effective[0] && model.open_effective[1] && model.open_effective[2]
          && model.open_effective[3])
        all_open_ns = longint'($time);
      if (k == 20) begin
        check_register(8'h02);
        check_register(8'h08);
      end
    end
    $display("FIGURE desc_per_kcycle %0d", offered == 0 ? 0 : (accepted * 1000) / offered);
    $display("FIGURE workload_from_ns %0d", all_open_ns);
    $display("FIGURE workload_to_ns %0d", longint'($time));
    scenario(all_open_ns != 0, "all four ports in a burst");
    scenario(offered > 40 * 136, "one descriptor per cycle");
    quiet();
  endtask

  task automatic test_reset();
    // access queued during the power-up reset, so it goes out in the first cycle after it
    cycles(60);
    check_register(8'h02);
    while (edge_number < 200)
      @(posedge clk);
    for (int a = 0; a < 256; a++)
      check_register(8'(a));

    // mid-traffic resets, at the specified minimum and at one edge
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        traffic(p, 60 + 30 * p, 30 + round, 24, 64, 1500);
        heavy_key[p] = flow_key(40 + p, round);
        heavy_share[p] = 200;
        force_over(p);
      end
      traffic_on = 1;
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      wait_rollovers(3 + round);
      for (int p = 0; p < 4; p++)
        if (p != round)
          release_over(p);
      wait_rollovers(1);
      cycles(20 + 30 * round);
      // every threshold away from its reset value, each write to its own register alone
      for (int a = 8'h10; a < 8'h30; a++)
        if (a != 8'h20 + 4 * round)
          cfg_write(8'(a), random32() | 32'h0000_1000);
      for (int a = 8'h10; a < 8'h30; a++)
        check_register(8'(a));
      // the later resets last one edge, with the bursting port's descriptor in most cycles
      if (round >= 2)
        port_rate[round] = 800;
      if (round == 1)
        for (int i = 0; i < 2000 && model.output_beat == 0; i++)
          @(posedge clk);
      if (round == 2)
        wait_until_edge(next_bucket_edge() - 1);
      scenario(any_burst(), "reset in mid-burst");

      // a read in flight when the reset starts, and a write request sampled in reset
      cfg_queue.push_back('{0, 8'h03, 32'h0, 1});
      cycles(1 + round);
      cfg_in_reset = 1;
      reset_left = round >= 2 ? 1 : RESET_CYCLES;
      while (state != S_RESET)
        @(posedge clk);

      // a cfg access and a descriptor in the first cycle after the reset
      send(flow_key(2, round), 64 + round, round);
      cfg_queue.push_back('{1, 8'h13, 32'h00FF_FF00, 1});
      if (round == 3)
        cfg_queue.push_back('{0, 8'h02, 32'h0, 1});
      else
        cfg_queue.push_back('{0, 8'h13, 32'h0, 1});
      while (state != S_RUN)
        @(posedge clk);
      while (cfg_queue.size() > 0 || cfg_busy)
        @(posedge clk);
      for (int a = 8'h10; a < 8'h30; a++)
        check_register(8'(a));
      check_counters();
      cycles(40);
      // burst after the reset, from the sketch contents the reset left behind
      for (int p = 0; p < 4; p++)
        force_over(p);
      wait_rollovers(4);
      for (int p = 0; p < 4; p++)
        release_over(p);
      wait_rollovers(2);
      scenario(record_count(-1) >= 4, "records after the reset");
      check_counters();
    end

    // One-edge resets at each edge from a rollover to its effect, with an end and a start of
    // different ports decided at that rollover
    ready_mode = READY_ALWAYS;
    for (int k = 1; k <= EFFECT_DELAY; k++) begin
      int     ending;
      int     starting;
      longint at;
      ending = k % 4;
      starting = (k + 1) % 4;
      for (int p = 0; p < 4; p++)
        traffic(p, 100, 70 + p, 8, 64, 1500);
      traffic_on = 1;
      force_over(ending);
      wait_rollovers(3);
      release_over(ending);
      force_over(starting);
      at = next_bucket_edge();
      wait_until_edge(at + k);
      scenario(model.open_next(starting) && !model.open_next(ending) && model.decision_valid,
               $sformatf("start and end decided before the reset at %0d", k));

      // One port is quiet through the reset and the bucket after it, which must end with no bytes
      // in the port's accumulator, so a low byte threshold does not start a burst.
      port_rate[k % 4] = 0;
      reset_left = 1;
      while (state != S_RUN)
        @(posedge clk);
      byte_threshold(k % 4, 0, 1000);
      wait_rollovers(1);
      byte_threshold(k % 4, 0, 24'hFF_FFFF);
      cycles(20);
      check_counters();
    end
  endtask

  task automatic test_interleave();
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    bit [63:0] d;
    bit [63:0] e;
    a = flow_key(1, 0);
    b = colliding_key(a, 0, 0, 0, 2);
    c = colliding_key(a, 0, 1, 0, 3);
    d = colliding_key(a, 0, 2, 1, 4);
    e = colliding_key(a, 0, 3, 0, 5);
    for (int p = 0; p < 2; p++) begin
      traffic(p, 20, 50 + p, 4, 64, 200);
      force_over(p);
    end
    traffic_on = 1;
    for (int round = 0; round < 3; round++) begin
      wait_rollovers(2);
      wait_until_edge(next_bucket_edge() + 24);
      // A B A B on one counter
      for (int i = 0; i < 12; i++) begin
        send(a, 64 + below(1400), 0);
        send(b, 64 + below(1400), 0);
      end
      // A B C A and A C B A
      for (int i = 0; i < 8; i++) begin
        send(a, 64 + below(1400), 0);
        send(b, 64 + below(1400), 0);
        send(c, 64 + below(1400), 0);
        send(a, 64 + below(1400), 0);
        send(c, 64 + below(1400), 0);
        send(d, 64 + below(1400), 1);
        send(a, 64 + below(1400), 0);
      end
      // the same counter at distances 1 to 5
      for (int g = 0; g < 5; g++)
        for (int i = 0; i < 4; i++) begin
          send(a, 64 + below(1400), 0);
          gap(g);
          send(e, 64 + below(1400), 0);
          gap(g);
        end
      // random mix of the five on two ports
      for (int i = 0; i < 80; i++) begin
        int pick;
        pick = below(5);
        send(pick == 0 ? a : pick == 1 ? b : pick == 2 ? c : pick == 3 ? d : e, 64 + below(9000),
             pick == 3 ? 1 : below(4) == 0 ? 1 : 0);
        if (below(4) == 0)
          gap(below(4));
      end
      wait_script();

      // A and B are the last descriptors of port 0 before its burst ends, so both stand in the record
      // at any table size, whichever flows the mix left in the table.
      port_rate[0] = 0;
      for (int i = 0; i < 2; i++) begin
        send(a, 64 + below(1400), 0);
        send(b, 64 + below(1400), 0);
      end
      wait_script();
      wait_rollovers(1);
      for (int p = 0; p < 2; p++)
        release_over(p);
      wait_rollovers(2);
      port_rate[0] = 20;
      for (int p = 0; p < 2; p++)
        force_over(p);
    end
    scenario(signature_rank(0, a, 0) >= 0 && signature_rank(0, b, 0) >= 0, "A and B in the first record");

    // Each probe flow shares one counter in every row with a flow of another port, so its estimate
    // shows a change of any index bit of any port. The probe is the largest flow of its port, so it
    // stays in the table at any table size.
    quiet();
    traffic_on = 1;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 4, 56 + p, 2, 64, 64);
      force_over(p);
    end
    for (int set = 0; set < 3; set++) begin
      bit [63:0] probe [4];
      bit [63:0] other [4][4];
      for (int p = 0; p < 4; p++) begin
        probe[p] = flow_key(200 + set, p);
        for (int r = 0; r < 4; r++)
          other[p][r] = colliding_key(probe[p], p, r, (p + 1 + (r + set) % 3) % 4, 210 + 16 * set + 4 * p + r);
      end
      wait_rollovers(2);
      wait_until_edge(next_bucket_edge() + 24);
      for (int i = 0; i < 30; i++)
        for (int p = 0; p < 4; p++) begin
          send(probe[p], 1500 + below(500), p);
          for (int r = 0; r < 4; r++)
            send(other[p][r], 1000 + below(500), (p + 1 + (r + set) % 3) % 4);
        end
      wait_script();
      wait_rollovers(1);
      for (int p = 0; p < 4; p++)
        release_over(p);
      wait_rollovers(2);
      for (int p = 0; p < 4; p++) begin
        scenario(signature_rank(p, probe[p], record_count(p) - 1) == 0, "probe flow ranked first");
        force_over(p);
      end
    end

    // Twin flows share their counter in all four rows, so each estimate is the pair's sum in every
    // row, and a change of any index bit for one of the two ports, or for one of two keys of a port,
    // lowers it. The same index bit inverted for every descriptor only moves a row's counters to other
    // words, which no output can show. Set 0 pairs every two ports, sets 1 and 2 two keys of each
    // port. In set 3 a light flow holds the other counter of the word of a heavy flow in every row, on
    // either half, so a write of the wrong half lowers the heavy flow's estimate.
    traffic_on = 1;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 4, 64 + p, 1, 64, 64);
      force_over(p);
    end
    for (int set = 0; set < 4; set++) begin
      bit [63:0] twin [8][2];
      int        twin_port [8][2];
      int        first_port [6] = '{0, 0, 0, 1, 1, 2};
      int        second_port [6] = '{1, 2, 3, 2, 3, 3};
      int        pairs;
      pairs = set == 0 ? 6 : set == 3 ? 8 : 4;
      for (int k = 0; k < pairs; k++) begin
        twin_port[k][0] = set == 0 ? first_port[k] : k % 4;
        twin_port[k][1] = set == 0 ? second_port[k] : k % 4;
        twin[k][0] = flow_key(230 + set, k);
        // the second heavy flow of a port sits on the other half of the next word
        if (set == 3 && k >= 4)
          twin[k][0] = mbd_model_hash::twin_key(twin[k - 4][0], k % 4, k % 4, 8 * set + k, 8'd3);
        twin[k][1] = mbd_model_hash::twin_key(twin[k][0], twin_port[k][0], twin_port[k][1], 8 * set + k,
                                              set == 3 ? 8'd1 : 8'd0);
        for (int r = 0; r < 4; r++)
          if (mbd_model_hash::index(twin[k][0], twin_port[k][0], r)
              != (mbd_model_hash::index(twin[k][1], twin_port[k][1], r) ^ (set == 3 ? 8'd1 : 8'd0)))
            fail($sformatf("twin key of pair %0d does not share row %0d", k, r));
      end
      wait_rollovers(2);
      wait_until_edge(next_bucket_edge() + 24);
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < pairs; k++)
          for (int j = 0; j < 2; j++)
            if (set < 3 || j == 0)
              send(twin[k][j], 64 + below(1437), twin_port[k][j]);
            else if (i % 4 == 1)
              send(twin[k][j], 64 + below(100), twin_port[k][j]);
      wait_script();
      wait_rollovers(1);
      for (int p = 0; p < 4; p++)
        release_over(p);
      wait_rollovers(2);
      for (int k = 0; k < pairs; k++)
        for (int j = 0; j < (set < 3 ? 2 : 1); j++)
          scenario(signature_rank(twin_port[k][j], twin[k][j], record_count(twin_port[k][j]) - 1) >= 0,
                   "twin flow in the record");
      for (int p = 0; p < 4; p++)
        force_over(p);
    end
  endtask

  task automatic test_rollover();
    for (int round = 0; round < 4; round++) begin
      // the last round has one flow a port, so the records are short and their tables free together
      for (int p = 0; p < 4; p++) begin
        traffic(p, 200, 60 + 4 * round + p, round == 3 ? 1 : 40, 64, 1500);
        force_over(p);
      end
      traffic_on = 1;
      ready_mode = round == 0 || round == 3 ? READY_ALWAYS : round == 1 ? READY_NEVER : READY_RANDOM;
      ready_percent = 25;
      wait_rollovers(3);
      for (int p = 0; p < 4; p++)
        release_over(p);
      wait_rollovers(1);
      wait_until_edge(last_event_cycle + EFFECT_DELAY + 1);
      check_register(8'h02);
      cycles(40);
      if (round == 1) begin
        check_register(8'h02);
        wait_rollovers(2);
        check_register(8'h02);
        ready_mode = READY_RANDOM;
      end
      wait_rollovers(2);
    end
    ready_mode = READY_ALWAYS;
    cycles(100);
    for (int round = 0; round < 4; round++) begin
      int first;
      first = 4 * round;
      scenario(model.records.size() >= first + 4 && model.records[first].end_tod == model.records[first + 3].end_tod
               && model.records[first].port == 0 && model.records[first + 3].port == 3,
               "four records of one rollover in port order");
    end

    // Totals past 2^29 bytes on every port, in one burst of 8,400 full-length descriptors each
    for (int p = 0; p < 4; p++)
      force_over(p);
    for (int i = 0; i < 4 * 8400; i++)
      send(flow_key(250 + i % 4, below(16)), 65535, i % 4);
    wait_script();
    wait_rollovers(1);
    for (int p = 0; p < 4; p++)
      release_over(p);
    wait_rollovers(2);
    for (int p = 0; p < 4; p++) begin
      int last;
      last = -1;
      foreach (model.records[i])
        if (model.records[i].port == p)
          last = i;
      scenario(last >= 0 && model.records[last].bytes >= 48'h2000_0000, "burst totals past 2^29 bytes");
    end

    // Window sums at full scale. Each bucket is planned whole, so every port's live threshold sits at
    // or one below its next sum. One port in turn takes most cycles, and every port gets full-length
    // descriptors, so the sums of every window reach their top bits.
    cycles(200);
    for (int b = 0; b < 320; b++) begin
      int     bucket_bytes [4];
      int     bucket_packets [4];
      int     lead;
      longint n;
      longint at;
      lead = (b / 40) % 4;
      for (int p = 0; p < 4; p++) begin
        bucket_bytes[p] = 0;
        bucket_packets[p] = 0;
      end
      n = cycle;
      at = next_bucket_edge();
      for (longint e = n + 1; e < at; e++) begin
        int port;
        int length;
        port = below(16) < 13 ? lead : below(4);
        length = below(8) == 0 ? 65535 : port == lead ? 64 : 64 + below(1437);
        send(flow_key(245 + port, below(6)), length, port);
        bucket_bytes[port] += length;
        bucket_packets[port]++;
      end
      exact_thresholds(bucket_bytes, bucket_packets, 4'b1111, 4);
      wait_rollovers(1);
    end
    exact_thresholds('{0, 0, 0, 0}, '{0, 0, 0, 0}, 4'b0000);
    scenario(model.bursts[0] + model.bursts[1] + model.bursts[2] + model.bursts[3] >= 100, "bursts on exact sums");
  endtask

  task automatic test_incast();
    bit [63:0] steady;
    bit [63:0] incast;
    steady = flow_key(70, 1);
    incast = flow_key(71, 1);
    // port 0 in a long burst keeps the sketch counting
    traffic(0, 300, 72, 64, 64, 1500);
    packet_threshold(0, 0, 50);
    // port 1: a steady flow of about 7 KB a bucket, then an incast
    traffic(1, 52, 73, 1, 1000, 1000);
    heavy_key[1] = steady;
    heavy_share[1] = 1024;
    byte_threshold(1, 0, 80_000);
    traffic_on = 1;
    wait_rollovers(24);
    scenario(model.open_decided[0] && !model.open_decided[1], "port 0 alone in a burst");
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 50; i++) begin
        send(incast, 600, 1);
        gap(1);
      end
      wait_rollovers(1);
    end
    wait_rollovers(12);
    scenario(signature_rank(1, incast, 0) == 0, "incast flow ranked first on port 1");
    scenario(signature_rank(1, steady, 0) > 0, "steady flow ranked below the incast");
  endtask

  task automatic test_ports();
    bit [63:0] shared;
    bit [63:0] local_flow;
    shared = flow_key(80, 1);
    local_flow = flow_key(81, 1);
    traffic(0, 400, 82, 32, 1500, 1500);
    heavy_key[0] = shared;
    heavy_share[0] = 600;
    // port 1's other flows leave both named flows a table slot, so neither is ever evicted
    traffic(1, 200, 83, model.entries_per_table - 2, 64, 200);
    force_over(0);
    force_over(1);
    traffic_on = 1;
    wait_rollovers(3);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) begin
        send(local_flow, 1000, 1);
        gap(3);
        send(shared, 300, 1);
        gap(3);
      end
      wait_rollovers(1);
    end
    release_over(0);
    release_over(1);
    wait_rollovers(3);
    scenario(signature_rank(0, shared, 0) == 0, "shared flow ranked first on port 0");
    scenario(signature_rank(1, local_flow, 0) == 0 && signature_rank(1, shared, 0) > 0,
             "shared flow not credited on port 1");
  endtask

  task automatic test_evict();
    bit [63:0] heavy;
    bit [63:0] fill_flow [16];
    int entries;
    int evicted;
    int final_index;
    longint evictions;
    int saturated;
    int target [16];
    entries = model.entries_per_table;
    // back-to-back misses on a full table
    for (int round = 0; round < 3; round++) begin
      evictions = model.evictions;
      traffic(0, 8, 90 + round, 2, 64, 64);
      traffic(1, 8, 93 + round, 2, 64, 64);
      force_over(0);
      force_over(1);
      traffic_on = 1;
      wait_rollovers(2);
      wait_until_edge(next_bucket_edge() + 24);
      for (int i = 0; i < entries; i++) begin
        fill_flow[i] = flow_key(96 + round, i);
        send(fill_flow[i], 100 * (i + 1), 0);
      end
      for (int i = 0; i < entries; i++)
        send(flow_key(97 + round, i), 50 * (entries - i), 1);
      gap(8);
      // X Y, then X hit at once, then three misses in a row, then a hit between misses
      send(flow_key(110 + round, 0), 40, 0);
      send(flow_key(110 + round, 1), 30, 0);
      send(flow_key(110 + round, 0), 500, 0);
      send(flow_key(110 + round, 2), 20, 0);
      send(flow_key(110 + round, 3), 20, 0);
      send(flow_key(110 + round, 4), 20, 0);
      send(fill_flow[entries - 1], 64, 0);
      send(flow_key(110 + round, 5), 64, 0);
      send(flow_key(110 + round, 2), 64, 0);
      send(flow_key(110 + round, 6), 64, 0);
      // misses of two ports interleaved
      for (int i = 0; i < 10; i++) begin
        send(flow_key(120 + round, i), 64 + 16 * i, 0);
        send(flow_key(121 + round, i), 64 + 16 * i, 1);
      end
      // churn at one descriptor per cycle
      for (int i = 0; i < 300; i++)
        send(flow_key(130 + round, below(3 * entries + 12)), 64 + below(1400), below(3) == 0 ? 1 : 0);
      wait_script();
      scenario(model.evictions >= evictions + 20, "misses on a full table");
      wait_rollovers(1);
      release_over(0);
      release_over(1);
      wait_rollovers(2);
    end

    // An evicted heavy flow returns and ranks first on its inherited count. Every other entry must
    // pass the heavy count first, about seven misses each.
    heavy = flow_key(140, 0);
    traffic(0, 8, 141, 2, 64, 64);
    force_over(0);
    wait_rollovers(2);
    wait_until_edge(next_bucket_edge() + 24);
    for (int i = 0; i < 20; i++)
      send(heavy, 500, 0);
    evicted = 0;
    for (int i = 0; i < 20 * entries; i++) begin
      send(flow_key(142, i), 1500, 0);
      gap(1);
    end
    wait_script();
    evicted = table_slot(0, heavy) < 0;
    for (int i = 0; i < 3; i++) begin
      send(heavy, 1500, 0);
      gap(2);
    end
    wait_script();
    cycles(20);
    wait_rollovers(1);
    release_over(0);
    wait_rollovers(2);
    final_index = record_count(0) - 1;
    scenario(evicted == 1, "heavy flow evicted");
    scenario(signature_rank(0, heavy, final_index) == 0, "returning heavy flow ranked first");

    // Every entry but two climbs to the count limit. Flow X is left the lowest and flow Y next,
    // each within one full-length descriptor of the limit. The misses after them take as victim the
    // entry that the descriptor just ahead wrote (a hit on X, then a miss that replaced Y), so the
    // inherited count saturates on the forward path as well. Back-to-back misses on the full table
    // of saturated counts follow.
    quiet();
    for (int i = 0; i < 4; i++)
      send(flow_key(143, 0), 64, 0);
    force_over(0);
    wait_rollovers(2);
    wait_until_edge(next_bucket_edge() + 24);
    target[0] = 24'hFE_8000;
    target[1] = 24'hFF_8000;
    for (int i = 2; i < entries; i++)
      target[i] = 257 * 65535;
    for (int k = 0; k < 257; k++)
      for (int i = 0; i < entries; i++)
        if (k < target[i] / 65535)
          send(flow_key(143, i), 65535, 0);
        else if (k == target[i] / 65535 && target[i] % 65535 != 0)
          send(flow_key(143, i), target[i] % 65535, 0);
    send(flow_key(143, 0), 24'hFF_0100 - 24'hFE_8000, 0);
    send(flow_key(144, 0), 65535, 0);
    send(flow_key(144, 1), 24'hFF_F000 - 24'hFF_8000, 0);
    send(flow_key(144, 2), 65535, 0);
    wait_script();
    cycles(2);
    scenario(table_slot(0, flow_key(143, 0)) < 0 && table_slot(0, flow_key(143, 1)) < 0
             && table_slot(0, flow_key(144, 0)) >= 0 && table_slot(0, flow_key(144, 2)) >= 0
             && model.entry_count[0][table_slot(0, flow_key(144, 0))] == 24'hFF_FFFF
             && model.entry_count[0][table_slot(0, flow_key(144, 2))] == 24'hFF_FFFF,
             "victims X and Y saturate");
    for (int i = 3; i < 9; i++)
      send(flow_key(144, i), 65535, 0);
    send(flow_key(143, 2), 65535, 0);
    send(flow_key(144, 9), 1000, 0);
    send(flow_key(144, 10), 64, 0);
    wait_script();
    wait_rollovers(1);
    release_over(0);
    wait_rollovers(2);
    final_index = model.records.size() - 1;
    saturated = 0;
    foreach (model.records[final_index].count[i])
      if (model.records[final_index].count[i] == 24'hFF_FFFF)
        saturated++;
    scenario(model.records[final_index].port == 0 && saturated == entries
             && signature_rank(0, flow_key(144, 10), record_count(0) - 1) >= 0, "misses on a saturated table");
  endtask

  task automatic test_held();
    int first;
    int main_records;
    int main;
    int side;
    int offset;
    longint at;
    for (int round = 0; round < 4; round++) begin
      main = round;
      side = (round + 1) % 4;
      quiet();
      traffic(main, 60, 150 + round, 6, 64, 800);
      traffic(side, 30, 155 + round, 6, 64, 800);
      traffic_on = 1;
      first = record_count(-1);
      main_records = record_count(main);
      ready_mode = READY_NEVER;
      // burst 1 ends and freezes the table
      force_over(main);
      wait_rollovers(3);
      release_over(main);
      wait_rollovers(1);
      wait_until_edge(last_event_cycle + EFFECT_DELAY + 1);
      check_register(8'h02);
      // burst 2 starts unattributed and ends header-only, the side port in a burst beside it
      force_over(main);
      force_over(side);
      wait_rollovers(1);
      cycles(30);
      release_over(main);
      wait_rollovers(1);
      // burst 3 cannot end while two records wait
      force_over(main);
      wait_rollovers(1);
      cycles(30);
      release_over(main);
      release_over(side);
      wait_rollovers(1);
      cycles(40);
      scenario(model.open_decided[main] && model.end_pending[main], "burst held");
      check_register(8'h02);
      check_register(8'h05);
      wait_rollovers(1);

      // In the even rounds the port is over again before its held end is taken, which must not
      // keep the burst open once a record slot frees.
      if (round % 2 == 0)
        force_over(main);

      // The first record's last beat is accepted at edge t, a few edges from the next retry at n.
      // It counts as waiting at n when t >= n, and the port's burst takes the table at t + 8 with
      // a descriptor of the port in most cycles around it.
      traffic(main, 700, 160 + round, 40, 64, 1500);
      at = next_bucket_edge();
      offset = round == 0 ? -3 : round == 1 ? 0 : round == 2 ? 5 : 9;
      ready_to = at + offset;
      ready_from = ready_to - 40;
      ready_mode = READY_WINDOW;
      wait_until_edge(ready_to + 2);
      scenario(model.records[first].finished == edge_of(ready_to), "first record left at the chosen edge");
      ready_mode = round % 2 == 0 ? READY_ALWAYS : READY_RANDOM;
      ready_percent = 30;
      wait_rollovers(3);
      scenario(record_count(-1) >= first + 4, "four records");
      scenario(model.records[first].flags == 4'b0000 && model.records[first].entries > 0,
               "first record attributed");
      scenario(model.records[first + 1].flags == 4'b0001 && model.records[first + 1].entries == 0,
               "second record partial and header only");
      scenario(model.records[first + 2].port == side, "side port record queued between");
      scenario(model.records[first + 3].flags == 4'b0011 && model.records[first + 3].entries > 0,
               "held record partial with entries");
      check_register(8'h05);

      // the port, still over, starts its next burst, which ends before the next round
      if (round % 2 == 0) begin
        scenario(model.records[first + 3].ended_over, "held end taken while the port is over");
        release_over(main);
        for (int i = 0; i < 3000 && (any_burst() || model.beats_pending() > 0); i++)
          @(posedge clk);
        scenario(record_count(main) == main_records + 4, "burst after the held end");
        check_counters();
      end
    end
  endtask

  // Sets the live threshold of each chosen port at or one below its sum at the next rollover, which
  // is known because the caller plans each bucket's traffic whole. The live threshold moves on every
  // `period` rollovers.
  task automatic exact_thresholds(int bucket_bytes [4], int bucket_packets [4], bit [3:0] ports, int period = 16);
    int        slot;
    int        w;
    bit [7:0]  leaving;
    longint    next_sum;
    longint    value;
    for (int p = 0; p < 4; p++) begin
      slot = ports[p] ? (rollovers / period + 3 * p) % 8 : -1;
      if (adapt_slot[p] >= 0 && adapt_slot[p] != slot) begin
        if (adapt_slot[p] < 4)
          byte_threshold(p, adapt_slot[p], 24'hFF_FFFF);
        else
          packet_threshold(p, adapt_slot[p] - 4, 16'hFFFF);
      end
      adapt_slot[p] = slot;
      if (slot < 0)
        continue;
      w = slot % 4;
      leaving = model.previous_bucket[7:0] - WINDOW_BUCKETS[w][7:0];
      if (slot < 4)
        next_sum = longint'(model.sum_bytes[p][w]) + (bucket_bytes[p] > 65535 ? 65535 : bucket_bytes[p])
                   - (model.fill >= WINDOW_BUCKETS[w] ? longint'(model.ring_bytes[leaving][p]) : 0);
      else
        next_sum = longint'(model.sum_packets[p][w]) + bucket_packets[p]
                   - (model.fill >= WINDOW_BUCKETS[w] ? longint'(model.ring_packets[leaving][p]) : 0);
      // one below the next sum makes the port OVER, the sum itself does not
      value = next_sum - below(2);
      if (value < 0)
        value = 0;
      if (slot < 4)
        byte_threshold(p, w, int'(value));
      else
        packet_threshold(p, w, int'(value > 65535 ? 65535 : value));
    end
  endtask

  task automatic test_long();
    bit [63:0] base;
    bit [7:0]  target [4];
    bit [63:0] keys [4][4][10];           // [row][port][i] share the row's target counter
    bit [63:0] filler [4][8];             // [port][i] share none of them
    bit [63:0] neighbour [4];             // [port] the other counter of the target's word in every row
    longint    remaining;
    longint    planned;
    longint    at;
    longint    n;
    longint    crossing_edge;
    longint    expected [4];
    longint    saturated [4];
    int        bucket_bytes [4];
    int        bucket_packets [4];
    int        crossings;
    int        row;
    int        found;
    int        distance;
    int        held_step;
    int        step_rollover;
    int        late_mark;
    int        late_decisions;
    int        freed;
    for (int c = 0; c < 4; c++)
      saturated[c] = 0;
    // the crossing counter is in the upper half of rows 0 and 2 and the lower half of rows 1 and 3
    for (int i = 0; i < 256; i++) begin
      base = flow_key(160, i);
      if (mbd_model_hash::index(base, 0, 0) % 2 == 1 && mbd_model_hash::index(base, 0, 1) % 2 == 0
          && mbd_model_hash::index(base, 0, 2) % 2 == 1 && mbd_model_hash::index(base, 0, 3) % 2 == 0)
        break;
    end
    for (int r = 0; r < 4; r++) begin
      target[r] = mbd_model_hash::index(base, 0, r);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 10; i++)
          keys[r][p][i] = colliding_key(base, 0, r, p, 161 + 40 * r + 10 * p + i);
    end
    for (int p = 0; p < 4; p++)
      neighbour[p] = mbd_model_hash::twin_key(base, 0, p, 300 + p, 8'd1);
    for (int p = 0; p < 4; p++) begin
      found = 0;
      for (int i = 0; found < 8; i++) begin
        bit clash;
        clash = 0;
        for (int r = 0; r < 4; r++)
          if (mbd_model_hash::index(flow_key(155 + p, i), p, r) == target[r])
            clash = 1;
        if (!clash) begin
          filler[p][found] = flow_key(155 + p, i);
          found++;
        end
      end
    end

    // Port 0 stays in a burst, so every descriptor counts in the sketch. Each half range is reached
    // in one row alone, rows 0 to 3 in turn, by a crossing placed 4 or 5 edges before a rollover.
    force_over(0);
    ready_mode = READY_RANDOM;
    ready_percent = 5;
    crossings = 0;
    held_step = -1;
    step_rollover = 0;
    late_mark = -1;
    late_decisions = 0;
    wait_rollovers(1);
    for (int k = 0; k < 1600 && crossings < 4; k++) begin
      row = crossings;
      remaining = 64'sh8000_0000 - longint'(model.sketch[row][target[row]]);
      for (int p = 0; p < 4; p++) begin
        bucket_bytes[p] = 0;
        bucket_packets[p] = 0;
      end
      if (late_mark < 0 && rollovers >= 258)
        late_mark = model.bursts[1] + model.bursts[2] + model.bursts[3];

      // Before the second half range, port 1 gets a held burst whose table is ACTIVE when the
      // clear starts: two records wait at the rollover and the frozen one leaves just after it.
      // Meanwhile the traffic avoids the counter.
      if (crossings == 1 && held_step < 0 && model.half_edge == NEVER && remaining <= 200 * 65535) begin
        late_decisions = model.bursts[1] + model.bursts[2] + model.bursts[3] - late_mark;
        held_step = 0;
        exact_thresholds(bucket_bytes, bucket_packets, 4'b0000);
        release_over(1);
        ready_mode = READY_ALWAYS;
      end
      else if (held_step == 0 && model.output_queue.size() == 0 && !model.open_decided[1]
               && !model.open_decided[2] && !model.open_decided[3] && model.effects.size() == 0
               && model.decision_idle()) begin
        force_over(1);
        held_step = 1;
        step_rollover = rollovers;
      end
      else if (held_step >= 1 && held_step < 6 && rollovers > step_rollover) begin
        if (held_step % 2 == 1)
          release_over(1);
        else
          force_over(1);
        if (held_step == 1)
          ready_mode = READY_NEVER;
        held_step++;
        step_rollover = rollovers;
      end
      else if (held_step == 6 && rollovers > step_rollover) begin
        scenario(model.end_pending_next(1) && model.records_waiting(1) == 2, "port 1 held before the half range");
        held_step = 7;
      end

      // the writes above take a few cycles, so the bucket is planned from here
      n = cycle;
      at = next_bucket_edge();
      if (model.half_edge == NEVER && remaining <= 61 * 65535 && at - n > 100 && (crossings != 1 || held_step == 7)) begin
        // approach: spread all but a few bytes over port 0, then the crossing itself
        distance = crossings % 2 == 0 ? 4 : 5;
        crossing_edge = at - distance;
        for (longint e = n + 1; e < crossing_edge; e++) begin
          longint count;
          count = crossing_edge - n - 1;
          send(keys[row][0][below(10)], int'((remaining - 1) / count), 0);
        end
        send(keys[row][0][0], int'(remaining - ((remaining - 1) / (crossing_edge - n - 1)) * (crossing_edge - n - 1)), 0);
        expected[crossings] = at;
        if (distance < 5) begin
          expected[crossings] = at + 1;
          while (!bucket_change(expected[crossings]))
            expected[crossings]++;
        end
        if (crossings == 1) begin
          ready_to = at + 3;
          ready_from = at - 40;
          ready_mode = READY_WINDOW;
        end
        crossings++;
        exact_thresholds(bucket_bytes, bucket_packets, held_step < 0 || held_step == 7 ? 4'b1110 : 4'b0000);
        wait_script();
        scenario(model.half_edge == edge_of(crossing_edge) + HALF_DELAY, "crossing at the planned edge");
      end
      else begin
        // ports 1 to 3 change every 16 buckets, now and then one of them near its limit, and port 0
        // takes the other cycles at full length
        if (k % 16 == 0) begin
          for (int p = 1; p < 4; p++)
            port_rate[p] = below(4) * 40;
          if (k % 64 == 48)
            port_rate[1 + (k / 64) % 3] = 480;
        end
        if (held_step >= 0 && held_step < 7)
          port_rate[1] = 300;
        planned = 0;
        for (longint e = n + 1; e < at; e++) begin
          int r;
          int port;
          int sum;
          int length;
          bit avoid;
          r = below(1024);
          port = 0;
          sum = 1024 - port_rate[1] - port_rate[2] - port_rate[3];
          for (int p = 1; p < 4; p++) begin
            if (r >= sum)
              port = p;
            sum += port_rate[p];
          end
          length = port == 0 ? 65535 : 64 + below(1437);
          avoid = held_step >= 0 && held_step < 7;
          if (!avoid && remaining - planned - length < 60 * 65535)
            avoid = 1;
          // Now and then a write to the other half of the target's word, which must leave the
          // climbing counter alone
          if (port != 0 && !(held_step >= 0 && held_step < 7) && below(8) == 0)
            send(neighbour[port], length, port);
          else if (avoid)
            send(filler[port][port == 1 ? below(2) : below(8)], length, port);
          else begin
            send(keys[row][port][below(10)], length, port);
            planned += length;
          end
          bucket_bytes[port] += length;
          bucket_packets[port]++;
        end
        exact_thresholds(bucket_bytes, bucket_packets, held_step < 0 || held_step == 7 ? 4'b1110 : 4'b0000);
      end
      if (k % 200 == 100)
        check_counters();
      wait_rollovers(1);
      if (model.decision_valid && model.decision.saturated && model.saturations < 4)
        if (saturated[model.saturations] == 0)
          saturated[model.saturations] = last_event_cycle;
    end
    wait_rollovers(2);

    found = 0;
    freed = 0;
    for (int c = 0; c < 4; c++)
      if (saturated[c] == expected[c])
        found++;
    foreach (model.records[i]) begin
      if (model.records[i].port == 1 && model.records[i].froze_table
          && model.records[i].finished == edge_of(expected[1] + 3))
        freed++;
    end
    scenario(crossings == 4 && model.saturations == 4 && found == 4, "half range at the expected rollovers");
    scenario(model.open_decided[0], "bursts restart after the clear");
    scenario(freed == 1, "held burst takes its table just before the clear");
    scenario(late_decisions >= 10, "window decisions after the ring wrapped");
  endtask

  // Two changes of tod[63:7] `gap` edges apart. tod steps at edge n, 95 edges (89 ns) into the bucket
  // that started at the last change, to `gap` edges before the end of the bucket `buckets` ahead, so
  // that real time brings the second change. A step of one bucket is a rollover, and the second change
  // is then a rollover too from a gap of 16 on and a restart below it. The step is set at once, so
  // that no threshold write issued from here on straddles it. Returns two edges after the second.
  task automatic close_changes(int gap, int buckets, output bit [56:0] second);
    longint at;
    longint n;
    longint boundary;
    at = last_event_cycle + 95 > cycle + 6 ? last_event_cycle : next_bucket_edge();
    n = at + 95;
    if (tod_at(n + gap) == tod_at(n + gap - 1))
      n++;
    boundary = ((tod_at(at) >> 7) + buckets + 1) << 7;
    second = 57'(boundary >> 7);
    tod_offset_next = tod_offset + (boundary - longint'(tod_at(n + gap)));
    tod_switch_cycle = n;
    wait_until_edge(n + gap + 3);
  endtask

  // Port 0's burst is to end at the rollover that finishes bucket B, and tod reaches B + 1 by a step at
  // that rollover and B + 2 three edges later. The second change is a restart, so the end is dropped
  // and the restart ends the burst. A cut rollover that leaves the sums wrong starts a burst on every
  // port eight buckets on.
  task automatic restart_after_step();
    longint    at;
    bit [56:0] second;
    int        first_record;
    mbd_record last;
    while (edge_number < CLEAR_WINDOW + 10)
      @(posedge clk);
    byte_threshold(0, 0, 4_999);
    at = next_bucket_edge();
    wait_until_edge(at + 10);
    for (int i = 0; i < 5; i++)
      send(flow_key(160, i), 1_000, 0);
    wait_rollovers(1);
    cycles(20);
    scenario(model.open_decided[0] && model.bursts[0] == 1, "port 0 in a burst from bucket X");
    wait_rollovers(7);
    first_record = record_count(-1);
    close_changes(3, 1, second);
    cycles(40);
    scenario(model.restarts == 1 && !model.open_decided[0], "step and restart end the burst");
    check_counters();
    wait_rollovers(12);
    check_counters();
    scenario(record_count(-1) == first_record + 1, "one record from the restart");
    if (record_count(-1) == first_record + 1) begin
      last = model.records[first_record];
      scenario(last.port == 0 && last.flags == 4'b0100 && last.end_tod == {second, 7'd0},
               $sformatf("record ended by the restart at %h: %s", {second, 7'd0}, last.image()));
    end
    scenario(model.bursts[0] == 1 && model.bursts[1] == 0 && model.bursts[2] == 0 && model.bursts[3] == 0
             && model.restarts == 1 && !any_burst(), "no burst after the restart");
    byte_threshold(0, 0, 24'hFF_FFFF);
  endtask

  // Gaps of 1 to 20 edges between two changes, under random traffic with thresholds at the sums, so that
  // every later decision turns on exact sums. Every third gap starts with a step of four buckets, a
  // restart, in place of one bucket.
  task automatic close_change_sweep();
    bit [56:0] second;
    int        restarts_before;
    int        open_at_step;
    open_at_step = 0;
    fork
      adapt_thresholds();
    join_none
    for (int p = 0; p < 4; p++)
      traffic(p, 120 + 40 * p, 200 + p, 6, 64, 1500);
    traffic_on = 1;
    adapt_ports = 4'b1111;
    for (int gap = 1; gap <= 20; gap++) begin
      ready_mode = gap % 5 == 2 ? READY_NEVER : READY_RANDOM;
      ready_percent = 60;
      wait_rollovers(1 + gap % 2);
      while (cfg_busy)
        @(posedge clk);
      restarts_before = model.restarts;
      for (int p = 0; p < 4; p++)
        if (model.open_decided[p]) begin
          open_at_step++;
          break;
        end
      close_changes(gap, gap % 3 == 0 ? 4 : 1, second);
      scenario(model.restarts - restarts_before == (gap % 3 == 0 ? 1 : 0) + (gap < EFFECT_DELAY ? 1 : 0),
               $sformatf("restarts from the changes %0d edges apart", gap));
      if (gap % 4 == 0)
        check_counters();
    end
    adapt_ports = '0;
    ready_mode = READY_RANDOM;
    wait_rollovers(2);
    check_counters();
    scenario(open_at_step >= 8, $sformatf("bursts open at the steps (%0d of 20)", open_at_step));
  endtask

  task automatic test_todstep();
    longint at;
    longint step;
    int distance;
    int starting;
    int ending;
    restart_after_step();
    for (int p = 0; p < 4; p++)
      traffic(p, 100, 170 + p, 8, 64, 1500);
    traffic_on = 1;
    for (int round = 0; round < 8; round++) begin
      // Records pile up over two rounds in four, so that ports meet the step with one record
      // waiting. At the rollover before the step one port starts and one ends, and the step comes
      // 16, 17 or 20 edges later, at 16 on the effective edge of those two changes.
      ready_mode = round % 4 == 1 || round % 4 == 2 ? READY_NEVER : READY_RANDOM;
      ready_percent = 50;
      starting = round % 4;
      ending = (round + 1) % 4;
      distance = round % 4 == 3 ? 20 : round % 4 == 1 ? 17 : 16;
      for (int p = 0; p < 4; p++)
        if (p != starting)
          force_over(p);
      wait_rollovers(3);
      scenario(any_burst(), "burst open before the step");
      force_over(starting);
      release_over(ending);
      at = next_bucket_edge();
      case (round)
        0: step = 5 * 128;                                          // forward five buckets, mid-bucket
        1: step = -longint'(tod_at(at + distance) % 128) - 40;      // back across the bucket edge
        2: step = -1000 * 128;                                      // far back
        3: step = 128;                                              // forward exactly one bucket
        4: step = 11;                                               // within one bucket
        5: step = 64'sh10_0000_0000;                                // far forward
        6: step = -longint'(tod_at(at + distance) % 128) - 40;
        default: step = 5 * 128;
      endcase
      // the step is set six cycles ahead, so that the ready policy sees the event coming
      wait_until_edge(at + distance - 5);
      tod_offset_next = tod_offset + step;
      tod_switch_cycle = cycle + 6;
      cycles(30);
      wait_rollovers(2);
      for (int p = 0; p < 4; p++)
        release_over(p);
      wait_rollovers(2);
    end
    // a step with no burst open
    quiet();
    wait_rollovers(2);
    wait_until_edge(next_bucket_edge() + 34);
    tod_offset_next = tod_offset - 3 * 128;
    tod_switch_cycle = cycle + 6;
    cycles(50);
    check_counters();
    scenario(model.restarts >= 4, "restarts counted");
    close_change_sweep();
  endtask

  task automatic test_cfgtiming();
    longint at;
    int latency;
    bit [31:0] value;
    // ignored writes
    cfg_write(8'h00, 32'h1234_5678);
    cfg_write(8'h03, 32'h1234_5678);
    cfg_write(8'h40, 32'h1234_5678);
    cfg_write(8'hFF, 32'h1234_5678);
    check_register(8'h00);
    check_register(8'h03);
    check_register(8'h40);
    cfg_write(8'h17, 32'hFFAB_CDEF);
    cfg_write(8'h2E, 32'hFFFF_ABCD);
    check_register(8'h17);
    check_register(8'h2E);
    traffic(0, 120, 180, 8, 64, 1500);
    traffic(1, 120, 181, 8, 64, 1500);
    traffic_on = 1;
    wait_rollovers(2);
    latency = cfg_latency;
    // threshold writes acknowledged at or before the rollover edge, or requested after it
    for (int round = 0; round < 12; round++) begin
      int offset;
      offset = round % 6;
      at = next_bucket_edge();
      if (offset < 4)
        wait_until_edge(at - offset - latency);
      else
        wait_until_edge(at + offset - 3);
      if (round % 2 == 0)
        cfg_queue.push_back('{1, 8'h20, 32'h0, 1});
      else
        cfg_queue.push_back('{1, 8'h20, 32'hFFFF, 1});
      cycles(40);
      check_register(8'h08);
      wait_until_edge(at + 20 + (round % 3) * 30);
      // writes to port 1 during its burst
      if (round % 3 == 0)
        byte_threshold(1, round % 4, below(20_000));
      else
        byte_threshold(1, round % 4, 24'hFF_FFFF);
      while (cycle < at + 100)
        @(posedge clk);
      check_register(8'h02);
      wait_rollovers(1);
    end
    scenario(model.bursts[0] >= 4, "bursts from timed writes");
  endtask

  task automatic test_random();
    fork
      adapt_thresholds();
    join_none
    for (int round = 0; round < 14; round++) begin
      for (int p = 0; p < 4; p++) begin
        traffic(p, below(300), 190 + below(3), 1 + below(40), 64, 64 + below(9000));
        heavy_key[p] = flow_key(195, below(4));
        heavy_share[p] = below(600);
      end
      adapt_ports = 4'b1111;
      traffic_on = 1;
      ready_mode = below(3);
      ready_percent = 5 + below(90);
      wait_rollovers(1 + below(4));
      if (below(6) == 0) begin
        wait_until_edge(next_bucket_edge() + 34);
        tod_offset_next = tod_offset + (below(2) == 0 ? 5 * 128 : -2 * 128);
        tod_switch_cycle = cycle + 6;
      end
      if (round == 7)
        check_counters();
      if (ready_mode == READY_NEVER && below(2) == 0)
        ready_mode = READY_ALWAYS;
    end
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (rng == 0)
      rng = 64'h1;
    tod_origin = tod_origin + 64'(random32()) * 128 + 64'(below(128));
    model = new(mbd_pkg::TABLE_ENTRIES);
    void'($value$plusargs("fault=%s", fault_name));
    case (test_name)
      "long":    watchdog_cycles = 260000;
      "rollover": watchdog_cycles = 140000;
      default:   watchdog_cycles = 40000;
    endcase

    if (test_name == "shift")
      shift_sequence();
    if (test_name == "ports")
      test_mode_sequence();

    // the reset test has a descriptor and a write waiting for the first cycle after reset
    if (test_name == "reset") begin
      script.push_back(descriptor(flow_key(1, 1), 1500, 0));
      cfg_queue.push_back('{1, 8'h20, 32'h0000_0001, 1});
    end

    while (state != S_RUN)
      @(posedge clk);
    cycles(2);
    if (fault_name != "")
      scan_control_fault();

    case (test_name)
      "workload":  test_workload();
      "reset":     test_reset();
      "interleave": test_interleave();
      "rollover":  test_rollover();
      "incast":    test_incast();
      "ports":     test_ports();
      "evict":     test_evict();
      "held":      test_held();
      "long":      test_long();
      "todstep":   test_todstep();
      "cfgtiming": test_cfgtiming();
      "random":    test_random();
      "shift":     test_shift();
      default:     fail({"unknown test ", test_name});
    endcase

    settle();
    check_counters();
    if (o_rec_tvalid)
      fail("rec_tvalid high with no record expected");
    $display("test=%s seed=%0d: %0d records, %0d beats, %0d descriptors, %0d rollovers, %0d restarts",
             test_name, seed, records_checked, beats_checked, accepted, rollovers, model.restarts);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

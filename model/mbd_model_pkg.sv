package mbd_model_pkg;

  // Usage. Create one mbd_part_model per partition with the table size, call reset() while the
  // core reset is asserted, then once for every clock edge from edge 0 on (the first edge at which
  // desc_tready is high), in this order:
  //   cfg_write(addr, data)   for a write whose cfg_ack is sampled high at this edge
  //   rec_beat(beat, last)    when rec_tvalid and rec_tready are both high at this edge; it returns
  //                           the expected beat, or 0 when no beat is expected yet
  //   step(valid, tdata, tod) with the descriptor handshake and tod sampled at this edge
  // A bench that sees whole records and not the rec_ handshake calls take_record() at the edge that
  // it takes as the last beat's, since that edge frees the table. Every record also stays in the
  // records queue until the next reset. reg_value(addr) is what a cfg read returns after the last
  // step().
  // The burst decision of a rollover or restart at edge n is made from the state at n and held in
  // `decision` until edge n + 16, where it is applied before that edge's effects. A change of
  // tod[63:7] at n + 1 to n + 15 drops it and is a restart itself. open_next(p) and
  // end_pending_next(p) give a port's burst state with the held decision applied.

  localparam int PORTS            = 4;
  localparam int WINDOWS          = 4;
  localparam int EFFECT_DELAY     = 16;
  localparam int FREE_DELAY       = 8;
  localparam int CLEAR_WINDOW     = 136;
  localparam int RECORDS_PER_PORT = 2;
  localparam int HALF_DELAY       = 5;  // descriptor m is seen by the half-range test from edge m+5
  localparam longint NEVER        = 64'sh7FFF_FFFF_FFFF_FFFF;

  localparam int FLAG_PARTIAL   = 0;
  localparam int FLAG_HELD      = 1;
  localparam int FLAG_RESTART   = 2;
  localparam int FLAG_SATURATED = 3;

  localparam int TABLE_FREE   = 0;
  localparam int TABLE_ACTIVE = 1;
  localparam int TABLE_FROZEN = 2;

  localparam int WINDOW_BUCKETS [WINDOWS] = '{8, 32, 128, 256};

  // HASH

  class mbd_model_hash;
    static bit [63:0] value [68];
    static bit        ready = 0;

    static function void init();
      bit [63:0] state;
      bit [63:0] z;
      if (ready)
        return;
      state = 64'h5345_5249_4E4D_4244;
      for (int i = 0; i < 68; i++) begin
        state = state + 64'h9E37_79B9_7F4A_7C15;
        z = state;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        value[i] = z ^ (z >> 31);
      end
      ready = 1;
    endfunction

    static function bit [7:0] index(bit [63:0] key, int port, int row);
      bit [7:0] h;
      init();
      for (int i = 0; i < 8; i++)
        h[i] = ^(key & value[8 * row + i]);
      return h ^ value[64 + row][8 * port +: 8];
    endfunction

    // A key that shares all four row counters with `key` of `port` when it is sent on `other_port`
    // (the same port too), with another signature. The hash is linear over GF(2), so the difference d
    // of the two keys solves h_r(d) = salt[r][port] ^ salt[r][other_port] in every row. Gaussian
    // elimination gives the solutions, and `variant` picks the free bits of one of them. A nonzero
    // `offset` gives a key at index ^ offset in every row instead, 1 for the other counter of the
    // same word.
    static function bit [63:0] twin_key(bit [63:0] key, int port, int other_port, int variant,
                                        bit [7:0] offset = 8'd0);
      bit [64:0] equation [32];  // [64] right-hand side, [63:0] key mask
      int        pivot [32];
      int        rank;
      bit [63:0] pivots;
      bit [63:0] difference;
      bit [63:0] spread;
      init();
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 8; i++)
          equation[8 * r + i] = {value[64 + r][8 * port + i] ^ value[64 + r][8 * other_port + i] ^ offset[i],
                                 value[8 * r + i]};

      // reduced row echelon form
      rank = 0;
      pivots = '0;
      for (int c = 0; c < 64 && rank < 32; c++) begin
        int found;
        bit [64:0] swap;
        found = -1;
        for (int k = rank; k < 32; k++)
          if (found < 0 && equation[k][c])
            found = k;
        if (found < 0)
          continue;
        swap = equation[rank];
        equation[rank] = equation[found];
        equation[found] = swap;
        for (int k = 0; k < 32; k++)
          if (k != rank && equation[k][c])
            equation[k] ^= equation[rank];
        pivot[rank] = c;
        pivots[c] = 1;
        rank++;
      end
      for (int k = rank; k < 32; k++)
        if (equation[k][64])
          return key;

      // free bits from the variant, then each pivot bit from its row
      spread = 64'h9E37_79B9_7F4A_7C15 * (64'(variant) + 1);
      for (int attempt = 0; attempt < 64; attempt++) begin
        spread = spread ^ (spread << 13);
        spread = spread ^ (spread >> 7);
        spread = spread ^ (spread << 17);
        difference = spread & ~pivots;
        for (int k = 0; k < rank; k++)
          difference[pivot[k]] = equation[k][64] ^ (^(equation[k][63:0] & difference));
        if (difference != '0 && signature(difference) != '0)
          return key ^ difference;
      end
      return key;
    endfunction

    static function bit [31:0] signature(bit [63:0] key);
      bit [31:0] s;
      init();
      for (int i = 0; i < 32; i++)
        s[i] = ^(key & value[32 + i]);
      return s;
    endfunction
  endclass

  // RECORD

  class mbd_record;
    int        port;
    bit [3:0]  flags;
    bit [63:0] start_tod;
    bit [63:0] end_tod;
    bit [47:0] bytes;
    bit [31:0] packets;
    int        entries;
    bit [31:0] signature [$];
    bit [23:0] count [$];
    longint    start_edge;       // edge of the start decision
    longint    end_edge = NEVER; // edge of the end decision
    longint    finished = NEVER; // edge at which its last beat was accepted
    bit        froze_table;
    bit        ended_over;       // the port was over at the end decision

    function int beats();
      return 4 + entries;
    endfunction

    function bit [63:0] beat(int i);
      bit [63:0] b;
      b = '0;
      case (i)
        0: begin
          b[1:0]   = port[1:0];
          b[12:8]  = entries[4:0];
          b[19:16] = flags;
          b[63:32] = packets;
        end
        1: b = start_tod;
        2: b = end_tod;
        3: b[47:0] = bytes;
        default: begin
          b[31:0]  = signature[i - 4];
          b[55:32] = count[i - 4];
        end
      endcase
      return b;
    endfunction

    function string image();
      string s;
      s = $sformatf("port %0d flags %b entries %0d packets %0d bytes %0d start %h end %h",
                    port, flags, entries, packets, bytes, start_tod, end_tod);
      for (int i = 0; i < entries; i++)
        s = {s, $sformatf("\n    rank %0d signature %h count %0d", i, signature[i], count[i])};
      return s;
    endfunction
  endclass

  // PARTITION

  class mbd_part_model;

    typedef struct {
      longint    due;
      int        kind;   // 0 start, 1 end, 2 clear
      int        port;
      mbd_record rec;
    } effect_t;

    typedef struct {
      longint    at;
      bit [56:0] bucket;             // b(at), the start or end time
      bit        rollover;
      bit        saturated;
      bit        start_free;         // the effective edge is outside every clear window
      bit        over [PORTS];
      bit        allowed [PORTS];    // fewer than two records of the port waiting
    } decision_t;

    int entries_per_table;

    // time and window engine
    longint    clock_edge;        // edge of the next step()
    bit [56:0] previous_bucket;
    int        fill;
    bit [15:0] acc_bytes [PORTS];
    bit [15:0] acc_packets [PORTS];
    bit [15:0] ring_bytes [256][PORTS];
    bit [15:0] ring_packets [256][PORTS];
    bit [23:0] sum_bytes [PORTS][WINDOWS];
    bit [23:0] sum_packets [PORTS][WINDOWS];
    bit [23:0] byte_threshold [PORTS][WINDOWS];
    bit [15:0] packet_threshold [PORTS][WINDOWS];
    bit        over [PORTS];
    longint    last_change;       // edge of the last change of tod[63:7]
    decision_t decision;
    bit        decision_valid;    // decision held, not yet applied

    // burst state
    bit        open_decided [PORTS];
    bit        open_effective [PORTS];
    bit        end_pending [PORTS];
    mbd_record burst [PORTS];     // record of the port's open burst
    effect_t   effects [$];
    longint    clear_edges [$];
    longint    half_edge;

    // sketch and tables
    bit [31:0] sketch [4][256];
    int        table_state [PORTS];
    longint    free_edge [PORTS];
    bit        entry_valid [PORTS][16];
    bit [31:0] entry_signature [PORTS][16];
    bit [23:0] entry_count [PORTS][16];
    bit [31:0] entry_baseline [PORTS][16];
    longint    entry_time [PORTS][16];
    longint    update_sequence;
    longint    evictions;        // misses on a full table

    // records
    mbd_record waiting [$];       // decided and not yet finished
    mbd_record output_queue [$];  // effective, beats still to leave
    int        output_beat;
    mbd_record records [$];       // every effective record, for benches that check whole records

    // status counters
    bit [31:0] restarts;
    bit [31:0] saturations;
    bit [31:0] held;
    bit [31:0] bursts [PORTS];

    function new(int entries = 8);
      entries_per_table = entries;
      mbd_model_hash::init();
      reset();
    endfunction

    function void reset();
      clock_edge = 0;
      fill = 0;
      previous_bucket = '0;
      last_change = -EFFECT_DELAY;
      decision_valid = 0;
      foreach (acc_bytes[p]) begin
        acc_bytes[p] = '0;
        acc_packets[p] = '0;
        over[p] = 0;
        open_decided[p] = 0;
        open_effective[p] = 0;
        end_pending[p] = 0;
        burst[p] = null;
        table_state[p] = TABLE_FREE;
        free_edge[p] = NEVER;
        bursts[p] = '0;
        for (int w = 0; w < WINDOWS; w++) begin
          sum_bytes[p][w] = '0;
          sum_packets[p][w] = '0;
          byte_threshold[p][w] = '1;
          packet_threshold[p][w] = '1;
        end
        empty_table(p);
      end
      effects.delete();
      clear_edges.delete();
      clear_edges.push_back(0);
      half_edge = NEVER;
      foreach (sketch[r, i])
        sketch[r][i] = '0;
      update_sequence = 0;
      evictions = 0;
      waiting.delete();
      output_queue.delete();
      records.delete();
      output_beat = 0;
      restarts = '0;
      saturations = '0;
      held = '0;
    endfunction

    // CONFIGURATION

    function void cfg_write(bit [7:0] address, bit [31:0] data);
      if (address >= 8'h10 && address < 8'h20)
        byte_threshold[address[3:2]][address[1:0]] = data[23:0];
      else if (address >= 8'h20 && address < 8'h30)
        packet_threshold[address[3:2]][address[1:0]] = data[15:0];
    endfunction

    function bit [31:0] reg_value(bit [7:0] address);
      bit [31:0] v;
      v = '0;
      if (address == 8'h00)
        v = 32'h4D42_4450;
      else if (address == 8'h01) begin
        v[4:0] = entries_per_table[4:0];
        v[15:8] = 8'd4;
      end
      else if (address == 8'h02) begin
        for (int p = 0; p < PORTS; p++) begin
          v[p] = open_effective[p];
          v[4 + p] = table_state[p] == TABLE_FROZEN;
        end
        v[8] = clear_busy(clock_edge - 1);
        v[19:16] = output_queue.size();
      end
      else if (address == 8'h03)
        v = restarts;
      else if (address == 8'h04)
        v = saturations;
      else if (address == 8'h05)
        v = held;
      else if (address >= 8'h08 && address < 8'h0C)
        v = bursts[address[1:0]];
      else if (address >= 8'h10 && address < 8'h20)
        v[23:0] = byte_threshold[address[3:2]][address[1:0]];
      else if (address >= 8'h20 && address < 8'h30)
        v[15:0] = packet_threshold[address[3:2]][address[1:0]];
      return v;
    endfunction

    // RECORD OUTPUT

    function bit rec_beat(output bit [63:0] data, output bit last);
      mbd_record r;
      data = '0;
      last = 0;
      if (output_queue.size() == 0)
        return 0;
      r = output_queue[0];
      data = r.beat(output_beat);
      last = output_beat == r.beats() - 1;
      output_beat++;
      if (last) begin
        output_queue.pop_front();
        output_beat = 0;
        r.finished = clock_edge;
        if (r.froze_table)
          free_edge[r.port] = clock_edge + FREE_DELAY;
      end
      return 1;
    endfunction

    function mbd_record take_record();
      bit [63:0] data;
      bit        last;
      mbd_record r;
      if (output_queue.size() == 0)
        return null;
      r = output_queue[0];
      do
        void'(rec_beat(data, last));
      while (!last);
      return r;
    endfunction

    function int beats_pending();
      int n;
      n = -output_beat;
      foreach (output_queue[i])
        n += output_queue[i].beats();
      return n;
    endfunction

    // Records decided and not finished before this edge, the limit for a new end.
    function int records_waiting(int port);
      int n;
      n = 0;
      foreach (waiting[i])
        if (waiting[i].port == port && waiting[i].end_edge < clock_edge && waiting[i].finished >= clock_edge)
          n++;
      return n;
    endfunction

    function bit clear_busy(longint at);
      foreach (clear_edges[i])
        if (at >= clear_edges[i] && at < clear_edges[i] + CLEAR_WINDOW)
          return 1;
      return 0;
    endfunction

    function bit any_open_decided();
      foreach (open_decided[p])
        if (open_decided[p])
          return 1;
      return 0;
    endfunction

    function bit any_open_effective();
      foreach (open_effective[p])
        if (open_effective[p])
          return 1;
      return 0;
    endfunction

    // TABLES

    function void empty_table(int port);
      for (int i = 0; i < 16; i++) begin
        entry_valid[port][i] = 0;
        entry_signature[port][i] = '0;
        entry_count[port][i] = '0;
        entry_baseline[port][i] = '0;
        entry_time[port][i] = 0;
      end
    endfunction

    function void table_update(int port, bit [31:0] signature, bit [15:0] length, bit [31:0] estimate);
      int hit;
      int slot;
      int victim;
      bit [32:0] grown;
      hit = -1;
      slot = -1;
      victim = -1;
      for (int i = 0; i < entries_per_table; i++)
        if (entry_valid[port][i] && entry_signature[port][i] == signature)
          hit = i;
      for (int i = entries_per_table - 1; i >= 0; i--)
        if (!entry_valid[port][i])
          slot = i;
      update_sequence++;

      if (hit >= 0) begin
        grown = {1'b0, estimate - entry_baseline[port][hit]};
        entry_count[port][hit] = grown > 33'hFF_FFFF ? 24'hFF_FFFF : grown[23:0];
        entry_time[port][hit] = update_sequence;
      end
      else if (slot >= 0) begin
        entry_valid[port][slot] = 1;
        entry_signature[port][slot] = signature;
        entry_count[port][slot] = {8'd0, length};
        entry_baseline[port][slot] = estimate - {16'd0, length};
        entry_time[port][slot] = update_sequence;
      end
      else begin
        evictions++;
        for (int i = 0; i < entries_per_table; i++)
          if (victim < 0
              || entry_count[port][i] < entry_count[port][victim]
              || (entry_count[port][i] == entry_count[port][victim]
                  && entry_time[port][i] < entry_time[port][victim]))
            victim = i;
        grown = {9'd0, entry_count[port][victim]} + {17'd0, length};
        entry_signature[port][victim] = signature;
        entry_count[port][victim] = grown > 33'hFF_FFFF ? 24'hFF_FFFF : grown[23:0];
        entry_baseline[port][victim] = estimate - {8'd0, entry_count[port][victim]};
        entry_time[port][victim] = update_sequence;
      end
    endfunction

    // Copies the table into the record in rank order: larger count first, then the later update.
    function void freeze(int port, mbd_record r);
      int order [$];
      for (int i = 0; i < entries_per_table; i++)
        if (entry_valid[port][i])
          order.push_back(i);
      order.sort() with (-(longint'(entry_count[port][item]) * 64'sh1_0000_0000
                           + entry_time[port][item]));
      r.entries = order.size();
      foreach (order[k]) begin
        r.signature.push_back(entry_signature[port][order[k]]);
        r.count.push_back(entry_count[port][order[k]]);
      end
    endfunction

    // BURST DECISIONS

    function void try_end(int port, int reason, decision_t d);
      mbd_record r;
      r = burst[port];
      if (d.allowed[port]) begin
        if (reason >= 0)
          r.flags[reason] = 1;
        r.end_tod = {d.bucket, 7'd0};
        r.end_edge = d.at;
        r.ended_over = d.over[port];
        open_decided[port] = 0;
        end_pending[port] = 0;
        waiting.push_back(r);
        effects.push_back('{d.at + EFFECT_DELAY, 1, port, r});
      end
      else begin
        if (!r.flags[FLAG_HELD])
          held++;
        r.flags[FLAG_HELD] = 1;
        end_pending[port] = 1;
      end
    endfunction

    function void start(int port, decision_t d);
      mbd_record r;
      r = new();
      r.port = port;
      r.start_tod = {d.bucket, 7'd0};
      r.start_edge = d.at;
      burst[port] = r;
      open_decided[port] = 1;
      bursts[port]++;
      effects.push_back('{d.at + EFFECT_DELAY, 0, port, r});
    endfunction

    function void schedule_clear(longint at);
      clear_edges.push_back(at + EFFECT_DELAY);
      effects.push_back('{at + EFFECT_DELAY, 2, 0, null});
    endfunction

    // The decision's inputs as they stand at the event edge.
    function void hold_decision(bit [56:0] bucket, bit is_rollover);
      decision.at = clock_edge;
      decision.bucket = bucket;
      decision.rollover = is_rollover;
      decision.saturated = is_rollover && half_edge <= clock_edge;
      decision.start_free = !clear_busy(clock_edge + EFFECT_DELAY);
      for (int p = 0; p < PORTS; p++) begin
        decision.over[p] = is_rollover && over[p];
        decision.allowed[p] = records_waiting(p) < RECORDS_PER_PORT;
      end
      decision_valid = 1;
    endfunction

    function bit ends(int port, decision_t d);
      return !d.rollover || d.saturated || end_pending[port] || !d.over[port];
    endfunction

    function bit open_next(int port);
      if (!decision_valid)
        return open_decided[port];
      if (open_decided[port])
        return !(ends(port, decision) && decision.allowed[port]);
      return decision.rollover && !decision.saturated && decision.over[port] && decision.start_free;
    endfunction

    function bit end_pending_next(int port);
      if (!decision_valid || !open_decided[port] || !ends(port, decision))
        return end_pending[port];
      return !decision.allowed[port];
    endfunction

    // The held decision starts, ends and clears nothing.
    function bit decision_idle();
      if (!decision_valid)
        return 1;
      if (decision.saturated)
        return 0;
      for (int p = 0; p < PORTS; p++)
        if (open_next(p) != open_decided[p])
          return 0;
      return 1;
    endfunction

    function void apply_decision();
      decision_t d;
      bit        was_open;
      d = decision;
      decision_valid = 0;
      was_open = any_open_decided();
      if (d.saturated)
        saturations++;
      for (int p = 0; p < PORTS; p++) begin
        if (open_decided[p]) begin
          if (ends(p, d))
            try_end(p, d.saturated ? FLAG_SATURATED : d.rollover ? -1 : FLAG_RESTART, d);
        end
        else if (d.rollover && !d.saturated && d.over[p] && d.start_free)
          start(p, d);
      end
      if (d.saturated || (was_open && !any_open_decided()))
        schedule_clear(d.at);
    endfunction

    function void rollover(bit [56:0] bucket);
      bit [7:0]  slot;
      bit [15:0] leave_bytes [PORTS][WINDOWS];
      bit [15:0] leave_packets [PORTS][WINDOWS];

      // window sums, reading the leaving buckets before the write
      for (int w = 0; w < WINDOWS; w++) begin
        slot = previous_bucket[7:0] - WINDOW_BUCKETS[w][7:0];
        for (int p = 0; p < PORTS; p++) begin
          leave_bytes[p][w] = fill >= WINDOW_BUCKETS[w] ? ring_bytes[slot][p] : '0;
          leave_packets[p][w] = fill >= WINDOW_BUCKETS[w] ? ring_packets[slot][p] : '0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        over[p] = 0;
        for (int w = 0; w < WINDOWS; w++) begin
          sum_bytes[p][w] = sum_bytes[p][w] + acc_bytes[p] - leave_bytes[p][w];
          sum_packets[p][w] = sum_packets[p][w] + acc_packets[p] - leave_packets[p][w];
          if (sum_bytes[p][w] > byte_threshold[p][w] || sum_packets[p][w] > {8'd0, packet_threshold[p][w]})
            over[p] = 1;
        end
        ring_bytes[previous_bucket[7:0]][p] = acc_bytes[p];
        ring_packets[previous_bucket[7:0]][p] = acc_packets[p];
        acc_bytes[p] = '0;
        acc_packets[p] = '0;
      end
      if (fill < 256)
        fill++;
      previous_bucket = bucket;
      hold_decision(bucket, 1);
    endfunction

    // With the fill counter at zero every ring word reads as zero, so a rollover cut by this restart
    // leaves nothing behind in the ring.
    function void restart(bit [56:0] bucket);
      restarts++;
      fill = 0;
      previous_bucket = bucket;
      for (int p = 0; p < PORTS; p++) begin
        acc_bytes[p] = '0;
        acc_packets[p] = '0;
        for (int w = 0; w < WINDOWS; w++) begin
          sum_bytes[p][w] = '0;
          sum_packets[p][w] = '0;
        end
      end
      hold_decision(bucket, 0);
    endfunction

    // EFFECTS AT THIS EDGE

    function void apply_effects();
      effect_t e;
      mbd_record r;
      while (effects.size() > 0 && effects[0].due <= clock_edge) begin
        e = effects.pop_front();
        if (e.kind == 0) begin
          open_effective[e.port] = 1;
          if (table_state[e.port] == TABLE_FREE)
            table_state[e.port] = TABLE_ACTIVE;
          else
            burst[e.port].flags[FLAG_PARTIAL] = 1;
        end
        else if (e.kind == 1) begin
          r = e.rec;
          open_effective[e.port] = 0;
          if (table_state[e.port] == TABLE_ACTIVE) begin
            table_state[e.port] = TABLE_FROZEN;
            r.froze_table = 1;
            freeze(e.port, r);
          end
          if (burst[e.port] == r && !open_decided[e.port])
            burst[e.port] = null;
          output_queue.push_back(r);
          records.push_back(r);
        end
        else begin
          foreach (sketch[row, i])
            sketch[row][i] = '0;
          half_edge = NEVER;
          for (int p = 0; p < PORTS; p++)
            if (open_effective[p] && table_state[p] == TABLE_ACTIVE) begin
              empty_table(p);
              burst[p].flags[FLAG_PARTIAL] = 1;
            end
        end
      end
    endfunction

    // ONE EDGE

    function void step(bit desc_valid, bit [127:0] desc_tdata, bit [63:0] tod);
      bit [56:0] bucket;
      bit [63:0] key;
      bit [15:0] length;
      int        port;
      bit [32:0] total;
      bit [31:0] estimate;
      bit [7:0]  index;
      bit [31:0] signature;

      bucket = tod[63:7];
      key = desc_tdata[63:0];
      length = desc_tdata[79:64];
      port = desc_tdata[81:80];

      // the held decision, table frees, then scheduled burst changes, then attribution of waiting bursts
      if (decision_valid && clock_edge >= decision.at + EFFECT_DELAY)
        apply_decision();
      for (int p = 0; p < PORTS; p++)
        if (free_edge[p] <= clock_edge) begin
          free_edge[p] = NEVER;
          table_state[p] = TABLE_FREE;
          empty_table(p);
        end
      apply_effects();
      for (int p = 0; p < PORTS; p++)
        if (open_effective[p] && table_state[p] == TABLE_FREE)
          table_state[p] = TABLE_ACTIVE;
      while (waiting.size() > 0 && waiting[0].finished < clock_edge)
        void'(waiting.pop_front());

      // time, where a change inside the sequence of the last one drops its decision and restarts
      if (clock_edge == 0)
        previous_bucket = bucket;
      else if (bucket != previous_bucket) begin
        if (clock_edge - last_change < EFFECT_DELAY) begin
          decision_valid = 0;
          restart(bucket);
        end
        else if (bucket == previous_bucket + 57'd1)
          rollover(bucket);
        else
          restart(bucket);
        last_change = clock_edge;
      end

      // descriptor
      if (desc_valid) begin
        acc_bytes[port] = acc_bytes[port] > 16'hFFFF - length ? 16'hFFFF : acc_bytes[port] + length;
        if (acc_packets[port] != 16'hFFFF)
          acc_packets[port]++;
        if (open_effective[port]) begin
          burst[port].bytes = burst[port].bytes > 48'hFFFF_FFFF_FFFF - length ? 48'hFFFF_FFFF_FFFF
                              : burst[port].bytes + length;
          if (burst[port].packets != 32'hFFFF_FFFF)
            burst[port].packets++;
        end
        if (any_open_effective() && !clear_busy(clock_edge)) begin
          estimate = '1;
          for (int r = 0; r < 4; r++) begin
            index = mbd_model_hash::index(key, port, r);
            total = {1'b0, sketch[r][index]} + {17'd0, length};
            sketch[r][index] = total[32] ? 32'hFFFF_FFFF : total[31:0];
            if (sketch[r][index] < estimate)
              estimate = sketch[r][index];
            if (sketch[r][index][31] && half_edge == NEVER)
              half_edge = clock_edge + HALF_DELAY;
          end
          if (open_effective[port] && table_state[port] == TABLE_ACTIVE) begin
            signature = mbd_model_hash::signature(key);
            table_update(port, signature, length, estimate);
          end
        end
      end

      clock_edge++;
    endfunction

  endclass

endpackage

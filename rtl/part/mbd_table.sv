// Per-port tables of the heaviest flows, ranked by a pairwise order matrix.
module mbd_table #(
  parameter int TABLE_ENTRIES = mbd_pkg::TABLE_ENTRIES
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            s4_table,
  input  logic [1:0]      s4_port,
  input  logic [31:0]     s4_signature,
  input  logic [15:0]     s4_length,
  input  logic [31:0]     s4_estimate,
  input  logic [3:0]      table_clear,
  output logic [3:0][4:0] entry_count,
  input  logic [1:0]      rd_port,
  input  logic [3:0]      rd_rank,
  output logic [31:0]     rd_signature,
  output logic [23:0]     rd_count
);

  import mbd_pkg::*;

  localparam int ENTRIES = TABLE_ENTRIES;

  // Population count of up to 16 bits by a tree of adders.
  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [15:0] level1;
    logic [11:0] level2;
    logic [7:0]  level3;
    for (int k = 0; k < 8; k++) begin
      level1[2*k +: 2] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      level2[3*k +: 3] = {1'b0, level1[4*k +: 2]} + {1'b0, level1[4*k+2 +: 2]};
    end
    for (int k = 0; k < 2; k++) begin
      level3[4*k +: 4] = {1'b0, level2[6*k +: 3]} + {1'b0, level2[6*k+3 +: 3]};
    end
    return {1'b0, level3[3:0]} + {1'b0, level3[7:4]};
  endfunction

  // PIPELINE EDGES, DESCRIPTOR ACCEPTED AT EDGE m
  //   m+4  s4 from the sketch
  //   m+5  s5 holds the pick (hit, free entry or minimum entry) and the operands of the new count
  //   m+6  the entry, its valid bit and its order bits are written
  // The pick for m runs in the cycle in which m-1 is written. It takes the written entry's signature, valid
  // bit, count, baseline and order bits from the write stage, so back-to-back updates of one port see each
  // other. On a full table the minimum is found among the other entries and then compared with the entry
  // being written, whose new order bits are ready late in the cycle.

  // TABLE VIEWS
  // Order bit ENTRIES * i + j is set when entry i ranks below entry j. Entry fields are packed by entry.
  logic [ENTRIES-1:0]           table_valid [PORTS];
  logic [ENTRIES*ENTRIES-1:0]   table_order [PORTS];
  logic [32*ENTRIES-1:0]        table_signature [PORTS];
  logic [24*ENTRIES-1:0]        table_count [PORTS];
  logic [32*ENTRIES-1:0]        table_baseline [PORTS];

  // S5 REGISTERS
  logic               s5_table;
  logic [1:0]         s5_port;
  logic [31:0]        s5_signature;
  logic [15:0]        s5_length;
  logic [31:0]        s5_estimate;
  logic [31:0]        s5_estimate_less;          // estimate minus length
  logic               s5_hit;
  logic               s5_free;
  logic [ENTRIES-1:0] s5_primary;                // hit, free or minimum entry, one-hot
  logic               s5_take_alternate;         // evict s5_alternate, below s5_primary
  logic [ENTRIES-1:0] s5_alternate;              // entry written in the pick cycle, one-hot
  logic [31:0]        s5_hit_baseline;           // baseline of the hit entry
  logic [23:0]        s5_minimum_count;          // count of s5_primary as minimum
  logic [23:0]        s5_alternate_count;        // count of s5_alternate

  // PICK STAGE
  logic                       forward;
  logic [ENTRIES-1:0]         forward_entry;
  logic                       forward_hit;
  logic                       cleared;
  logic [ENTRIES-1:0]         pick_valid;
  logic [ENTRIES*ENTRIES-1:0] pick_order;
  logic [32*ENTRIES-1:0]      pick_signature;
  logic [24*ENTRIES-1:0]      pick_count;
  logic [32*ENTRIES-1:0]      pick_baseline;
  logic [ENTRIES-1:0]         stored_match;
  logic [ENTRIES-1:0]         stored_hit;
  logic [ENTRIES-1:0]         match;
  logic [ENTRIES-1:0]         free_entry;
  logic [ENTRIES-1:0]         minimum_entry;
  logic                       hit;
  logic                       has_free;
  logic [31:0]                stored_baseline;
  logic [23:0]                minimum_count;

  // WRITE STAGE
  logic [24*ENTRIES-1:0]      write_count;
  logic [ENTRIES-1:0]         write_target;
  logic [31:0]                difference;
  logic [23:0]                hit_count;
  logic [24:0]                minimum_sum;
  logic [24:0]                alternate_sum;
  logic [23:0]                evict_count;
  logic [31:0]                saturated_baseline;
  logic [31:0]                minimum_baseline;
  logic [31:0]                alternate_baseline;
  logic [31:0]                evict_baseline;
  logic [23:0]                new_count;
  logic [31:0]                new_baseline;
  logic [ENTRIES-1:0]         lower;             // new count below the entry's count

  assign forward = s5_table && (s5_port == s4_port);
  assign forward_entry = forward ? write_target : '0;
  assign forward_hit = forward && (s4_signature == s5_signature);
  assign cleared = table_clear[s4_port];
  assign pick_order = table_order[s4_port];
  assign pick_signature = table_signature[s4_port];
  assign pick_count = table_count[s4_port];
  assign pick_baseline = table_baseline[s4_port];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      stored_match[j] = table_valid[s4_port][j] && !cleared && (pick_signature[32*j +: 32] == s4_signature);
      stored_hit[j] = stored_match[j] && !forward_entry[j];
      pick_valid[j] = (table_valid[s4_port][j] || forward_entry[j]) && !cleared;
    end
  end

  assign match = forward_hit ? forward_entry : stored_hit;
  assign hit = forward_hit || (|stored_hit);
  assign has_free = !(&pick_valid);

  // lowest-index free entry
  for (genvar j = 0; j < ENTRIES; j++) begin : gen_free
    if (j == 0) begin : gen_first
      assign free_entry[j] = !pick_valid[j];
    end else begin : gen_next
      assign free_entry[j] = !pick_valid[j] && (&pick_valid[j-1:0]);
    end
  end

  // Only used on a full table: the entry below every other, leaving out the one being written.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_minimum
    localparam logic [ENTRIES-1:0] SELF = 1 << i;

    assign minimum_entry[i] = !forward_entry[i] && (&(pick_order[ENTRIES*i +: ENTRIES] | forward_entry | SELF));
  end

  // Count operands, taken from the write stage for the entry written in this cycle. Signatures in a table
  // differ, so a stored match on that entry alone is a miss and its operand is not used.
  always_comb begin
    stored_baseline = '0;
    minimum_count = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      stored_baseline = stored_baseline | (pick_baseline[32*j +: 32] & {32{stored_match[j]}});
      minimum_count = minimum_count | (pick_count[24*j +: 24] & {24{minimum_entry[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_table <= 1'b0;
    end else begin
      s5_table <= s4_table;
    end
  end

  always_ff @(posedge clk) begin
    s5_port <= s4_port;
    s5_signature <= s4_signature;
    s5_length <= s4_length;
    s5_estimate <= s4_estimate;
    s5_estimate_less <= s4_estimate - {16'd0, s4_length};
    s5_hit <= hit;
    s5_free <= !hit && has_free;
    s5_take_alternate <= !hit && !has_free && forward && (|(lower & minimum_entry));
    s5_alternate <= forward_entry;
    s5_hit_baseline <= forward_hit ? new_baseline : stored_baseline;
    s5_minimum_count <= minimum_count;
    s5_alternate_count <= new_count;
    if (hit) begin
      s5_primary <= match;
    end else if (has_free) begin
      s5_primary <= free_entry;
    end else begin
      s5_primary <= minimum_entry;
    end
  end

  // WRITE STAGE
  assign write_count = table_count[s5_port];
  assign write_target = s5_take_alternate ? s5_alternate : s5_primary;

  // hit: growth of the estimate since insertion
  assign difference = s5_estimate - s5_hit_baseline;
  assign hit_count = (|difference[31:24]) ? '1 : difference[23:0];

  // full-table miss: the new flow inherits the evicted count
  assign minimum_sum = {1'b0, s5_minimum_count} + {9'd0, s5_length};
  assign alternate_sum = {1'b0, s5_alternate_count} + {9'd0, s5_length};
  assign evict_count = s5_take_alternate ? (alternate_sum[24] ? '1 : alternate_sum[23:0]) :
                                        (minimum_sum[24] ? '1 : minimum_sum[23:0]);

  // The evict baseline, estimate minus new count, is formed beside the count and not after it.
  assign saturated_baseline = s5_estimate - 32'h00FF_FFFF;
  assign minimum_baseline = minimum_sum[24] ? saturated_baseline : s5_estimate_less - {8'd0, s5_minimum_count};
  assign alternate_baseline = alternate_sum[24] ? saturated_baseline : s5_estimate_less - {8'd0, s5_alternate_count};
  assign evict_baseline = s5_take_alternate ? alternate_baseline : minimum_baseline;

  always_comb begin
    if (s5_hit) begin
      new_count = hit_count;
      new_baseline = s5_hit_baseline;
    end else if (s5_free) begin
      new_count = {8'd0, s5_length};
      new_baseline = s5_estimate_less;
    end else begin
      new_count = evict_count;
      new_baseline = evict_baseline;
    end
  end

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      lower[j] = new_count < write_count[24*j +: 24];
    end
  end

  // TABLE REGISTERS
  // Every entry has its own clock gate, opened only by its write, and every port one for its valid bits
  // and order bits, opened by a write, a clear or reset.
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic               port_write;
    logic               port_enable;
    logic               port_clk;
    logic [ENTRIES-1:0] valid;
    logic [4:0]         valid_count;

    assign port_write = s5_table && (s5_port == p);
    assign port_enable = port_write || table_clear[p] || !rst_n;

    mbd_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n || table_clear[p]) begin
        valid <= '0;
      end else begin
        valid <= valid | write_target;
      end
    end

    assign table_valid[p] = valid;

    // For the written entry t and every other entry o: t ranks below o when its new count is lower, and
    // above it on equal counts, since t is the more recently updated.
    for (genvar i = 0; i < ENTRIES; i++) begin : gen_row
      for (genvar j = i + 1; j < ENTRIES; j++) begin : gen_pair
        logic below;

        always_ff @(posedge port_clk) begin
          if (write_target[i]) begin
            below <= lower[j];
          end else if (write_target[j]) begin
            below <= !lower[i];
          end
        end

        assign table_order[p][ENTRIES*i + j] = below;
        assign table_order[p][ENTRIES*j + i] = !below;
      end

      assign table_order[p][ENTRIES*i + i] = 1'b0;
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
      logic        entry_clk;
      logic [31:0] signature;
      logic [23:0] count;
      logic [31:0] baseline;

      mbd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (port_write && write_target[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        signature <= s5_signature;
        count <= new_count;
        baseline <= new_baseline;
      end

      assign table_signature[p][32*i +: 32] = signature;
      assign table_count[p][24*i +: 24] = count;
      assign table_baseline[p][32*i +: 32] = baseline;
    end

    assign valid_count = ones(16'(valid));

    assign entry_count[p] = valid_count;
  end

  // RECORD READ PORT
  // The rank of an entry is the number of valid entries above it, and rank 0 is the largest count.
  logic [ENTRIES-1:0]         read_valid;
  logic [ENTRIES*ENTRIES-1:0] read_order;
  logic [32*ENTRIES-1:0]      read_signature;
  logic [24*ENTRIES-1:0]      read_count;
  logic [5*ENTRIES-1:0]       read_rank;
  logic [31:0]                selected_signature;
  logic [23:0]                selected_count;

  assign read_valid = table_valid[rd_port];
  assign read_order = table_order[rd_port];
  assign read_signature = table_signature[rd_port];
  assign read_count = table_count[rd_port];

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_rank
    assign read_rank[5*i +: 5] = ones(16'(read_valid & read_order[ENTRIES*i +: ENTRIES]));
  end

  always_comb begin
    selected_signature = '0;
    selected_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_valid[i] && read_rank[5*i +: 5] == {1'b0, rd_rank}) begin
        selected_signature = selected_signature | read_signature[32*i +: 32];
        selected_count = selected_count | read_count[24*i +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_signature <= selected_signature;
    rd_count <= selected_count;
  end

endmodule

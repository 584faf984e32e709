// Count-min sketch of four counter rows, updated by read, add and write.
module mbd_sketch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            s1_sketch,
  input  logic            s1_table,
  input  logic [3:0][7:0] s1_index,
  input  logic [31:0]     s1_signature,
  input  logic [15:0]     s1_length,
  input  logic [1:0]      s1_port,
  input  logic            clear_start,
  output logic            clear_busy,
  output logic            half_range,
  output logic            s4_table,
  output logic [1:0]      s4_port,
  output logic [31:0]     s4_signature,
  output logic [15:0]     s4_length,
  output logic [31:0]     s4_estimate
);

  import mbd_pkg::*;

  // PIPELINE EDGES, DESCRIPTOR ACCEPTED AT EDGE m
  //   m+2  the macros sample the s1 read addresses, s2 is loaded
  //   m+3  the saturated sums are loaded into s3
  //   m+4  the macros write the s3 counters, s4 holds them with the estimate, half_range is set
  // The read at m+2 does not see the counters of the two descriptors ahead: m-1 writes at m+3 and m-2 writes
  // on the read's own edge. The add takes the counter from s3 (m-1) or else from s4 (m-2), newest first.

  logic            s2_sketch;
  logic            s2_table;
  logic [3:0][7:0] s2_index;
  logic [31:0]     s2_signature;
  logic [15:0]     s2_length;
  logic [1:0]      s2_port;
  logic [3:0]      s2_from_s3;                   // counter in s3 is newer than the macro's
  logic [3:0]      s2_from_s4;                   // counter in s4 is newer than the macro's

  logic             s3_sketch;
  logic             s3_table;
  logic [3:0][7:0]  s3_index;
  logic [3:0][31:0] s3_counter;
  logic [31:0]      s3_signature;
  logic [15:0]      s3_length;
  logic [1:0]       s3_port;

  logic [3:0][31:0] s4_counter;

  logic [3:0][63:0] read_data;
  logic [3:0][31:0] counter_new;
  logic [31:0]      estimate;
  logic             clearing;
  logic [6:0]       clear_address;

  assign clearing = clear_start || clear_busy;

  // S2: READ AND BYPASS SELECTS
  // The index compares are made a cycle early, so the add cycle starts from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_sketch <= 1'b0;
      s2_table <= 1'b0;
      s2_from_s3 <= '0;
      s2_from_s4 <= '0;
    end else begin
      s2_sketch <= s1_sketch;
      s2_table <= s1_table;
      for (int r = 0; r < ROWS; r++) begin
        s2_from_s3[r] <= s1_sketch && s2_sketch && !clearing && (s1_index[r] == s2_index[r]);
        s2_from_s4[r] <= s1_sketch && s3_sketch && !clearing && (s1_index[r] == s3_index[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_signature <= s1_signature;
    s2_length <= s1_length;
    s2_port <= s1_port;
  end

  // S3: BYPASS AND SATURATING ADD
  for (genvar r = 0; r < ROWS; r++) begin : gen_add
    logic [31:0] counter_old;
    logic [32:0] sum;

    assign counter_old = s2_from_s3[r]  ? s3_counter[r] :
                         s2_from_s4[r]  ? s4_counter[r] :
                         s2_index[r][0] ? read_data[r][63:32] :
                                          read_data[r][31:0];
    assign sum = {1'b0, counter_old} + {17'd0, s2_length};
    assign counter_new[r] = sum[32] ? '1 : sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_sketch <= 1'b0;
      s3_table <= 1'b0;
    end else begin
      s3_sketch <= s2_sketch;
      s3_table <= s2_table;
    end
  end

  always_ff @(posedge clk) begin
    s3_index <= s2_index;
    s3_counter <= counter_new;
    s3_signature <= s2_signature;
    s3_length <= s2_length;
    s3_port <= s2_port;
  end

  // S4: ESTIMATE AND WRITTEN COUNTERS
  logic [31:0] lower_01;
  logic [31:0] lower_23;

  assign lower_01 = (s3_counter[0] < s3_counter[1]) ? s3_counter[0] : s3_counter[1];
  assign lower_23 = (s3_counter[2] < s3_counter[3]) ? s3_counter[2] : s3_counter[3];
  assign estimate = (lower_01 < lower_23) ? lower_01 : lower_23;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_table <= 1'b0;
    end else begin
      s4_table <= s3_table;
    end
  end

  always_ff @(posedge clk) begin
    s4_counter <= s3_counter;
    s4_estimate <= estimate;
    s4_signature <= s3_signature;
    s4_length <= s3_length;
    s4_port <= s3_port;
  end

  // HALF-RANGE FLAG
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      half_range <= 1'b0;
    end else if (s3_sketch && (s3_counter[0][31] || s3_counter[1][31] || s3_counter[2][31] || s3_counter[3][31])) begin
      half_range <= 1'b1;
    end
  end

  // CLEAR SEQUENCER
  // A clear_start sampled at edge e writes zeros to word 0 at e+1 and to word 127 at e+128.
  logic       clear_busy_next;
  logic [6:0] clear_address_next;

  assign clear_busy_next = clear_start || (clear_busy && clear_address != 7'd127);
  assign clear_address_next = clear_start ? 7'd0 : clear_address + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else begin
      clear_busy <= clear_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    clear_address <= clear_address_next;
  end

  // ROW MACROS
  // The write port is driven straight from registers loaded with s3, one set per row, to keep the
  // fan-out of the write mask and data away from the add.
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic       write_enable;
    logic [6:0] write_address;
    logic       write_upper;
    logic       write_lower;
    logic       write_zero;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= clear_busy_next || s2_sketch;
      end
    end

    always_ff @(posedge clk) begin
      write_address <= clear_busy_next ? clear_address_next : s2_index[r][7:1];
      write_upper <= clear_busy_next || s2_index[r][0];
      write_lower <= clear_busy_next || !s2_index[r][0];
      write_zero <= clear_busy_next;
    end

    mbd_ram_sketch u_ram (
      .clk           (clk),
      .read_enable   (s1_sketch),
      .read_address  (s1_index[r][7:1]),
      .read_data     (read_data[r]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_zero ? '0 : {s3_counter[r], s3_counter[r]}),
      .write_mask    ({{32{write_upper}}, {32{write_lower}}})
    );
  end

endmodule

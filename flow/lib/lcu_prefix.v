// Carry lookahead as a Kogge-Stone prefix network, in place of the ripple carry of the default map.
(* techmap_celltype = "$lcu" *)
module _70_flow_lcu_prefix (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P;
  (* force_downto *)
  input [WIDTH-1:0] G;
  input CI;
  (* force_downto *)
  output [WIDTH-1:0] CO;

  localparam LEVELS = WIDTH > 1 ? $clog2(WIDTH) : 1;

  // level l occupies bits [l*WIDTH +: WIDTH]
  wire [(LEVELS+1)*WIDTH-1:0] generate_bits;
  wire [(LEVELS+1)*WIDTH-1:0] propagate_bits;

  assign generate_bits[WIDTH-1:0] = {G[WIDTH-1:1], G[0] | (P[0] & CI)};
  assign propagate_bits[WIDTH-1:0] = P;

  genvar level, bit;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (bit = 0; bit < WIDTH; bit = bit + 1) begin : prefix_bit
        if (bit >= (1 << level)) begin : combine
          assign generate_bits[(level+1)*WIDTH + bit] = generate_bits[level*WIDTH + bit] |
            (propagate_bits[level*WIDTH + bit] & generate_bits[level*WIDTH + bit - (1 << level)]);
          assign propagate_bits[(level+1)*WIDTH + bit] = propagate_bits[level*WIDTH + bit] &
            propagate_bits[level*WIDTH + bit - (1 << level)];
        end else begin : pass
          assign generate_bits[(level+1)*WIDTH + bit] = generate_bits[level*WIDTH + bit];
          assign propagate_bits[(level+1)*WIDTH + bit] = propagate_bits[level*WIDTH + bit];
        end
      end
    end
  endgenerate

  assign CO = generate_bits[LEVELS*WIDTH +: WIDTH];
endmodule

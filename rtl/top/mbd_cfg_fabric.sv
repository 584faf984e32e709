// Configuration bus fan-out to the partitions and read-back along the spine.
module mbd_cfg_fabric (
  input  logic             clk,
  input  logic             rst_n,

  // FROM THE CROSSING
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [2:0]       cfg_partition,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  // TO THE PARTITIONS
  output logic [7:0]       part_cfg_req,
  output logic [7:0]       part_cfg_we,
  output logic [7:0][7:0]  part_cfg_addr,
  output logic [7:0][31:0] part_cfg_wdata,
  input  logic [7:0]       part_cfg_ack,
  input  logic [7:0][31:0] part_cfg_rdata
);

  // Stage s of each direction sits beside the strips of partitions 2s and 2s+1, partition 0 at the north
  // end. An access to partition k reaches it k/2+1 cycles after cfg_req and its answer returns in as many.
  logic [3:0]       down_req;
  logic [3:0]       down_we;
  logic [3:0][2:0]  down_partition;
  logic [3:0][7:0]  down_addr;
  logic [3:0][31:0] down_wdata;
  logic [4:0]       up_ack;
  logic [4:0][31:0] up_rdata;

  // stage 0 takes the crossing's registers
  assign down_req[0] = cfg_req;
  assign down_we[0] = cfg_we;
  assign down_partition[0] = cfg_partition;
  assign down_addr[0] = cfg_addr;
  assign down_wdata[0] = cfg_wdata;
  assign up_ack[4] = 1'b0;
  assign up_rdata[4] = 32'd0;
  assign cfg_ack = up_ack[0];
  assign cfg_rdata = up_rdata[0];

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic [1:0]  select;                 // request for partitions 2s and 2s+1
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic        ack;
    logic [31:0] rdata;

    // REQUEST
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= 2'b00;
      end else begin
        select[0] <= down_req[s] && down_partition[s] == 3'(2 * s);
        select[1] <= down_req[s] && down_partition[s] == 3'(2 * s + 1);
      end
    end

    always_ff @(posedge clk) begin
      if (down_req[s]) begin
        we <= down_we[s];
        addr <= down_addr[s];
        wdata <= down_wdata[s];
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_partition
      assign part_cfg_req[2 * s + j] = select[j];
      assign part_cfg_we[2 * s + j] = we;
      assign part_cfg_addr[2 * s + j] = addr;
      assign part_cfg_wdata[2 * s + j] = wdata;
    end

    // requests for strips further south
    if (s < 3) begin : g_pass
      logic       pass;
      logic [2:0] partition;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pass <= 1'b0;
        end else begin
          pass <= down_req[s] && down_partition[s][2:1] != 2'(s);
        end
      end

      always_ff @(posedge clk) begin
        if (down_req[s]) begin
          partition <= down_partition[s];
        end
      end

      assign down_req[s + 1] = pass;
      assign down_we[s + 1] = we;
      assign down_partition[s + 1] = partition;
      assign down_addr[s + 1] = addr;
      assign down_wdata[s + 1] = wdata;
    end

    // ANSWER
    // Only the partition being accessed acknowledges, so the read data is merged by AND-OR.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack <= 1'b0;
      end else begin
        ack <= part_cfg_ack[2 * s] || part_cfg_ack[2 * s + 1] || up_ack[s + 1];
      end
    end

    always_ff @(posedge clk) begin
      rdata <= ({32{part_cfg_ack[2 * s]}} & part_cfg_rdata[2 * s])
             | ({32{part_cfg_ack[2 * s + 1]}} & part_cfg_rdata[2 * s + 1])
             | ({32{up_ack[s + 1]}} & up_rdata[s + 1]);
    end

    assign up_ack[s] = ack;
    assign up_rdata[s] = rdata;
  end

endmodule

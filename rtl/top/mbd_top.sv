// Serin-MBD top level: eight partitions, the spine and the APB, time, telemetry and scan interfaces.
module mbd_top (
  // DESCRIPTORS
  input  logic [127:0] desc0_tdata,
  input  logic         desc0_tvalid,
  output logic         desc0_tready,

  input  logic [127:0] desc1_tdata,
  input  logic         desc1_tvalid,
  output logic         desc1_tready,

  input  logic [127:0] desc2_tdata,
  input  logic         desc2_tvalid,
  output logic         desc2_tready,

  input  logic [127:0] desc3_tdata,
  input  logic         desc3_tvalid,
  output logic         desc3_tready,

  input  logic [127:0] desc4_tdata,
  input  logic         desc4_tvalid,
  output logic         desc4_tready,

  input  logic [127:0] desc5_tdata,
  input  logic         desc5_tvalid,
  output logic         desc5_tready,

  input  logic [127:0] desc6_tdata,
  input  logic         desc6_tvalid,
  output logic         desc6_tready,

  input  logic [127:0] desc7_tdata,
  input  logic         desc7_tvalid,
  output logic         desc7_tready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TIME
  input  logic [63:0]  tod,

  // TELEMETRY
  output logic [127:0] tlm_tdata,
  output logic         tlm_tvalid,
  input  logic         tlm_tready,
  output logic         tlm_tlast,

  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_clk_p0,
  input  logic         scan_clk_p1,
  input  logic         scan_clk_p2,
  input  logic         scan_clk_p3,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [108:0] scan_in,             // [108:104] used once the top's chains are inserted
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [108:0] scan_out
);

  logic             core_clk;
  logic             apb_clk;
  logic             core_rst_n;          // synchronized, core domain
  logic             apb_rst_n;           // synchronized, APB domain
  logic [3:0]       pair_rst_n;          // core reset for each pair of strips, one stage later
  logic [7:0]       part_scan_clk_a;
  logic [7:0]       part_scan_clk_b;
  logic [7:0]       part_test_mode;
  logic [7:0]       part_scan_en;
  logic             cdc_start;
  logic             cdc_cancel;
  logic             cdc_write;
  logic [10:0]      cdc_address;
  logic [31:0]      cdc_wdata;
  logic             cdc_ready;
  logic             cdc_done;
  logic [31:0]      cdc_rdata;
  logic             core_reset_apb;
  logic             cfg_req;
  logic             cfg_we;
  logic [2:0]       cfg_partition;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic [7:0]       part_cfg_req;
  logic [7:0]       part_cfg_we;
  logic [7:0][7:0]  part_cfg_addr;
  logic [7:0][31:0] part_cfg_wdata;
  logic [7:0]       part_cfg_ack;
  logic [7:0][31:0] part_cfg_rdata;
  logic [7:0][63:0] part_tod;
  logic [7:0][63:0] part_rec_tdata;
  logic [7:0]       part_rec_tvalid;
  logic [7:0]       part_rec_tready;
  logic [7:0]       part_rec_tlast;

  // CLOCKS AND TEST
  mbd_test u_test (
    .clk             (clk),
    .pclk            (pclk),
    .scan_clk_p0     (scan_clk_p0),
    .scan_clk_p1     (scan_clk_p1),
    .scan_clk_p2     (scan_clk_p2),
    .scan_clk_p3     (scan_clk_p3),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .part_scan_clk_a (part_scan_clk_a),
    .part_scan_clk_b (part_scan_clk_b),
    .part_test_mode  (part_test_mode),
    .part_scan_en    (part_scan_en)
  );

  // RESETS
  // The 40 ns minimum on rst_n lets the APB side see the core reset and withdraw its request before the
  // core leaves reset (see mbd_cfg_cdc).
  mbd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mbd_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The synchronized core reset reaches the partitions through one register for each pair of strips,
  // held in the spine beside their rst_n pins, so that no path crosses the whole spine in one cycle
  // (design review N10). Each copy asserts with the pin, like the synchronizer, and releases one edge
  // after it. Test mode hands the partitions the pin, as the synchronizer does.
  for (genvar p = 0; p < 4; p++) begin : g_reset_pair
    logic copy;

    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n)
        copy <= 1'b0;
      else
        copy <= core_rst_n;
    end

    assign pair_rst_n[p] = test_mode ? rst_n : copy;
  end

  // CONFIGURATION
  mbd_apb u_apb (
    .pclk        (apb_clk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cdc_start   (cdc_start),
    .cdc_cancel  (cdc_cancel),
    .cdc_write   (cdc_write),
    .cdc_address (cdc_address),
    .cdc_wdata   (cdc_wdata),
    .cdc_ready   (cdc_ready),
    .cdc_done    (cdc_done),
    .cdc_rdata   (cdc_rdata),
    .core_reset  (core_reset_apb)
  );

  mbd_cfg_cdc u_cfg_cdc (
    .pclk           (apb_clk),
    .presetn        (apb_rst_n),
    .apb_start      (cdc_start),
    .apb_cancel     (cdc_cancel),
    .apb_write      (cdc_write),
    .apb_address    (cdc_address),
    .apb_wdata      (cdc_wdata),
    .apb_ready      (cdc_ready),
    .apb_done       (cdc_done),
    .apb_rdata      (cdc_rdata),
    .apb_core_reset (core_reset_apb),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_partition  (cfg_partition),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  mbd_cfg_fabric u_cfg_fabric (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_partition  (cfg_partition),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .part_cfg_req   (part_cfg_req),
    .part_cfg_we    (part_cfg_we),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_wdata (part_cfg_wdata),
    .part_cfg_ack   (part_cfg_ack),
    .part_cfg_rdata (part_cfg_rdata)
  );

  // TIME
  mbd_tod u_tod (
    .clk      (core_clk),
    .tod      (tod),
    .part_tod (part_tod)
  );

  // TELEMETRY
  mbd_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .part_rec_tdata  (part_rec_tdata),
    .part_rec_tvalid (part_rec_tvalid),
    .part_rec_tready (part_rec_tready),
    .part_rec_tlast  (part_rec_tlast),
    .tlm_tdata       (tlm_tdata),
    .tlm_tvalid      (tlm_tvalid),
    .tlm_tready      (tlm_tready),
    .tlm_tlast       (tlm_tlast)
  );

  // PARTITIONS
  // Partition 0 is the northern strip. The top's own chains are scan_in and scan_out [108:104], stitched
  // by scan insertion like the partitions' chains.
  assign scan_out[108:104] = 5'd0;

  mbd_part u_part0 (
    .desc_tdata  (desc0_tdata),
    .desc_tvalid (desc0_tvalid),
    .desc_tready (desc0_tready),
    .rec_tdata   (part_rec_tdata[0]),
    .rec_tvalid  (part_rec_tvalid[0]),
    .rec_tready  (part_rec_tready[0]),
    .rec_tlast   (part_rec_tlast[0]),
    .cfg_req     (part_cfg_req[0]),
    .cfg_we      (part_cfg_we[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_wdata   (part_cfg_wdata[0]),
    .cfg_ack     (part_cfg_ack[0]),
    .cfg_rdata   (part_cfg_rdata[0]),
    .tod         (part_tod[0]),
    .clk         (clk),
    .rst_n       (pair_rst_n[0]),
    .scan_clk_a  (part_scan_clk_a[0]),
    .scan_clk_b  (part_scan_clk_b[0]),
    .test_mode   (part_test_mode[0]),
    .scan_en     (part_scan_en[0]),
    .scan_in     (scan_in[12:0]),
    .scan_out    (scan_out[12:0])
  );

  mbd_part u_part1 (
    .desc_tdata  (desc1_tdata),
    .desc_tvalid (desc1_tvalid),
    .desc_tready (desc1_tready),
    .rec_tdata   (part_rec_tdata[1]),
    .rec_tvalid  (part_rec_tvalid[1]),
    .rec_tready  (part_rec_tready[1]),
    .rec_tlast   (part_rec_tlast[1]),
    .cfg_req     (part_cfg_req[1]),
    .cfg_we      (part_cfg_we[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_wdata   (part_cfg_wdata[1]),
    .cfg_ack     (part_cfg_ack[1]),
    .cfg_rdata   (part_cfg_rdata[1]),
    .tod         (part_tod[1]),
    .clk         (clk),
    .rst_n       (pair_rst_n[0]),
    .scan_clk_a  (part_scan_clk_a[1]),
    .scan_clk_b  (part_scan_clk_b[1]),
    .test_mode   (part_test_mode[1]),
    .scan_en     (part_scan_en[1]),
    .scan_in     (scan_in[25:13]),
    .scan_out    (scan_out[25:13])
  );

  mbd_part u_part2 (
    .desc_tdata  (desc2_tdata),
    .desc_tvalid (desc2_tvalid),
    .desc_tready (desc2_tready),
    .rec_tdata   (part_rec_tdata[2]),
    .rec_tvalid  (part_rec_tvalid[2]),
    .rec_tready  (part_rec_tready[2]),
    .rec_tlast   (part_rec_tlast[2]),
    .cfg_req     (part_cfg_req[2]),
    .cfg_we      (part_cfg_we[2]),
    .cfg_addr    (part_cfg_addr[2]),
    .cfg_wdata   (part_cfg_wdata[2]),
    .cfg_ack     (part_cfg_ack[2]),
    .cfg_rdata   (part_cfg_rdata[2]),
    .tod         (part_tod[2]),
    .clk         (clk),
    .rst_n       (pair_rst_n[1]),
    .scan_clk_a  (part_scan_clk_a[2]),
    .scan_clk_b  (part_scan_clk_b[2]),
    .test_mode   (part_test_mode[2]),
    .scan_en     (part_scan_en[2]),
    .scan_in     (scan_in[38:26]),
    .scan_out    (scan_out[38:26])
  );

  mbd_part u_part3 (
    .desc_tdata  (desc3_tdata),
    .desc_tvalid (desc3_tvalid),
    .desc_tready (desc3_tready),
    .rec_tdata   (part_rec_tdata[3]),
    .rec_tvalid  (part_rec_tvalid[3]),
    .rec_tready  (part_rec_tready[3]),
    .rec_tlast   (part_rec_tlast[3]),
    .cfg_req     (part_cfg_req[3]),
    .cfg_we      (part_cfg_we[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_wdata   (part_cfg_wdata[3]),
    .cfg_ack     (part_cfg_ack[3]),
    .cfg_rdata   (part_cfg_rdata[3]),
    .tod         (part_tod[3]),
    .clk         (clk),
    .rst_n       (pair_rst_n[1]),
    .scan_clk_a  (part_scan_clk_a[3]),
    .scan_clk_b  (part_scan_clk_b[3]),
    .test_mode   (part_test_mode[3]),
    .scan_en     (part_scan_en[3]),
    .scan_in     (scan_in[51:39]),
    .scan_out    (scan_out[51:39])
  );

  mbd_part u_part4 (
    .desc_tdata  (desc4_tdata),
    .desc_tvalid (desc4_tvalid),
    .desc_tready (desc4_tready),
    .rec_tdata   (part_rec_tdata[4]),
    .rec_tvalid  (part_rec_tvalid[4]),
    .rec_tready  (part_rec_tready[4]),
    .rec_tlast   (part_rec_tlast[4]),
    .cfg_req     (part_cfg_req[4]),
    .cfg_we      (part_cfg_we[4]),
    .cfg_addr    (part_cfg_addr[4]),
    .cfg_wdata   (part_cfg_wdata[4]),
    .cfg_ack     (part_cfg_ack[4]),
    .cfg_rdata   (part_cfg_rdata[4]),
    .tod         (part_tod[4]),
    .clk         (clk),
    .rst_n       (pair_rst_n[2]),
    .scan_clk_a  (part_scan_clk_a[4]),
    .scan_clk_b  (part_scan_clk_b[4]),
    .test_mode   (part_test_mode[4]),
    .scan_en     (part_scan_en[4]),
    .scan_in     (scan_in[64:52]),
    .scan_out    (scan_out[64:52])
  );

  mbd_part u_part5 (
    .desc_tdata  (desc5_tdata),
    .desc_tvalid (desc5_tvalid),
    .desc_tready (desc5_tready),
    .rec_tdata   (part_rec_tdata[5]),
    .rec_tvalid  (part_rec_tvalid[5]),
    .rec_tready  (part_rec_tready[5]),
    .rec_tlast   (part_rec_tlast[5]),
    .cfg_req     (part_cfg_req[5]),
    .cfg_we      (part_cfg_we[5]),
    .cfg_addr    (part_cfg_addr[5]),
    .cfg_wdata   (part_cfg_wdata[5]),
    .cfg_ack     (part_cfg_ack[5]),
    .cfg_rdata   (part_cfg_rdata[5]),
    .tod         (part_tod[5]),
    .clk         (clk),
    .rst_n       (pair_rst_n[2]),
    .scan_clk_a  (part_scan_clk_a[5]),
    .scan_clk_b  (part_scan_clk_b[5]),
    .test_mode   (part_test_mode[5]),
    .scan_en     (part_scan_en[5]),
    .scan_in     (scan_in[77:65]),
    .scan_out    (scan_out[77:65])
  );

  mbd_part u_part6 (
    .desc_tdata  (desc6_tdata),
    .desc_tvalid (desc6_tvalid),
    .desc_tready (desc6_tready),
    .rec_tdata   (part_rec_tdata[6]),
    .rec_tvalid  (part_rec_tvalid[6]),
    .rec_tready  (part_rec_tready[6]),
    .rec_tlast   (part_rec_tlast[6]),
    .cfg_req     (part_cfg_req[6]),
    .cfg_we      (part_cfg_we[6]),
    .cfg_addr    (part_cfg_addr[6]),
    .cfg_wdata   (part_cfg_wdata[6]),
    .cfg_ack     (part_cfg_ack[6]),
    .cfg_rdata   (part_cfg_rdata[6]),
    .tod         (part_tod[6]),
    .clk         (clk),
    .rst_n       (pair_rst_n[3]),
    .scan_clk_a  (part_scan_clk_a[6]),
    .scan_clk_b  (part_scan_clk_b[6]),
    .test_mode   (part_test_mode[6]),
    .scan_en     (part_scan_en[6]),
    .scan_in     (scan_in[90:78]),
    .scan_out    (scan_out[90:78])
  );

  mbd_part u_part7 (
    .desc_tdata  (desc7_tdata),
    .desc_tvalid (desc7_tvalid),
    .desc_tready (desc7_tready),
    .rec_tdata   (part_rec_tdata[7]),
    .rec_tvalid  (part_rec_tvalid[7]),
    .rec_tready  (part_rec_tready[7]),
    .rec_tlast   (part_rec_tlast[7]),
    .cfg_req     (part_cfg_req[7]),
    .cfg_we      (part_cfg_we[7]),
    .cfg_addr    (part_cfg_addr[7]),
    .cfg_wdata   (part_cfg_wdata[7]),
    .cfg_ack     (part_cfg_ack[7]),
    .cfg_rdata   (part_cfg_rdata[7]),
    .tod         (part_tod[7]),
    .clk         (clk),
    .rst_n       (pair_rst_n[3]),
    .scan_clk_a  (part_scan_clk_a[7]),
    .scan_clk_b  (part_scan_clk_b[7]),
    .test_mode   (part_test_mode[7]),
    .scan_en     (part_scan_en[7]),
    .scan_in     (scan_in[103:91]),
    .scan_out    (scan_out[103:91])
  );

endmodule

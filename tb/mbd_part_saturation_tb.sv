`timescale 1ns/1ps

module mbd_part_saturation_tb;

  localparam int     RESET_CYCLES     = 43;       // minimum rst_n pulse of 40 ns, in core cycles
  localparam int     ACK_LIMIT        = 32;
  localparam int     WATCHDOG_CYCLES  = 20000;
  localparam int     WAIT_LIMIT       = 2000;     // cycles for a burst to open or a record to leave
  localparam int     LAST_LENGTH      = 1500;
  localparam int     LAST_COUNT       = 40;       // port 0 descriptors after the preload
  localparam logic [31:0] PACKETS_PRELOAD = 32'hFFFF_FFF0;
  localparam logic [47:0] BYTES_PRELOAD   = 48'hFFFF_FFFF_FFFF - 48'd20_000;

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
  wire  [12:0]  scan_out;

  mbd_part dut (
    .clk         (clk),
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
    .scan_clk_a  (1'b0),
    .scan_clk_b  (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (13'd0),
    .scan_out    (scan_out)
  );

  // CLOCK AND TIME
  // tod follows real time at 941 ps a cycle, so a bucket is 136 or 137 cycles.
  int        period_ps = 941;
  longint    cycle = 0;
  bit [63:0] tod_origin = 64'h0000_0123_4567_8000;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(0.001 * (period_ps / 2)) clk = 1'b0;
      #(0.001 * (period_ps - period_ps / 2)) clk = 1'b1;
    end
  end

  always @(negedge clk) begin
    cycle++;
    tod = tod_origin + 64'((cycle * 941) / 1000);
  end

  // ERRORS
  int errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // RECORD MONITOR
  // rec_tready stays high out of reset, so a beat seen valid between two edges is taken at the next.
  typedef struct {
    int          port;
    int          entries;
    bit [3:0]    flags;      // {SATURATED, RESTART, HELD, PARTIAL}
    bit [31:0]   packets;
    bit [47:0]   bytes;
    int          beats;
  } record_t;

  record_t records [$];
  record_t current;
  int      beat = 0;

  always @(negedge clk) begin
    if (rst_n && rec_tvalid && rec_tready) begin
      case (beat)
        0: begin
          current.port = int'(rec_tdata[1:0]);
          current.entries = int'(rec_tdata[12:8]);
          current.flags = rec_tdata[19:16];
          current.packets = rec_tdata[63:32];
        end
        3: current.bytes = rec_tdata[47:0];
        default: ;
      endcase
      beat++;
      if (rec_tlast) begin
        current.beats = beat;
        records.push_back(current);
        beat = 0;
      end
    end
  end

  // CONFIGURATION ACCESS
  task automatic cfg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    waited = 1;
    while (!cfg_ack && waited <= ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!cfg_ack)
      fail($sformatf("no cfg_ack for register %h", address));
    result = cfg_rdata;
  endtask

  task automatic packet_threshold(int port, int window, int value);
    bit [31:0] unused;
    cfg_access(1, 8'(8'h20 + 4 * port + window), 32'(value), unused);
  endtask

  // A port with traffic in its 8-bucket window is over a packet threshold of zero.
  task automatic force_over(int port);
    packet_threshold(port, 0, 0);
  endtask

  task automatic release_over(int port);
    packet_threshold(port, 0, 16'hFFFF);
  endtask

  task automatic wait_open(bit [3:0] ports);
    bit [31:0] status;
    int tries;
    status = '0;
    tries = 0;
    while ((status[3:0] & ports) != ports && tries < WAIT_LIMIT / 4) begin
      cfg_access(0, 8'h02, 0, status);
      tries++;
    end
    if ((status[3:0] & ports) != ports)
      fail($sformatf("bursts %b not open, STATUS %h", ports, status));
  endtask

  // DESCRIPTORS
  // One descriptor a cycle, driven between edges. desc_tready is high whenever rst_n is.
  task automatic send(bit [63:0] key, int length, int port);
    @(negedge clk);
    desc_tvalid = 1'b1;
    desc_tdata = '0;
    desc_tdata[63:0] = key;
    desc_tdata[79:64] = 16'(length);
    desc_tdata[81:80] = 2'(port);
    desc_tdata[127:96] = 32'(cycle);
    @(posedge clk);
    if (!desc_tready)
      fail("desc_tready low out of reset");
    #0.1;
    desc_tvalid = 1'b0;
  endtask

  task automatic idle(int n);
    repeat (n) @(negedge clk);
  endtask

  function bit [63:0] flow_key(int group, int index);
    bit [63:0] z;
    z = {32'(group), 32'(index)} * 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    return z ^ (z >> 31);
  endfunction

  // TOTALS PRELOAD
  // Port 0's totals are forced between edges and released before the next one, so the registers keep
  // the preloaded value and count on from it. No descriptor of the port is in flight at that point.
  task automatic preload_totals();
    @(negedge clk);
    force dut.u_window.total_packets[0] = PACKETS_PRELOAD;
    force dut.u_window.total_bytes[0] = BYTES_PRELOAD;
    #0.1;
    release dut.u_window.total_packets[0];
    release dut.u_window.total_bytes[0];
  endtask

  task automatic wait_records(int count);
    int waited;
    waited = 0;
    while (records.size() < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (records.size() < count)
      fail($sformatf("%0d records seen, %0d expected", records.size(), count));
  endtask

  task automatic check_record(int index, int port, bit [31:0] packets, bit [47:0] bytes);
    record_t r;
    if (index >= records.size())
      return;
    r = records[index];
    $display("record %0d: port %0d, %0d entries, flags %b, packets %h, bytes %h", index, r.port, r.entries,
             r.flags, r.packets, r.bytes);
    if (r.port != port || r.packets != packets || r.bytes != bytes || r.flags != 4'b0000
        || r.beats != 4 + r.entries)
      fail($sformatf("record %0d: expected port %0d, packets %h, bytes %h, no flags", index, port, packets,
                     bytes));
  endtask

  // TEST
  initial begin
    longint    port1_bytes;
    longint    second_bytes;
    int        length;

    // reset, then the clear window that follows it
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rec_tready = 1'b1;
    idle(200);

    // First burst on ports 0 and 1. Only descriptors sent after STATUS shows the burst open count.
    force_over(0);
    force_over(1);
    for (int i = 0; i < 4; i++) begin
      send(flow_key(1, i), 64, 0);
      send(flow_key(2, i), 64, 1);
    end
    wait_open(4'b0011);

    // port 1 without preload
    port1_bytes = 0;
    for (int i = 0; i < 20; i++) begin
      length = 64 + 71 * i;
      send(flow_key(3, i % 5), length, 1);
      port1_bytes += length;
    end

    // Port 0 is preloaded 15 packets and about 13 descriptors below its limits, then passes both.
    send(flow_key(4, 0), 1000, 0);
    idle(4);
    preload_totals();
    for (int i = 0; i < LAST_COUNT; i++)
      send(flow_key(4, i % 3), LAST_LENGTH, 0);
    idle(4);
    release_over(0);
    release_over(1);
    wait_records(2);
    check_record(0, 0, 32'hFFFF_FFFF, 48'hFFFF_FFFF_FFFF);
    check_record(1, 1, 32'd20, 48'(port1_bytes));

    // A second burst of port 0 starts again from zero.
    force_over(0);
    for (int i = 0; i < 3; i++)
      send(flow_key(5, i), 64, 0);
    wait_open(4'b0001);
    second_bytes = 0;
    for (int i = 0; i < 25; i++) begin
      length = 9000 - 357 * i;
      send(flow_key(6, i % 4), length, 0);
      second_bytes += length;
    end
    idle(4);
    release_over(0);
    wait_records(3);
    check_record(2, 0, 32'd25, 48'(second_bytes));

    // nothing else leaves
    idle(600);
    if (records.size() != 3)
      fail($sformatf("%0d records, 3 expected", records.size()));
    if (beat != 0 || rec_tvalid)
      fail("record beats left over");

    $display("saturation: %0d records, %0d cycles", records.size(), cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

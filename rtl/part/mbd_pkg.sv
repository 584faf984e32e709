// Constants shared by the partition and the top.
package mbd_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int ROWS = 4;
  localparam int TABLE_ENTRIES = 4;                // entries per port table, 4 to 16
  localparam int TABLE_ENTRIES_MAX = 16;
  localparam int SKETCH_WORDS = 128;               // words per sketch row macro
  localparam int RING_WORDS = 256;

  // FIELD WIDTHS
  localparam int KEY_WIDTH = 64;
  localparam int LENGTH_WIDTH = 16;
  localparam int PORT_WIDTH = 2;
  localparam int INDEX_WIDTH = 8;                  // counter index within a sketch row
  localparam int COUNTER_WIDTH = 32;
  localparam int SIGNATURE_WIDTH = 32;
  localparam int COUNT_WIDTH = 24;                 // table entry count
  localparam int BASELINE_WIDTH = 32;

  // DESCRIPTOR WORD
  localparam int DESC_KEY_LSB = 0;
  localparam int DESC_LENGTH_LSB = 64;
  localparam int DESC_PORT_LSB = 80;
  localparam int DESC_TIMESTAMP_LSB = 96;

  // PIPELINE AND CONTROL DELAYS
  localparam int EFFECT_DELAY = 16;
  localparam int FREE_DELAY = 8;
  localparam int CLEAR_WINDOW = 136;
  localparam int RECORDS_PER_PORT = 2;
  localparam int RECORD_QUEUE = 8;
  localparam int TOD_LATENCY = 3;

  // WINDOWS IN BUCKETS
  localparam int WINDOWS = 4;
  localparam logic [35:0] WINDOW_BUCKETS = {9'd256, 9'd128, 9'd32, 9'd8};  // bits [9w +: 9] for window w

  // RECORD FLAGS, BIT IN BEAT 0
  localparam int FLAG_PARTIAL = 16;
  localparam int FLAG_HELD = 17;
  localparam int FLAG_RESTART = 18;
  localparam int FLAG_SATURATED = 19;

  // IDENTIFICATION
  localparam logic [31:0] PART_ID = 32'h4D42_4450;  // "MBDP"
  localparam logic [31:0] TOP_ID = 32'h4D42_4454;   // "MBDT"

  // CONFIGURATION ADDRESSES, WORD INDEX
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAMS = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_RESTARTS = 8'h03;
  localparam logic [7:0] ADDR_SATURATIONS = 8'h04;
  localparam logic [7:0] ADDR_HELD = 8'h05;
  localparam logic [7:0] ADDR_BURSTS = 8'h08;             // plus port
  localparam logic [7:0] ADDR_BYTE_THRESHOLD = 8'h10;     // plus 4 x port + window
  localparam logic [7:0] ADDR_PACKET_THRESHOLD = 8'h20;   // plus 4 x port + window

endpackage

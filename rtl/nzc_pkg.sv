package nzc_pkg;

  // filter size
  localparam int TAPS = 23;
  localparam int UNIQUE_TAPS = (TAPS + 1) / 2;

  // stream geometry
  localparam int LANES = 8;
  localparam int SAMPLE_BITS = 16;
  localparam int WORD_BITS = LANES * SAMPLE_BITS;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // half-band interpolating phase, scaled by 2^16, h1 (nearest taps) in the top bits
  localparam int HB_TAPS = 6;
  localparam logic [HB_TAPS*18-1:0] HB_COEF_BITS = {
    18'sd40995, -18'sd11795, 18'sd5217, -18'sd2278, 18'sd841, -18'sd212
  };

  // h1 is tap 0
  function automatic int hb_coef(int tap);
    logic signed [17:0] coef;
    coef = HB_COEF_BITS[18 * (HB_TAPS - 1 - tap) +: 18];
    return int'(coef);
  endfunction

  // register map, byte offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DELAY = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [15:0] ID_MAGIC = 16'h4E5A;
  localparam logic [7:0] ID_VERSION = 8'h02;

  // cycles from the commit edge to the COMMIT acknowledgement
  localparam int COMMIT_ACK_CYCLES = 10;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage

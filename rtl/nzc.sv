module nzc
  import nzc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic                   in_valid,
  output logic [WORD_BITS-1:0]   out_data,
  output logic                   out_valid,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // address bits 1:0, register bits 31:16 and the upper strobes are not used, and the
  // top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2],
                           scan_in[SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS]};
  /* verilator lint_on UNUSEDSIGNAL */

  // reset synchronizers
  logic core_rst_n;
  logic axi_reset_n;

  nzc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_sync_n (core_rst_n)
  );

  nzc_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_in_n   (axi_rst_n),
    .rst_sync_n (axi_reset_n)
  );

  // Both synchronized resets at one edge, as at power-up, are the only clear of the output
  // format. axi_reset_n is a register on axi_clk, which is timed with clk, so no synchronizer.
  logic format_clear;

  assign format_clear = !core_rst_n && !axi_reset_n;

  // register access
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [15:0] req_wdata;
  logic [1:0]  req_wstrb;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;

  nzc_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_reset_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata[15:0]),
    .s_axi_wstrb   (s_axi_wstrb[1:0]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_resp      (ack_resp),
    .ack_rdata     (ack_rdata)
  );

  logic [7:0]  active_delay;
  logic        active_dir;
  logic        active_fmt;
  logic        commit_marker;
  logic        coef_wr_en;
  logic [3:0]  coef_wr_addr;
  logic [15:0] coef_wr_data;

  nzc_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .format_clear  (format_clear),
    .scan_en       (scan_en),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_resp      (ack_resp),
    .ack_rdata     (ack_rdata),
    .active_delay  (active_delay),
    .active_dir    (active_dir),
    .active_fmt    (active_fmt),
    .commit_marker (commit_marker),
    .coef_wr_en    (coef_wr_en),
    .coef_wr_addr  (coef_wr_addr),
    .coef_wr_data  (coef_wr_data)
  );

  // datapath to the tiles
  logic [WORD_BITS-1:0]            read_data;
  logic                            read_valid;
  logic                            read_commit;
  logic [WORD_BITS-1:0]            halfband_data;
  logic [WORD_BITS-1:0]            mixer_data;
  logic [LANES-1:0][WORD_BITS-1:0] feed_data;
  logic [4:1]                      commit_stage;

  nzc_delay_buffer u_delay_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .delay       (active_delay),
    .commit      (commit_marker),
    .read_data   (read_data),
    .read_valid  (read_valid),
    .read_commit (read_commit)
  );

  nzc_halfband u_halfband (
    .clk      (clk),
    .in_data  (read_data),
    .out_data (halfband_data)
  );

  nzc_mixer u_mixer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .direction_load (commit_stage[2]),
    .direction      (active_dir),
    .in_data        (halfband_data),
    .out_data       (mixer_data)
  );

  nzc_feeder u_feeder (
    .clk       (clk),
    .in_data   (mixer_data),
    .feed_data (feed_data)
  );

  // commit marker, from the read register to the tiles' coef_commit registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_stage <= '0;
    end else begin
      commit_stage <= {commit_stage[3:1], read_commit};
    end
  end

  // per-tile copies of reset and coefficient controls
  logic [LANES-1:0]                  tile_rst_n;
  logic [LANES-1:0]                  tile_coef_wr_en;
  logic [LANES-1:0][3:0]             tile_coef_wr_addr;
  logic [LANES-1:0][15:0]            tile_coef_wr_data;
  logic [LANES-1:0]                  tile_coef_commit;
  logic [LANES-1:0][SAMPLE_BITS-1:0] lane_data;

  // one register per tile, placed toward it, so keep synthesis from merging them
  for (genvar phase = 0; phase < LANES; phase++) begin : g_tile_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[phase] <= core_rst_n;
      tile_coef_wr_addr[phase] <= coef_wr_addr;
      tile_coef_wr_data[phase] <= coef_wr_data;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        tile_coef_wr_en[phase] <= 1'b0;
        tile_coef_commit[phase] <= 1'b0;
      end else begin
        tile_coef_wr_en[phase] <= coef_wr_en;
        tile_coef_commit[phase] <= commit_stage[4];
      end
    end
  end

  // tiles, u_tileP computes output phase P
  nzc_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .feed_data    (feed_data[0]),
    .coef_wr_en   (tile_coef_wr_en[0]),
    .coef_wr_addr (tile_coef_wr_addr[0]),
    .coef_wr_data (tile_coef_wr_data[0]),
    .coef_commit  (tile_coef_commit[0]),
    .lane_data    (lane_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  nzc_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .feed_data    (feed_data[1]),
    .coef_wr_en   (tile_coef_wr_en[1]),
    .coef_wr_addr (tile_coef_wr_addr[1]),
    .coef_wr_data (tile_coef_wr_data[1]),
    .coef_commit  (tile_coef_commit[1]),
    .lane_data    (lane_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  nzc_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .feed_data    (feed_data[2]),
    .coef_wr_en   (tile_coef_wr_en[2]),
    .coef_wr_addr (tile_coef_wr_addr[2]),
    .coef_wr_data (tile_coef_wr_data[2]),
    .coef_commit  (tile_coef_commit[2]),
    .lane_data    (lane_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  nzc_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .feed_data    (feed_data[3]),
    .coef_wr_en   (tile_coef_wr_en[3]),
    .coef_wr_addr (tile_coef_wr_addr[3]),
    .coef_wr_data (tile_coef_wr_data[3]),
    .coef_commit  (tile_coef_commit[3]),
    .lane_data    (lane_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  nzc_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .feed_data    (feed_data[4]),
    .coef_wr_en   (tile_coef_wr_en[4]),
    .coef_wr_addr (tile_coef_wr_addr[4]),
    .coef_wr_data (tile_coef_wr_data[4]),
    .coef_commit  (tile_coef_commit[4]),
    .lane_data    (lane_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  nzc_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .feed_data    (feed_data[5]),
    .coef_wr_en   (tile_coef_wr_en[5]),
    .coef_wr_addr (tile_coef_wr_addr[5]),
    .coef_wr_data (tile_coef_wr_data[5]),
    .coef_commit  (tile_coef_commit[5]),
    .lane_data    (lane_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  nzc_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .feed_data    (feed_data[6]),
    .coef_wr_en   (tile_coef_wr_en[6]),
    .coef_wr_addr (tile_coef_wr_addr[6]),
    .coef_wr_data (tile_coef_wr_data[6]),
    .coef_commit  (tile_coef_commit[6]),
    .lane_data    (lane_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  nzc_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .feed_data    (feed_data[7]),
    .coef_wr_en   (tile_coef_wr_en[7]),
    .coef_wr_addr (tile_coef_wr_addr[7]),
    .coef_wr_data (tile_coef_wr_data[7]),
    .coef_commit  (tile_coef_commit[7]),
    .lane_data    (lane_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  assign scan_out[SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS] = '0;

  // output register and valid pipeline
  logic [12:1]          valid_stage;
  logic [WORD_BITS-1:0] out_word;

  always_ff @(posedge clk) begin
    out_word <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_stage <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[11:1], read_valid};
      out_valid <= valid_stage[12];
    end
  end

  // output format, switched for the first output word of the new coefficients
  logic [8:1] format_stage;
  logic       out_format;

  // The chain has no reset of its own. commit_stage[4] is low in a core reset, so the
  // 32-cycle minimum reset empties it.
  always_ff @(posedge clk) begin
    format_stage <= {format_stage[7:1], commit_stage[4]};
  end

  // A core reset drops a commit in flight but not the active FMT, so the output takes the
  // active FMT in every cycle of a core reset to stay in step with it.
  always_ff @(posedge clk) begin
    if (format_clear) begin
      out_format <= 1'b0;
    end else if (!core_rst_n || format_stage[8]) begin
      out_format <= active_fmt;
    end
  end

  // The sign bits are inverted behind the output register, because the lane paths into it
  // have about 17 ps of slack and the output ports about 300 ps.
  assign out_data = out_word ^ {LANES{out_format, 15'd0}};

endmodule

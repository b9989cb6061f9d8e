`timescale 1ns/1ps

module nzc_xcheck_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RUN_CYCLES = 300;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 40;
  localparam int READ_START_CYCLE = 80;
  localparam int READ_TIMEOUT_CYCLES = 100;
  localparam int MAX_REPORTS = 10;
  localparam int SCAN_CHAINS = 38;
  localparam int COEF_REGISTERS = nzc_pkg::UNIQUE_TAPS;
  localparam int READ_COUNT = 5 + COEF_REGISTERS + 1;

  // dut ports
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg [127:0] in_data;
  reg in_valid;
  wire [127:0] out_data;
  wire out_valid;
  reg [11:0] s_axi_awaddr = 12'h000;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'h0;
  reg [3:0] s_axi_wstrb = 4'h0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [11:0] s_axi_araddr = 12'h000;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  reg scan_en = 1'b0;
  reg [SCAN_CHAINS-1:0] scan_in = {SCAN_CHAINS{1'b0}};
  wire [SCAN_CHAINS-1:0] scan_out;

  nzc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer seed = 7;
  integer failures = 0;
  integer reads_done = 0;
  integer read_wait = 0;
  integer cycle;
  integer clk_edge = 0;
  integer axi_edge = 0;

  task report_unknown(input integer at_cycle, input string name, input [127:0] value);
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS)
        $display("cycle %0d %s unknown: %0h", at_cycle, name, value);
    end
  endtask

  function [11:0] read_address(input integer index);
    begin
      if (index < 5)
        read_address = index * 4;
      else if (index < 5 + COEF_REGISTERS)
        read_address = 12'h100 + (index - 5) * 4;
      else
        read_address = 12'h014;
    end
  endfunction

  // both clocks from absolute edge times, so that coincident edges fall in one time step
  initial
    forever begin
      #(PERIOD_NS * (clk_edge + 1) * 0.5 - $realtime);
      clk = (clk_edge % 2 == 0);
      clk_edge = clk_edge + 1;
    end

  initial
    forever begin
      #(PERIOD_NS * (2 * axi_edge + 1) * 0.5 - $realtime);
      axi_clk = (axi_edge % 2 == 0);
      axi_edge = axi_edge + 1;
    end

  // both resets are sampled low from edge 0, so core and AXI outputs are
  // checked from the third edge after it (clk edge 3, axi_clk edge 3)
  initial begin
    in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
    in_valid = $random(seed);

    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      #(PERIOD_NS * (cycle + 0.75) - $realtime);
      in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      in_valid = $random(seed);
      rst_n = (cycle >= CORE_RESET_CYCLES - 1);
      if (cycle % 2 == 0)
        axi_rst_n = (cycle >= 2 * AXI_RESET_CYCLES - 2);

      // register read-back, one read at a time
      if (cycle % 2 == 0 && cycle >= READ_START_CYCLE && reads_done < READ_COUNT) begin
        if (!s_axi_arvalid && !s_axi_rready) begin
          s_axi_araddr = read_address(reads_done);
          s_axi_arvalid = 1'b1;
        end
      end

      #(PERIOD_NS * (cycle + 1.25) - $realtime);
      if (cycle >= 3 && ^out_valid === 1'bx)
        report_unknown(cycle, "out_valid", out_valid);
      if (cycle >= 6) begin
        if (^s_axi_awready === 1'bx)
          report_unknown(cycle, "s_axi_awready", s_axi_awready);
        if (^s_axi_wready === 1'bx)
          report_unknown(cycle, "s_axi_wready", s_axi_wready);
        if (^s_axi_arready === 1'bx)
          report_unknown(cycle, "s_axi_arready", s_axi_arready);
        if (^s_axi_bvalid === 1'bx)
          report_unknown(cycle, "s_axi_bvalid", s_axi_bvalid);
        if (^s_axi_bresp === 1'bx)
          report_unknown(cycle, "s_axi_bresp", s_axi_bresp);
        if (^s_axi_rvalid === 1'bx)
          report_unknown(cycle, "s_axi_rvalid", s_axi_rvalid);
        if (^s_axi_rresp === 1'bx)
          report_unknown(cycle, "s_axi_rresp", s_axi_rresp);
      end
      if (cycle >= CORE_RESET_CYCLES + 2 + SETTLE_CYCLES && ^out_data === 1'bx)
        report_unknown(cycle, "out_data", out_data);

      // handshakes complete at the edge that ends an odd cycle
      if (cycle % 2 == 1 && (s_axi_arvalid || s_axi_rready)) begin
        read_wait = read_wait + 1;
        if (read_wait > READ_TIMEOUT_CYCLES) begin
          $display("read of 0x%h timed out", s_axi_araddr);
          failures = failures + 1;
          reads_done = READ_COUNT;
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
        end else if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          if (^s_axi_rdata === 1'bx)
            report_unknown(cycle, "s_axi_rdata", s_axi_rdata);
          #(PERIOD_NS * 0.5);
          s_axi_rready = 1'b0;
          reads_done = reads_done + 1;
          read_wait = 0;
        end else if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          #(PERIOD_NS * 0.5);
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b1;
        end
      end
    end

    if (reads_done < READ_COUNT) begin
      $display("only %0d of %0d register reads completed", reads_done, READ_COUNT);
      failures = failures + 1;
    end
    if (failures > 0)
      $display("XCHECK FAIL %0d unknown or missing values", failures);
    else
      $display("XCHECK PASS %0d cycles, %0d registers read back", RUN_CYCLES, reads_done);
    $finish;
  end

endmodule

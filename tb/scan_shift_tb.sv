`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 38;
  localparam string LEVEL = "top";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "tile";
`endif
  localparam int MAX_LENGTH = 1000;
  localparam int MARGIN = 100;
  localparam int MAX_SHIFT = MAX_LENGTH + MARGIN;
  localparam int MAX_REPORTS = 10;

  // shift clock, both clocks in phase
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // functional inputs, held through the capture cycle
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic [127:0] in_data = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  logic in_valid = 1'b1;
  logic [11:0] s_axi_awaddr = 12'h100;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'h0000_5A5A;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = 12'h000;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic [127:0] out_data;
  logic out_valid;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;

  nzc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .axi_clk(clk),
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
`else
  // functional inputs, held through the capture cycle
  logic rst_n = 1'b1;
  logic [127:0] feed_data = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  logic coef_wr_en = 1'b0;
  logic [3:0] coef_wr_addr = 4'h3;
  logic [15:0] coef_wr_data = 16'h1234;
  logic coef_commit = 1'b0;
  logic [15:0] lane_data;

  nzc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .feed_data(feed_data),
    .coef_wr_en(coef_wr_en),
    .coef_wr_addr(coef_wr_addr),
    .coef_wr_data(coef_wr_data),
    .coef_commit(coef_commit),
    .lane_data(lane_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain table from the database, one word a chain: length * 2 + parity
  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int shift_cycles = 0;
  int total_flops = 0;

  bit load_bits [CHAINS][MAX_SHIFT];
  bit flush_bits [CHAINS][MAX_SHIFT];
  logic seen [CHAINS][MAX_SHIFT];
  logic captured [CHAINS][MAX_LENGTH];
  logic plain [CHAINS][MAX_LENGTH];

  int errors = 0;
  int reports = 0;
  int capture_diffs [CHAINS];
  string failed_checks = "";

  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic report(input string message);
    errors++;
    if (reports < MAX_REPORTS) $display("  %s", message);
    reports++;
  endtask

  // one cycle a bit: sample scan_out, drive scan_in, then the rising edge
  task automatic shift(input bit use_load);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = use_load ? load_bits[chain][cycle] : flush_bits[chain][cycle];
      end
    end
  endtask

  // scan_en is raised again at the next falling edge by shift
  task automatic capture;
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
  endtask

  // Finds the delay and inversion that explain every bit after it, to show how a
  // failing chain differs from the database.
  function automatic string measured(input int chain, input bit use_load);
    for (int delay = 0; delay < shift_cycles - MARGIN / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle < shift_cycles && fits; cycle++) begin
          bit sent = use_load ? load_bits[chain][cycle - delay] : flush_bits[chain][cycle - delay];
          if (seen[chain][cycle] !== (sent ^ invert[0])) fits = 1'b0;
        end
        if (fits) return $sformatf("measured length %0d parity %0d", delay, invert);
      end
    end
    return "no length and parity fit";
  endfunction

  // after each chain's length, scan_out repeats scan_in with the chain's parity
  task automatic check_shift(input string phase, input bit use_load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      for (int cycle = length[chain]; cycle < shift_cycles; cycle++) begin
        bit sent = use_load ? load_bits[chain][cycle - length[chain]] : flush_bits[chain][cycle - length[chain]];
        if (seen[chain][cycle] !== (sent ^ parity[chain])) wrong++;
      end
      if (wrong) begin
        report($sformatf("%s: chain %0d (length %0d parity %0d): %0d bits wrong, %s",
                         phase, chain, length[chain], parity[chain], wrong, measured(chain, use_load)));
        failed_checks = {failed_checks, " ", phase};
      end
    end
  endtask

  task automatic keep_unload(input bit after_capture);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++)
        if (after_capture) captured[chain][position] = seen[chain][position];
        else plain[chain][position] = seen[chain][position];
  endtask

  initial begin
    string chain_file;
    int unsigned state;
    int max_length = 0;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL %s no +chains= file", LEVEL);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) chain_words[chain] = 32'hFFFF_FFFF;
    $readmemh(chain_file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_words[chain] >> 1);
      parity[chain] = chain_words[chain][0];
      if (chain_words[chain] === 32'hFFFF_FFFF || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL %s chain %0d has no usable length in %s", LEVEL, chain, chain_file);
        $finish;
      end
      if (length[chain] > max_length) max_length = length[chain];
      total_flops += length[chain];
    end
    shift_cycles = max_length + MARGIN;

    // pseudo-random load and flush patterns
    state = 32'h1D87_2B41;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        state = next_random(state);
        load_bits[chain][cycle] = state[7];
        state = next_random(state);
        flush_bits[chain][cycle] = state[7];
      end

    // load, capture, unload
    shift(1'b1);
    check_shift("load", 1'b1);
    capture();
    shift(1'b1);
    check_shift("unload after capture", 1'b1);
    keep_unload(1'b1);

    // unload with no capture, which must give the loaded bits back
    shift(1'b0);
    check_shift("unload without capture", 1'b0);
    keep_unload(1'b0);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++)
        if (plain[chain][position] !==
            (load_bits[chain][shift_cycles - length[chain] + position] ^ parity[chain])) begin
          report($sformatf("chain %0d: unload without capture differs from the load at position %0d",
                           chain, position));
          break;
        end

    // the capture cycle must change what comes out
    for (int chain = 0; chain < CHAINS; chain++) begin
      capture_diffs[chain] = 0;
      for (int position = 0; position < length[chain]; position++)
        if (captured[chain][position] !== plain[chain][position]) capture_diffs[chain]++;
      $display("chain %0d: length %0d parity %0d, %0d of %0d bits changed by the capture",
               chain, length[chain], parity[chain], capture_diffs[chain], length[chain]);
      if (capture_diffs[chain] == 0)
        report($sformatf("chain %0d: the unload after the capture equals the unload without it", chain));

      // A flop that still sees SE high at the capture edge shifts, and one behind a
      // closed clock gate holds, so some flop must show neither its own loaded bit
      // nor its neighbour's.
      begin
        int new_bits = 0;
        for (int position = 0; position < length[chain] - 1; position++)
          if (captured[chain][position] !== plain[chain][position] &&
              captured[chain][position] !== plain[chain][position + 1]) new_bits++;
        if (new_bits == 0)
          report($sformatf("chain %0d: every flop only shifted or held in the capture cycle", chain));
      end
    end

    if (errors == 0)
      $display("SCAN PASS %s %0d chains %0d flops", LEVEL, CHAINS, total_flops);
    else
      $display("SCAN FAIL %s %0d errors", LEVEL, errors);
    $finish;
  end

endmodule

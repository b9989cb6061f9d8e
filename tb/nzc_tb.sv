`timescale 1ns/1ps

module nzc_tb;

  localparam int LINE_BITS = 384;
  localparam int MAX_LINES = 40000;
  localparam int WATCHDOG_MARGIN = 1000;
  localparam int MAX_REPORTS = 10;
  localparam int SCAN_CHAINS = 38;
  localparam logic [LINE_BITS-1:0] END_LINE = {4'hF, {(LINE_BITS - 4){1'b0}}};
  localparam logic [11:0] COMMIT_ADDR = 12'h00C;
  localparam logic [127:0] OFFSET_ZERO = {8{16'h8000}};

  // dut ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic [127:0] out_data;
  logic out_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // vectors and run state
  logic [LINE_BITS-1:0] vectors [MAX_LINES];
  logic [LINE_BITS-1:0] vector;
  string test_name = "";
  string file_name = "";
  string cases_dir = "tests/cases";
  string case_names [$];
  real period_ns = 1.0;
  int delay_cycles = 0;
  int line_count = 0;
  int mismatches = 0;
  int compared = 0;
  int zero_checks = 0;
  int zero_mismatches = 0;
  int total_lines = 0;
  int run_cycles = 0;
  int case_start = 0;
  int case_mismatches = 0;
  int case_compared = 0;
  int case_zero_checks = 0;
  int case_zero_mismatches = 0;
  int file_handle = 0;
  longint clk_edge = 0;
  longint axi_edge = 0;

  // workload figures
  logic write_is_commit = 1'b0;
  logic last_out_valid = 1'b0;
  int commit_cycle = -1;
  int first_input_cycle = -1;
  int first_output_cycle = -1;
  int burst_length = 0;
  int burst_outputs = 0;

  // scan ports in the functional mode
  bit scan_noise = 1'b0;
  bit scan_release = 1'b0;

  task automatic fail_now(input string reason);
    $error("BENCH FAIL %s", reason);
    $finish;
  endtask

  task automatic check_field(input int cycle, input string field, input logic [127:0] expected, input logic [127:0] got);
    compared++;
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS)
        $display("cycle %0d %s expected %0h got %0h", cycle, field, expected, got);
    end
  endtask

  // bit 370 asks for a zero word, in offset binary when bit 369 is set
  task automatic check_zero_word(input int cycle, input logic [LINE_BITS-1:0] line);
    logic [127:0] expected;
    expected = line[369] ? OFFSET_ZERO : '0;
    zero_checks++;
    if (out_data !== expected) begin
      mismatches++;
      zero_mismatches++;
      if (mismatches <= MAX_REPORTS)
        $display("cycle %0d out_data zero word expected %0h got %0h", cycle, expected, out_data);
    end
  endtask

  // +test takes one case or a comma-separated list, run one after another
  task automatic split_names(input string names);
    int first;
    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names.getc(index) == ",") begin
        if (index == first)
          fail_now({"empty case name in +test=", names});
        case_names.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  task automatic load_case(input string name);
    file_name = {cases_dir, "/nzc_", name, ".hex"};
    file_handle = $fopen(file_name, "r");
    if (file_handle == 0)
      fail_now({"cannot open ", file_name});
    $fclose(file_handle);
    for (int index = 0; index < MAX_LINES; index++)
      vectors[index] = '0;
    $readmemh(file_name, vectors);
    line_count = -1;
    for (int index = 0; index < MAX_LINES; index++) begin
      if (vectors[index] === END_LINE) begin
        line_count = index;
        break;
      end
    end
    if (line_count <= 0)
      fail_now({"no end line in ", file_name});
  endtask

  task automatic apply_line(input logic [LINE_BITS-1:0] line);
    rst_n = line[383];
    axi_rst_n = line[382];
    in_valid = line[381];
    s_axi_awvalid = line[375];
    s_axi_wvalid = line[374];
    s_axi_bready = line[373];
    s_axi_arvalid = line[372];
    s_axi_rready = line[371];
    s_axi_awaddr = line[367:356];
    s_axi_araddr = line[355:344];
    s_axi_wstrb = line[343:340];
    s_axi_wdata = line[339:308];
    in_data = line[307:180];
  endtask

  task automatic drive_scan;
    if (scan_noise)
      scan_in = SCAN_CHAINS'({$urandom, $urandom});
    if (scan_release)
      scan_en = 1'($urandom);
  endtask

  // the commit is taken as done at the COMMIT write's B handshake, and the
  // measured burst is the run of in_valid cycles that follows it
  task automatic track_workload(input int cycle);
    if (cycle % 2 == 1) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        write_is_commit = s_axi_awaddr[11:2] == COMMIT_ADDR[11:2] && s_axi_wstrb[0] && s_axi_wdata[0];
      if (commit_cycle < 0 && write_is_commit && s_axi_bready && s_axi_bvalid === 1'b1)
        commit_cycle = cycle;
    end

    if (commit_cycle >= 0 && cycle > commit_cycle && first_input_cycle < 0 && in_valid)
      first_input_cycle = cycle;
    if (first_input_cycle >= 0 && cycle == first_input_cycle + burst_length && in_valid)
      burst_length++;

    if (first_input_cycle >= 0 && first_output_cycle < 0 && out_valid === 1'b1 && last_out_valid !== 1'b1)
      first_output_cycle = cycle;
    if (first_output_cycle >= 0 && cycle < first_output_cycle + burst_length && out_valid === 1'b1)
      burst_outputs++;
    last_out_valid = out_valid;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("delay=%d", delay_cycles))
      delay_cycles = 0;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    scan_noise = $test$plusargs("scan_noise");
    scan_release = $test$plusargs("scan_release");
    split_names(test_name);

    // Every case starts on an axi_clk edge, so a case of odd length is followed by one
    // idle cycle that repeats its last inputs.
    foreach (case_names[index]) begin
      load_case(case_names[index]);
      total_lines += line_count + line_count % 2;
    end

    // both clocks from absolute edge times, so that coincident edges fall in one time step
    fork
      forever begin
        #(period_ns * (clk_edge + 1) * 0.5 - $realtime);
        clk = (clk_edge % 2 == 0);
        clk_edge++;
      end

      forever begin
        #(period_ns * (2 * axi_edge + 1) * 0.5 - $realtime);
        axi_clk = (axi_edge % 2 == 0);
        axi_edge++;
      end

      begin
        #(period_ns * (total_lines + WATCHDOG_MARGIN));
        fail_now("watchdog, run exceeded the vector length");
      end
    join_none

    // drive at 1/4 period, compare at 3/4 period of each cycle
    foreach (case_names[name_index]) begin
      load_case(case_names[name_index]);
      $display("%s: %0d cycles at %0.3f ns", file_name, line_count, period_ns);
      case_mismatches = mismatches;
      case_compared = compared;
      case_zero_checks = zero_checks;
      case_zero_mismatches = zero_mismatches;
      if (name_index == 0) begin
        apply_line(vectors[0]);
        drive_scan();
      end

      for (int line = 0; line < line_count; line++) begin
        int cycle;
        cycle = case_start + line;
        vector = vectors[line];
        #(period_ns * (cycle + 0.75) - $realtime);
        apply_line(vector);
        drive_scan();

        #(period_ns * (cycle + 1.25) - $realtime);
        if (vector[379]) begin
          check_field(cycle, "out_valid", 128'(vector[179]), 128'(out_valid));
          check_field(cycle, "out_data", vector[127:0], out_data);
        end
        if (vector[370])
          check_zero_word(cycle, vector);
        if (vector[378]) begin
          check_field(cycle, "s_axi_awready", 128'(vector[178]), 128'(s_axi_awready));
          check_field(cycle, "s_axi_wready", 128'(vector[177]), 128'(s_axi_wready));
          check_field(cycle, "s_axi_bvalid", 128'(vector[176]), 128'(s_axi_bvalid));
          check_field(cycle, "s_axi_arready", 128'(vector[175]), 128'(s_axi_arready));
          check_field(cycle, "s_axi_rvalid", 128'(vector[174]), 128'(s_axi_rvalid));
          check_field(cycle, "s_axi_bresp", 128'(vector[171:170]), 128'(s_axi_bresp));
          check_field(cycle, "s_axi_rresp", 128'(vector[169:168]), 128'(s_axi_rresp));
          check_field(cycle, "s_axi_rdata", 128'(vector[167:136]), 128'(s_axi_rdata));
        end
        track_workload(cycle);
      end

      $display("CASE %s: %0d cycles, %0d words compared, %0d zero words checked, %0d mismatches, %0d of them in zero words",
               case_names[name_index], line_count, compared - case_compared, zero_checks - case_zero_checks,
               mismatches - case_mismatches, zero_mismatches - case_zero_mismatches);
      run_cycles += line_count;
      case_start += line_count + line_count % 2;
    end

    // figures and verdict
    if (scan_noise || scan_release)
      $display("SCAN PORTS scan_in %0s scan_en %0s: %0d cycles, %0d words compared, %0d mismatches",
               scan_noise ? "random" : "0", scan_release ? "random" : "0", run_cycles, compared, mismatches);
    if (test_name == "workload") begin
      if (first_output_cycle < 0)
        fail_now("latency not measured, no out_valid after the first word past the commit");
      $display("FIGURE latency_cycles %0d", first_output_cycle - first_input_cycle - delay_cycles);
      $display("FIGURE throughput_pct %0d", 100 * burst_outputs / burst_length);
    end
    if (mismatches > 0)
      fail_now($sformatf("%0d mismatches in %0d cycles", mismatches, run_cycles));
    $display("BENCH PASS");
    $finish;
  end

endmodule

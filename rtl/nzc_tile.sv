module nzc_tile
  import nzc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WORD_BITS-1:0]        feed_data,
  input  logic                        coef_wr_en,
  input  logic [3:0]                  coef_wr_addr,
  input  logic [15:0]                 coef_wr_data,
  input  logic                        coef_commit,
  output logic [SAMPLE_BITS-1:0]      lane_data,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SUM_BITS = 36;
  localparam int PRODUCT_ROWS = 4;
  localparam int SUM_ROWS = PRODUCT_ROWS * UNIQUE_TAPS + 1;
  localparam int FRACTION_BITS = 15;
  localparam int SPLIT_BITS = 28;
  localparam int TOTAL_BITS = SUM_BITS - FRACTION_BITS;

  assign scan_out = '0;

  // edge registers
  logic rst_q_n;
  logic coef_wr_en_q;
  logic [3:0] coef_wr_addr_q;
  logic [15:0] coef_wr_data_q;
  logic coef_commit_q;
  logic [TAPS-1:0][SAMPLE_BITS-1:0] window;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
    coef_wr_en_q <= coef_wr_en;
    coef_wr_addr_q <= coef_wr_addr;
    coef_wr_data_q <= coef_wr_data;
    coef_commit_q <= coef_commit;
  end

  // sample window, window[t] is x[n - t]
  always_ff @(posedge clk) begin
    for (int t = 0; t < LANES; t++) begin
      window[t] <= feed_data[SAMPLE_BITS * (LANES - 1 - t) +: SAMPLE_BITS];
    end
    for (int t = LANES; t < TAPS; t++) begin
      window[t] <= window[t - LANES];
    end
  end

  // coefficient banks
  logic [UNIQUE_TAPS-1:0][15:0] coef;

  nzc_tile_coef_bank u_coef_bank (
    .clk    (clk),
    .rst_n  (rst_q_n),
    .scan_en(scan_en),
    .wr_en  (coef_wr_en_q),
    .wr_addr(coef_wr_addr_q),
    .wr_data(coef_wr_data_q),
    .commit (coef_commit_q),
    .coef   (coef)
  );

  // pre-adders
  logic [UNIQUE_TAPS-1:0][16:0] pre_sum_q;

  for (genvar i = 0; i < UNIQUE_TAPS; i++) begin : g_pre_add
    logic [16:0] near;

    assign near = {window[i][SAMPLE_BITS-1], window[i]};

    if (i == TAPS - 1 - i) begin : g_centre
      always_ff @(posedge clk) begin
        pre_sum_q[i] <= near;
      end
    end else begin : g_pair
      logic [16:0] far;

      assign far = {window[TAPS-1-i][SAMPLE_BITS-1], window[TAPS-1-i]};

      always_ff @(posedge clk) begin
        pre_sum_q[i] <= near + far;
      end
    end
  end

  // multipliers
  logic [SUM_ROWS-1:0][SUM_BITS-1:0] sum_rows;

  for (genvar i = 0; i < UNIQUE_TAPS; i++) begin : g_tap
    logic [PRODUCT_ROWS-1:0][SUM_BITS-1:0] product;

    nzc_tile_multiplier #(
      .WIDTH       (SUM_BITS),
      .PRODUCT_ROWS(PRODUCT_ROWS)
    ) u_multiplier (
      .clk    (clk),
      .sample (pre_sum_q[i]),
      .coef   (coef[i]),
      .product(product)
    );

    for (genvar r = 0; r < PRODUCT_ROWS; r++) begin : g_row
      assign sum_rows[PRODUCT_ROWS * i + r] = product[r];
    end
  end

  // round half up
  assign sum_rows[SUM_ROWS-1] = SUM_BITS'(1) << (FRACTION_BITS - 1);

  // sum of products
  logic [1:0][SUM_BITS-1:0] sum_pair_q;

  nzc_tile_adder_tree #(
    .WIDTH      (SUM_BITS),
    .ROWS       (SUM_ROWS),
    .MIDDLE_ROWS(6)
  ) u_adder_tree (
    .clk (clk),
    .rows(sum_rows),
    .pair(sum_pair_q)
  );

  // carry-propagate add, split over two stages
  function automatic logic [SPLIT_BITS-FRACTION_BITS:0] lower_sum(logic [SPLIT_BITS-1:0] a, logic [SPLIT_BITS-1:0] b);
    logic [SPLIT_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (SPLIT_BITS - FRACTION_BITS + 1)'(sum >> FRACTION_BITS);
  endfunction

  logic [SPLIT_BITS-FRACTION_BITS:0] lower_q;
  logic [1:0][SUM_BITS-SPLIT_BITS-1:0] upper_q;

  always_ff @(posedge clk) begin
    lower_q <= lower_sum(sum_pair_q[0][SPLIT_BITS-1:0], sum_pair_q[1][SPLIT_BITS-1:0]);
    upper_q[0] <= sum_pair_q[0][SUM_BITS-1:SPLIT_BITS];
    upper_q[1] <= sum_pair_q[1][SUM_BITS-1:SPLIT_BITS];
  end

  logic [SUM_BITS-SPLIT_BITS-1:0] upper;
  logic [TOTAL_BITS-1:0] total;

  assign upper = upper_q[0] + upper_q[1] + (SUM_BITS - SPLIT_BITS)'(lower_q[SPLIT_BITS-FRACTION_BITS]);
  assign total = {upper, lower_q[SPLIT_BITS-FRACTION_BITS-1:0]};

  // saturate to 16 bits
  logic overflow;

  assign overflow = total[TOTAL_BITS-1:SAMPLE_BITS-1] != {(TOTAL_BITS - SAMPLE_BITS + 1){total[TOTAL_BITS-1]}};

  always_ff @(posedge clk) begin
    if (overflow) begin
      lane_data <= {total[TOTAL_BITS-1], {(SAMPLE_BITS - 1){~total[TOTAL_BITS-1]}}};
    end else begin
      lane_data <= total[SAMPLE_BITS-1:0];
    end
  end

endmodule

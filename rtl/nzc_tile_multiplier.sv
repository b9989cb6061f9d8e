module nzc_tile_multiplier #(
  parameter int WIDTH = 36,
  parameter int PRODUCT_ROWS = 4
) (
  input  logic                                clk,
  input  logic [16:0]                         sample,
  input  logic [15:0]                         coef,
  output logic [PRODUCT_ROWS-1:0][WIDTH-1:0]  product
);

  localparam int DIGITS = 8;
  localparam int PARTIAL_BITS = 18;
  localparam int ROWS = DIGITS + 1;

  // partial products carry their sign bit inverted, and one constant in the
  // spare row stands in for the sign extension of all of them
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (2 * j + PARTIAL_BITS - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [16:0] coef_ext;
  logic [PARTIAL_BITS-1:0] multiple_one;
  logic [PARTIAL_BITS-1:0] multiple_two;
  logic [DIGITS-1:0] negate;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign coef_ext = {coef, 1'b0};
  assign multiple_one = {sample[16], sample};
  assign multiple_two = {sample, 1'b0};

  // radix-4 booth digits of the coefficient
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triplet;
    logic select_one;
    logic select_two;
    logic [PARTIAL_BITS-1:0] selected;

    assign triplet = coef_ext[2 * j + 2 : 2 * j];
    assign negate[j] = triplet[2];
    assign select_one = triplet[1] ^ triplet[0];
    assign select_two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign selected = (({PARTIAL_BITS{select_one}} & multiple_one) | ({PARTIAL_BITS{select_two}} & multiple_two)) ^ {PARTIAL_BITS{negate[j]}};

    if (j == 0) begin : g_first
      assign rows[j] = WIDTH'({~selected[PARTIAL_BITS-1], selected[PARTIAL_BITS-2:0]});
    end else begin : g_next
      assign rows[j] = WIDTH'({~selected[PARTIAL_BITS-1], selected[PARTIAL_BITS-2:0], 1'b0, negate[j-1]}) << (2 * j - 2);
    end
  end

  assign rows[DIGITS] = SIGN_CONSTANT | (WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2));

  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] product_rows;

  nzc_tile_compressor #(
    .WIDTH   (WIDTH),
    .ROWS_IN (ROWS),
    .ROWS_OUT(PRODUCT_ROWS)
  ) u_compressor (
    .rows_in (rows),
    .rows_out(product_rows)
  );

  always_ff @(posedge clk) begin
    product <= product_rows;
  end

endmodule

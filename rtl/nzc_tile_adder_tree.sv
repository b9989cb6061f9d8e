module nzc_tile_adder_tree #(
  parameter int WIDTH = 36,
  parameter int ROWS = 41,
  parameter int MIDDLE_ROWS = 6
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      pair
);

  // first stage
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] middle;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] middle_q;

  nzc_tile_compressor #(
    .WIDTH   (WIDTH),
    .ROWS_IN (ROWS),
    .ROWS_OUT(MIDDLE_ROWS)
  ) u_first (
    .rows_in (rows),
    .rows_out(middle)
  );

  always_ff @(posedge clk) begin
    middle_q <= middle;
  end

  // second stage
  logic [1:0][WIDTH-1:0] pair_next;

  nzc_tile_compressor #(
    .WIDTH   (WIDTH),
    .ROWS_IN (MIDDLE_ROWS),
    .ROWS_OUT(2)
  ) u_second (
    .rows_in (middle_q),
    .rows_out(pair_next)
  );

  always_ff @(posedge clk) begin
    pair <= pair_next;
  end

endmodule

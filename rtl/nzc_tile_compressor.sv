module nzc_tile_compressor #(
  parameter int WIDTH = 36,
  parameter int ROWS_IN = 9,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;
  localparam int ROWS_NEXT = 2 * GROUPS + ROWS_IN % 3;

  if (ROWS_IN <= ROWS_OUT) begin : g_done
    for (genvar r = 0; r < ROWS_OUT; r++) begin : g_row
      if (r < ROWS_IN) begin : g_copy
        assign rows_out[r] = rows_in[r];
      end else begin : g_empty
        assign rows_out[r] = '0;
      end
    end
  end else begin : g_level
    logic [ROWS_NEXT-1:0][WIDTH-1:0] rows_next;

    // one row of 3:2 counters per group of three
    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = rows_in[3 * g];
      assign b = rows_in[3 * g + 1];
      assign c = rows_in[3 * g + 2];
      assign rows_next[2 * g] = a ^ b ^ c;
      assign rows_next[2 * g + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS_IN; r++) begin : g_pass
      assign rows_next[r - GROUPS] = rows_in[r];
    end

    nzc_tile_compressor #(
      .WIDTH   (WIDTH),
      .ROWS_IN (ROWS_NEXT),
      .ROWS_OUT(ROWS_OUT)
    ) u_next (
      .rows_in (rows_next),
      .rows_out(rows_out)
    );
  end

endmodule

module nzc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_sync_n
);

  logic rst_meta_n;

  always_ff @(posedge clk) begin
    rst_meta_n <= rst_in_n;
    rst_sync_n <= rst_meta_n;
  end

endmodule

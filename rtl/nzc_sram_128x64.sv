module nzc_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule

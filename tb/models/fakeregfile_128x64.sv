module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // access checks
  bit         write_order;
  logic       last_write;
  logic [6:0] last_write_addr;

  initial begin
    write_order = $test$plusargs("sram_write_order");
    last_write = 1'b0;
    last_write_addr = '0;
  end

  // The kit's register file gives no read result for a word that is written at the
  // same edge, so such a read fails the run. Both ports run on one clock here.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && ^{raddr_in, waddr_in} !== 1'bx && raddr_in == waddr_in)
      $error("BENCH FAIL %m: word %0d read and written at one edge", raddr_in);
  end

  // With +sram_write_order, a write in the cycle after a write must go to the next word,
  // as the delay buffer writes out of reset. Scan shift breaks this order, so the rule
  // is on only for the functional benches.
  always @(posedge wclk) begin
    if (write_order && wen_in === 1'b1 && last_write && waddr_in !== last_write_addr + 7'd1)
      $error("BENCH FAIL %m: word %0d written after word %0d", waddr_in, last_write_addr);
    last_write <= (wen_in === 1'b1);
    last_write_addr <= waddr_in;
  end

endmodule

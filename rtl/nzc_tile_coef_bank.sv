module nzc_tile_coef_bank
  import nzc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [3:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        commit,
  output logic [UNIQUE_TAPS-1:0][15:0] coef
);

  logic [UNIQUE_TAPS-1:0][15:0] shadow;
  logic [15:0] shadow_next;
  logic active_enable;
  logic active_clk;

  assign shadow_next = rst_n ? wr_data : '0;

  // shadow bank, one gate per entry
  for (genvar i = 0; i < UNIQUE_TAPS; i++) begin : g_shadow
    logic entry_enable;
    logic entry_clk;
    logic [15:0] entry;

    assign entry_enable = ~rst_n | (wr_en & (wr_addr == 4'(i)));

    nzc_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= shadow_next;
    end

    assign shadow[i] = entry;
  end

  // active bank
  assign active_enable = ~rst_n | commit;

  nzc_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (active_enable),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < UNIQUE_TAPS; i++) begin
      coef[i] <= rst_n ? shadow[i] : '0;
    end
  end

endmodule

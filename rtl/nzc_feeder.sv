module nzc_feeder
  import nzc_pkg::*;
(
  input  logic                                 clk,
  input  logic [WORD_BITS-1:0]                 in_data,
  output logic [LANES-1:0][WORD_BITS-1:0]      feed_data
);

  logic [LANES-1:0][SAMPLE_BITS-1:0] current;
  logic [LANES-1:0][SAMPLE_BITS-1:0] previous;

  // feeder 7 carries the mixer word unchanged, so its register is also the previous word
  assign current = in_data;
  assign previous = feed_data[LANES-1];

  // every tile gets its own register, although many hold the same sample, so keep
  // synthesis from merging them
  for (genvar phase = 0; phase < LANES; phase++) begin : g_phase
    (* keep *)
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= LANES - 1 - phase) begin
          feed_data[phase][SAMPLE_BITS*lane +: SAMPLE_BITS] <= current[lane - (LANES - 1) + phase];
        end else begin
          feed_data[phase][SAMPLE_BITS*lane +: SAMPLE_BITS] <= previous[lane + 1 + phase];
        end
      end
    end
  end

endmodule

module nzc_mixer
  import nzc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 direction_load,
  input  logic                 direction,
  input  logic [WORD_BITS-1:0] in_data,
  output logic [WORD_BITS-1:0] out_data
);

  // direction of the word now at the input, loaded one cycle ahead of word W
  logic mix_direction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_direction <= 1'b0;
    end else if (direction_load) begin
      mix_direction <= direction;
    end
  end

  function automatic logic [SAMPLE_BITS-1:0] negate(logic [SAMPLE_BITS-1:0] sample);
    return (sample == 16'h8000) ? 16'h7FFF : SAMPLE_BITS'(-sample);
  endfunction

  // sign pattern, period of four lanes
  logic [LANES-1:0][SAMPLE_BITS-1:0] in_lane;
  logic [LANES-1:0][SAMPLE_BITS-1:0] mixed;

  assign in_lane = in_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane % 4)
        0: mixed[lane] = in_lane[lane];
        1: mixed[lane] = mix_direction ? in_lane[lane] : negate(in_lane[lane]);
        2: mixed[lane] = negate(in_lane[lane]);
        default: mixed[lane] = mix_direction ? negate(in_lane[lane]) : in_lane[lane];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    out_data <= mixed;
  end

endmodule

module nzc_halfband
  import nzc_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] in_data,
  output logic [WORD_BITS-1:0] out_data
);

  localparam int SAMPLES = 4;
  localparam int DIGITS = 19;
  localparam int SUM_BITS = 33;
  localparam int KEEP_ROWS = 4;

  // canonical signed digits of the constants
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - (rest & 3);
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int tap = 0; tap < HB_TAPS; tap++) begin
      for (int position = 0; position < DIGITS; position++) begin
        count += (csd_digit(hb_coef(tap), position) != 0) ? 1 : 0;
      end
    end
    return count;
  endfunction

  // tap, shift and sign of term number
  function automatic int term_field(int term, int field);
    int count;
    int digit;
    count = 0;
    for (int tap = 0; tap < HB_TAPS; tap++) begin
      for (int position = 0; position < DIGITS; position++) begin
        digit = csd_digit(hb_coef(tap), position);
        if (digit != 0) begin
          if (count == term) begin
            return (field == 0) ? tap : (field == 1) ? position : int'(digit < 0);
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  // Each term row holds its pair sum with the sign bit inverted (negated terms invert
  // the other bits instead). The missing sign extension, the +1 of every negation and
  // the rounding half are one constant row.
  function automatic logic [SUM_BITS-1:0] constant_row(int terms);
    longint total;
    int shift;
    total = longint'(1) << 15;
    for (int term = 0; term < terms; term++) begin
      shift = term_field(term, 1);
      total -= longint'(1) << (16 + shift);
      if (term_field(term, 2) != 0) begin
        total += longint'(1) << shift;
      end
    end
    return SUM_BITS'(total);
  endfunction

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  // 3:2 counter row
  function automatic logic [SUM_BITS-1:0] counter_sum(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b,
                                                      logic [SUM_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] counter_carry(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b,
                                                        logic [SUM_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam int TERMS = term_count();
  localparam int ROWS = TERMS + 1;
  localparam int LEVELS = levels_to(ROWS, KEEP_ROWS);
  localparam logic [SUM_BITS-1:0] CONSTANT_ROW = constant_row(TERMS);

  // sample split
  logic [SAMPLES-1:0][15:0] in_i;
  logic [SAMPLES-1:0][15:0] in_q;

  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      in_i[j] = in_data[32*j +: 16];
      in_q[j] = in_data[32*j+16 +: 16];
    end
  end

  // I delay line
  logic [SAMPLES-1:0][15:0] i_delay1;
  logic [SAMPLES-1:0][15:0] i_delay2;
  logic [SAMPLES-1:0][15:0] i_delay3;
  logic [SAMPLES-1:2][15:0] i_delay4;

  always_ff @(posedge clk) begin
    i_delay1 <= in_i;
    i_delay2 <= i_delay1;
    i_delay3 <= i_delay2;
    i_delay4 <= i_delay3[SAMPLES-1:2];
  end

  // Q window, sQ[4k-11] to sQ[4k+3]
  logic [SAMPLES-1:0][15:0] q_history1;
  logic [SAMPLES-1:0][15:0] q_history2;
  logic [SAMPLES-1:1][15:0] q_history3;
  logic [14:0][15:0]        q_window;

  always_ff @(posedge clk) begin
    q_history1 <= in_q;
    q_history2 <= q_history1;
    q_history3 <= q_history2[SAMPLES-1:1];
  end

  assign q_window = {in_q, q_history1, q_history2, q_history3};

  // stage 1, symmetric pre-adds
  logic signed [16:0] pre_sum [SAMPLES][HB_TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < SAMPLES; j++) begin
      for (int tap = 0; tap < HB_TAPS; tap++) begin
        pre_sum[j][tap] <= 17'($signed(q_window[j + 6 + tap])) + 17'($signed(q_window[j + 5 - tap]));
      end
    end
  end

  // stage 2, shifted terms of all taps and carry-save reduction to four rows
  logic [SUM_BITS-1:0] partial [SAMPLES][KEEP_ROWS];

  for (genvar j = 0; j < SAMPLES; j++) begin : g_sample
    logic [SUM_BITS-1:0] term_rows [ROWS];

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      localparam int TAP = term_field(term, 0);
      localparam int SHIFT = term_field(term, 1);
      localparam bit NEGATIVE = term_field(term, 2) != 0;

      logic [16:0] pair;
      logic [16:0] pattern;

      assign pair = pre_sum[j][TAP];
      assign pattern = NEGATIVE ? {pair[16], ~pair[15:0]} : {~pair[16], pair[15:0]};
      assign term_rows[term] = SUM_BITS'(pattern) << SHIFT;
    end

    assign term_rows[TERMS] = CONSTANT_ROW;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = rows_after(ROWS, level);
      localparam int OUT_ROWS = rows_after(ROWS, level + 1);
      localparam int GROUPS = IN_ROWS / 3;

      logic [SUM_BITS-1:0] rows_in [IN_ROWS];
      logic [SUM_BITS-1:0] rows_out [OUT_ROWS];

      if (level == 0) begin : g_first
        assign rows_in = term_rows;
      end else begin : g_next
        assign rows_in = g_level[level - 1].rows_out;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_counter
        assign rows_out[2 * group] = counter_sum(rows_in[3 * group], rows_in[3 * group + 1],
                                                 rows_in[3 * group + 2]);
        assign rows_out[2 * group + 1] = counter_carry(rows_in[3 * group], rows_in[3 * group + 1],
                                                       rows_in[3 * group + 2]);
      end

      for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
        assign rows_out[row - GROUPS] = rows_in[row];
      end
    end

    always_ff @(posedge clk) begin
      for (int row = 0; row < KEEP_ROWS; row++) begin
        partial[j][row] <= g_level[LEVELS - 1].rows_out[row];
      end
    end
  end

  // stage 3, two counter rows, carry-propagate add, round half up and saturate
  logic [SUM_BITS-1:0]      first_sum [SAMPLES];
  logic [SUM_BITS-1:0]      first_carry [SAMPLES];
  logic [SUM_BITS-1:0]      total [SAMPLES];
  logic [16:0]              rounded [SAMPLES];
  logic [SAMPLES-1:0][15:0] interpolant;

  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      first_sum[j] = counter_sum(partial[j][0], partial[j][1], partial[j][2]);
      first_carry[j] = counter_carry(partial[j][0], partial[j][1], partial[j][2]);
      total[j] = counter_sum(first_sum[j], first_carry[j], partial[j][3])
                 + counter_carry(first_sum[j], first_carry[j], partial[j][3]);
      rounded[j] = total[j][SUM_BITS-1:16];
      if (rounded[j][16] == rounded[j][15]) begin
        interpolant[j] = rounded[j][15:0];
      end else begin
        interpolant[j] = {rounded[j][16], {15{~rounded[j][16]}}};
      end
    end
  end

  // even lanes carry sI[4k+j-6], from words k-2 and k-1
  always_ff @(posedge clk) begin
    out_data[15:0] <= i_delay4[2];
    out_data[47:32] <= i_delay4[3];
    out_data[79:64] <= i_delay3[0];
    out_data[111:96] <= i_delay3[1];
    for (int j = 0; j < SAMPLES; j++) begin
      out_data[32*j+16 +: 16] <= interpolant[j];
    end
  end

endmodule

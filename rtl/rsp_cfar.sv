// CFAR search over the range-angle map
//
// We read the map one row of three beams per cycle, column after column with no gap, so the pipeline below never
// stalls. Each row sum grows into a four-row total one row per stage, and the total from seven rows back completes
// the 24 training cells. The 3x3 local maximum is taken as soon as the row after the cell arrives and travels with
// the cell's power until the threshold is known. The compare 384*p > SCALE*T + 192 is the sign of one carry-save sum.
module rsp_cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        pass_beams32,
  input  logic [7:0]  pass_scale,
  output logic        pass_map_done,

  output logic        cfar_read,
  output logic [4:0]  cfar_column,
  output logic [5:0]  cfar_row,
  input  logic        cfar_words_valid,
  input  logic [95:0] cfar_words,

  output logic        detection_valid,
  output logic [31:0] detection_power,
  output logic [5:0]  detection_range,
  output logic [4:0]  detection_beam,
  output logic        search_done
);

  // A result leaves the pipeline this many steps after its request.
  localparam int LATENCY = 15;

  logic        searching;
  logic        gated_clk;
  logic [10:0] step;
  logic [4:0]  column_count;
  logic        last_step;

  logic [95:0] window [3];
  logic [17:0] row_save_sum_low;
  logic [16:0] row_save_carry_low;
  logic [13:0] row_save_sum_high;
  logic [14:0] row_save_carry_high;
  logic [17:0] row_low [2];
  logic [15:0] row_high [2];
  logic        row_carry;
  logic [17:0] pair_low;
  logic [16:0] pair_high;
  logic        pair_carry;
  logic [17:0] triple_low;
  logic [17:0] triple_high;
  logic        triple_carry;
  logic [17:0] quad_low [8];
  logic [7:0][17:0] quad_high;
  logic        quad_carry;
  logic [17:0] training_low [2];
  logic [18:0] training_high;
  logic        training_carry;
  logic [36:0] training;
  logic [31:0] power [10];
  logic [8:0]  local_max;
  logic [44:0] threshold_sum;
  logic [45:0] threshold_carry;

  // search control
  assign column_count = pass_beams32 ? 5'd30 : 5'd14;
  assign last_step = (step == {column_count, 6'(LATENCY)});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_done <= 1'b0;
    end else begin
      searching <= pass_start | (searching & ~last_step);
      search_done <= searching & last_step;
    end
  end

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (searching),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Step s requests cell s in column-major order from beam 1, and the last words arrive at step 64 * columns + 3.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      cfar_read <= 1'b0;
      cfar_column <= '0;
      cfar_row <= '0;
      pass_map_done <= 1'b0;
    end else begin
      step <= last_step ? '0 : step + 11'd1;
      cfar_read <= (step[10:6] < column_count);
      cfar_column <= step[10:6] + 5'd1;
      cfar_row <= step[5:0];
      pass_map_done <= (step == {column_count, 6'd3});
    end
  end

  // window of three rows
  always_ff @(posedge gated_clk) begin
    if (cfar_words_valid) begin
      window[0] <= cfar_words;
    end
    window[1] <= window[0];
    window[2] <= window[1];
  end

  // Row and training sums are split at bit 18, and each high half is added a cycle after its low half, with the
  // carry registered between them. Synthesis maps wide adds to nearly rippling chains, so a whole add of 34 bits or
  // more in one stage fails timing after placement.

  // rows in carry-save form
  always_ff @(posedge gated_clk) begin
    if (cfar_words_valid) begin
      row_save_sum_low <= cfar_words[17:0] ^ cfar_words[49:32] ^ cfar_words[81:64];
      row_save_carry_low <= (cfar_words[16:0] & cfar_words[48:32]) | (cfar_words[16:0] & cfar_words[80:64])
                          | (cfar_words[48:32] & cfar_words[80:64]);
    end
    row_save_sum_high <= window[0][31:18] ^ window[0][63:50] ^ window[0][95:82];
    row_save_carry_high <= (window[0][31:17] & window[0][63:49]) | (window[0][31:17] & window[0][95:81])
                         | (window[0][63:49] & window[0][95:81]);
  end

  // low halves
  always_ff @(posedge gated_clk) begin
    {row_carry, row_low[0]} <= {1'b0, row_save_sum_low} + {1'b0, row_save_carry_low, 1'b0};
    row_low[1] <= row_low[0];
    {pair_carry, pair_low} <= {1'b0, row_low[0]} + {1'b0, row_low[1]};
    {triple_carry, triple_low} <= {1'b0, row_low[0]} + {1'b0, pair_low};
    {quad_carry, quad_low[0]} <= {1'b0, row_low[0]} + {1'b0, triple_low};
    for (int i = 1; i < 8; i++) begin
      quad_low[i] <= quad_low[i-1];
    end
    {training_carry, training_low[0]} <= {1'b0, quad_low[0]} + {1'b0, quad_low[7]};
    training_low[1] <= training_low[0];
  end

  // high halves, a cycle later
  always_ff @(posedge gated_clk) begin
    row_high[0] <= {2'b00, row_save_sum_high} + {1'b0, row_save_carry_high} + {15'd0, row_carry};
    row_high[1] <= row_high[0];
    pair_high <= {1'b0, row_high[0]} + {1'b0, row_high[1]} + {16'd0, pair_carry};
    triple_high <= {2'b00, row_high[0]} + {1'b0, pair_high} + {17'd0, triple_carry};
    quad_high[0] <= {2'b00, row_high[0]} + triple_high + {17'd0, quad_carry};
    for (int i = 1; i < 8; i++) begin
      quad_high[i] <= quad_high[i-1];
    end
    training_high <= {1'b0, quad_high[0]} + {1'b0, quad_high[7]} + {18'd0, training_carry};
  end

  assign training = {training_high, training_low[1]};

  // local maximum with the search-order tie rule
  logic [31:0] center;
  logic        before_smaller;
  logic        after_not_larger;

  assign center = window[1][63:32];
  assign before_smaller = (center > window[2][31:0]) & (center > window[1][31:0]) & (center > window[0][31:0])
                        & (center > window[2][63:32]);
  assign after_not_larger = (center >= window[0][63:32]) & (center >= window[2][95:64])
                          & (center >= window[1][95:64]) & (center >= window[0][95:64]);

  always_ff @(posedge gated_clk) begin
    local_max <= {local_max[7:0], before_smaller & after_not_larger};
    power[0] <= center;
    for (int i = 1; i < 10; i++) begin
      power[i] <= power[i-1];
    end
  end

  // threshold as the sign of SCALE*T + 192 - 384*p
  //
  // SCALE*T is at most 255 * 24 * (2^32 - 1), below 2^45, and 384*p is below 2^41, so the difference fits 46 bits
  // in two's complement and bit 45 is its sign. The tree below works modulo 2^46.
  function automatic logic [45:0] majority(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [45:0] operand [11];
  logic [45:0] level1 [8];
  logic [45:0] level2 [6];
  logic [45:0] level3 [4];
  logic [45:0] level4 [3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      operand[i] = pass_scale[i] ? ({9'd0, training} << i) : '0;
    end
    operand[8] = ~{6'd0, power[7], 8'd0};
    operand[9] = ~{7'd0, power[7], 7'd0};
    operand[10] = 46'd194;
  end

  assign level1[0] = operand[0] ^ operand[1] ^ operand[2];
  assign level1[1] = majority(operand[0], operand[1], operand[2]);
  assign level1[2] = operand[3] ^ operand[4] ^ operand[5];
  assign level1[3] = majority(operand[3], operand[4], operand[5]);
  assign level1[4] = operand[6] ^ operand[7] ^ operand[8];
  assign level1[5] = majority(operand[6], operand[7], operand[8]);
  assign level1[6] = operand[9];
  assign level1[7] = operand[10];

  assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1] = majority(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
  assign level2[3] = majority(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = majority(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3] ^ level2[4] ^ level2[5];
  assign level3[3] = majority(level2[3], level2[4], level2[5]);

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = majority(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Bit 45 of the sum row is always 1, whatever the inputs, because the sign ones of the two negated power terms
  // leave it set. We keep bits 44:0 only and count that bit in the sign below.
  always_ff @(posedge gated_clk) begin
    threshold_sum <= 45'(level4[0] ^ level4[1] ^ level4[2]);
    threshold_carry <= majority(level4[0], level4[1], level4[2]);
  end

  // detection
  logic        threshold_carry_in;
  logic [5:0]  result_row;
  logic [4:0]  result_column;
  logic        tested;
  logic        found;

  // Sign bit of 2^45 + threshold_sum + threshold_carry, with the carry into it found by a compare
  assign threshold_carry_in = (threshold_sum > ~threshold_carry[44:0]);
  assign result_row = step[5:0] - 6'(LATENCY);
  assign result_column = step[10:6] + 5'd1 - {4'd0, (step[5:0] < 6'(LATENCY))};
  // Column 0 stands for the pipeline's first steps of a search, which hold no cell of this search yet.
  assign tested = (result_row >= 6'd5) & (result_row <= 6'd58) & (result_column != 5'd0);
  assign found = ~(threshold_carry[45] ^ threshold_carry_in) & local_max[8] & tested;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_valid <= 1'b0;
    end else begin
      detection_valid <= found;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (found) begin
      detection_range <= result_row;
      detection_beam <= result_column;
    end
  end

  assign detection_power = power[9];

endmodule

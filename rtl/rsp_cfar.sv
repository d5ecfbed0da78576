// CFAR search over the range-angle map
//
// We read the map one row of three beams per cycle, column after column with no gap, so the pipeline below never
// stalls. Each row sum enters a four-row running total, and the total from seven rows back completes the 24
// training cells. The 3x3 local maximum is taken as soon as the row after the cell arrives and travels with the
// cell's power until the threshold is known. The compare 384*p > SCALE*T + 192 is the sign of one carry-save sum.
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
  localparam int LATENCY = 14;

  logic        searching;
  logic        gated_clk;
  logic [10:0] step;
  logic [4:0]  column_count;
  logic        last_step;

  logic [95:0] window [3];
  logic [33:0] row_sum [4];
  logic [35:0] quad_sum [8];
  logic [36:0] training;
  logic [31:0] power [9];
  logic [7:0]  local_max;
  logic [46:0] threshold_sum;
  logic [46:0] threshold_carry;

  // search control
  assign column_count = pass_beams32 ? 5'd30 : 5'd14;
  assign last_step = (step == {column_count, 6'd14});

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

  // row sums and training sum
  always_ff @(posedge gated_clk) begin
    row_sum[0] <= {2'b00, window[0][31:0]} + {2'b00, window[0][63:32]} + {2'b00, window[0][95:64]};
    row_sum[1] <= row_sum[0];
    row_sum[2] <= row_sum[1];
    row_sum[3] <= row_sum[2];
    quad_sum[0] <= {2'b00, row_sum[0]} + {2'b00, row_sum[1]} + {2'b00, row_sum[2]} + {2'b00, row_sum[3]};
    for (int i = 1; i < 8; i++) begin
      quad_sum[i] <= quad_sum[i-1];
    end
    training <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[7]};
  end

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
    local_max <= {local_max[6:0], before_smaller & after_not_larger};
    power[0] <= center;
    for (int i = 1; i < 9; i++) begin
      power[i] <= power[i-1];
    end
  end

  // threshold as the sign of SCALE*T + 192 - 384*p
  function automatic logic [46:0] majority(input logic [46:0] a, input logic [46:0] b, input logic [46:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [46:0] operand [11];
  logic [46:0] level1 [8];
  logic [46:0] level2 [6];
  logic [46:0] level3 [4];
  logic [46:0] level4 [3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      operand[i] = pass_scale[i] ? ({10'd0, training} << i) : '0;
    end
    operand[8] = ~{7'd0, power[6], 8'd0};
    operand[9] = ~{8'd0, power[6], 7'd0};
    operand[10] = 47'd194;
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

  always_ff @(posedge gated_clk) begin
    threshold_sum <= level4[0] ^ level4[1] ^ level4[2];
    threshold_carry <= majority(level4[0], level4[1], level4[2]);
  end

  // detection
  logic        threshold_carry_in;
  logic [5:0]  result_row;
  logic [4:0]  result_column;
  logic        tested;
  logic        found;

  // Sign bit of threshold_sum + threshold_carry; the carry into it is a compare.
  assign threshold_carry_in = (threshold_sum[45:0] > ~threshold_carry[45:0]);
  assign result_row = step[5:0] - 6'(LATENCY);
  assign result_column = step[10:6] + 5'd1 - {4'd0, (step[5:0] < 6'(LATENCY))};
  assign tested = (result_row >= 6'd5) & (result_row <= 6'd58);
  assign found = (threshold_sum[46] ^ threshold_carry[46] ^ threshold_carry_in) & local_max[7] & tested;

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

  assign detection_power = power[8];

endmodule

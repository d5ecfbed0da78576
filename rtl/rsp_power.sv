// Squared magnitude of the beam sums, one unit shared by the staggered lanes
module rsp_power #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*25-1:0]  lane_real,
  input  logic [LANES*25-1:0]  lane_imag,
  input  logic [5:0]           beam_bin,
  input  logic [2:0]           beam_group,
  input  logic                 beam_half,
  input  logic                 beam_first,

  output logic                 power_valid,
  output logic [1:0]           power_bank,
  output logic [8:0]           power_address,
  output logic                 power_first,
  output logic [25:0]          power_value,

  output logic                 power_busy
);

  // Lane select: the lanes are two cycles apart, so at most one is valid
  logic [12:0] select_u;
  logic [12:0] select_v;
  logic [1:0]  select_bank;

  always_comb begin
    select_u = '0;
    select_v = '0;
    select_bank = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l]) begin
        select_u = select_u | lane_real[25*l+12 +: 13];
        select_v = select_v | lane_imag[25*l+12 +: 13];
        select_bank = select_bank | 2'(l * 4 / LANES) | {1'b0, beam_half};
      end
    end
  end

  // Truncated sums
  logic        truncate_valid;
  logic [12:0] truncate_u;
  logic [12:0] truncate_v;
  logic [1:0]  truncate_bank;
  logic [8:0]  truncate_address;
  logic        truncate_first;
  logic        truncate_clk;

  rsp_clock_gate u_truncate_gate (
    .clk         (clk),
    .enable      (|lane_valid),
    .test_enable (scan_en),
    .gated_clk   (truncate_clk)
  );

  always_ff @(posedge truncate_clk) begin
    truncate_u <= select_u;
    truncate_v <= select_v;
    truncate_bank <= select_bank;
    truncate_address <= {beam_bin, beam_group};
    truncate_first <= beam_first;
  end

  // Square of a 13-bit signed value from the bit products of its magnitude, which needs half the terms of a
  // general multiplier at the same depth
  function automatic logic [24:0] square(input logic [12:0] value);
    logic [12:0] magnitude;
    magnitude = value[12] ? 13'(-value) : value;
    square = '0;
    for (int i = 0; i < 13; i++) begin
      square = square + (25'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 13; j++) begin
        square = square + (25'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
  endfunction

  // Squares
  logic        square_valid;
  logic [24:0] square_u;
  logic [24:0] square_v;
  logic [1:0]  square_bank;
  logic [8:0]  square_address;
  logic        square_first;
  logic        square_clk;

  rsp_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (truncate_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_u <= square(truncate_u);
    square_v <= square(truncate_v);
    square_bank <= truncate_bank;
    square_address <= truncate_address;
    square_first <= truncate_first;
  end

  // Sum
  logic sum_clk;

  rsp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    power_value <= 26'(square_u) + 26'(square_v);
    power_bank <= square_bank;
    power_address <= square_address;
    power_first <= square_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncate_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      truncate_valid <= |lane_valid;
      square_valid <= truncate_valid;
      power_valid <= square_valid;
    end
  end

  assign power_busy = truncate_valid || square_valid || power_valid;

endmodule

// One beamformer lane: a complex multiply-accumulate over the eight antennas of a beam.
// The lane runs DELAY cycles behind lane 0 and takes its sample and coefficient slice through delay flops of
// its own. The four products are registered, and the beam sum is ready in the cycle after the last antenna.
module rsp_bf_lane #(
  parameter int DELAY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        mac_last,
  input  logic [12:0] sample_i,
  input  logic [12:0] sample_q,
  input  logic [15:0] coefficient,

  output logic        sum_valid,
  output logic [24:0] sum_real,
  output logic [24:0] sum_imag,
  output logic        lane_active
);

  // Operands after the lane's delay
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [12:0] operand_i;
  logic [12:0] operand_q;
  logic [15:0] operand_coefficient;
  logic        delay_active;

  if (DELAY == 0) begin : g_direct
    assign operand_valid = mac_valid;
    assign operand_first = mac_first;
    assign operand_last = mac_last;
    assign operand_i = sample_i;
    assign operand_q = sample_q;
    assign operand_coefficient = coefficient;
    assign delay_active = 1'b0;
  end else begin : g_delay
    // Delay line of the lane's own, kept so that lanes do not share it
    (* keep *) logic [DELAY-1:0]       delay_valid;
    (* keep *) logic [DELAY-1:0]       delay_first;
    (* keep *) logic [DELAY-1:0]       delay_last;
    (* keep *) logic [DELAY-1:0][12:0] delay_i;
    (* keep *) logic [DELAY-1:0][12:0] delay_q;
    (* keep *) logic [DELAY-1:0][15:0] delay_coefficient;
    logic delay_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[DELAY-2:0], mac_valid};
      end
    end

    rsp_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (mac_valid || (|delay_valid[DELAY-2:0])),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    // Stages shift together; after a burst they all settle to its last operands, which the inputs hold
    always_ff @(posedge delay_clk) begin
      delay_first <= {delay_first[DELAY-2:0], mac_first};
      delay_last <= {delay_last[DELAY-2:0], mac_last};
      delay_i <= {delay_i[DELAY-2:0], sample_i};
      delay_q <= {delay_q[DELAY-2:0], sample_q};
      delay_coefficient <= {delay_coefficient[DELAY-2:0], coefficient};
    end

    assign operand_valid = delay_valid[DELAY-1];
    assign operand_first = delay_first[DELAY-1];
    assign operand_last = delay_last[DELAY-1];
    assign operand_i = delay_i[DELAY-1];
    assign operand_q = delay_q[DELAY-1];
    assign operand_coefficient = delay_coefficient[DELAY-1];
    assign delay_active = |delay_valid;
  end

  // Signed 8 x 13 product as one sum of Baugh-Wooley bit products, which maps smaller than the generic
  // multiplier at the same depth. The terms that carry a negative weight enter inverted, with a constant.
  function automatic logic [20:0] product(input logic [7:0] coefficient_part, input logic [12:0] sample_part);
    logic [20:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 13; j++) begin
        if ((i == 7) != (j == 12)) begin
          total = total + (21'(!(coefficient_part[i] & sample_part[j])) << (i + j)) - (21'd1 << (i + j));
        end else begin
          total = total + (21'(coefficient_part[i] & sample_part[j]) << (i + j));
        end
      end
    end
    return total;
  endfunction

  // Products
  logic [7:0]         coefficient_i;
  logic [7:0]         coefficient_q;
  logic signed [20:0] product_ii;
  logic signed [20:0] product_qq;
  logic signed [20:0] product_iq;
  logic signed [20:0] product_qi;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_clk;

  assign coefficient_i = operand_coefficient[7:0];
  assign coefficient_q = operand_coefficient[15:8];

  rsp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ii <= product(coefficient_i, operand_i);
    product_qq <= product(coefficient_q, operand_q);
    product_iq <= product(coefficient_i, operand_q);
    product_qi <= product(coefficient_q, operand_i);
    product_first <= operand_first;
    product_last <= operand_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      sum_valid <= product_valid && product_last;
    end
  end

  // Accumulate over the antennas
  logic signed [24:0] base_real;
  logic signed [24:0] base_imag;
  logic accumulate_clk;

  assign base_real = product_first ? 25'sd0 : $signed(sum_real);
  assign base_imag = product_first ? 25'sd0 : $signed(sum_imag);

  rsp_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum_real <= base_real + 25'(product_ii) - 25'(product_qq);
    sum_imag <= base_imag + 25'(product_iq) + 25'(product_qi);
  end

  assign lane_active = delay_active || product_valid || sum_valid;

endmodule

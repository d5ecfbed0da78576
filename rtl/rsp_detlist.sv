// Detection list, the 16 strongest local maxima sorted by power
//
// An insertion takes one cycle: every entry compares its power with the new one, the entries that are weaker move
// down one place and the new detection takes the first freed place. Entries at or beyond the count are stale and
// never compared, so a clear only resets the count.
module rsp_detlist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,

  input  logic        detection_valid,
  input  logic [31:0] detection_power,
  input  logic [5:0]  detection_range,
  input  logic [4:0]  detection_beam,

  output logic [4:0]  list_count,

  input  logic [3:0]  assoc_index,
  output logic [5:0]  assoc_range,
  output logic [4:0]  assoc_beam,

  input  logic [3:0]  record_index,
  output logic [31:0] record_power,
  output logic [5:0]  record_range,
  output logic [4:0]  record_beam
);

  logic        gated_clk;
  logic [31:0] power [16];
  logic [5:0]  range [16];
  logic [4:0]  beam [16];
  logic [15:0] keep;

  // The enable is the OR of two flops, both launched one cycle ahead.
  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_start | detection_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // entries that stay in place
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep[i] = (5'(i) < list_count) & (power[i] >= detection_power);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (pass_start) begin
      list_count <= '0;
    end else if (detection_valid && list_count != 5'd16) begin
      list_count <= list_count + 5'd1;
    end
  end

  // insertion
  always_ff @(posedge gated_clk) begin
    if (detection_valid) begin
      if (!keep[0]) begin
        power[0] <= detection_power;
        range[0] <= detection_range;
        beam[0] <= detection_beam;
      end
      for (int i = 1; i < 16; i++) begin
        if (!keep[i]) begin
          power[i] <= keep[i-1] ? detection_power : power[i-1];
          range[i] <= keep[i-1] ? detection_range : range[i-1];
          beam[i] <= keep[i-1] ? detection_beam : beam[i-1];
        end
      end
    end
  end

  // read ports
  assign assoc_range = range[assoc_index];
  assign assoc_beam = beam[assoc_index];
  assign record_power = power[record_index];
  assign record_range = range[record_index];
  assign record_beam = beam[record_index];

endmodule

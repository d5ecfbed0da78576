// Detection list, the 16 strongest local maxima sorted by power
//
// A detection is first registered here, beside the list and on the list's own gated clock, and is inserted in the
// next cycle. An insertion takes one cycle: every entry compares its power with the new one, the entries that are
// weaker move down one place and the new detection takes the first freed place. Entries at or beyond the count are
// stale and never compared, so a clear only resets the count.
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
  output logic        list_dropped,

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
  logic        insert_valid;
  logic [31:0] insert_power;
  logic [5:0]  insert_range;
  logic [4:0]  insert_beam;

  // The enable is the OR of three flops, all launched one cycle ahead.
  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_start | detection_valid | insert_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= detection_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (detection_valid) begin
      insert_power <= detection_power;
      insert_range <= detection_range;
      insert_beam <= detection_beam;
    end
  end

  // entries that stay in place
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep[i] = (5'(i) < list_count) & (power[i] >= insert_power);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (pass_start) begin
      list_count <= '0;
    end else if (insert_valid && list_count != 5'd16) begin
      list_count <= list_count + 5'd1;
    end
  end

  // A maximum offered to a full list displaces the weakest entry or is dropped itself. Either way the first one of
  // a pass is reported, and the flag keeps later ones quiet until the next pass_start.
  logic dropped;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (pass_start) begin
      dropped <= 1'b0;
    end else if (insert_valid && list_count == 5'd16) begin
      dropped <= 1'b1;
    end
  end

  assign list_dropped = insert_valid && list_count == 5'd16 && !dropped;

  // insertion
  always_ff @(posedge gated_clk) begin
    if (insert_valid) begin
      if (!keep[0]) begin
        power[0] <= insert_power;
        range[0] <= insert_range;
        beam[0] <= insert_beam;
      end
      for (int i = 1; i < 16; i++) begin
        if (!keep[i]) begin
          power[i] <= keep[i-1] ? insert_power : power[i-1];
          range[i] <= keep[i-1] ? insert_range : range[i-1];
          beam[i] <= keep[i-1] ? insert_beam : beam[i-1];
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

// Clutter removal on the six-stage path from the rx_ pins to the cr_ pins.
// The second stage subtracts the background that was fetched after the previous sample (entry + 1), or the
// register copy of entry 0 for a sample with a marker. The third stage finishes the new background and writes
// it to the RAM, after the prefetch read of the next entry has been issued. Three relay stages carry the sample
// across the block to the east output flops.
module rsp_clutter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  frame_clutter_shift,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_sos,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [8:0]  in_entry,

  output logic        clutter_ram_enable,
  output logic        clutter_ram_write,
  output logic [8:0]  clutter_ram_address,
  output logic [31:0] clutter_ram_wdata,
  input  logic [31:0] clutter_ram_rdata,

  output logic [12:0] clean_i,
  output logic [12:0] clean_q,

  output logic        cr_valid,
  output logic [12:0] cr_i,
  output logic [12:0] cr_q,
  output logic        cr_sof,
  output logic        cr_sos,

  output logic        status_seeding,
  output logic        clutter_busy
);

  // Background of this sample
  logic [31:0] prefetch;
  logic [31:0] zero_background;
  logic [31:0] background;
  logic        seeding;

  assign background = (in_sof || in_sos) ? zero_background : prefetch;

  // Subtract
  logic signed [12:0] subtract_i;
  logic signed [12:0] subtract_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign subtract_i = 13'($signed(in_i)) - 13'($signed(background[15:4]));
  assign subtract_q = 13'($signed(in_q)) - 13'($signed(background[31:20]));
  assign difference_i = 17'($signed({in_i, 4'd0})) - 17'($signed(background[15:0]));
  assign difference_q = 17'($signed({in_q, 4'd0})) - 17'($signed(background[31:16]));

  // Second stage
  logic        stage2_valid;
  logic        stage2_sof;
  logic        stage2_sos;
  logic [8:0]  stage2_entry;
  logic [3:0]  stage2_shift;
  logic [31:0] stage2_background;
  logic [16:0] stage2_difference_i;
  logic [16:0] stage2_difference_q;
  logic        stage2_clk;

  rsp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // While reseeding we pass x << 4 as the difference with a zero background and no shift
  always_ff @(posedge stage2_clk) begin
    clean_i <= seeding ? 13'd0 : subtract_i;
    clean_q <= seeding ? 13'd0 : subtract_q;
    stage2_sof <= in_sof;
    stage2_sos <= in_sos;
    stage2_entry <= in_entry;
    stage2_shift <= seeding ? 4'd0 : frame_clutter_shift;
    stage2_background <= seeding ? 32'd0 : background;
    stage2_difference_i <= seeding ? 17'($signed({in_i, 4'd0})) : difference_i;
    stage2_difference_q <= seeding ? 17'($signed({in_q, 4'd0})) : difference_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      seeding <= 1'b1;
    end else begin
      stage2_valid <= in_valid;
      if (in_valid && (in_entry == 9'd511)) begin
        seeding <= 1'b0;
      end
    end
  end

  assign status_seeding = seeding;

  // Background update
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic [15:0] update_i;
  logic [15:0] update_q;

  assign shifted_i = $signed(stage2_difference_i) >>> stage2_shift;
  assign shifted_q = $signed(stage2_difference_q) >>> stage2_shift;
  assign update_i = 16'(17'($signed(stage2_background[15:0])) + shifted_i);
  assign update_q = 16'(17'($signed(stage2_background[31:16])) + shifted_q);

  logic stage3_clk;

  rsp_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    clutter_ram_wdata <= {update_q, update_i};
    if (stage2_entry == 9'd0) begin
      zero_background <= {update_q, update_i};
    end
  end

  // RAM port: prefetch read of the next entry, then the write of this one.
  // A read requested in the same cycle as a write wins, because the prefetch of the newer sample is the one
  // that later samples depend on; the write only happens with samples closer than four cycles.
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clutter_ram_enable <= 1'b0;
      clutter_ram_write <= 1'b0;
      clutter_ram_address <= 9'd0;
      read_done <= 1'b0;
    end else begin
      clutter_ram_enable <= in_valid || stage2_valid;
      clutter_ram_write <= !in_valid;
      if (in_valid) begin
        clutter_ram_address <= in_entry + 9'd1;
      end else if (stage2_valid) begin
        clutter_ram_address <= stage2_entry;
      end
      read_done <= clutter_ram_enable && !clutter_ram_write;
    end
  end

  // Read data straight into flops at the macro pins
  logic pins_clk;

  rsp_clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    prefetch <= clutter_ram_rdata;
  end

  // Relay stages across the block, kept apart for placement
  (* keep *) logic        relay1_valid;
  (* keep *) logic        relay1_sof;
  (* keep *) logic        relay1_sos;
  (* keep *) logic [12:0] relay1_i;
  (* keep *) logic [12:0] relay1_q;
  (* keep *) logic        relay2_valid;
  (* keep *) logic        relay2_sof;
  (* keep *) logic        relay2_sos;
  (* keep *) logic [12:0] relay2_i;
  (* keep *) logic [12:0] relay2_q;
  (* keep *) logic        relay3_valid;
  (* keep *) logic        relay3_sof;
  (* keep *) logic        relay3_sos;
  (* keep *) logic [12:0] relay3_i;
  (* keep *) logic [12:0] relay3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay1_valid <= 1'b0;
      relay2_valid <= 1'b0;
      relay3_valid <= 1'b0;
      cr_valid <= 1'b0;
    end else begin
      relay1_valid <= stage2_valid;
      relay2_valid <= relay1_valid;
      relay3_valid <= relay2_valid;
      cr_valid <= relay3_valid;
    end
  end

  // The RAM's write flop rests at 1, so the region runs until it is back there.
  assign clutter_busy = stage2_valid || clutter_ram_enable || !clutter_ram_write || read_done || relay1_valid
    || relay2_valid || relay3_valid || cr_valid;

  logic relay1_clk;
  logic relay2_clk;
  logic relay3_clk;
  logic output_clk;

  rsp_clock_gate u_relay1_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (relay1_clk)
  );

  rsp_clock_gate u_relay2_gate (
    .clk         (clk),
    .enable      (relay1_valid),
    .test_enable (scan_en),
    .gated_clk   (relay2_clk)
  );

  rsp_clock_gate u_relay3_gate (
    .clk         (clk),
    .enable      (relay2_valid),
    .test_enable (scan_en),
    .gated_clk   (relay3_clk)
  );

  rsp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (relay3_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge relay1_clk) begin
    relay1_sof <= stage2_sof;
    relay1_sos <= stage2_sos;
    relay1_i <= clean_i;
    relay1_q <= clean_q;
  end

  always_ff @(posedge relay2_clk) begin
    relay2_sof <= relay1_sof;
    relay2_sos <= relay1_sos;
    relay2_i <= relay1_i;
    relay2_q <= relay1_q;
  end

  always_ff @(posedge relay3_clk) begin
    relay3_sof <= relay2_sof;
    relay3_sos <= relay2_sos;
    relay3_i <= relay2_i;
    relay3_q <= relay2_q;
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_sof <= 1'b0;
      cr_sos <= 1'b0;
      cr_i <= 13'd0;
      cr_q <= 13'd0;
    end else begin
      cr_sof <= relay3_sof;
      cr_sos <= relay3_sos;
      cr_i <= relay3_i;
      cr_q <= relay3_q;
    end
  end

endmodule

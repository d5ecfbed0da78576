// Receiver input: west-edge flops, sample counters and framing checks.
// The west flops take the rx_ pins and the ENABLE bit with no logic in front, and they are the first of the six
// clutter stages. From them we work out the stream state, the entry and the acceptance of an rx_sof. The second
// stage keeps the frame state (open, tail, snapshot), marks the frame bad on its first framing error and tags each
// imaged sample with antenna, bin and first-snapshot flag. A bad frame's remaining samples only feed the clutter
// stream.
module rsp_rx #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_sof,
  input  logic        rx_sos,

  input  logic        cfg_enable,
  input  logic [6:0]  frame_snapshots,
  input  logic        map_reserved,

  output logic        frame_accept,
  output logic        frame_accept_good,
  output logic        in_accept,

  output logic        in_valid,
  output logic        in_sof,
  output logic        in_sos,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  output logic [8:0]  in_entry,

  output logic        image_valid,
  output logic [2:0]  image_antenna,
  output logic [5:0]  image_bin,
  output logic        image_first,

  output logic        frame_active,
  output logic        frame_complete,
  output logic        frame_error
);

  localparam int INTERVAL = 32 / LANES;
  localparam int INTERVAL_BITS = $clog2(INTERVAL + 1);
  localparam logic [INTERVAL_BITS-1:0] INTERVAL_FULL = INTERVAL_BITS'(INTERVAL);

  // West input flops.
  // Only pin_valid is reset, because the other three are read only together with it.
  logic pin_valid;
  logic pin_sof;
  logic pin_sos;
  logic pin_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_sof <= rx_sof;
    pin_sos <= rx_sos;
    pin_enable <= cfg_enable;
  end

  // Sample interval
  logic [INTERVAL_BITS-1:0] since;
  logic in_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= INTERVAL_FULL;
    end else if (pin_valid) begin
      since <= INTERVAL_BITS'(1);
    end else if (since != INTERVAL_FULL) begin
      since <= since + INTERVAL_BITS'(1);
    end
  end

  assign in_close = (since != INTERVAL_FULL);

  // Stream state and markers of the sample in the input flops.
  // The stream state flop lags the pins by one sample, so an rx_sof still in the input flops overrides it.
  logic stream_active;
  logic stream_now;
  logic in_seen;

  assign stream_now = (pin_valid && pin_sof) ? pin_enable : stream_active;
  assign in_valid = pin_valid && stream_now;
  assign in_sof = pin_valid && pin_sof;
  assign in_sos = pin_valid && pin_sos;
  assign in_seen = in_sof || in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else begin
      stream_active <= stream_now;
    end
  end

  // Sample flops, clocked only for a sample on the pins
  // The gate takes rx_valid straight from its pin. Only the clock gate sees it ahead of the input flops, and the
  // data are read only one cycle after a valid.
  logic capture_clk;

  rsp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    in_i <= rx_i;
    in_q <= rx_q;
  end

  // Entry, counted for every sample taken
  logic tag_clk;
  logic [8:0] entry_next;
  logic in_wrap;

  rsp_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  assign in_entry = (in_sof || in_sos) ? 9'd0 : entry_next;
  assign in_wrap = (entry_next == 9'd0);

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_next <= 9'd0;
    end else begin
      entry_next <= in_entry + 9'd1;
    end
  end

  // Map still owned by the previous frame, including a completion by the sample in the input flops
  logic frame_state_open;
  logic frame_tail;
  logic [5:0] snapshot;
  logic last_sample;
  logic completing;
  logic map_busy;

  assign last_sample = (in_entry == 9'd511) && (snapshot == 6'(frame_snapshots - 7'd1));
  assign completing = in_valid && !in_sof && frame_state_open && !in_close && !(in_sos ^ in_wrap) && last_sample;
  assign map_busy = map_reserved || frame_complete || completing;

  // Acceptance, judged on ENABLE and the map as they were while the rx_sof was on the pins
  logic in_map_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_map_busy <= 1'b0;
    end else begin
      in_map_busy <= map_busy;
    end
  end

  assign frame_accept = in_sof && pin_enable;
  assign frame_accept_good = frame_accept && !in_map_busy;
  assign in_accept = frame_accept;

  // Second stage: framing checks
  logic open_error;
  logic open_sample;
  logic tail_sample;
  logic sample_imaged;
  logic first_snapshot;

  assign open_sample = in_valid && !in_sof && frame_state_open;
  assign open_error = open_sample && (in_close || (in_sos ^ in_wrap));
  assign tail_sample = in_valid && !in_sof && !frame_state_open && frame_tail;
  assign sample_imaged = frame_accept_good || (open_sample && !open_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      frame_complete <= 1'b0;
      image_valid <= 1'b0;
    end else begin
      frame_error <= (in_sof && frame_state_open) || (frame_accept && in_map_busy) || open_error || tail_sample;
      frame_complete <= completing;
      image_valid <= sample_imaged;
    end
  end

  // Second stage: frame state, clocked for every sample that reaches it
  logic state_clk;

  rsp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (in_seen),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state_open <= 1'b0;
      frame_tail <= 1'b0;
      snapshot <= 6'd0;
      first_snapshot <= 1'b0;
    end else if (in_sof) begin
      frame_state_open <= frame_accept_good;
      frame_tail <= 1'b0;
      snapshot <= 6'd0;
      first_snapshot <= 1'b1;
    end else if (open_error || completing) begin
      frame_state_open <= 1'b0;
      frame_tail <= completing;
    end else if (open_sample && in_sos) begin
      snapshot <= snapshot + 6'd1;
      first_snapshot <= 1'b0;
    end
  end

  assign frame_active = frame_state_open;

  // Second stage: sample tags
  always_ff @(posedge tag_clk) begin
    image_antenna <= in_entry[2:0];
    image_bin <= in_entry[8:3];
    image_first <= in_sof || (first_snapshot && !in_sos);
  end

endmodule

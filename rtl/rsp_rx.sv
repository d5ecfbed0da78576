// Receiver input: west-edge flops, sample counters and framing checks.
// The first stage registers the pins together with the stream state, the entry counter and the sample interval,
// and it is also the first of the six clutter stages. The second stage keeps the frame state (open, tail,
// snapshot), marks the frame bad on its first framing error and tags each imaged sample with antenna, bin and
// first-snapshot flag. A bad frame closes at its error, and its remaining samples only feed the clutter stream.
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

  // Sample interval
  logic [INTERVAL_BITS-1:0] since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= INTERVAL_FULL;
    end else if (rx_valid) begin
      since <= INTERVAL_BITS'(1);
    end else if (since != INTERVAL_FULL) begin
      since <= since + INTERVAL_BITS'(1);
    end
  end

  // Map still owned by the previous frame, including a completion now in the second stage
  logic frame_state_open;
  logic frame_tail;
  logic [5:0] snapshot;
  logic in_close;
  logic in_wrap;
  logic last_sample;
  logic completing;
  logic map_busy;

  assign last_sample = (in_entry == 9'd511) && (snapshot == 6'(frame_snapshots - 7'd1));
  assign completing = in_valid && !in_sof && frame_state_open && !in_close && !(in_sos ^ in_wrap) && last_sample;
  assign map_busy = map_reserved || frame_complete || completing;

  assign frame_accept = rx_valid && rx_sof && cfg_enable;
  assign frame_accept_good = frame_accept && !map_busy;

  // First stage: stream state and markers
  logic stream_active;
  logic in_seen;
  logic in_map_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      in_valid <= 1'b0;
      in_seen <= 1'b0;
      in_sof <= 1'b0;
      in_sos <= 1'b0;
      in_accept <= 1'b0;
      in_close <= 1'b0;
      in_map_busy <= 1'b0;
    end else begin
      if (rx_valid && rx_sof) begin
        stream_active <= cfg_enable;
      end
      in_valid <= rx_valid && (rx_sof ? cfg_enable : stream_active);
      in_seen <= rx_valid && (rx_sof || stream_active);
      in_sof <= rx_valid && rx_sof;
      in_sos <= rx_valid && rx_sos;
      in_accept <= frame_accept;
      in_close <= rx_valid && !rx_sof && (since != INTERVAL_FULL);
      in_map_busy <= map_busy;
    end
  end

  // First stage: sample and entry, clocked while a sample can be taken
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = stream_active || cfg_enable;

  rsp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    in_i <= rx_i;
    in_q <= rx_q;
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_entry <= 9'd0;
      in_wrap <= 1'b0;
    end else if (rx_valid) begin
      in_entry <= (rx_sof || rx_sos) ? 9'd0 : in_entry + 9'd1;
      in_wrap <= (in_entry == 9'd511);
    end
  end

  // Second stage: framing checks
  logic open_error;
  logic open_sample;
  logic new_frame_good;
  logic tail_sample;
  logic sample_imaged;
  logic first_snapshot;

  assign open_sample = in_valid && !in_sof && frame_state_open;
  assign open_error = open_sample && (in_close || (in_sos ^ in_wrap));
  assign new_frame_good = in_accept && !in_map_busy;
  assign tail_sample = in_valid && !in_sof && !frame_state_open && frame_tail;
  assign sample_imaged = new_frame_good || (open_sample && !open_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      frame_complete <= 1'b0;
      image_valid <= 1'b0;
    end else begin
      frame_error <= (in_sof && frame_state_open) || (in_accept && in_map_busy) || open_error || tail_sample;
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
      frame_state_open <= new_frame_good;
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
  logic tag_clk;

  rsp_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    image_antenna <= in_entry[2:0];
    image_bin <= in_entry[8:3];
    image_first <= in_sof || (first_snapshot && !in_sos);
  end

endmodule

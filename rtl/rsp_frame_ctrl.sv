// Frame control: configuration copies, gap start, status and events.
// The frame copy is taken one edge after the input flops register an accepted rx_sof, so it includes a register
// write that takes effect at the edge that registers the rx_sof. A frame that finds the map still reserved only
// takes the clutter shift. A complete good frame drains through the imaging pipeline and then either starts its
// search, with the pass copy taken at pass_start, or is skipped when the previous frame's records are still
// pending. The map stays reserved from completion until the search has read it.
module rsp_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  cfg_snapshots,
  input  logic        cfg_beams32,
  input  logic [3:0]  cfg_clutter_shift,
  input  logic [7:0]  cfg_scale,
  input  logic [15:0] cfg_gate,
  input  logic [31:0] cfg_r,
  input  logic [31:0] cfg_q,
  input  logic [31:0] cfg_p0,
  input  logic [3:0]  cfg_max_misses,

  input  logic        frame_accept,
  input  logic        frame_accept_good,
  input  logic        in_accept,
  input  logic        frame_active,
  input  logic        frame_complete,
  input  logic        frame_error,

  input  logic        bf_busy,
  input  logic        power_busy,
  input  logic        map_busy,
  input  logic        in_valid,
  input  logic        clutter_busy,
  input  logic        core_table_request,
  input  logic        table_engaged,

  output logic [6:0]  frame_snapshots,
  output logic        frame_beams32,
  output logic [3:0]  frame_clutter_shift,
  output logic        map_reserved,

  output logic        pass_start,
  output logic        pass_beams32,
  output logic [7:0]  pass_scale,
  output logic [15:0] pass_frame_number,
  output logic [3:0]  pass_predictions,
  output logic [15:0] pass_gate,
  output logic [31:0] pass_r,
  output logic [31:0] pass_q,
  output logic [31:0] pass_p0,
  output logic [3:0]  pass_max_misses,
  input  logic        pass_map_done,
  input  logic        results_pending,
  input  logic        results_done,
  input  logic        tracker_done,
  input  logic        list_dropped,

  output logic        core_up,
  output logic        status_frame_active,
  output logic        engine_busy,
  output logic [15:0] frame_count,
  output logic        event_frame_done,
  output logic        event_frame_error,
  output logic        event_overrun,
  output logic        event_detections_dropped,

  output logic        clutter_clock_enable,
  output logic        image_clock_enable,
  output logic        map_clock_enable,
  output logic        search_clock_enable
);

  // Frame copy and frame counters, clocked only at an accepted rx_sof. The gate's enable is an AND of three west
  // input flops, so it settles early in the cycle before the edge that loads the copy.
  logic accept_clk;
  logic [3:0]  clutter_shift;
  logic [7:0]  frame_scale;
  logic [15:0] frame_number;
  logic [15:0] frame_gate;
  logic [31:0] frame_r;
  logic [31:0] frame_q;
  logic [31:0] frame_p0;
  logic [3:0]  frame_max_misses;

  rsp_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (frame_accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      clutter_shift <= 4'd0;
    end else if (frame_accept) begin
      clutter_shift <= cfg_clutter_shift;
    end
  end

  // The sample with the accepted rx_sof reaches the background update at the edge that loads the copy, so it
  // takes the shift straight from the register.
  assign frame_clutter_shift = frame_accept ? cfg_clutter_shift : clutter_shift;

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_snapshots <= 7'd8;
      frame_beams32 <= 1'b0;
      frame_scale <= 8'd0;
      frame_number <= 16'd0;
      frame_gate <= 16'd0;
      frame_r <= 32'd0;
      frame_q <= 32'd0;
      frame_p0 <= 32'd0;
      frame_max_misses <= 4'd0;
    end else if (frame_accept_good) begin
      frame_snapshots <= cfg_snapshots;
      frame_beams32 <= cfg_beams32;
      frame_scale <= cfg_scale;
      frame_number <= frame_count;
      frame_gate <= cfg_gate;
      frame_r <= cfg_r;
      frame_q <= cfg_q;
      frame_p0 <= cfg_p0;
      frame_max_misses <= cfg_max_misses;
    end
  end

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (frame_accept) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Frames accepted since the last tracker run, saturating. A complete frame takes the count with it; when that
  // frame is skipped the count returns, so the next run makes up the prediction.
  logic [3:0] accepted;
  logic [3:0] completed;
  logic [4:0] returned;
  logic overrun;

  assign returned = 5'(accepted) + 5'(completed) + 5'(in_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 4'd0;
      completed <= 4'd0;
    end else if (frame_complete) begin
      completed <= accepted;
      accepted <= 4'(in_accept);
    end else if (overrun) begin
      accepted <= (returned > 5'd15) ? 4'd15 : returned[3:0];
    end else if (in_accept && (accepted != 4'd15)) begin
      accepted <= accepted + 4'd1;
    end
  end

  // Drain, gap start and overrun
  logic imaging_idle;
  logic draining;
  logic searching;
  logic tracking;
  logic launch;
  logic decide;

  assign decide = draining && imaging_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imaging_idle <= 1'b1;
      draining <= 1'b0;
      launch <= 1'b0;
      overrun <= 1'b0;
      pass_start <= 1'b0;
      searching <= 1'b0;
      tracking <= 1'b0;
    end else begin
      imaging_idle <= !(bf_busy || power_busy || map_busy);
      if (frame_complete) begin
        draining <= 1'b1;
      end else if (decide) begin
        draining <= 1'b0;
      end
      launch <= decide && !results_pending;
      overrun <= decide && results_pending;
      pass_start <= launch;
      if (launch) begin
        searching <= 1'b1;
      end else if (pass_map_done) begin
        searching <= 1'b0;
      end
      if (launch) begin
        tracking <= 1'b1;
      end else if (tracker_done) begin
        tracking <= 1'b0;
      end
    end
  end

  assign map_reserved = draining || launch || searching;

  // Pass copy, loaded with pass_start
  logic pass_clk;

  rsp_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_beams32 <= 1'b0;
      pass_scale <= 8'd0;
      pass_frame_number <= 16'd0;
      pass_predictions <= 4'd0;
      pass_gate <= 16'd0;
      pass_r <= 32'd0;
      pass_q <= 32'd0;
      pass_p0 <= 32'd0;
      pass_max_misses <= 4'd0;
    end else begin
      pass_beams32 <= frame_beams32;
      pass_scale <= frame_scale;
      pass_frame_number <= frame_number;
      pass_predictions <= completed;
      pass_gate <= frame_gate;
      pass_r <= frame_r;
      pass_q <= frame_q;
      pass_p0 <= frame_p0;
      pass_max_misses <= frame_max_misses;
    end
  end

  // Status levels. The terms of engine_busy overlap at every hand-over: frame_complete holds the cycle after
  // frame_active falls and before draining rises, in which the last sample may still be on its way to the lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      core_up <= 1'b1;
      engine_busy <= frame_active || frame_complete || map_reserved || tracking || !imaging_idle;
    end
  end

  assign status_frame_active = frame_active;

  // Region clock enables
  // Each is an OR of flops that is high from the cycle before a region's first active edge until every valid and
  // state flop of the region that is not behind a gate of its own is back at rest. A table request holds the
  // image and map regions open from the edge at which the core half sees it until its read data are loaded, even
  // if a bus reset withdraws it on the way.
  // Every region also runs through the core reset, so that its flops see the reset with a running clock. That term
  // is a copy of core_up without a reset of its own, so it changes only at clock edges and never inside the gates'
  // setup window.
  logic reset_run;

  always_ff @(posedge clk) begin
    reset_run <= !core_up;
  end

  logic table_access;

  assign table_access = core_table_request || table_engaged;
  assign clutter_clock_enable = reset_run || in_valid || clutter_busy;
  assign image_clock_enable = reset_run || bf_busy || power_busy || table_access;
  assign map_clock_enable = reset_run || power_busy || map_busy || search_clock_enable || table_access;
  assign search_clock_enable = reset_run || pass_start || results_pending || results_done;

  // Events, two cycles each so that one aclk edge takes them
  logic frame_done_hold;
  logic frame_error_hold;
  logic overrun_hold;
  logic dropped_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_hold <= 1'b0;
      frame_error_hold <= 1'b0;
      overrun_hold <= 1'b0;
      dropped_hold <= 1'b0;
      event_frame_done <= 1'b0;
      event_frame_error <= 1'b0;
      event_overrun <= 1'b0;
      event_detections_dropped <= 1'b0;
    end else begin
      frame_done_hold <= results_done;
      frame_error_hold <= frame_error;
      overrun_hold <= overrun;
      dropped_hold <= list_dropped;
      event_frame_done <= results_done || frame_done_hold;
      event_frame_error <= frame_error || frame_error_hold;
      event_overrun <= overrun || overrun_hold;
      event_detections_dropped <= list_dropped || dropped_hold;
    end
  end

endmodule

// Record stream: header, detections in list order, live tracks in slot order
//
// The east flops are loaded whenever they are empty or their record is being taken, so detections leave at one per
// cycle. A track record needs two track RAM reads, which we start only once the east flops are empty. Each record
// carries a flag that marks it as the frame's last, and taking that record ends the frame's results.
module rsp_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic [15:0] pass_frame_number,
  input  logic [3:0]  pass_predictions,
  output logic        results_pending,
  output logic        results_done,

  input  logic        tracker_done,

  input  logic [4:0]  list_count,
  output logic [3:0]  record_index,
  input  logic [31:0] record_power,
  input  logic [5:0]  record_range,
  input  logic [4:0]  record_beam,

  input  logic [7:0]  track_valid,
  input  logic [31:0] track_misses,
  output logic        record_track_read,
  output logic [5:0]  record_track_address,
  input  logic [31:0] record_track_data,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready
);

  typedef enum logic [1:0] {
    HEADER,
    DETECTIONS,
    TRACKS
  } state_t;

  logic        active;
  logic        gated_clk;
  logic        last_record;
  logic        last_taken;
  logic        free;

  state_t      state;
  logic [4:0]  detection;
  logic [2:0]  slot;
  logic [2:0]  fetch;
  logic [31:0] positions;

  assign free = !rec_valid || rec_ready;
  assign last_taken = rec_valid && rec_ready && last_record;

  // frame results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      results_pending <= 1'b0;
      results_done <= 1'b0;
    end else begin
      active <= tracker_done | (active & ~last_taken);
      results_pending <= pass_start | (results_pending & ~last_taken);
      results_done <= last_taken;
    end
  end

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // record formats
  logic        dropped;
  logic [3:0]  live_tracks;
  logic [63:0] header;
  logic [63:0] detection_record;
  logic [63:0] track_record;
  logic        tracks_above;

  assign dropped = (pass_predictions > 4'd8);

  always_comb begin
    live_tracks = '0;
    for (int i = 0; i < 8; i++) begin
      live_tracks = live_tracks + {3'd0, track_valid[i]};
    end
  end

  assign header = {4'd1, pass_frame_number, list_count, live_tracks, (dropped ? 4'd15 : pass_predictions), dropped,
                   30'd0};
  assign detection_record = {4'd2, record_index, record_range, record_beam, 13'd0, record_power};
  assign track_record = {4'd3, slot, track_misses[4*slot +: 4], 5'd0, positions, record_track_data[9:2],
                         record_track_data[25:18]};
  assign tracks_above = ((track_valid & (8'hfe << slot)) != 8'd0);
  assign record_index = detection[3:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      detection <= '0;
      slot <= '0;
      fetch <= '0;
      rec_valid <= 1'b0;
      rec_data <= '0;
      last_record <= 1'b0;
      record_track_read <= 1'b0;
      record_track_address <= '0;
    end else begin
      case (state)
        HEADER: begin
          rec_valid <= 1'b1;
          rec_data <= header;
          last_record <= (list_count == 5'd0) && (track_valid == 8'd0);
          detection <= '0;
          state <= DETECTIONS;
        end

        DETECTIONS: begin
          if (free && detection != list_count) begin
            rec_valid <= 1'b1;
            rec_data <= detection_record;
            last_record <= (detection + 5'd1 == list_count) && (track_valid == 8'd0);
            detection <= detection + 5'd1;
          end
          if (free && detection == list_count) begin
            rec_valid <= 1'b0;
            slot <= '0;
            state <= TRACKS;
          end
        end

        default: begin
          if (rec_valid && rec_ready) begin
            rec_valid <= 1'b0;
          end
          case (fetch)
            3'd0: begin
              if (!rec_valid && track_valid[slot]) begin
                record_track_read <= 1'b1;
                record_track_address <= {slot, 3'd0};
                fetch <= 3'd1;
              end
              if (!rec_valid && !track_valid[slot]) begin
                slot <= slot + 3'd1;
              end
            end
            3'd1: begin
              record_track_address <= {slot, 3'd1};
              fetch <= 3'd2;
            end
            3'd2: begin
              record_track_read <= 1'b0;
              fetch <= 3'd3;
            end
            3'd3: begin
              fetch <= 3'd4;
            end
            3'd4: begin
              fetch <= 3'd5;
            end
            default: begin
              rec_valid <= 1'b1;
              rec_data <= track_record;
              last_record <= !tracks_above;
              slot <= slot + 3'd1;
              fetch <= 3'd0;
            end
          endcase
        end
      endcase

      if (last_taken) begin
        state <= HEADER;
        rec_valid <= 1'b0;
      end
    end
  end

  // positions from word 0 wait for the velocities in word 1
  always_ff @(posedge gated_clk) begin
    if (fetch == 3'd4) begin
      positions <= {record_track_data[15:0], record_track_data[31:16]};
    end
  end

endmodule

// Track prediction, association and update
//
// Slots are handled one at a time. We read a slot's five state words into working registers, predict them with a
// two-lane adder (range axis low, beam axis high), square the distances to the detections in the shared multiply-add
// and update both axes from the nearest one with gains from the serial divider. After the last slot is written back
// the untaken detections start new tracks, and slot s keeps x, v, P00, P01 and P11 in track RAM words 8s to 8s + 4.
module rsp_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  pass_predictions,
  input  logic [15:0] pass_gate,
  input  logic [31:0] pass_r,
  input  logic [31:0] pass_q,
  input  logic [31:0] pass_p0,
  input  logic [3:0]  pass_max_misses,

  input  logic        search_done,
  output logic        tracker_done,

  input  logic [4:0]  list_count,
  output logic [3:0]  assoc_index,
  input  logic [5:0]  assoc_range,
  input  logic [4:0]  assoc_beam,

  output logic        track_enable,
  output logic        track_write,
  output logic [5:0]  track_address,
  output logic [63:0] track_wdata,
  output logic [63:0] track_wmask,
  input  logic [63:0] track_rdata,

  output logic [7:0]  track_valid,
  output logic [31:0] track_misses,
  input  logic        record_track_read,
  input  logic [5:0]  record_track_address,
  output logic [31:0] record_track_data
);

  typedef enum logic [3:0] {
    IDLE,
    SLOT,
    READ,
    PREDICT,
    ASSOC,
    ASSOC_WAIT,
    DIVIDE,
    DIVIDE_WAIT,
    MAC_ISSUE,
    UPDATE_WAIT,
    MISS,
    WRITE,
    NEW_CHECK,
    NEW_WRITE
  } state_t;

  // multiply-add destinations; state word w is destination w + 1
  localparam logic [2:0] DEST_NONE     = 3'd0;
  localparam logic [2:0] DEST_X        = 3'd1;
  localparam logic [2:0] DEST_V        = 3'd2;
  localparam logic [2:0] DEST_P00      = 3'd3;
  localparam logic [2:0] DEST_P01      = 3'd4;
  localparam logic [2:0] DEST_P11      = 3'd5;
  localparam logic [2:0] DEST_SQUARE   = 3'd6;
  localparam logic [2:0] DEST_DISTANCE = 3'd7;

  logic        active;
  logic        gated_clk;
  logic        finishing;

  state_t      state;
  logic [2:0]  slot;
  logic [2:0]  count;
  logic [2:0]  received;
  logic [3:0]  remaining;
  logic [4:0]  item;
  logic        half;
  logic        pending;
  logic        axis;
  logic        second_gain;
  logic [15:0] taken;
  logic [15:0] best_distance;
  logic [3:0]  best_index;
  logic        found;
  logic [3:0]  misses [8];

  logic [5:0]  entry_range;
  logic [4:0]  entry_beam;
  logic [3:0]  entry_index;
  logic        entry_live;

  logic [4:0][63:0] work;
  logic [16:0] gain0;
  logic [16:0] gain1;
  logic [15:0] square;
  logic [15:0] margin;

  logic        read_issued;
  logic        read_valid;
  logic [63:0] read_data;

  // run control and clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tracker_done <= 1'b0;
    end else begin
      active <= search_done | (active & ~finishing);
      tracker_done <= finishing;
    end
  end

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // lane of the axis being updated
  function automatic logic [31:0] lane(input logic [63:0] word, input logic high);
    return high ? word[63:32] : word[31:0];
  endfunction

  // Two-lane adder. The operation is chosen a cycle ahead into one-hot flops and the sum is registered, so the
  // adder stage holds no decoding. A prediction takes six steps, x += v, P00 += P11, a pause, P00 += 2 * P01,
  // P01 += P11 and P11 += Q, so that no step reads a word before the sum it needs has landed. With no step chosen
  // the adder gives S = P00 + R, and during the second division it gives y = z - x for the update products.
  localparam int STEP_X        = 0;
  localparam int STEP_P00_P11  = 1;
  localparam int STEP_P00_P01  = 2;
  localparam int STEP_P01      = 3;
  localparam int STEP_P11      = 4;
  localparam int STEP_RESIDUAL = 5;
  localparam int STEP_SUM      = 6;

  logic [6:0]  add_step;
  logic [63:0] add_a;
  logic [63:0] add_b;
  logic [63:0] add_result;
  logic        add_write;
  // Kept as a plain register: recoded as a state machine it no longer matches the RTL register by register.
  (* fsm_encoding = "none" *)
  logic [2:0]  add_word;
  logic [63:0] measured;

  assign measured = {11'd0, entry_beam, 16'd0, 10'd0, entry_range, 16'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_step <= '0;
      add_write <= 1'b0;
    end else begin
      add_step <= '0;
      if (state == PREDICT && remaining != 4'd0) begin
        case (count)
          3'd0: add_step[STEP_X] <= 1'b1;
          3'd1: add_step[STEP_P00_P11] <= 1'b1;
          3'd3: add_step[STEP_P00_P01] <= 1'b1;
          3'd4: add_step[STEP_P01] <= 1'b1;
          3'd5: add_step[STEP_P11] <= 1'b1;
          default: add_step[STEP_SUM] <= 1'b1;
        endcase
      end else if (state == DIVIDE_WAIT && second_gain) begin
        add_step[STEP_RESIDUAL] <= 1'b1;
      end else begin
        add_step[STEP_SUM] <= 1'b1;
      end
      add_write <= (add_step[4:0] != '0);
    end
  end

  assign add_a = ({64{add_step[STEP_SUM] || add_step[STEP_P00_P11] || add_step[STEP_P00_P01]}} & work[2])
               | ({64{add_step[STEP_X]}} & work[0])
               | ({64{add_step[STEP_P01]}} & work[3])
               | ({64{add_step[STEP_P11]}} & work[4])
               | ({64{add_step[STEP_RESIDUAL]}} & measured);
  assign add_b = ({64{add_step[STEP_X]}} & work[1])
               | ({64{add_step[STEP_P00_P11] || add_step[STEP_P01]}} & work[4])
               | ({64{add_step[STEP_P00_P01]}} & {work[3][62:32], 1'b0, work[3][30:0], 1'b0})
               | ({64{add_step[STEP_P11]}} & {pass_q, pass_q})
               | ({64{add_step[STEP_RESIDUAL]}} & ~work[0])
               | ({64{add_step[STEP_SUM]}} & {pass_r, pass_r});

  always_ff @(posedge gated_clk) begin
    add_result[31:0] <= add_a[31:0] + add_b[31:0] + {31'd0, add_step[STEP_RESIDUAL]};
    add_result[63:32] <= add_a[63:32] + add_b[63:32] + {31'd0, add_step[STEP_RESIDUAL]};
    add_word <= add_step[STEP_X] ? 3'd0 : add_step[STEP_P01] ? 3'd3 : add_step[STEP_P11] ? 3'd4 : 3'd2;
  end

  // distance of the entry on one axis, Q.4 saturated to 16 bits
  logic [20:0] offset;
  logic [19:0] position;
  logic [20:0] offset_difference;
  logic [15:0] distance;

  assign offset = half ? {11'd0, entry_range, 4'd0} : {12'd0, entry_beam, 4'd0};
  assign position = half ? work[0][31:12] : work[0][63:44];
  assign offset_difference = offset - {position[19], position};
  assign distance = (offset_difference[20:15] == 6'b000000 || offset_difference[20:15] == 6'b111111)
                  ? offset_difference[15:0] : {offset_difference[20], {15{~offset_difference[20]}}};

  // divider
  logic        divide_start;
  logic        divide_done;
  logic [16:0] divide_gain;

  assign divide_start = (state == DIVIDE);

  rsp_divider u_divider (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .divide_start     (divide_start),
    .divide_numerator (second_gain ? lane(work[3], axis) : lane(work[2], axis)),
    .divide_divisor   (lane(add_result, axis)),
    .divide_done      (divide_done),
    .divide_gain      (divide_gain)
  );

  // multiply-add issue
  //
  // The addend holds the old value above the rounding constant, so bits [47:16] of the result are the new value.
  // A correction that is subtracted uses the negated gain and 2^15 - 1, because -floor((a + 2^15) / 2^16) equals
  // floor((2^15 - 1 - a) / 2^16).
  logic        issue;
  logic [31:0] issue_a;
  logic [17:0] issue_b;
  logic [47:0] issue_c;
  logic [2:0]  issue_dest;
  logic [17:0] gain_positive;
  logic [17:0] gain_negative;

  assign gain_positive = {1'b0, (count[0] ? gain1 : gain0)};
  assign gain_negative = ~{1'b0, (count == 3'd3 ? gain1 : gain0)} + 18'd1;

  always_comb begin
    issue = 1'b0;
    issue_a = {distance, 16'd0};
    issue_b = {{2{distance[15]}}, distance};
    issue_c = '0;
    issue_dest = DEST_NONE;
    case (state)
      ASSOC: begin
        if (half && entry_live) begin
          issue = 1'b1;
          issue_dest = DEST_SQUARE;
        end
        if (!half && pending) begin
          issue = 1'b1;
          issue_dest = DEST_DISTANCE;
        end
      end
      MAC_ISSUE: begin
        issue = 1'b1;
        case (count)
          3'd0: begin
            issue_a = lane(add_result, axis);
            issue_b = gain_positive;
            issue_c = {lane(work[0], axis), 16'h8000};
            issue_dest = DEST_X;
          end
          3'd1: begin
            issue_a = lane(add_result, axis);
            issue_b = gain_positive;
            issue_c = {lane(work[1], axis), 16'h8000};
            issue_dest = DEST_V;
          end
          3'd2: begin
            issue_a = lane(work[2], axis);
            issue_b = gain_negative;
            issue_c = {lane(work[2], axis), 16'h7fff};
            issue_dest = DEST_P00;
          end
          3'd3: begin
            issue_a = lane(work[3], axis);
            issue_b = gain_negative;
            issue_c = {lane(work[4], axis), 16'h7fff};
            issue_dest = DEST_P11;
          end
          default: begin
            issue_a = lane(work[3], axis);
            issue_b = gain_negative;
            issue_c = {lane(work[3], axis), 16'h7fff};
            issue_dest = DEST_P01;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // multiply-add: Booth partial products reduced to two rows, carry out of the low 16 bits, final add
  function automatic logic [47:0] majority(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [31:0] mac_a;
  logic [17:0] mac_b;
  logic [47:0] mac_c;
  logic [7:0]  mac_tag [4];
  logic [47:2] reduced_sum;
  logic [47:2] reduced_carry;
  logic [31:0] upper_sum;
  logic [31:0] upper_carry;
  logic        lower_carry;
  logic [31:0] mac_result;

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      mac_a <= issue_a;
      mac_b <= issue_b;
      mac_c <= issue_c;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        mac_tag[i] <= '0;
      end
    end else begin
      mac_tag[0] <= issue ? {issue_dest, axis, entry_index} : '0;
      for (int i = 1; i < 4; i++) begin
        mac_tag[i] <= mac_tag[i-1];
      end
    end
  end

  // Each partial product is a 34-bit signed number. We add it with its sign bit inverted and subtract 2^33 for
  // every one in a single constant, so that no partial product needs sign extension.
  localparam logic [47:0] SIGN_OFFSET = 48'h5556_0000_0000;

  logic [33:0] multiplicand;
  logic [18:0] multiplier;
  logic [47:0] partial [11];

  assign multiplicand = {{2{mac_a[31]}}, mac_a};
  assign multiplier = {mac_b, 1'b0};

  always_comb begin
    partial[9] = SIGN_OFFSET;
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  digit;
      logic [33:0] magnitude;
      logic [33:0] product;
      digit = multiplier[2*i +: 3];
      if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
        magnitude = multiplicand;
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = {multiplicand[32:0], 1'b0};
      end else begin
        magnitude = '0;
      end
      product = digit[2] ? ~magnitude : magnitude;
      partial[i] = {14'd0, ~product[33], product[32:0]} << (2 * i);
      partial[9][2*i] = digit[2];
    end
    partial[10] = mac_c;
  end

  logic [47:0] level1 [8];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] level4_sum;
  logic [47:0] level4_carry;
  logic        lower_carry_next;

  assign level1[0] = partial[0] ^ partial[1] ^ partial[2];
  assign level1[1] = majority(partial[0], partial[1], partial[2]);
  assign level1[2] = partial[3] ^ partial[4] ^ partial[5];
  assign level1[3] = majority(partial[3], partial[4], partial[5]);
  assign level1[4] = partial[6] ^ partial[7] ^ partial[8];
  assign level1[5] = majority(partial[6], partial[7], partial[8]);
  assign level1[6] = partial[9];
  assign level1[7] = partial[10];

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

  assign level4_sum = level4[0] ^ level4[1] ^ level4[2];
  assign level4_carry = majority(level4[0], level4[1], level4[2]);

  // Bits 1:0 of the carry row are always 0, so the two low sum bits can never carry into bit 2 and are not kept.
  always_ff @(posedge gated_clk) begin
    reduced_sum <= level4_sum[47:2];
    reduced_carry <= level4_carry[47:2];
  end

  assign lower_carry_next = (reduced_sum[15:2] > ~reduced_carry[15:2]);

  always_ff @(posedge gated_clk) begin
    upper_sum <= reduced_sum[47:16];
    upper_carry <= reduced_carry[47:16];
    lower_carry <= lower_carry_next;
    mac_result <= upper_sum + upper_carry + {31'd0, lower_carry};
  end

  // results of the multiply-add
  //
  // The range square leaves the margin max(best - dr*dr, 0), and the beam square in the next cycle is compared with
  // the margin alone, which keeps the add out of the compare's stage. A closer total is below the gate, so its low
  // 16 bits are all of it.
  logic [2:0]  result_dest;
  logic        result_lane;
  logic [3:0]  result_index;
  logic        closer;

  assign result_dest = mac_tag[3][7:5];
  assign result_lane = mac_tag[3][4];
  assign result_index = mac_tag[3][3:0];
  assign closer = (result_dest == DEST_DISTANCE) && (mac_result < {16'd0, margin});

  assert property (@(posedge gated_clk) (mac_tag[2][7:5] != DEST_DISTANCE) || (result_dest == DEST_SQUARE));

  logic mac_idle;

  assign mac_idle = (mac_tag[0][7:5] == DEST_NONE) && (mac_tag[1][7:5] == DEST_NONE)
                 && (mac_tag[2][7:5] == DEST_NONE) && (result_dest == DEST_NONE);

  // working registers
  logic        shift;
  logic        init_write;
  logic [63:0] init_word;

  assign shift = read_valid || (state == WRITE && count != 3'd0);
  assign init_write = (state == NEW_WRITE);

  always_comb begin
    case (count)
      3'd0: init_word = measured;
      3'd2: init_word = {pass_r, pass_r};
      3'd4: init_word = {pass_p0, pass_p0};
      default: init_word = '0;
    endcase
  end

  logic [63:0] shift_in [5];

  assign shift_in[0] = work[1];
  assign shift_in[1] = work[2];
  assign shift_in[2] = work[3];
  assign shift_in[3] = work[4];
  assign shift_in[4] = read_data;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (shift) begin
        work[i] <= shift_in[i];
      end else if (add_write && add_word == 3'(i)) begin
        work[i] <= add_result;
      end else if (init_write && i == 0) begin
        work[i] <= init_word;
      end else if (result_dest == 3'(i + 1) && result_lane) begin
        work[i][63:32] <= mac_result;
      end else if (result_dest == 3'(i + 1)) begin
        work[i][31:0] <= mac_result;
      end
    end
  end

  // gains, squares and association entry
  always_ff @(posedge gated_clk) begin
    if (divide_done && !second_gain) begin
      gain0 <= divide_gain;
    end
    if (divide_done && second_gain) begin
      gain1 <= divide_gain;
    end
    if (result_dest == DEST_SQUARE) begin
      square <= mac_result[15:0];
      margin <= (mac_result < {16'd0, best_distance}) ? best_distance - mac_result[15:0] : 16'd0;
    end
    entry_range <= assoc_range;
    entry_beam <= assoc_beam;
    entry_index <= item[3:0];
    entry_live <= (item < list_count) && !taken[item[3:0]];
  end

  assign assoc_index = item[3:0];

  // lowest free slot
  logic [2:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!track_valid[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  // misses of the current slot
  logic [3:0] missed;

  assign missed = (misses[slot] == 4'd15) ? 4'd15 : misses[slot] + 4'd1;

  // sequencer
  logic advance;
  logic port_access;
  logic port_write;

  // to the next slot, or to the new tracks after slot 7
  assign advance = ((state == SLOT) && !track_valid[slot])
                || ((state == MISS) && (missed > pass_max_misses))
                || ((state == WRITE) && (count == 3'd4));
  assign finishing = (state == NEW_CHECK) && ((item == list_count) || (track_valid == 8'hff));
  assign port_access = ((state == READ) && (count != 3'd5)) || (state == WRITE) || (state == NEW_WRITE);
  assign port_write = (state == WRITE) || (state == NEW_WRITE);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      count <= '0;
      received <= '0;
      remaining <= '0;
      item <= '0;
      half <= 1'b0;
      pending <= 1'b0;
      axis <= 1'b0;
      second_gain <= 1'b0;
      taken <= '0;
      best_distance <= '0;
      best_index <= '0;
      found <= 1'b0;
      track_valid <= '0;
      for (int i = 0; i < 8; i++) begin
        misses[i] <= '0;
      end
    end else begin
      if (closer) begin
        best_distance <= square + mac_result[15:0];
        best_index <= result_index;
        found <= 1'b1;
      end

      if (advance) begin
        if (slot == 3'd7) begin
          state <= NEW_CHECK;
          item <= '0;
        end else begin
          state <= SLOT;
          slot <= slot + 3'd1;
        end
      end

      case (state)
        // The gate opens only for a run, so every clocked cycle in IDLE starts one.
        IDLE: begin
          state <= SLOT;
          slot <= '0;
          taken <= '0;
          if (pass_predictions > 4'd8) begin
            track_valid <= '0;
          end
        end

        SLOT: begin
          if (track_valid[slot]) begin
            state <= READ;
            count <= '0;
            received <= '0;
          end
        end

        // five reads, then the words shift in
        READ: begin
          if (count != 3'd5) begin
            count <= count + 3'd1;
          end
          if (read_valid) begin
            received <= received + 3'd1;
          end
          if (read_valid && received == 3'd4) begin
            state <= PREDICT;
            count <= '0;
            remaining <= pass_predictions;
          end
        end

        // six adder steps per prediction
        PREDICT: begin
          if (remaining == 4'd0) begin
            state <= ASSOC;
            item <= '0;
            half <= 1'b0;
            pending <= 1'b0;
            best_distance <= pass_gate;
            found <= 1'b0;
          end else if (count == 3'd5) begin
            count <= '0;
            remaining <= remaining - 4'd1;
          end else begin
            count <= count + 3'd1;
          end
        end

        // two squares per detection
        ASSOC: begin
          half <= !half;
          if (half) begin
            item <= item + 5'd1;
            pending <= entry_live;
          end else begin
            pending <= 1'b0;
            if (item == list_count) begin
              state <= ASSOC_WAIT;
            end
          end
        end

        ASSOC_WAIT: begin
          if (mac_idle && found) begin
            state <= DIVIDE;
            taken[best_index] <= 1'b1;
            item <= {1'b0, best_index};
            axis <= 1'b0;
            second_gain <= 1'b0;
          end
          if (mac_idle && !found) begin
            state <= MISS;
          end
        end

        // gains K0 and K1 of the current axis
        DIVIDE: begin
          state <= DIVIDE_WAIT;
        end

        DIVIDE_WAIT: begin
          if (divide_done) begin
            second_gain <= 1'b1;
            state <= second_gain ? MAC_ISSUE : DIVIDE;
            count <= '0;
          end
        end

        // five update products of the current axis
        MAC_ISSUE: begin
          count <= count + 3'd1;
          if (count == 3'd4) begin
            axis <= 1'b1;
            second_gain <= 1'b0;
            state <= axis ? UPDATE_WAIT : DIVIDE;
          end
        end

        UPDATE_WAIT: begin
          if (mac_idle) begin
            state <= WRITE;
            count <= '0;
            misses[slot] <= '0;
          end
        end

        MISS: begin
          misses[slot] <= missed;
          count <= '0;
          if (missed > pass_max_misses) begin
            track_valid[slot] <= 1'b0;
          end else begin
            state <= WRITE;
          end
        end

        WRITE: begin
          count <= count + 3'd1;
        end

        // new tracks from the untaken detections
        NEW_CHECK: begin
          count <= '0;
          if (finishing) begin
            state <= IDLE;
          end else if (taken[item[3:0]]) begin
            item <= item + 5'd1;
          end else begin
            state <= NEW_WRITE;
            slot <= free_slot;
          end
        end

        default: begin
          count <= count + 3'd1;
          if (count == 3'd4) begin
            state <= NEW_CHECK;
            item <= item + 5'd1;
            track_valid[slot] <= 1'b1;
            misses[slot] <= '0;
          end
        end
      endcase
    end
  end

  // track RAM port, shared with the record reads after the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      track_write <= 1'b0;
      track_address <= '0;
      read_issued <= 1'b0;
    end else begin
      track_enable <= port_access | record_track_read;
      track_write <= port_write;
      if (port_access) begin
        track_address <= {slot, count};
      end else if (record_track_read) begin
        track_address <= record_track_address;
      end
      read_issued <= track_enable & ~track_write;
    end
  end

  assign track_wdata = work[0];
  assign track_wmask = '1;  // whole words only

  // read data taken straight at the macro pins
  logic read_clk;

  rsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= track_rdata;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issued;
    end
  end

  // bits [25:10] of both lanes hold every field of a track record
  assign record_track_data = {read_data[57:42], read_data[25:10]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      track_misses[4*i +: 4] = misses[i];
    end
  end

endmodule

// Beamformer: bin buffer, coefficient sequence and the lanes.
// Imaged samples fill one half of a double buffer by antenna; the eighth sample of a bin hands that half to the
// sequencer, which reads one coefficient word per cycle (group by group, antenna fastest) while lane 0 takes the
// matching sample. Lane l follows 2l cycles later through its own delay flops, so the shared power unit gets the
// lanes' beam sums in turn. With two lanes each word is read twice, once for each beam of the lane's pair.
module rsp_beamformer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 frame_beams32,

  input  logic                 image_valid,
  input  logic [2:0]           image_antenna,
  input  logic [5:0]           image_bin,
  input  logic                 image_first,
  input  logic [12:0]          clean_i,
  input  logic [12:0]          clean_q,

  output logic                 coef_ram_enable,
  output logic                 coef_ram_write,
  output logic [5:0]           coef_ram_address,
  output logic [63:0]          coef_ram_wdata,
  output logic [63:0]          coef_ram_wmask,
  input  logic [63:0]          coef_ram_rdata,

  input  logic                 coef_host_enable,
  input  logic                 coef_host_write,
  input  logic [5:0]           coef_host_address,
  input  logic [63:0]          coef_host_wdata,
  input  logic [63:0]          coef_host_wmask,
  output logic [63:0]          coef_host_rdata,

  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*25-1:0]  lane_real,
  output logic [LANES*25-1:0]  lane_imag,
  output logic [5:0]           beam_bin,
  output logic [2:0]           beam_group,
  output logic                 beam_half,
  output logic                 beam_first,

  output logic                 bf_busy
);

  localparam int SLOTS = 256 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [SLOT_BITS-1:0] LAST32 = SLOT_BITS'(SLOTS - 1);
  localparam logic [SLOT_BITS-1:0] LAST16 = SLOT_BITS'(SLOTS / 2 - 1);

  // Bin buffer, two halves of eight samples
  logic [25:0] buffer [2][8];
  logic fill_half;
  logic ready_half;
  logic [5:0] ready_bin;
  logic ready_first;
  logic bin_ready;
  logic bin_complete;
  logic buffer_clk;

  assign bin_complete = image_valid && (image_antenna == 3'd7);

  // One clock gate for each buffer entry, so that a sample clocks only its own flops
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar a = 0; a < 8; a++) begin : g_antenna
      logic entry_clk;
      logic [25:0] entry;

      rsp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (image_valid && (fill_half == 1'(h)) && (image_antenna == 3'(a))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {clean_q, clean_i};
      end

      assign buffer[h][a] = entry;
    end
  end

  rsp_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (bin_complete),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    ready_half <= fill_half;
    ready_bin <= image_bin;
    ready_first <= image_first;
  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
    end else begin
      fill_half <= !fill_half;
    end
  end

  // Sequencer: one slot per cycle, antenna fastest
  logic forming;
  logic [SLOT_BITS-1:0] slot;
  logic slot_last;
  logic start;
  logic work_half;
  logic [5:0] work_bin;
  logic work_first;
  logic work_beams32;
  logic sequence_clk;

  assign slot_last = (slot == (work_beams32 ? LAST32 : LAST16));
  assign start = bin_ready && (!forming || slot_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
      forming <= 1'b0;
    end else begin
      if (bin_complete) begin
        bin_ready <= 1'b1;
      end else if (start) begin
        bin_ready <= 1'b0;
      end
      if (start) begin
        forming <= 1'b1;
      end else if (slot_last) begin
        forming <= 1'b0;
      end
    end
  end

  rsp_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (bin_ready || forming),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      work_half <= 1'b0;
      work_bin <= 6'd0;
      work_first <= 1'b0;
      work_beams32 <= 1'b0;
    end else if (start) begin
      slot <= '0;
      work_half <= ready_half;
      work_bin <= ready_bin;
      work_first <= ready_first;
      work_beams32 <= frame_beams32;
    end else if (forming) begin
      slot <= slot + SLOT_BITS'(1);
    end
  end

  // Slot fields: antenna, beam group and, with two lanes, which beam of the pair
  logic [2:0] slot_antenna;
  logic [2:0] slot_group;
  logic       slot_half;
  logic [5:0] slot_word;

  assign slot_antenna = slot[2:0];

  if (LANES == 4) begin : g_four
    assign slot_group = slot[5:3];
    assign slot_half = 1'b0;
  end else begin : g_two
    assign slot_group = slot[6:4];
    assign slot_half = slot[3];
  end

  assign slot_word = {slot_group, slot_antenna};

  // Coefficient RAM, with the host path when the engine is idle
  assert property (@(posedge clk) disable iff (!rst_n) !(coef_host_enable && forming));
  assign coef_ram_enable = forming || coef_host_enable;
  assign coef_ram_write = coef_host_enable && coef_host_write;
  assign coef_ram_address = coef_host_enable ? coef_host_address : slot_word;
  assign coef_ram_wdata = coef_host_wdata;
  assign coef_ram_wmask = coef_host_wmask;

  // Read stage
  logic read_done;
  logic read_valid;
  logic read_bank;
  logic [2:0] read_antenna;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_done <= coef_host_enable && !coef_host_write;
      read_valid <= forming;
    end
  end

  always_ff @(posedge sequence_clk) begin
    read_bank <= work_half;
    read_antenna <= slot_antenna;
  end

  // Coefficient word straight into flops at the macro pins
  // A host read has flops of its own, so that lane 0's coefficient, which is read straight from the word, holds
  // while the lanes are idle.
  logic [63:0] coefficient_word;
  logic [63:0] host_word;
  logic pins_clk;
  logic host_clk;

  rsp_clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    coefficient_word <= coef_ram_rdata;
  end

  rsp_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_word <= coef_ram_rdata;
  end

  assign coef_host_rdata = host_word;

  // Lane 0 operands
  logic        mac_valid;
  logic        mac_first;
  logic        mac_last;
  logic [12:0] mac_i;
  logic [12:0] mac_q;
  logic        operand_clk;

  rsp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    {mac_q, mac_i} <= buffer[read_bank][read_antenna];
    mac_first <= (read_antenna == 3'd0);
    mac_last <= (read_antenna == 3'd7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= read_valid;
    end
  end

  // Beam tag, captured at the last antenna and shown with lane 0's sum
  logic [5:0] tag_bin;
  logic [2:0] tag_group;
  logic       tag_half;
  logic       tag_first;
  logic       tag_load;
  logic       product_last;
  logic       tag_clk;
  logic       beam_clk;

  assign tag_load = forming && (slot_antenna == 3'd7);

  rsp_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (forming),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (tag_load) begin
      tag_bin <= work_bin;
      tag_group <= slot_group;
      tag_half <= slot_half;
      tag_first <= work_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_last <= 1'b0;
    end else begin
      product_last <= mac_valid && mac_last;
    end
  end

  rsp_clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (product_last),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_bin <= tag_bin;
    beam_group <= tag_group;
    beam_half <= tag_half;
    beam_first <= tag_first;
  end

  // Lanes: slice l with four lanes, slice 2l or 2l + 1 with two
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0][15:0] lane_coefficient;

  if (LANES == 4) begin : g_fixed_slices
    for (genvar l = 0; l < LANES; l++) begin : g_slice
      assign lane_coefficient[l] = coefficient_word[16*l +: 16];
    end
  end else begin : g_paired_slices
    logic read_half;
    logic mac_half;

    always_ff @(posedge sequence_clk) begin
      read_half <= slot_half;
    end

    always_ff @(posedge operand_clk) begin
      mac_half <= read_half;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_slice
      assign lane_coefficient[l] = mac_half ? coefficient_word[32*l+16 +: 16] : coefficient_word[32*l +: 16];
    end
  end

  rsp_bf_lane #(
    .DELAY (0)
  ) u_lane0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .mac_last    (mac_last),
    .sample_i    (mac_i),
    .sample_q    (mac_q),
    .coefficient (lane_coefficient[0]),
    .sum_valid   (lane_valid[0]),
    .sum_real    (lane_real[24:0]),
    .sum_imag    (lane_imag[24:0]),
    .lane_active (lane_active[0])
  );

  rsp_bf_lane #(
    .DELAY (2)
  ) u_lane1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .mac_last    (mac_last),
    .sample_i    (mac_i),
    .sample_q    (mac_q),
    .coefficient (lane_coefficient[1]),
    .sum_valid   (lane_valid[1]),
    .sum_real    (lane_real[49:25]),
    .sum_imag    (lane_imag[49:25]),
    .lane_active (lane_active[1])
  );

  if (LANES == 4) begin : g_upper
    rsp_bf_lane #(
      .DELAY (4)
    ) u_lane2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .mac_valid   (mac_valid),
      .mac_first   (mac_first),
      .mac_last    (mac_last),
      .sample_i    (mac_i),
      .sample_q    (mac_q),
      .coefficient (lane_coefficient[2]),
      .sum_valid   (lane_valid[2]),
      .sum_real    (lane_real[74:50]),
      .sum_imag    (lane_imag[74:50]),
      .lane_active (lane_active[2])
    );

    rsp_bf_lane #(
      .DELAY (6)
    ) u_lane3 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .mac_valid   (mac_valid),
      .mac_first   (mac_first),
      .mac_last    (mac_last),
      .sample_i    (mac_i),
      .sample_q    (mac_q),
      .coefficient (lane_coefficient[3]),
      .sum_valid   (lane_valid[3]),
      .sum_real    (lane_real[99:75]),
      .sum_imag    (lane_imag[99:75]),
      .lane_active (lane_active[3])
    );
  end

  assign bf_busy = image_valid || bin_ready || forming || read_valid || mac_valid || (|lane_active);

endmodule

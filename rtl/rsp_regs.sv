// Register file and interrupt. A write accepted by the slave updates the addressed register at the end of its
// accept cycle, byte by byte as the strobes say. Reads return the value that each register takes at that same edge,
// so a read accepted together with a write sees the written value.
module rsp_regs #(
  parameter int LANES = 2
) (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        register_write,
  input  logic [15:2] register_write_address,
  input  logic [31:0] register_write_data,
  input  logic [3:0]  register_write_strobe,
  input  logic [15:2] register_read_address,
  output logic [31:0] register_read_data,

  input  logic        core_up,
  input  logic        status_frame_active,
  input  logic        engine_busy,
  input  logic        results_pending,
  input  logic        status_seeding,
  input  logic [15:0] frame_count,

  input  logic        event_frame_done,
  input  logic        event_frame_error,
  input  logic        event_overrun,
  input  logic        event_detections_dropped,

  output logic        cfg_enable,
  output logic [6:0]  cfg_snapshots,
  output logic        cfg_beams32,
  output logic [3:0]  cfg_clutter_shift,
  output logic [7:0]  cfg_scale,
  output logic [15:0] cfg_gate,
  output logic [31:0] cfg_r,
  output logic [31:0] cfg_q,
  output logic [31:0] cfg_p0,
  output logic [3:0]  cfg_max_misses,

  output logic        irq
);

  // Word addresses
  localparam logic [15:2] ID          = 14'd0;
  localparam logic [15:2] CTRL        = 14'd1;
  localparam logic [15:2] STATUS      = 14'd2;
  localparam logic [15:2] IRQ_STATUS  = 14'd3;
  localparam logic [15:2] IRQ_ENABLE  = 14'd4;
  localparam logic [15:2] FRAME_CFG   = 14'd5;
  localparam logic [15:2] CFAR_CFG    = 14'd6;
  localparam logic [15:2] TRK_GATE    = 14'd7;
  localparam logic [15:2] TRK_R       = 14'd8;
  localparam logic [15:2] TRK_Q       = 14'd9;
  localparam logic [15:2] TRK_P0      = 14'd10;
  localparam logic [15:2] TRK_MISS    = 14'd11;
  localparam logic [15:2] FRAME_COUNT = 14'd12;

  localparam logic [31:0] ID_VALUE = {16'h4A52, 8'd2, 4'd0, 4'(LANES)};

  // Write decode
  logic ctrl_hit;
  logic irq_status_hit;
  logic irq_enable_hit;
  logic frame_cfg_hit;
  logic cfar_cfg_hit;
  logic gate_hit;
  logic r_hit;
  logic q_hit;
  logic p0_hit;
  logic miss_hit;

  assign ctrl_hit       = register_write && register_write_address == CTRL;
  assign irq_status_hit = register_write && register_write_address == IRQ_STATUS;
  assign irq_enable_hit = register_write && register_write_address == IRQ_ENABLE;
  assign frame_cfg_hit  = register_write && register_write_address == FRAME_CFG;
  assign cfar_cfg_hit   = register_write && register_write_address == CFAR_CFG;
  assign gate_hit       = register_write && register_write_address == TRK_GATE;
  assign r_hit          = register_write && register_write_address == TRK_R;
  assign q_hit          = register_write && register_write_address == TRK_Q;
  assign p0_hit         = register_write && register_write_address == TRK_P0;
  assign miss_hit       = register_write && register_write_address == TRK_MISS;

  // SNAPSHOTS write, held to 8..64
  logic [6:0] snapshots_written;

  always_comb begin
    if (register_write_data[6:3] == 4'd0) begin
      snapshots_written = 7'd8;
    end else if (register_write_data[6]) begin
      snapshots_written = 7'd64;
    end else begin
      snapshots_written = register_write_data[6:0];
    end
  end

  // Next values
  logic        enable_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [6:0]  snapshots_next;
  logic        beams32_next;
  logic [3:0]  clutter_shift_next;
  logic [7:0]  scale_next;
  logic [15:0] gate_next;
  logic [31:0] r_next;
  logic [31:0] q_next;
  logic [31:0] p0_next;
  logic [3:0]  max_misses_next;

  assign enable_next        = (ctrl_hit && register_write_strobe[0]) ? register_write_data[0] : cfg_enable;
  assign irq_enable_next    = (irq_enable_hit && register_write_strobe[0]) ? register_write_data[3:0] : irq_enable;
  assign snapshots_next     = (frame_cfg_hit && register_write_strobe[0]) ? snapshots_written : cfg_snapshots;
  assign beams32_next       = (frame_cfg_hit && register_write_strobe[1]) ? register_write_data[8] : cfg_beams32;
  assign clutter_shift_next = (frame_cfg_hit && register_write_strobe[2]) ? register_write_data[19:16] : cfg_clutter_shift;
  assign scale_next         = (cfar_cfg_hit && register_write_strobe[0]) ? register_write_data[7:0] : cfg_scale;
  assign max_misses_next    = (miss_hit && register_write_strobe[0]) ? register_write_data[3:0] : cfg_max_misses;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      r_next[8*i +: 8]  = (r_hit && register_write_strobe[i]) ? register_write_data[8*i +: 8] : cfg_r[8*i +: 8];
      q_next[8*i +: 8]  = (q_hit && register_write_strobe[i]) ? register_write_data[8*i +: 8] : cfg_q[8*i +: 8];
      p0_next[8*i +: 8] = (p0_hit && register_write_strobe[i]) ? register_write_data[8*i +: 8] : cfg_p0[8*i +: 8];
    end
    for (int i = 0; i < 2; i++) begin
      gate_next[8*i +: 8] = (gate_hit && register_write_strobe[i]) ? register_write_data[8*i +: 8] : cfg_gate[8*i +: 8];
    end
  end

  // Configuration registers, clocked only in a write's accept cycle. The gate is also open in reset, because a
  // simulation that starts with reset low sees no reset edge and would otherwise miss the reset values.
  // The reset is synchronous here because the core reads these registers at its own edges: an asynchronous clear
  // at an rx_sof could let a frame copy a mix of old and reset fields.
  logic config_clk;

  rsp_clock_gate u_config_gate (
    .clk         (aclk),
    .enable      (register_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_enable        <= 1'b0;
      irq_enable        <= 4'd0;
      cfg_snapshots     <= 7'd8;
      cfg_beams32       <= 1'b1;
      cfg_clutter_shift <= 4'd4;
      cfg_scale         <= 8'h30;
      cfg_gate          <= 16'h0400;
      cfg_r             <= 32'h0001_0000;
      cfg_q             <= 32'h0000_1000;
      cfg_p0            <= 32'h0001_0000;
      cfg_max_misses    <= 4'd3;
    end else begin
      cfg_enable        <= enable_next;
      irq_enable        <= irq_enable_next;
      cfg_snapshots     <= snapshots_next;
      cfg_beams32       <= beams32_next;
      cfg_clutter_shift <= clutter_shift_next;
      cfg_scale         <= scale_next;
      cfg_gate          <= gate_next;
      cfg_r             <= r_next;
      cfg_q             <= q_next;
      cfg_p0            <= p0_next;
      cfg_max_misses    <= max_misses_next;
    end
  end

  // Interrupt status; an event in the cycle of a clearing write keeps its bit
  logic [3:0] irq_status;
  logic [3:0] irq_status_next;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events      = {event_detections_dropped, event_overrun, event_frame_error, event_frame_done};
  assign irq_clear       = (irq_status_hit && register_write_strobe[0]) ? register_write_data[3:0] : 4'd0;
  assign irq_status_next = irq_events | (irq_status & ~irq_clear);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq       <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= (irq_status & irq_enable) != 4'd0;
    end
  end

  // Read data
  logic [4:0]  status_bits;
  logic [15:0] frame_count_bits;

  assign status_bits      = core_up ? {status_seeding, results_pending, engine_busy, status_frame_active, 1'b1} : 5'd0;
  assign frame_count_bits = core_up ? frame_count : 16'd0;

  always_comb begin
    case (register_read_address)
      ID:          register_read_data = ID_VALUE;
      CTRL:        register_read_data = {31'd0, enable_next};
      STATUS:      register_read_data = {27'd0, status_bits};
      IRQ_STATUS:  register_read_data = {28'd0, irq_status_next};
      IRQ_ENABLE:  register_read_data = {28'd0, irq_enable_next};
      FRAME_CFG:   register_read_data = {12'd0, clutter_shift_next, 7'd0, beams32_next, 1'b0, snapshots_next};
      CFAR_CFG:    register_read_data = {24'd0, scale_next};
      TRK_GATE:    register_read_data = {16'd0, gate_next};
      TRK_R:       register_read_data = r_next;
      TRK_Q:       register_read_data = q_next;
      TRK_P0:      register_read_data = p0_next;
      TRK_MISS:    register_read_data = {28'd0, max_misses_next};
      FRAME_COUNT: register_read_data = {16'd0, frame_count_bits};
      default:     register_read_data = 32'd0;
    endcase
  end

endmodule

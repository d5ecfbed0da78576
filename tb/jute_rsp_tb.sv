// Top-level testbench of jute_rsp, checked against the case files of the model
module jute_rsp_tb;

  localparam int RX_DEPTH = 65536;
  localparam int CR_DEPTH = 65536;
  localparam int REC_DEPTH = 4096;
  localparam int REGS_DEPTH = 64;
  localparam int MAP_WORDS = 2048;
  localparam int MAP_DEPTH = 4 * MAP_WORDS;
  localparam int GROUP_DEPTH = 64;
  localparam int SOF_DEPTH = 64;
  localparam int AXI_TIMEOUT = 64;
  localparam int RECORD_TIMEOUT = 40000;
  localparam int CHECKPOINT_LEAD = 200;
  localparam int TAIL_CYCLES = 2000;
  localparam int POWER_ON_RELEASE = 20;
  localparam int SYNC_EDGES = 2;
  // aresetn passes the aclk synchronizer and then two flops that assert and release the domain reset at aclk edges
  localparam int BUS_SYNC_EDGES = 4;
  localparam int RECEIVER_IDLE = 16384;
  // Edge at which a maximum at beam 1, bin 0 would reach the detection list, counted from the edge that takes the
  // frame's last sample, with two lanes
  localparam int LIST_EDGE_32 = 164;
  localparam int LIST_EDGE_16 = 100;
  localparam int NO_EVENT = 32'h7FFF_FFFF;
  // A bin whose last sample is driven in cycle t waits for the lanes in cycle t + 3
  localparam int BIN_WAIT_LAG = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_FRAME_CFG = 16'h0014;
  localparam logic [15:0] ADDR_CFAR_CFG = 16'h0018;
  localparam logic [15:0] ADDR_TRK_GATE = 16'h001C;
  localparam logic [15:0] ADDR_TRK_R = 16'h0020;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0030;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] MAP_BASE = 16'h4000;

  // Case that the tables run drives after its own, and the coefficient word that it accesses
  localparam string FRAME_END_CASE = "tables_frame_end";
  localparam int FRAME_END_WORD = 30;

  // Case that the reset_bus run drives after its own, and the coefficient words that its accesses take
  localparam string BUS_PULSE_CASE = "reset_pulse";
  localparam int PULSE_WORD = 32;
  localparam int PULSE_AFTER_WORD = 33;
  localparam int PULSE_QUIET_EDGES = 32;

  // Coefficient halves of case reset_core that the reset_core run accesses around pulses on rst_n after its own
  // checks: a write to word 50's bits [31:0] at 0x1190 and a read of word 54's bits [63:32] at 0x11B4 after each
  // pulse, and a write to word 34's bits [31:0] at 0x1110 with that read, both in progress as a pulse falls
  localparam int CORE_PULSE_WORD = 50;
  localparam int CORE_PULSE_READ_WORD = 54;
  localparam int CORE_PULSE_CUT_WORD = 34;
  localparam logic [3:0] CORE_PULSE_STROBE = 4'hA;
  // A table access handshaken before this rising clk edge after rst_n rises is refused, one at it or later is served
  localparam int TABLE_SERVE_EDGE = 8;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int IRQ_LOW = 0;
  localparam int IRQ_HIGH = 1;
  localparam int IRQ_ANY = 2;

  // Where rst_n falls in a search that it cuts short
  localparam int CUT_BEFORE_LIST = 0;
  localparam int CUT_BEFORE_EDGE = 1;
  localparam int CUT_AFTER_EDGE = 2;

  // Clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int cycle = 0;
  real period_ns = 8.695;

  // aclk toggles on every rising edge of clk, so its rising edges fall on odd cycles and the bus side is driven
  // and sampled at the falling edges of clk in even cycles, half a clk period before the next aclk edge.
  initial begin : clocks
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Ports
  logic        rst_n_cycles = 1'b1;
  logic        rst_n_pulse = 1'b1;
  wire         rst_n = rst_n_cycles && rst_n_pulse;
  logic        aresetn_cycles = 1'b1;
  logic        aresetn_pulse = 1'b1;
  wire         aresetn = aresetn_cycles && aresetn_pulse;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_sof = 1'b0;
  logic        rx_sos = 1'b0;
  logic        cr_valid;
  logic [12:0] cr_i;
  logic [12:0] cr_q;
  logic        cr_sof;
  logic        cr_sos;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  jute_rsp dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .rx_valid      (rx_valid),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_sof        (rx_sof),
    .rx_sos        (rx_sos),
    .cr_valid      (cr_valid),
    .cr_i          (cr_i),
    .cr_q          (cr_q),
    .cr_sof        (cr_sof),
    .cr_sos        (cr_sos),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  string test_name = "";
  string case_name = "";
  string case_root = "";
  string case_dir = "";
  logic [31:0] meta [0:15];
  logic [63:0] rx_words [0:RX_DEPTH-1];
  logic [27:0] cr_words [0:CR_DEPTH-1];
  logic [63:0] rec_words [0:REC_DEPTH-1];
  logic [63:0] coef_words [0:63];
  logic [47:0] reg_words [0:REGS_DEPTH-1];
  logic [31:0] map_words [0:MAP_DEPTH-1];
  logic [47:0] drop_words [0:GROUP_DEPTH-1];
  int rx_time [0:RX_DEPTH-1];
  int rx_total = 0;
  int cr_total = 0;
  int rec_total = 0;
  int regs_total = 0;
  int sof_index [0:SOF_DEPTH-1];
  bit sof_beams32 [0:SOF_DEPTH-1];
  int sof_total = 0;
  int sof_count = 0;
  int group_first [0:GROUP_DEPTH-1];
  int group_last [0:GROUP_DEPTH-1];
  int group_offer_cycle [0:GROUP_DEPTH-1];
  int group_last_rx [0:GROUP_DEPTH-1];
  int group_done_cycle [0:GROUP_DEPTH-1];
  int group_end_sample [0:GROUP_DEPTH-1];
  int group_maxima [0:GROUP_DEPTH-1];
  logic [10:0] group_first_drop [0:GROUP_DEPTH-1];
  int group_total = 0;
  int cut_end_sample [0:GROUP_DEPTH-1];
  int cut_maxima [0:GROUP_DEPTH-1];
  logic [10:0] cut_first_drop [0:GROUP_DEPTH-1];
  int cut_set_edge [0:GROUP_DEPTH-1];
  int cut_total = 0;
  int lanes = 0;
  int stream_start = 0;

  // Core side state
  bit judging = 1'b0;
  bit rx_running = 1'b0;
  bit rx_noise = 1'b0;
  int rx_count = 0;
  int last_rx_cycle = -1;
  int last_snapshot_cycle = -1;
  int snapshot_interval_max = 0;
  int frames_accepted = 0;
  int core_reset_from = -1;
  int core_reset_to = -1;
  int bus_reset_from = -1;
  int bus_reset_to = -1;
  int core_low = 0;
  int core_settle = 0;
  bit core_taking = 1'b0;
  bit history_valid [0:7];
  int history_cycle [0:7];
  logic [1:0] history_markers [0:7];
  int cr_count = 0;
  logic [27:0] cr_hold = '0;
  bit latency_paired = 1'b0;
  int latency_max = 0;
  int rec_index = 0;
  int rec_group = 0;
  logic [63:0] rec_hold = '0;
  bit rec_waiting = 1'b0;
  logic [63:0] rec_waiting_data = '0;
  bit rec_offered = 1'b0;
  int rec_hold_until = 0;
  int rec_stop_index = -1;
  int rec_release_cycle = 0;
  int rec_offer_cycle = -1;
  bit rec_random = 1'b0;
  logic [31:0] lfsr = 32'h1234_5679;

  // Bus side state
  int bus_low = 0;
  int bus_settle = 0;
  bit bus_fell = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  logic irq_last = 1'b0;
  int irq_rise_edge = -1;
  int irq_fall_edge = -1;

  // Last aclk edge that cleared DETECTIONS_DROPPED, by a write or the bus reset
  int drop_clear_edge = -1;
  int drop_windows = 0;
  int clear_accept_lag = -1;

  // Expected irq level
  int irq_mode_before = IRQ_ANY;
  int irq_mode_next = IRQ_ANY;
  int irq_mode_from = 0;
  bit irq_follow = 1'b0;
  string irq_what = "";

  // Register model
  logic [31:0] shadow [0:12];

  // Verdict
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    end
    $finish;
  endfunction

  function automatic void case_fail(input string reason);
    fail({"case ", case_name, ": ", reason});
  endfunction

  initial begin : watchdog
    #(20ms);
    fail($sformatf("watchdog: %0d of %0d samples, %0d of %0d cr_ outputs, %0d of %0d records",
                   rx_count, rx_total, cr_count, cr_total, rec_index, rec_total));
  end

  function automatic bit is_data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") continue;
      return character != "/";
    end
    return 1'b0;
  endfunction

  function automatic int count_lines(input string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (is_data_line(line)) count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic void check_file(input string name, input int expected, input int depth);
    int count;
    count = count_lines({case_dir, "/", name});
    if (count < 0) case_fail({"cannot open ", case_dir, "/", name});
    else if (expected >= 0 && count != expected) case_fail($sformatf("%s has %0d lines, meta says %0d", name, count, expected));
    else if (count > depth) case_fail($sformatf("%s has %0d lines, the bench holds %0d", name, count, depth));
  endfunction

  // Maps that map.hex holds, one after another
  function automatic int case_maps();
    if (case_name == "tables" || case_name == "reset_core") return 1;
    if (case_name == FRAME_END_CASE) return 4;
    return 0;
  endfunction

  function automatic void load_case();
    int position;
    int searches;
    int group;
    case_dir = {case_root, "/", case_name};
    check_file("meta.hex", 16, 16);
    if (failed) return;
    $readmemh({case_dir, "/meta.hex"}, meta);
    rx_total = int'(meta[0]);
    cr_total = int'(meta[1]);
    rec_total = int'(meta[2]);
    regs_total = int'(meta[3]);
    check_file("rx.hex", rx_total, RX_DEPTH);
    check_file("cr.hex", cr_total, CR_DEPTH);
    check_file("rec.hex", rec_total, REC_DEPTH);
    check_file("regs.hex", regs_total, REGS_DEPTH);
    check_file("coef.hex", 64, 64);
    if (case_maps() > 0) check_file("map.hex", MAP_WORDS * case_maps(), MAP_DEPTH);
    if (failed) return;
    if (rx_total > 0) $readmemh({case_dir, "/rx.hex"}, rx_words, 0, rx_total - 1);
    if (cr_total > 0) $readmemh({case_dir, "/cr.hex"}, cr_words, 0, cr_total - 1);
    if (rec_total > 0) $readmemh({case_dir, "/rec.hex"}, rec_words, 0, rec_total - 1);
    if (regs_total > 0) $readmemh({case_dir, "/regs.hex"}, reg_words, 0, regs_total - 1);
    $readmemh({case_dir, "/coef.hex"}, coef_words);
    if (case_maps() > 0) $readmemh({case_dir, "/map.hex"}, map_words, 0, MAP_WORDS * case_maps() - 1);

    // frame starts
    for (int k = 0; k < rx_total; k++) begin
      if (rx_words[k][63:48] == 0) case_fail($sformatf("sample %0d has no interval", k));
      if (rx_words[k][25]) begin
        if (sof_total == SOF_DEPTH) case_fail("too many frames");
        else sof_index[sof_total] = k;
        sof_total++;
      end
    end

    // record groups: header, detections in list order, tracks in slot order
    position = 0;
    while (position < rec_total && !failed) begin
      logic [63:0] header;
      int detections;
      int tracks;
      int slot;
      header = rec_words[position];
      if (header[63:60] != 4'd1) begin
        case_fail($sformatf("record %0d should be a header", position));
        break;
      end
      if (group_total == GROUP_DEPTH) begin
        case_fail("too many record groups");
        break;
      end
      detections = int'(header[43:39]);
      tracks = int'(header[38:35]);
      if (detections > 16 || tracks > 8 || position + detections + tracks >= rec_total) begin
        case_fail($sformatf("header record %0d does not fit the records after it", position));
        break;
      end
      for (int j = 0; j < detections; j++) begin
        logic [63:0] record;
        record = rec_words[position + 1 + j];
        if (record[63:60] != 4'd2 || record[59:56] != j[3:0]) case_fail($sformatf("record %0d is not detection %0d", position + 1 + j, j));
      end
      slot = -1;
      for (int j = 0; j < tracks; j++) begin
        logic [63:0] record;
        record = rec_words[position + 1 + detections + j];
        if (record[63:60] != 4'd3 || int'(record[59:57]) <= slot) case_fail($sformatf("record %0d is not a track in slot order", position + 1 + detections + j));
        slot = int'(record[59:57]);
      end
      group_first[group_total] = position;
      group_last[group_total] = position + detections + tracks;
      group_offer_cycle[group_total] = -1;
      group_last_rx[group_total] = -1;
      group_done_cycle[group_total] = -1;
      group_total++;
      position += 1 + detections + tracks;
    end

    // Searches: last sample of the frame, local maxima offered to the list, first one offered to a full list. Bit 15
    // marks a search that a core reset cuts short, which has no record group.
    if (failed) return;
    searches = count_lines({case_dir, "/drops.hex"});
    check_file("drops.hex", searches, GROUP_DEPTH);
    if (failed || searches == 0) return;
    $readmemh({case_dir, "/drops.hex"}, drop_words, 0, searches - 1);
    group = 0;
    for (int line = 0; line < searches && !failed; line++) begin
      int end_sample;
      int maxima;
      end_sample = int'(drop_words[line][47:32]);
      maxima = int'(drop_words[line][31:16]);
      if (end_sample >= rx_total) case_fail($sformatf("search %0d ends after the last sample", line));
      else if ((maxima > 16) != (drop_words[line][10:0] != 0)) begin
        case_fail($sformatf("search %0d has a first drop that does not match its %0d maxima", line, maxima));
      end else if (drop_words[line][15]) begin
        cut_end_sample[cut_total] = end_sample;
        cut_maxima[cut_total] = maxima;
        cut_first_drop[cut_total] = drop_words[line][10:0];
        cut_set_edge[cut_total] = NO_EVENT;
        cut_total++;
      end else if (group == group_total) begin
        case_fail("drops.hex has more searches than rec.hex has headers");
      end else begin
        group_end_sample[group] = end_sample;
        group_maxima[group] = maxima;
        group_first_drop[group] = drop_words[line][10:0];
        if (int'(group_header(group)[43:39]) != (maxima > 16 ? 16 : maxima)) begin
          case_fail($sformatf("search %0d offers %0d maxima to the list, its header has %0d detections", line,
                              maxima, group_header(group)[43:39]));
        end
        group++;
      end
    end
    if (!failed && group != group_total) case_fail($sformatf("drops.hex has %0d searches with records, rec.hex %0d", group, group_total));
    if (!failed && cut_total > 0 && case_name != "reset_search") case_fail("only reset_search may cut a search short");
  endfunction

  function automatic logic [63:0] group_header(input int group);
    return rec_words[group_first[group]];
  endfunction

  function automatic logic [31:0] register_reset(input int slot);
    case (slot)
      5: return 32'h0004_0108;
      6: return 32'h0000_0030;
      7: return 32'h0000_0400;
      8: return 32'h0001_0000;
      9: return 32'h0000_1000;
      10: return 32'h0001_0000;
      11: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input int slot);
    case (slot)
      1: return 32'h0000_0001;
      4: return 32'h0000_000F;
      5: return 32'h000F_017F;
      6: return 32'h0000_00FF;
      7: return 32'h0000_FFFF;
      8, 9, 10: return 32'hFFFF_FFFF;
      11: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int register_slot(input logic [15:0] address);
    if (address < 16'h0034 && address[1:0] == 2'b00) return int'(address[15:2]);
    return -1;
  endfunction

  function automatic void shadow_reset();
    for (int slot = 0; slot <= 12; slot++) shadow[slot] = register_reset(slot);
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int slot;
    logic [31:0] bytes;
    logic [31:0] merged;
    slot = register_slot(address);
    if (slot < 0 || register_mask(slot) == 0) return;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    merged = ((shadow[slot] & ~bytes) | (data & bytes)) & register_mask(slot);
    if (slot == 5 && strobe[0]) begin
      if (data[6:0] < 7'd8) merged[6:0] = 7'd8;
      else if (data[6:0] > 7'd64) merged[6:0] = 7'd64;
    end
    shadow[slot] = merged;
  endfunction

  function automatic bit table_address(input logic [15:0] address);
    return (address >= COEF_BASE && address < 16'h1200) || (address >= MAP_BASE && address < 16'h6000);
  endfunction

  // irq level from a given cycle on
  function automatic void irq_expect(input int now, input int later, input int from);
    irq_mode_before = now;
    irq_mode_next = later;
    irq_mode_from = from;
  endfunction

  // DETECTIONS_DROPPED timing
  function automatic int aclk_edge_after(input int edge_cycle);
    return (edge_cycle + 1) % 2 == 1 ? edge_cycle + 1 : edge_cycle + 2;
  endfunction

  function automatic int frame_of(input int sample);
    int frame;
    frame = 0;
    for (int k = 0; k < sof_total; k++) if (sof_index[k] <= sample) frame = k;
    return frame;
  endfunction

  // Cycle of the clk edge at which the 17th maximum reaches the list. Edge 0 takes the last sample, which is driven
  // in the cycle before it. NO_EVENT while the frame has not started, since its BEAMS32 is copied at its rx_sof.
  function automatic int list_edge(input int end_sample, input logic [10:0] first_drop);
    int frame;
    int beam;
    int range_bin;
    frame = frame_of(end_sample);
    if (frame >= sof_count) return NO_EVENT;
    if (lanes != 2) begin
      case_fail($sformatf("the DETECTIONS_DROPPED timing is known for two lanes, the design has %0d", lanes));
      return NO_EVENT;
    end
    beam = int'(first_drop[4:0]);
    range_bin = int'(first_drop[10:5]);
    return rx_time[end_sample] + 1 + (sof_beams32[frame] ? LIST_EDGE_32 : LIST_EDGE_16) + 64 * (beam - 1) + range_bin;
  endfunction

  // aclk edge that sets IRQ_STATUS[3] for a searched frame, NO_EVENT for 16 maxima or fewer
  function automatic int group_set_edge(input int group);
    int edge_cycle;
    if (group_maxima[group] <= 16) return NO_EVENT;
    edge_cycle = list_edge(group_end_sample[group], group_first_drop[group]);
    return edge_cycle == NO_EVENT ? NO_EVENT : aclk_edge_after(edge_cycle);
  endfunction

  function automatic void drop_cleared(input int edge_cycle);
    drop_clear_edge = edge_cycle;
  endfunction

  // The bit after the aclk edge of a read. An event at the edge of a clearing write keeps the bit set.
  function automatic bit drop_expected(input int edge_cycle);
    int set_edge;
    for (int search = 0; search < group_total + cut_total; search++) begin
      set_edge = search < group_total ? group_set_edge(search) : cut_set_edge[search - group_total];
      if (set_edge != NO_EVENT && set_edge >= drop_clear_edge && set_edge <= edge_cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Events and the last clear, for messages
  function automatic string drop_story();
    string events;
    int set_edge;
    events = "";
    for (int search = 0; search < group_total + cut_total; search++) begin
      set_edge = search < group_total ? group_set_edge(search) : cut_set_edge[search - group_total];
      if (set_edge != NO_EVENT) events = {events, events == "" ? "" : ", ", $sformatf("%0d", set_edge)};
    end
    return $sformatf("events at cycles %s, last cleared at cycle %0d", events == "" ? "none" : events, drop_clear_edge);
  endfunction

  // Both resets fall before the first clock edge, so that flops with an asynchronous reset see an edge whatever
  // value they start from
  initial begin : power_on_reset
    #(1ps);
    rst_n_cycles = 1'b0;
    aresetn_cycles = 1'b0;
  end

  // Core side: resets, receiver stream, cr_ and rec_ checks
  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      history_valid[slot] = 1'b0;
      history_cycle[slot] = -100;
      history_markers[slot] = 2'b00;
    end
    shadow_reset();
  end

  always @(negedge clk) begin : core_side
    logic [63:0] word;
    logic [27:0] seen;
    int slot;
    int previous_slot;
    bit ready;
    bit core_pin;

    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

    core_pin = !(cycle < POWER_ON_RELEASE || (cycle >= core_reset_from && cycle < core_reset_to));
    rst_n_cycles <= core_pin;
    aresetn_cycles <= !(cycle < POWER_ON_RELEASE || (cycle >= bus_reset_from && cycle < bus_reset_to));
    if (!rst_n) core_low = core_low + 1;
    else core_low = 0;

    // A sample driven now is taken at the rising edge numbered core_settle after rst_n rose. The core leaves reset
    // on edge SYNC_EDGES, or as the pin rises in test mode, so only later edges take samples.
    if (!core_pin) core_settle = 0;
    else if (core_settle <= SYNC_EDGES) core_settle++;
    core_taking = test_mode ? core_settle >= 1 : core_settle > SYNC_EDGES;

    ready = 1'b0;
    if (judging && core_low >= 1) begin
      if ({cr_valid, cr_sof, cr_sos, cr_q, cr_i} !== '0) fail("cr_ outputs are not 0 while rst_n is asserted");
      if ({rec_valid, rec_data} !== '0) fail("rec_valid or rec_data is not 0 while rst_n is asserted");
      cr_hold = '0;
      rec_hold = '0;
      rec_waiting = 1'b0;
      rec_offered = 1'b0;
      frames_accepted = 0;
    end else if (judging) begin
      // clutter-removed stream
      seen = {cr_sof, cr_sos, cr_q, cr_i};
      if (cr_valid === 1'b1) begin
        previous_slot = (cycle - 6) & 7;
        if (cr_count >= cr_total) begin
          fail($sformatf("cr_ output %0d is beyond the %0d expected (sof %0d sos %0d q %0d i %0d)", cr_count, cr_total,
                         cr_sof, cr_sos, $signed(cr_q), $signed(cr_i)));
        end else if (!history_valid[previous_slot] || history_cycle[previous_slot] != cycle - 6) begin
          fail($sformatf("cr_ output %0d has no rx_ sample 6 cycles before it", cr_count));
        end else if (history_markers[previous_slot] !== {cr_sof, cr_sos}) begin
          fail($sformatf("cr_ output %0d carries markers %b, its sample had %b", cr_count, {cr_sof, cr_sos},
                         history_markers[previous_slot]));
        end else if (seen !== cr_words[cr_count]) begin
          fail($sformatf("cr_ output %0d: expected sof %0d sos %0d q %0d i %0d, seen sof %0d sos %0d q %0d i %0d",
                         cr_count, cr_words[cr_count][27], cr_words[cr_count][26], $signed(cr_words[cr_count][25:13]),
                         $signed(cr_words[cr_count][12:0]), cr_sof, cr_sos, $signed(cr_q), $signed(cr_i)));
        end
        if (latency_paired && cr_count < rx_total && cycle - rx_time[cr_count] > latency_max) latency_max = cycle - rx_time[cr_count];
        cr_hold = seen;
        cr_count++;
      end else if (cr_valid !== 1'b0) begin
        fail("cr_valid is unknown");
      end else if (seen !== cr_hold) begin
        fail("cr_ data or markers changed while cr_valid was low");
      end

      // record stream
      if (rec_waiting && (rec_valid !== 1'b1 || rec_data !== rec_waiting_data)) begin
        fail($sformatf("record %0d was withdrawn or changed before it was taken", rec_index));
      end
      if (rec_valid !== 1'b1 && rec_data !== rec_hold) fail("rec_data changed while rec_valid was low");
      ready = cycle >= rec_hold_until && !(rec_index == rec_stop_index && cycle < rec_release_cycle)
              && (!rec_random || lfsr[3:2] != 2'b00);
      rec_offered = rec_valid === 1'b1;
      rec_waiting = 1'b0;
      if (rec_valid === 1'b1) begin
        rec_offer_cycle = cycle;
        if (rec_group < group_total && rec_index == group_first[rec_group] && group_offer_cycle[rec_group] < 0) begin
          group_offer_cycle[rec_group] = cycle;
          group_last_rx[rec_group] = last_rx_cycle;
        end
        if (ready) begin
          if (rec_index >= rec_total) begin
            fail($sformatf("record %h is beyond the %0d expected", rec_data, rec_total));
          end else if (rec_data !== rec_words[rec_index]) begin
            fail($sformatf("record %0d: expected %h, seen %h", rec_index, rec_words[rec_index], rec_data));
          end
          if (rec_group < group_total && rec_index == group_last[rec_group]) begin
            group_done_cycle[rec_group] = cycle;
            if (irq_follow && shadow[4][0]) irq_expect(IRQ_ANY, IRQ_HIGH, cycle + 16);
            rec_group++;
          end
          rec_index++;
        end else begin
          rec_waiting = 1'b1;
          rec_waiting_data = rec_data;
        end
        rec_hold = rec_data;
      end else if (rec_valid !== 1'b0) begin
        fail("rec_valid is unknown");
      end
    end
    rec_ready <= ready;

    // receiver stream; the history slot of this cycle is not the one read above
    slot = cycle & 7;
    history_valid[slot] = 1'b0;
    history_cycle[slot] = cycle;
    if (rx_running && rx_count < rx_total && cycle > rx_time[rx_count]) fail("the receiver stream slipped");
    if (rx_running && rx_count < rx_total && cycle == rx_time[rx_count]) begin
      word = rx_words[rx_count];
      rx_valid <= 1'b1;
      rx_sof <= word[25];
      rx_sos <= word[24];
      rx_q <= word[23:12];
      rx_i <= word[11:0];
      history_valid[slot] = 1'b1;
      history_markers[slot] = word[25:24];
      if (word[25] && shadow[1][0] && core_taking) frames_accepted++;
      if (word[25] && sof_count < SOF_DEPTH) begin
        sof_beams32[sof_count] = shadow[5][8];
        sof_count++;
      end
      if (word[24] && !word[25] && last_snapshot_cycle >= 0 && cycle - last_snapshot_cycle > snapshot_interval_max) begin
        snapshot_interval_max = cycle - last_snapshot_cycle;
      end
      if (word[25] || word[24]) last_snapshot_cycle = cycle;
      last_rx_cycle = cycle;
      rx_count++;
    end else begin
      rx_valid <= 1'b0;
      if (rx_noise) begin
        rx_sof <= lfsr[0];
        rx_sos <= lfsr[1];
        rx_q <= lfsr[13:2];
        rx_i <= lfsr[29:18];
      end
    end
  end

  // A fall of aresetn that no aclk edge sees resets the aclk domain all the same, so the bus side takes the edge
  // after such a pulse as the first one after a bus reset
  always @(negedge aresetn) bus_fell = 1'b1;

  // AXI outputs and irq while aresetn is low, between aclk edges as well. They are gated as the pin falls, so each
  // is read 1 ps after the change that woke us.
  always begin : bus_outputs_in_reset
    @(negedge aresetn);
    #(1ps);
    while (aresetn === 1'b0) begin
      if (judging && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rdata, s_axi_rresp, irq} !== '0) begin
        fail("AXI outputs or irq are not 0 while aresetn is asserted");
      end
      @(aresetn, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
        s_axi_rresp, irq);
      #(1ps);
    end
  end

  // Bus side: AXI4-Lite protocol, outputs in reset, irq
  always @(posedge aclk) begin : bus_side
    int mode;
    int act_edge;
    bit pulse;
    pulse = bus_fell && aresetn;
    bus_fell = 1'b0;
    if (!aresetn) begin
      bus_low = bus_low + 1;
      bus_settle = 0;
    end else begin
      bus_low = 0;
      if (pulse) bus_settle = 0;
      if (bus_settle <= BUS_SYNC_EDGES + 1) bus_settle++;
    end
    if (judging) begin
      if (!test_mode && scan_out !== 8'h00) fail("scan_out is not 0 with test_mode low");

      // The domain leaves reset on edge BUS_SYNC_EDGES after aresetn rose, so up to the edge after it every output
      // still shows its reset value
      if (!test_mode && bus_settle >= 1 && bus_settle <= BUS_SYNC_EDGES + 1
          && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
              s_axi_rresp, irq} !== '0) begin
        fail($sformatf("AXI outputs or irq are not 0 before edge %0d after aresetn rose", BUS_SYNC_EDGES + 2));
      end

      if (bus_low >= 1 || pulse) begin
        // First edge at which the domain acts and IRQ_STATUS takes events, should aresetn stay high from here. The
        // first edge after the rise is the next one, or this one after a pulse.
        act_edge = (pulse ? cycle : cycle + 2) + 2 * BUS_SYNC_EDGES;
        for (int group = 0; group < group_total; group++) begin
          if (group_set_edge(group) >= cycle - 2 && group_set_edge(group) <= act_edge) begin
            case_fail($sformatf("DETECTIONS_DROPPED of search %0d meets the bus reset", group));
          end
        end
        drop_cleared(act_edge);
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
        previous_bvalid = 1'b0;
        previous_rvalid = 1'b0;
      end else begin
        if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) fail("awready raised without awvalid and wvalid");
        if (s_axi_awready === 1'b1 && write_outstanding) fail("a write was accepted while another was in progress");
        if (s_axi_arready === 1'b1 && !s_axi_arvalid) fail("arready raised without arvalid");
        if (s_axi_arready === 1'b1 && read_outstanding) fail("a read was accepted while another was in progress");
        if (s_axi_bvalid === 1'b1 && !write_outstanding) fail("bvalid without a write");
        if (s_axi_rvalid === 1'b1 && !read_outstanding) fail("rvalid without a read");
        if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
          fail("write response dropped or changed before bready");
        end
        if (previous_rvalid && !previous_rready
            && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
          fail("read response dropped or changed before rready");
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR) fail($sformatf("bresp %0d", s_axi_bresp));
        if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR) fail($sformatf("rresp %0d", s_axi_rresp));
        if (s_axi_rvalid === 1'b1 && s_axi_rresp === SLVERR && s_axi_rdata !== '0) fail("rdata is not 0 with SLVERR");

        if (s_axi_bvalid && s_axi_bready) write_outstanding = 1'b0;
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) write_outstanding = 1'b1;
        if (s_axi_rvalid && s_axi_rready) read_outstanding = 1'b0;
        if (s_axi_arvalid && s_axi_arready) read_outstanding = 1'b1;
        previous_bvalid = s_axi_bvalid;
        previous_bready = s_axi_bready;
        previous_bresp = s_axi_bresp;
        previous_rvalid = s_axi_rvalid;
        previous_rready = s_axi_rready;
        previous_rresp = s_axi_rresp;
        previous_rdata = s_axi_rdata;
      end

      // irq as seen here was set at the previous aclk edge
      if (irq !== 1'b0 && irq !== 1'b1) fail("irq is unknown");
      if (irq !== irq_last) begin
        if (irq) irq_rise_edge = cycle - 2;
        else irq_fall_edge = cycle - 2;
        irq_last = irq;
      end
      mode = cycle >= irq_mode_from ? irq_mode_next : irq_mode_before;
      if (bus_low == 0 && mode == IRQ_LOW && irq) fail({"irq is high although no enabled status bit is set", irq_what});
      if (bus_low == 0 && mode == IRQ_HIGH && !irq) fail({"irq is low although an enabled status bit is set", irq_what});
    end
  end

  // Waiting
  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  // The bus side is driven and sampled at the falling edge of clk before each rising edge of aclk
  task automatic axi_point();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic axi_point_at(input int target);
    do @(negedge clk); while (cycle < target || aclk !== 1'b0);
  endtask

  // Edge that takes an access offered from the first AXI point after aresetn rose, given the first aclk edge after
  // the rise: the domain acts at edge BUS_SYNC_EDGES + 1 and raises the ready, and the next edge takes the access.
  function automatic int bus_take_edge(input int first_edge);
    return first_edge + 2 * BUS_SYNC_EDGES + 2;
  endfunction

  // AXI4-Lite master: a write, a read or both, started together. Edges are the clk cycle numbers of the aclk edges
  // that took the address, and latencies count aclk cycles from that edge to the response (0 is the next cycle).
  task automatic axi_access(
    input  bit          do_write,
    input  logic [15:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  bit          do_read,
    input  logic [15:0] read_address,
    input  bit          start_now,
    input  int          response_delay,
    output logic [1:0]  write_response,
    output logic [1:0]  read_response,
    output logic [31:0] read_data,
    output int          write_edge,
    output int          read_edge,
    output int          write_latency,
    output int          read_latency,
    input  string       what = ""
  );
    int write_state;
    int read_state;
    int write_held;
    int read_held;
    int points;
    if (!start_now) axi_point();
    write_state = do_write ? 1 : 0;
    read_state = do_read ? 1 : 0;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = '0;
    write_edge = -1;
    read_edge = -1;
    write_latency = -1;
    read_latency = -1;
    write_held = 0;
    read_held = 0;
    points = 0;
    if (do_write) begin
      s_axi_awaddr <= write_address;
      s_axi_awprot <= lfsr[2:0];
      s_axi_wdata <= write_data;
      s_axi_wstrb <= write_strobe;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
    end
    if (do_read) begin
      s_axi_araddr <= read_address;
      s_axi_arprot <= lfsr[5:3];
      s_axi_arvalid <= 1'b1;
    end
    while (write_state != 0 || read_state != 0) begin
      // write channel
      if (write_state == 2) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_awaddr <= lfsr[15:0];
        s_axi_wdata <= lfsr;
        s_axi_wstrb <= lfsr[7:4];
        write_state = 3;
      end else if (write_state == 1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_edge = cycle + 1;
        write_state = 2;
        if (write_address == ADDR_IRQ_STATUS && write_strobe[0] && write_data[3]) drop_cleared(write_edge);
      end
      if (write_state == 3 && s_axi_bvalid === 1'b1) begin
        if (write_latency < 0) write_latency = (cycle - 1 - write_edge) / 2;
        if (write_held >= response_delay) begin
          s_axi_bready <= 1'b1;
          write_response = s_axi_bresp;
          write_state = 4;
        end else begin
          write_held++;
        end
      end else if (write_state == 4) begin
        s_axi_bready <= 1'b0;
        write_state = 0;
      end

      // read channel
      if (read_state == 2) begin
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= lfsr[31:16];
        read_state = 3;
      end else if (read_state == 1 && s_axi_arready === 1'b1) begin
        read_edge = cycle + 1;
        read_state = 2;
      end
      if (read_state == 3 && s_axi_rvalid === 1'b1) begin
        if (read_latency < 0) read_latency = (cycle - 1 - read_edge) / 2;
        if (read_held >= response_delay) begin
          s_axi_rready <= 1'b1;
          read_response = s_axi_rresp;
          read_data = s_axi_rdata;
          read_state = 4;
        end else begin
          read_held++;
        end
      end else if (read_state == 4) begin
        s_axi_rready <= 1'b0;
        read_state = 0;
      end

      if (write_state != 0 || read_state != 0) begin
        axi_point();
        points++;
        if (points > AXI_TIMEOUT) begin
          fail($sformatf("AXI access timed out (write %h state %0d, read %h state %0d)", write_address, write_state,
                         read_address, read_state));
          break;
        end
      end
    end

    // Every read of IRQ_STATUS is held to the DETECTIONS_DROPPED that the searches and clears give
    if (!failed && do_read && read_address == ADDR_IRQ_STATUS && read_response === OKAY
        && read_data[3] !== drop_expected(read_edge)) begin
      fail($sformatf("%sIRQ_STATUS taken at cycle %0d reads %h, DETECTIONS_DROPPED should be %0d (%s)%s",
                     what == "" ? "" : {what, ": "}, read_edge, read_data, drop_expected(read_edge), drop_story(),
                     irq_what));
    end
  endtask

  task automatic bus_write(
    input  logic [15:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    input  logic [1:0]  expected,
    input  bit          start_now = 1'b0,
    input  int          response_delay = 0
  );
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    axi_access(1'b1, address, data, strobe, 1'b0, 16'h0, start_now, response_delay, write_response, read_response,
               read_data, write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== expected) fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, write_response, expected));
    if (!table_address(address) && write_latency != 0) fail($sformatf("write to %h answered %0d cycles late", address, write_latency));
    if (table_address(address) && write_latency > 24) fail($sformatf("table write to %h answered after %0d cycles", address, write_latency));
    if (write_response === OKAY) shadow_write(address, data, strobe);
  endtask

  task automatic bus_read(
    input  logic [15:0] address,
    input  logic [1:0]  expected,
    output logic [31:0] data,
    input  bit          start_now = 1'b0,
    input  int          response_delay = 0,
    input  string       what = ""
  );
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, address, start_now, response_delay, write_response, read_response,
               data, write_edge, read_edge, write_latency, read_latency, what);
    if (failed) return;
    if (read_response !== expected) fail($sformatf("read of %h answered %0d, expected %0d", address, read_response, expected));
    if (!table_address(address) && read_latency != 0) fail($sformatf("read of %h answered %0d cycles late", address, read_latency));
    if (table_address(address) && read_latency > 24) fail($sformatf("table read of %h answered after %0d cycles", address, read_latency));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit start_now = 1'b0);
    bus_write(address, data, 4'hF, OKAY, start_now);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_read(address, OKAY, data, 1'b0, 0, what);
    if (!failed && data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic registers_expect(input string what);
    for (int slot = 1; slot <= 11; slot++) begin
      if (register_mask(slot) != 0) reg_expect(16'(slot * 4), shadow[slot], what);
    end
  endtask

  task automatic status_at(input int sample, input logic [31:0] expected, input string what);
    if (sample >= rx_total) begin
      case_fail($sformatf("no sample %0d for the status check (%s)", sample, what));
      return;
    end
    wait_cycle(rx_time[sample]);
    reg_expect(ADDR_STATUS, expected, what);
  endtask

  // A cleared bit drops irq one aclk cycle after the edge that takes the write
  task automatic irq_clear(input logic [31:0] bits);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    axi_access(1'b1, ADDR_IRQ_STATUS, bits, 4'hF, 1'b0, 16'h0, 1'b0, 0, write_response, read_response, read_data,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== OKAY || write_latency != 0) fail("clearing IRQ_STATUS was not answered OKAY in the next cycle");
    if (irq_follow) irq_expect(IRQ_ANY, IRQ_LOW, write_edge + 4);
  endtask

  // IRQ_STATUS against FRAME_DONE, FRAME_ERR and RESULT_OVERRUN as given, and DETECTIONS_DROPPED from the searches
  task automatic irq_status_expect(input logic [2:0] bits, input string what, input bit start_now,
                                   output logic [31:0] value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    logic [3:0] expected;
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, ADDR_IRQ_STATUS, start_now, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency, what);
    if (failed) return;
    if (read_response !== OKAY || read_latency != 0) fail($sformatf("%s: reading IRQ_STATUS was not answered OKAY in the next cycle", what));
    expected = {drop_expected(read_edge), bits};
    if (!failed && value !== 32'(expected)) fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", what, value, expected));
  endtask

  // Status, counters and interrupts between frames; the bits found are cleared unless kept
  task automatic checkpoint(input string what, input logic [2:0] irq_expected, input int status_expected,
                            input int status_other, input bit keep = 1'b0);
    logic [31:0] value;
    logic irq_seen;
    if (status_expected >= 0) begin
      bus_read(ADDR_STATUS, OKAY, value);
      if (!failed && value != 32'(status_expected) && value != 32'(status_other)) begin
        fail($sformatf("%s: STATUS reads %h, expected %h", what, value, status_expected));
      end
    end
    reg_expect(ADDR_FRAME_COUNT, 32'(frames_accepted), {what, ": FRAME_COUNT"});
    axi_point();
    irq_seen = irq;
    irq_status_expect(irq_expected, what, 1'b1, value);
    if (failed) return;
    if (irq_seen !== |(value[3:0] & shadow[4][3:0])) fail($sformatf("%s: irq is %0d with IRQ_STATUS %h", what, irq_seen, value));
    if (value != 0 && !keep) begin
      irq_clear(value);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
    end
  endtask

  task automatic checkpoint_before(input int frame, input logic [2:0] irq_expected, input int status_expected,
                                   input int status_other = -1, input bit keep = 1'b0);
    int target;
    string what;
    what = $sformatf("before frame %0d", frame + 1);
    if (frame >= sof_total) begin
      case_fail($sformatf("no frame %0d", frame + 1));
      return;
    end
    target = rx_time[sof_index[frame]] - CHECKPOINT_LEAD;
    if (target < cycle + 2 || target < rx_time[sof_index[frame] - 1] + 50) begin
      case_fail($sformatf("no idle time %s for the checkpoint", what));
      return;
    end
    wait_cycle(target);
    checkpoint(what, irq_expected, status_expected, status_other, keep);
    if (!failed && cycle >= rx_time[sof_index[frame]]) fail($sformatf("checkpoint %s overran the frame start", what));
  endtask

  // Sequences shared by the tests
  task automatic power_on();
    logic [31:0] value;
    wait_cycle(8);
    judging = 1'b1;
    irq_expect(IRQ_LOW, IRQ_LOW, 0);
    wait_cycle(POWER_ON_RELEASE + 12);

    bus_read(ADDR_ID, OKAY, value);
    if (failed) return;
    if (value[31:16] != 16'h4A52 || value[15:8] != 8'h02 || value[7:4] != 4'h0) fail($sformatf("ID reads %h", value));
    lanes = int'(value[3:0]);
    if (lanes != 2 && lanes != 4) fail($sformatf("ID gives %0d lanes", lanes));
    if (lanes != int'(meta[15])) fail($sformatf("the design has %0d lanes, the cases were made for %0d", lanes, meta[15]));

    registers_expect("reset value");
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
  endtask

  task automatic load_coefficients();
    for (int word = 0; word < 64 && !failed; word++) begin
      bus_write(16'(COEF_BASE + 8 * word), coef_words[word][31:0], 4'hF, OKAY);
      bus_write(16'(COEF_BASE + 8 * word + 4), coef_words[word][63:32], 4'hF, OKAY);
    end
    coefficients_expect("coefficient readback");
  endtask

  task automatic coefficients_expect(input string what);
    logic [31:0] value;
    for (int word = 0; word < 64 && !failed; word++) begin
      for (int half = 0; half < 2; half++) begin
        bus_read(16'(COEF_BASE + 8 * word + 4 * half), OKAY, value);
        if (!failed && value !== coef_words[word][32 * half +: 32]) begin
          fail($sformatf("%s: coefficient word %0d half %0d reads %h, expected %h", what, word, half, value,
                         coef_words[word][32 * half +: 32]));
        end
      end
    end
  endtask

  // The stream starts with the last register write; its first interval counts from the write response
  task automatic start_stream();
    int time_now;
    for (int k = 0; k < regs_total && !failed; k++) begin
      int slot;
      slot = register_slot(reg_words[k][47:32]);
      reg_write(reg_words[k][47:32], reg_words[k][31:0]);
      if (k < regs_total - 1 && slot >= 0 && register_mask(slot) != 0) reg_expect(16'(4 * slot), shadow[slot], "register written from regs.hex");
    end
    stream_start = cycle;
    time_now = cycle;
    for (int k = 0; k < rx_total; k++) begin
      time_now += int'(rx_words[k][63:48]);
      rx_time[k] = time_now;
    end
    latency_paired = rx_total == cr_total;
    rx_running = 1'b1;
    registers_expect("register written from regs.hex");
  endtask

  // All records expected, taken after the given sample
  task automatic wait_records(input int sample);
    int deadline;
    if (sample >= 0) wait_cycle(rx_time[sample] + 1);
    deadline = cycle + RECORD_TIMEOUT;
    while (rec_index < rec_total && cycle < deadline && !failed) @(negedge clk);
    if (rec_index < rec_total) fail($sformatf("only %0d of %0d records arrived", rec_index, rec_total));
  endtask

  task automatic finish_run(input logic [2:0] irq_expected, input int status_expected, input int status_other = -1);
    int quiet_until;
    wait_records(rx_total - 1);
    quiet_until = cycle + TAIL_CYCLES;
    if (rx_total > 0 && rx_time[rx_total - 1] + int'(meta[14]) > quiet_until) quiet_until = rx_time[rx_total - 1] + int'(meta[14]);
    if (rx_total == 0 && stream_start + int'(meta[14]) > quiet_until) quiet_until = stream_start + int'(meta[14]);
    wait_cycle(quiet_until);
    if (failed) return;
    if (rx_count != rx_total) fail($sformatf("%0d of %0d samples were presented", rx_count, rx_total));
    if (cr_count != cr_total) fail($sformatf("%0d cr_ outputs, expected %0d", cr_count, cr_total));
    if (rec_index != rec_total) fail($sformatf("%0d records, expected %0d", rec_index, rec_total));
    if (rec_valid !== 1'b0) fail("a record is offered beyond those expected");
    checkpoint("at the end", irq_expected, status_expected, status_other);
    registers_expect("register at the end");
  endtask

  function automatic int group_gap(input int group);
    return group_done_cycle[group] - group_last_rx[group];
  endfunction

  // DETECTIONS_DROPPED of a search on irq: low until one aclk cycle after the edge that the interface gives, high
  // until one aclk cycle after the clearing write. No other enabled bit may be set meanwhile.
  task automatic drop_window(input int group, input logic [31:0] enable);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int set_edge;
    int point;
    if (group >= group_total || group_maxima[group] <= 16 || !enable[3]) begin
      case_fail($sformatf("no DETECTIONS_DROPPED of search %0d to show with IRQ_ENABLE %h", group, enable));
      return;
    end
    if (shadow[4] != enable) reg_write(ADDR_IRQ_ENABLE, enable);
    wait_cycle(rx_time[sof_index[frame_of(group_end_sample[group])]] + 1);
    set_edge = group_set_edge(group);
    if (failed) return;
    if (cycle >= set_edge - 8) begin
      fail($sformatf("no time left before DETECTIONS_DROPPED of search %0d at cycle %0d", group, set_edge));
      return;
    end
    irq_what = $sformatf(" (DETECTIONS_DROPPED of search %0d due at cycle %0d)", group, set_edge);
    irq_expect(IRQ_LOW, IRQ_HIGH, set_edge + 4);
    wait_cycle(set_edge + 4);
    axi_point();
    point = cycle;
    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h8, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== OKAY) fail("clearing DETECTIONS_DROPPED was not answered OKAY");
    irq_expect(IRQ_HIGH, IRQ_LOW, write_edge + 4);
    clear_accept_lag = write_edge - point;
    wait_cycle(write_edge + 8);
    if (!failed && irq_rise_edge != set_edge + 2) begin
      fail($sformatf("irq rose at cycle %0d, expected at cycle %0d, one aclk cycle after DETECTIONS_DROPPED of search %0d",
                     irq_rise_edge, set_edge + 2, group));
    end
    if (!failed && irq_fall_edge != write_edge + 2) fail("irq did not fall one aclk cycle after DETECTIONS_DROPPED was cleared");
    irq_what = "";
    drop_windows++;
  endtask

  // A core reset alone in the search of a frame with more than 16 maxima, timed from its 17th maximum. The event is
  // set only if its aclk edge comes before rst_n falls, and the frame leaves no records and no FRAME_DONE.
  task automatic search_cut(input int cut, input int kind);
    logic [31:0] value;
    int end_sample;
    int entry_edge;
    int set_edge;
    int fall;
    bit kept;
    string outcome;
    string what;
    end_sample = cut_end_sample[cut];
    wait_cycle(rx_time[sof_index[frame_of(end_sample)]] + 1);
    entry_edge = list_edge(end_sample, cut_first_drop[cut]);
    set_edge = aclk_edge_after(entry_edge);
    case (kind)
      CUT_BEFORE_LIST: fall = entry_edge - 1;
      CUT_BEFORE_EDGE: fall = entry_edge;
      default: fall = set_edge;
    endcase
    kept = set_edge <= fall;
    outcome = kept ? "set" : "lost";
    what = $sformatf("frame %0d's search cut short by rst_n at cycle %0d", frame_of(end_sample) + 1, fall);
    if (failed) return;
    if (cut_maxima[cut] <= 16 || entry_edge == NO_EVENT || cycle >= fall - 8) begin
      case_fail({"no time left before the core reset of ", what});
      return;
    end

    // The interface leaves the outcome free when rst_n falls less than one clk period before the aclk edge, so
    // the lost event is checked only where that edge is the second after the list entry.
    if (kind == CUT_BEFORE_EDGE && set_edge != entry_edge + 2) begin
      case_fail({"the aclk edge is less than one clk period after the reset in ", what});
      return;
    end

    // rst_n falls at the falling clk edge in cycle fall, after the rising edges up to fall
    core_reset_from = fall;
    core_reset_to = fall + 20;
    cut_set_edge[cut] = kept ? set_edge : NO_EVENT;
    irq_what = {" (", what, ")"};
    irq_expect(IRQ_LOW, kept && shadow[4][3] ? IRQ_HIGH : IRQ_LOW, set_edge + 4);
    $display("%s: the 17th maximum reaches the list at cycle %0d, its aclk edge is cycle %0d, DETECTIONS_DROPPED %s",
             what, entry_edge, set_edge, outcome);
    axi_point_at(fall + 4);
    irq_status_expect(3'b000, {what, ", while rst_n is asserted"}, 1'b1, value);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS while rst_n is asserted"});
    if (!failed && cycle >= core_reset_to) fail({what, ": the checks in reset ran past the release"});

    // The core restarts with the background to reseed, and the frame sends nothing
    wait_cycle(core_reset_to + 20);
    reg_expect(ADDR_STATUS, 32'h11, {what, ", STATUS after the release"});
    reg_expect(ADDR_FRAME_COUNT, 32'h0, {what, ", FRAME_COUNT after the release"});
    irq_status_expect(3'b000, {what, ", after the release"}, 1'b0, value);
    wait_cycle(rx_time[end_sample] + RECEIVER_IDLE / 2);
    if (!failed && rec_offer_cycle > rx_time[end_sample]) fail($sformatf("%s: a record was offered at cycle %0d", what, rec_offer_cycle));
    irq_status_expect(3'b000, {what, ", when its records would have been taken"}, 1'b0, value);
    if (!failed && irq !== (kept && shadow[4][3])) fail($sformatf("%s: irq is %0d", what, irq));
    irq_what = "";
  endtask

  // Tests
  task automatic run_workload(input int frames);
    if (sof_total != frames || group_total != frames) case_fail($sformatf("%0d frames and %0d headers, expected %0d", sof_total, group_total, frames));
    if (meta[4] != 32'(frames)) case_fail("meta[4] is not the frame count");
    if (failed) return;
    if (test_name == "workload") begin
      bit full;
      full = 1'b0;
      for (int group = 0; group < group_total; group++) begin
        if (group_header(group)[43:39] == 5'd16 && group_header(group)[38:35] == 4'd8) full = 1'b1;
      end
      if (!full) case_fail("no frame has 16 detections and 8 tracks");
    end else begin
      for (int k = 0; k < rec_total; k++) begin
        if (rec_words[k][63:60] == 4'd2 && rec_words[k][49:45] > 5'd15) case_fail($sformatf("record %0d names beam %0d", k, rec_words[k][49:45]));
      end
    end
    if (failed) return;
    irq_follow = 1'b1;
    status_at(sof_index[0] + 256, 32'h17, "STATUS while the first snapshot seeds the background");
    status_at(sof_index[0] + 3 * 512 + 256, 32'h07, "STATUS in frame 1");
    for (int frame = 1; frame < frames && !failed; frame++) begin
      checkpoint_before(frame, 3'b001, 32'h01);
      status_at(sof_index[frame] + 256, 32'h07, $sformatf("STATUS in frame %0d", frame + 1));
    end

    // The last frame's DETECTIONS_DROPPED on irq, with every event enabled
    if (group_maxima[frames - 1] > 16) drop_window(frames - 1, 32'hF);
    finish_run(3'b001, 32'h01);
  endtask

  task automatic run_idle();
    irq_follow = 1'b1;
    wait_cycle(stream_start + int'(meta[4]));
    if (rx_total != 0 || cr_total != 0 || rec_total != 0) case_fail("idle has samples or outputs");
    finish_run(3'b000, 32'h11);
  endtask

  // A track that missed with a detection in its gate lost it to an earlier track, so the detection's list position
  // is one whose taken flag the records depend on. The record of a track that missed holds its predicted position.
  task automatic run_association(input int frames);
    logic [15:0] contested;
    contested = '0;
    for (int group = 0; group < group_total; group++) begin
      int detections;
      detections = int'(group_header(group)[43:39]);
      for (int k = group_first[group] + 1 + detections; k <= group_last[group]; k++) begin
        int track_range;
        int track_beam;
        if (rec_words[k][56:53] == 4'd0) continue;
        track_range = int'(signed'(rec_words[k][47:32])) >>> 2;
        track_beam = int'(signed'(rec_words[k][31:16])) >>> 2;
        for (int j = 0; j < detections; j++) begin
          int range_offset;
          int beam_offset;
          range_offset = 16 * int'(rec_words[group_first[group] + 1 + j][55:50]) - track_range;
          beam_offset = 16 * int'(rec_words[group_first[group] + 1 + j][49:45]) - track_beam;
          if (range_offset * range_offset + beam_offset * beam_offset < int'(shadow[7][15:0])) contested[j] = 1'b1;
        end
      end
    end
    if (contested[15:7] != 9'h1ff) case_fail($sformatf("list positions %b are contested, 7 to 15 should all be", contested));
    if (!failed) run_workload(frames);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int release_sample;
    int release_cycle;
    int dropped_sample;
    int third_sample;
    int direct_sample;
    int pulse_bin;
    int pulse_sample;
    int pulse_cycle;
    release_sample = int'(meta[4]);
    third_sample = int'(meta[7]);
    dropped_sample = int'(meta[9]);
    direct_sample = int'(meta[10]);
    pulse_bin = int'(meta[11]);
    pulse_sample = direct_sample + 8 * pulse_bin + 8;
    if (sof_total != 5 || group_total != 2) case_fail($sformatf("%0d frames and %0d headers, expected 5 and 2", sof_total, group_total));
    else if (release_sample <= sof_index[1] || release_sample >= sof_index[2]) case_fail("meta[4] is not in frame 2");
    else if (rx_words[release_sample][25]) case_fail("the sample after the reset carries rx_sof");
    else if (rx_time[release_sample - 1] + 6 >= rx_time[release_sample] - 20) case_fail("a sample is still on its way to cr_ when rst_n falls");
    else if (sof_index[2] != dropped_sample || sof_index[3] != third_sample || sof_index[4] != direct_sample) case_fail("meta[7], meta[9] and meta[10] are not frame starts");
    else if (rx_time[third_sample] != rx_time[dropped_sample] + 1) case_fail("frame 3 does not start in the cycle after the dropped rx_sof");
    else if (pulse_sample >= rx_total) case_fail("the frame taken in test mode does not reach past bin meta[11]");
    if (failed) return;
    release_cycle = rx_time[release_sample];

    // rst_n is low in the 20 cycles before sample meta[4], which comes in the first cycle after the release
    core_reset_from = release_cycle - 20;
    core_reset_to = release_cycle;
    irq_follow = 1'b1;

    // Frame 1's DETECTIONS_DROPPED on irq; the later frame's event then leaves irq low
    drop_window(0, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    checkpoint_before(1, 3'b001, 32'h01);
    status_at(sof_index[1] + 256, 32'h07, "STATUS in frame 2");

    axi_point_at(core_reset_from + 2);
    fork
      bus_read(16'(COEF_BASE + 8), SLVERR, value, 1'b1);
      bus_write(16'(COEF_BASE + 24), 32'hA5A5_5A5A, 4'hF, SLVERR, 1'b1);
    join
    if (!failed && cycle >= release_cycle - 6) fail("the table accesses in reset were answered too late");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS while rst_n is asserted");

    axi_point_at(release_cycle);
    bus_read(ADDR_STATUS, OKAY, value, 1'b1);
    if (!failed && value != 32'h00 && value != 32'h11) fail($sformatf("STATUS reads %h right after the core reset", value));
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after the core reset");
    wait_cycle(release_cycle + 20);
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after the core reset");
    registers_expect("register kept over the core reset");

    // The second pulse ends one cycle before an rx_sof, which meets the second rising edge after the release and is
    // dropped. Frame 3's rx_sof meets the third edge and is accepted.
    core_reset_to = rx_time[dropped_sample] - 1;
    core_reset_from = core_reset_to - 20;
    checkpoint_before(2, 3'b000, 32'h11);
    if (!failed && cycle >= core_reset_from) fail("the checkpoint before frame 3 ran into the second core reset");
    status_at(third_sample + 256, 32'h17, "STATUS while frame 3 reseeds the background");
    reg_expect(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT in frame 3, whose rx_sof met the third edge after the release");

    wait_records(direct_sample - 1);
    checkpoint("after frame 3", 3'b001, 32'h01, -1);
    bus_read(16'(COEF_BASE + 24), OKAY, value);
    if (!failed && value !== coef_words[3][31:0]) fail("a coefficient write refused in reset changed the table");
    if (failed) return;

    // In test mode both synchronizers are bypassed, so each domain leaves reset as its pin rises
    axi_point();
    test_mode <= 1'b1;
    irq_follow = 1'b0;
    irq_expect(IRQ_LOW, IRQ_LOW, 0);
    bus_reset_from = cycle + 4;
    bus_reset_to = bus_reset_from + 10;
    axi_point_at(bus_reset_to);
    shadow_reset();
    axi_access(1'b1, ADDR_CTRL, 32'h1, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value, write_edge,
               read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== OKAY) fail("the write after the bus reset in test mode was not answered OKAY");
    if (write_edge > bus_reset_to + 2 * (SYNC_EDGES + 1)) fail($sformatf("in test mode the write after the bus reset was taken %0d cycles after aresetn rose", write_edge - bus_reset_to));
    shadow_write(ADDR_CTRL, 32'h1, 4'hF);
    registers_expect("register after the bus reset in test mode");

    core_reset_to = rx_time[direct_sample];
    core_reset_from = core_reset_to - 20;
    if (cycle >= core_reset_from - 4) begin
      case_fail("no time left for the core reset in test mode");
      return;
    end
    axi_point_at(core_reset_from + 10);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS while rst_n is asserted in test mode");
    wait_cycle(core_reset_to + 2 * SYNC_EDGES + 4);
    reg_expect(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT after an rx_sof at the first edge after rst_n rose in test mode");

    // A pulse on rst_n that meets no clock edge, in the one cycle in which bin meta[11] waits for the lanes. The
    // bin is dropped with its frame, so the map keeps frame 3's powers there.
    pulse_cycle = rx_time[pulse_sample - 1] + BIN_WAIT_LAG;
    if (cycle >= pulse_cycle - 2) begin
      case_fail("no time left before the pulse in test mode");
      return;
    end
    wait_cycle(pulse_cycle);
    #(period_ns * 0.125 * 1ns);
    rst_n_pulse = 1'b0;
    #(period_ns * 0.25 * 1ns);
    rst_n_pulse = 1'b1;
    frames_accepted = 0;
    wait_cycle(cycle + 4);
    test_mode <= 1'b0;
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a pulse on rst_n in test mode");
    wait_cycle(rx_time[rx_total - 1] + 20);
    for (int bank = 0; bank < 4 && !failed; bank++) begin
      for (int word = 8 * pulse_bin; word < 8 * pulse_bin + 8 && !failed; word++) begin
        bus_read(16'(MAP_BASE + 16'h0800 * bank + 4 * word), OKAY, value);
        if (!failed && value !== map_words[512 * bank + word]) begin
          fail($sformatf("map bank %0d word %0d reads %h after the pulse, frame 3 left %h", bank, word, value, map_words[512 * bank + word]));
        end
      end
    end
    finish_run(3'b000, 32'h11);
  endtask

  // The reset_core run goes on, with the core idle, with pulses on rst_n that meet no clk edge and coefficient
  // accesses around them. Rising clk edges after such a pulse are named C1, C2, ... and the core acts from C3.

  // rst_n low for width_ps from offset_ps after the rising clk edge of cycle edge_cycle, so that no clk edge sees it
  // low. rst_n_pulse drives the pin next to the cycle-based level of core_side, which stays high. A pulse between two
  // falling edges of clk escapes core_side, so we clear here what it clears while rst_n is asserted.
  task automatic core_pulse(input int edge_cycle, input int offset_ps, input int width_ps);
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    if (cycle >= edge_cycle) begin
      case_fail($sformatf("cycle %0d is no clk edge still to come for the pulse on rst_n", edge_cycle));
      return;
    end
    if (offset_ps <= 0 || width_ps <= 0 || offset_ps + width_ps >= period_ps) begin
      case_fail($sformatf("rst_n low from %0d ps for %0d ps after a clk edge meets the next one, %0d ps later",
                          offset_ps, width_ps, period_ps));
      return;
    end
    if (rst_n_cycles !== 1'b1 || test_mode !== 1'b0) begin
      case_fail("the pulse on rst_n meets a core reset of core_side or test mode");
      return;
    end
    do @(posedge clk); while (cycle < edge_cycle);
    #(offset_ps * 1ps);
    rst_n_pulse = 1'b0;
    cr_hold = '0;
    rec_hold = '0;
    rec_waiting = 1'b0;
    rec_offered = 1'b0;
    frames_accepted = 0;
    #(width_ps * 1ps);
    rst_n_pulse = 1'b1;
  endtask

  function automatic string core_pulse_story(input int edge_cycle, input int offset_ps, input int width_ps);
    string phase;
    phase = "not an aclk edge";
    if (edge_cycle % 2 == 1) phase = "an aclk edge";
    return $sformatf("rst_n low %0.1f ns after the clk edge of cycle %0d (%s) for %0.1f ns", offset_ps / 1000.0,
                     edge_cycle, phase, width_ps / 1000.0);
  endfunction

  function automatic string rise_edge(input int pulse_edge, input int edge_cycle);
    return $sformatf("C%0d (cycle %0d)", edge_cycle - pulse_edge, edge_cycle);
  endfunction

  function automatic string response_name(input logic [1:0] response);
    if (response === OKAY) return "OKAY";
    if (response === SLVERR) return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  function automatic logic [31:0] strobed(input logic [31:0] word, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (word & ~bytes) | (data & bytes);
  endfunction

  // Each access has had its one answer, and none follows in PULSE_QUIET_EDGES aclk edges
  task automatic no_second_answer(input string what);
    for (int count = 0; count < PULSE_QUIET_EDGES && !failed; count++) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("%s: a second answer, bvalid %0d and rvalid %0d at cycle %0d", what, s_axi_bvalid,
                       s_axi_rvalid, cycle));
      end
      axi_point();
    end
  endtask

  // A pulse on rst_n after the clk edge C0, which is an aclk edge or not as asked, and then a write of
  // CORE_PULSE_WORD, a read of CORE_PULSE_READ_WORD or both, handshaken at C<take>, an aclk edge. The write has strobe
  // CORE_PULSE_STROBE and data that differ from the word in every bit. Handshaken before C<TABLE_SERVE_EDGE>, each
  // access answers SLVERR, a read with rdata 0, and the word keeps its value. Handshaken at that edge or later, each
  // is served and answers OKAY 4 to 12 aclk cycles later, and the written bytes read back.
  task automatic pulse_before_access(input bit after_aclk_edge, input int offset_ps, input int width_ps,
                                     input int take, input bit do_write, input bit do_read);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [1:0] expected_response;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] read_kept;
    logic [15:0] address;
    logic [15:0] read_address;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int pulse_edge;
    int take_edge;
    bit served;
    string kind;
    string latency;
    string what;

    address = 16'(COEF_BASE + 8 * CORE_PULSE_WORD);
    read_address = 16'(COEF_BASE + 8 * CORE_PULSE_READ_WORD + 4);
    kept = coef_words[CORE_PULSE_WORD][31:0];
    read_kept = coef_words[CORE_PULSE_READ_WORD][63:32];
    data = ~kept;

    // C0 comes late enough for an access at C1 to be offered three cycles ahead, at an AXI point still to come
    pulse_edge = cycle + 8;
    if ((pulse_edge % 2 == 1) != after_aclk_edge) pulse_edge++;
    take_edge = pulse_edge + take;
    if (take_edge % 2 != 1) begin
      case_fail($sformatf("C%0d after a pulse following the clk edge of cycle %0d is no aclk edge", take, pulse_edge));
      return;
    end
    served = take >= TABLE_SERVE_EDGE;
    expected_response = served ? OKAY : SLVERR;
    latency = "";
    if (served) latency = " 4 to 12 aclk cycles after the handshake";
    kind = "read";
    if (do_write) kind = do_read ? "write and read" : "write";
    what = $sformatf("%s: coefficient %s handshaken at %s", core_pulse_story(pulse_edge, offset_ps, width_ps), kind,
                     rise_edge(pulse_edge, take_edge));

    fork
      core_pulse(pulse_edge, offset_ps, width_ps);
      begin
        axi_point_at(take_edge - 3);
        axi_access(do_write, address, data, CORE_PULSE_STROBE, do_read, read_address, 1'b1, 0, write_response,
                   read_response, value, write_edge, read_edge, write_latency, read_latency);
      end
    join
    if (failed) return;
    if ((do_write && write_edge != take_edge) || (do_read && read_edge != take_edge)) begin
      fail($sformatf("%s: the handshake was at cycle %0d, planned %0d", what, do_write ? write_edge : read_edge,
                     take_edge));
      return;
    end
    if (do_write && (write_response !== expected_response
                     || (served && (write_latency < 4 || write_latency > 12)))) begin
      fail($sformatf("%s: the write of %h with strobe %b to %h answered %s at %s, expected %s%s", what, data,
                     CORE_PULSE_STROBE, address, response_name(write_response),
                     rise_edge(pulse_edge, write_edge + 2 * write_latency), response_name(expected_response),
                     latency));
    end else if (do_read && (read_response !== expected_response || value !== (served ? read_kept : 32'h0)
                             || (served && (read_latency < 4 || read_latency > 12)))) begin
      fail($sformatf("%s: the read of %h answered %s with %h at %s, expected %s with %h%s", what, read_address,
                     response_name(read_response), value, rise_edge(pulse_edge, read_edge + 2 * read_latency),
                     response_name(expected_response), served ? read_kept : 32'h0, latency));
    end
    no_second_answer(what);
    if (failed || !do_write) return;

    // The word, written back if the write was served
    expected = served ? strobed(kept, data, CORE_PULSE_STROBE) : kept;
    bus_read(address, OKAY, value);
    if (!failed && value !== expected) begin
      fail($sformatf("%s: the write of %h with strobe %b to %h answered %s at %s, and the word then reads %h, expected %h",
                     what, data, CORE_PULSE_STROBE, address, response_name(write_response),
                     rise_edge(pulse_edge, write_edge + 2 * write_latency), value, expected));
    end
    if (failed || !served) return;
    bus_write(address, kept, 4'hF, OKAY);
    bus_read(address, OKAY, value);
    if (!failed && value !== kept) begin
      fail($sformatf("after the %s: %h reads %h once written back, expected %h", what, address, value, kept));
    end
  endtask

  // A write of CORE_PULSE_CUT_WORD and a read of CORE_PULSE_READ_WORD handshaken together at aclk edge A0, and a
  // pulse on rst_n after the clk edge A0 + step, while the write is in flight and the read waits behind it. Each
  // answers SLVERR once, the read with rdata 0. The write may already have been carried out, so its word may read
  // either value, and we write it back.
  task automatic pulse_cuts_table_pair(input int step, input int offset_ps, input int width_ps);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] data;
    logic [31:0] merged;
    logic [15:0] address;
    logic [15:0] read_address;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int take_edge;
    int pulse_edge;
    string what;

    address = 16'(COEF_BASE + 8 * CORE_PULSE_CUT_WORD);
    read_address = 16'(COEF_BASE + 8 * CORE_PULSE_READ_WORD + 4);
    kept = coef_words[CORE_PULSE_CUT_WORD][31:0];
    data = ~kept;
    merged = strobed(kept, data, CORE_PULSE_STROBE);
    take_edge = cycle + 6;
    if (take_edge % 2 != 1) take_edge++;
    pulse_edge = take_edge + step;
    what = $sformatf("coefficient write of %h with strobe %b to %h and read of %h handshaken at cycle %0d, %s",
                     data, CORE_PULSE_STROBE, address, read_address, take_edge,
                     core_pulse_story(pulse_edge, offset_ps, width_ps));

    fork
      core_pulse(pulse_edge, offset_ps, width_ps);
      begin
        axi_point_at(take_edge - 3);
        axi_access(1'b1, address, data, CORE_PULSE_STROBE, 1'b1, read_address, 1'b1, 0, write_response,
                   read_response, value, write_edge, read_edge, write_latency, read_latency);
      end
    join
    if (failed) return;
    if (write_edge != take_edge || read_edge != take_edge) begin
      fail($sformatf("%s: the handshakes were at cycles %0d and %0d", what, write_edge, read_edge));
    end else if (write_response !== SLVERR) begin
      fail($sformatf("%s: the write answered %s at cycle %0d, expected SLVERR", what, response_name(write_response),
                     write_edge + 2 * write_latency));
    end else if (read_response !== SLVERR || value !== 32'h0) begin
      fail($sformatf("%s: the waiting read answered %s with %h at cycle %0d, expected SLVERR with 00000000", what,
                     response_name(read_response), value, read_edge + 2 * read_latency));
    end
    no_second_answer(what);
    if (failed) return;
    bus_read(address, OKAY, value);
    if (!failed && value !== kept && value !== merged) begin
      fail($sformatf("after the %s: the word reads %h, neither %h nor %h", what, value, kept, merged));
    end
    bus_write(address, kept, 4'hF, OKAY);
    bus_read(address, OKAY, value);
    if (!failed && value !== kept) begin
      fail($sformatf("after the %s: %h reads %h once written back, expected %h", what, address, value, kept));
    end
  endtask

  task automatic run_core_pulses();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [15:0] cut_address;
    logic [15:0] read_address;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int period_ps;
    int answer_step;
    int pulses;

    reg_expect(ADDR_STATUS, 32'h11, "STATUS before the pulses on rst_n");
    coefficients_expect("coefficients before the pulses on rst_n");
    if (failed) return;
    period_ps = int'(period_ns * 1000.0);
    pulses = 0;

    // Pulses of 2.4 ns at 5.8 ns and 4.3 ns at 1.9 ns after the edge, and of 1 to 8 ns each at 0.2 ns, midway and
    // as late as leaves 0.1 ns before the next edge, after a clk edge that is not an aclk edge and after one that
    // is. After each a write, a read, and both together, at each aclk edge from the first after the pulse to the
    // first at or after C<TABLE_SERVE_EDGE>. The first edge at which the core acts is C3 in the first phase and C4
    // in the second, and the last one refused C7 and C6.
    for (int phase = 0; phase < 2 && !failed; phase++) begin
      for (int shape = 0; shape < 26 && !failed; shape++) begin
        int offset_ps;
        int width_ps;
        int latest;
        if (shape == 0) begin
          offset_ps = 5800;
          width_ps = 2400;
        end else if (shape == 1) begin
          offset_ps = 1900;
          width_ps = 4300;
        end else begin
          width_ps = 1000 * ((shape - 2) / 3 + 1);
          latest = (period_ps - width_ps - 100) / 100 * 100;
          case ((shape - 2) % 3)
            0: offset_ps = 200;
            1: offset_ps = (200 + latest) / 200 * 100;
            default: offset_ps = latest;
          endcase
        end
        for (int take = phase + 1; take <= TABLE_SERVE_EDGE + 1 && !failed; take += 2) begin
          pulse_before_access(phase == 1, offset_ps, width_ps, take, 1'b1, 1'b0);
          pulse_before_access(phase == 1, offset_ps, width_ps, take, 1'b0, 1'b1);
          pulse_before_access(phase == 1, offset_ps, width_ps, take, 1'b1, 1'b1);
          pulses += 3;
        end
      end
    end
    if (failed) return;

    // The same write and read without a pulse: the write is answered first, answer_step cycles after A0, and the
    // read after it
    cut_address = 16'(COEF_BASE + 8 * CORE_PULSE_CUT_WORD);
    read_address = 16'(COEF_BASE + 8 * CORE_PULSE_READ_WORD + 4);
    axi_access(1'b1, cut_address, coef_words[CORE_PULSE_CUT_WORD][31:0], CORE_PULSE_STROBE, 1'b1, read_address,
               1'b0, 0, write_response, read_response, value, write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_edge != read_edge || write_response !== OKAY || read_response !== OKAY
        || value !== coef_words[CORE_PULSE_READ_WORD][63:32] || read_latency <= write_latency) begin
      fail($sformatf("coefficient write to %h and read of %h at cycles %0d and %0d answered %s after %0d and %s with %h after %0d aclk cycles, expected OKAY, then OKAY with %h",
                     cut_address, read_address, write_edge, read_edge, response_name(write_response), write_latency,
                     response_name(read_response), value, read_latency, coef_words[CORE_PULSE_READ_WORD][63:32]));
      return;
    end
    answer_step = 2 * write_latency;

    // Pulses after each clk edge from A0 on, as long as rst_n falls more than one clk period before the aclk edge
    // A0 + answer_step at which the write would be answered, so that the interface leaves no OKAY open
    for (int step = 0; step <= answer_step - 2 && !failed; step++) begin
      pulse_cuts_table_pair(step, 1900, 4300);
      pulse_cuts_table_pair(step, 200, 1000);
      pulse_cuts_table_pair(step, 7500, 1000);
      pulse_cuts_table_pair(step, 300, 8000);
      pulses += 4;
    end

    coefficients_expect("coefficients after the pulses on rst_n");
    registers_expect("register after the pulses on rst_n");
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after the pulses on rst_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the pulses on rst_n");
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after the pulses on rst_n");
    if (!failed) $display("%0d pulses on rst_n with no clk edge inside met coefficient accesses", pulses);
  endtask

  task automatic run_reset_bus();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int reset_sample;
    int points;
    logic [15:0] lost_address;
    logic [15:0] first_address;
    reset_sample = int'(meta[4]);
    lost_address = meta[6][15:0];
    first_address = meta[8][15:0];
    if (sof_total != 3 || group_total != 2) case_fail($sformatf("%0d frames and %0d headers, expected 3 and 2", sof_total, group_total));
    else if (reset_sample <= sof_index[1] + 300 || reset_sample >= sof_index[2]) case_fail("meta[4] is not inside frame 2");
    else if (register_slot(lost_address) < 5 || register_slot(first_address) < 5) case_fail("meta[6] and meta[8] must be configuration registers");
    else if (int'(meta[5]) != sof_index[2] || cr_total != sof_index[2]) case_fail("frame 3 should leave nothing on cr_");
    if (failed) return;

    irq_follow = 1'b1;
    checkpoint_before(1, 3'b001, 32'h01);
    status_at(sof_index[1] + 256, 32'h07, "STATUS in frame 2");

    // a write that has been answered but not taken when aresetn falls
    wait_cycle(rx_time[reset_sample] - 120);
    axi_point();
    s_axi_awaddr <= lost_address;
    s_axi_wdata <= meta[7];
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    points = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && points < AXI_TIMEOUT) begin
      axi_point();
      points++;
    end
    axi_point();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    while (s_axi_bvalid !== 1'b1 && points < AXI_TIMEOUT) begin
      axi_point();
      points++;
    end
    if (points >= AXI_TIMEOUT) begin
      fail("the write before the bus reset was not answered");
      return;
    end
    irq_follow = 1'b0;
    irq_expect(IRQ_ANY, IRQ_LOW, cycle + 2);
    bus_reset_from = cycle + 2;
    bus_reset_to = bus_reset_from + 20;

    // a write in the first aclk cycle after the release
    axi_point_at(bus_reset_to);
    shadow_reset();
    axi_access(1'b1, first_address, meta[9], 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== OKAY || write_latency != 0) begin
      fail("the write after the bus reset was not answered OKAY in the next cycle");
    end
    if (write_edge != bus_take_edge(bus_reset_to + 1)) begin
      fail($sformatf("the write offered as aresetn rose was taken at cycle %0d, expected %0d", write_edge,
                     bus_take_edge(bus_reset_to + 1)));
    end
    shadow_write(first_address, meta[9], 4'hF);
    if (!failed && cycle >= rx_time[reset_sample]) fail("the bus reset sequence ran past meta[4]");
    registers_expect("register after the bus reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the bus reset");
    reg_expect(ADDR_STATUS, 32'h07, "STATUS after the bus reset, frame 2 still arriving");

    checkpoint_before(2, 3'b001, 32'h01);
    finish_run(3'b000, 32'h01);
  endtask

  // The reset_bus run goes on, after a core reset, with case reset_pulse
  task automatic run_bus_pulse_case();
    core_reset_from = cycle + 10;
    core_reset_to = core_reset_from + 20;
    wait_cycle(core_reset_to + 20);
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after the core reset between the cases");
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after the core reset between the cases");
    next_case(BUS_PULSE_CASE);
    if (!failed) load_coefficients();
    if (!failed) start_stream();
    if (!failed) run_reset_pulse();
  endtask

  // aresetn low for width_ps from offset_ps after the rising aclk edge of cycle edge_cycle, so that no aclk edge
  // sees it low. aresetn_pulse drives the pin next to the cycle-based level of core_side, which stays high. We
  // return at the first AXI point after the rise.
  task automatic bus_pulse(input int edge_cycle, input int offset_ps, input int width_ps);
    int aclk_ps;
    aclk_ps = 2 * int'(period_ns * 1000.0);
    if (edge_cycle % 2 != 1 || cycle >= edge_cycle) begin
      case_fail($sformatf("cycle %0d is no aclk edge still to come for the pulse on aresetn", edge_cycle));
      return;
    end
    if (offset_ps <= 0 || width_ps <= 0 || offset_ps + width_ps >= aclk_ps) begin
      case_fail($sformatf("aresetn low from %0d ps for %0d ps after an aclk edge meets the next one, %0d ps later",
                          offset_ps, width_ps, aclk_ps));
      return;
    end
    if (aresetn_cycles !== 1'b1) begin
      case_fail("the pulse on aresetn meets a bus reset of core_side");
      return;
    end
    do @(posedge aclk); while (cycle < edge_cycle);
    #(offset_ps * 1ps);
    aresetn_pulse = 1'b0;
    #(width_ps * 1ps);
    aresetn_pulse = 1'b1;
    axi_point();
  endtask

  function automatic string pulse_story(input int offset_ps, input int width_ps);
    return $sformatf("aresetn low %0.1f ns after an aclk edge for %0.1f ns", offset_ps / 1000.0, width_ps / 1000.0);
  endfunction

  // Case B: FRAME_DONE is pending with irq high, and every configuration register that the case writes differs
  // from its reset value. A pulse on aresetn between two aclk edges lowers irq as it falls and resets the bus side.
  task automatic pulse_resets_registers(input int offset_ps, input int width_ps);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int pulse_edge;
    string what;

    what = pulse_story(offset_ps, width_ps);
    wait_group(0);
    wait_cycle(cycle + 32);
    registers_expect({"register before ", what});
    irq_status_expect(3'b001, {"FRAME_DONE before ", what}, 1'b0, value);
    axi_point();
    if (!failed && irq !== 1'b1) fail({"irq is low with FRAME_DONE set before ", what});
    if (failed) return;

    // irq stays low from the fall on, since nothing sets IRQ_STATUS again
    pulse_edge = cycle + 1;
    irq_follow = 1'b0;
    irq_what = {" (after ", what, ")"};
    irq_expect(IRQ_HIGH, IRQ_LOW, pulse_edge + 2);
    bus_pulse(pulse_edge, offset_ps, width_ps);
    if (failed) return;

    // a read in the first aclk cycle after the pulse
    shadow_reset();
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, ADDR_CTRL, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (read_response !== OKAY || value !== 32'h0) begin
      fail($sformatf("CTRL reads %h, answered %0d, after %s", value, read_response, what));
    end
    if (!failed && read_edge != bus_take_edge(pulse_edge + 2)) begin
      fail($sformatf("a read offered as %s ended was taken at cycle %0d, expected %0d", what, read_edge,
                     bus_take_edge(pulse_edge + 2)));
    end
    registers_expect({"register after ", what});
    reg_expect(ADDR_IRQ_STATUS, 32'h0, {"IRQ_STATUS after ", what});
    reg_expect(ADDR_STATUS, 32'h01, {"STATUS after ", what});
    reg_expect(ADDR_FRAME_COUNT, 32'h1, {"FRAME_COUNT after ", what});
    if (!failed && (irq !== 1'b0 || irq_fall_edge != pulse_edge)) begin
      fail($sformatf("irq is %0d after %s, and last fell after the edge of cycle %0d, expected %0d", irq, what,
                     irq_fall_edge, pulse_edge));
    end
  endtask

  // Case A: a coefficient access taken at edge A0 and cut off by a pulse on aresetn after edge A0 + 2 is never
  // answered. The master drops its valids and readies over the pulse. It then either waits PULSE_QUIET_EDGES edges
  // for a stray answer, or offers the next access at once, which the domain must take at the first edge that its
  // release allows. The interface leaves open whether a cut write reached the table.
  task automatic pulse_cuts_access(input bit do_write, input bit do_read, input int offset_ps, input int width_ps,
                                   input bit at_once);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] expected;
    logic [15:0] address;
    logic [15:0] next_address;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int taken_edge;
    int first_edge;
    int points;
    string kind;
    string what;

    address = 16'(COEF_BASE + 8 * PULSE_WORD + 4);
    kept = coef_words[PULSE_WORD][63:32];
    kind = do_write ? (do_read ? "write and read" : "write") : "read";
    what = $sformatf("coefficient %s of %h cut by %s", kind, address, pulse_story(offset_ps, width_ps));

    // handshake at edge A0
    axi_point();
    if (do_write) begin
      s_axi_awaddr <= address;
      s_axi_wdata <= ~kept;
      s_axi_wstrb <= 4'hF;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
    end
    if (do_read) begin
      s_axi_araddr <= address;
      s_axi_arvalid <= 1'b1;
    end
    points = 0;
    while (!((!do_write || s_axi_awready === 1'b1) && (!do_read || s_axi_arready === 1'b1))
           && points < AXI_TIMEOUT) begin
      axi_point();
      points++;
    end
    if (points >= AXI_TIMEOUT) begin
      fail({what, ": the access was not taken in one edge"});
      return;
    end
    taken_edge = cycle + 1;
    axi_point();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    bus_pulse(taken_edge + 2, offset_ps, width_ps);
    if (failed) return;
    first_edge = taken_edge + 4;

    // The next access restores the word and reads it back, taken together, or reads the next word
    next_address = do_write ? address : 16'(COEF_BASE + 8 * PULSE_AFTER_WORD);
    expected = do_write ? kept : coef_words[PULSE_AFTER_WORD][31:0];
    if (at_once) begin
      axi_access(do_write, address, kept, 4'hF, 1'b1, next_address, 1'b1, 0, write_response, read_response, value,
                 write_edge, read_edge, write_latency, read_latency);
      if (failed) return;
      if (read_edge != bus_take_edge(first_edge) || (do_write && write_edge != read_edge)) begin
        fail($sformatf("after the %s: the next access, offered at once, was taken at cycle %0d, expected %0d", what,
                       read_edge, bus_take_edge(first_edge)));
      end else if ((do_write && write_response !== OKAY) || read_response !== OKAY || value !== expected) begin
        fail($sformatf("after the %s: the next read of %h answered %0d with %h, expected %h", what, next_address,
                       read_response, value, expected));
      end
      return;
    end

    for (int count = 0; count < PULSE_QUIET_EDGES && !failed; count++) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("%s: bvalid %0d and rvalid %0d at cycle %0d, %0d cycles after the handshake", what,
                       s_axi_bvalid, s_axi_rvalid, cycle, cycle - taken_edge));
      end
      axi_point();
    end
    if (do_write) begin
      bus_read(address, OKAY, value);
      if (!failed && value !== kept && value !== ~kept) begin
        fail($sformatf("%s: the word reads %h, neither %h nor %h", what, value, kept, ~kept));
      end
      bus_write(address, kept, 4'hF, OKAY);
    end
    bus_read(next_address, OKAY, value);
    if (!failed && value !== expected) begin
      fail($sformatf("after the %s: %h reads %h, expected %h", what, next_address, value, expected));
    end
  endtask

  // Pulses on aresetn that meet no aclk edge, after frame 1 has been searched: one with FRAME_DONE pending and the
  // case's registers written, then four that cut a coefficient access short while the core is idle. Frame 2 then
  // meets CTRL.ENABLE at its reset value and is not accepted. Offsets and widths are in ps.
  task automatic run_reset_pulse();
    if (sof_total != 2 || group_total != 1) begin
      case_fail($sformatf("%0d frames and %0d headers, expected 2 and 1", sof_total, group_total));
    end else if (int'(meta[4]) != sof_index[1] || cr_total != sof_index[1]) begin
      case_fail("frame 2 should leave nothing on cr_");
    end else if (group_maxima[0] > 16) case_fail("frame 1 should offer at most 16 maxima");
    else if (shadow[1] != 32'h1 || shadow[4] != 32'hF || shadow[5] != 32'h108 || shadow[6] != 32'h10
             || shadow[7] != 32'h1800 || shadow[11] != 32'h5) begin
      case_fail("regs.hex does not write the registers that the case needs");
    end
    if (failed) return;
    irq_follow = 1'b1;
    irq_expect(IRQ_LOW, IRQ_LOW, 0);

    pulse_resets_registers(4000, 10400);
    pulse_cuts_access(1'b0, 1'b1, 8700, 3300, 1'b0);
    pulse_cuts_access(1'b0, 1'b1, 5500, 8100, 1'b1);
    pulse_cuts_access(1'b1, 1'b0, 8700, 3300, 1'b0);
    pulse_cuts_access(1'b1, 1'b1, 5500, 8100, 1'b1);
    coefficients_expect("coefficients after the pulses on aresetn");
    if (failed) return;

    checkpoint_before(1, 3'b000, 32'h01);
    status_at(sof_index[1] + 32, 32'h01, "STATUS while frame 2 arrives with CTRL.ENABLE at 0");
    finish_run(3'b000, 32'h01);
    irq_what = "";
  endtask

  // Frame 2's tracks take list positions 0 to 6, so the new track in the one free slot starts from position 7, and
  // a taken flag lost at any of them would start it elsewhere. After seven failed frames the last frame predicts
  // every track eight times.
  task automatic run_predictions();
    logic [63:0] header;
    logic [63:0] record;
    logic [63:0] detection;
    int detections;
    int last;
    last = sof_total - 1;
    if (sof_total != 10 || group_total != 3) case_fail($sformatf("%0d frames and %0d headers, expected 10 and 3", sof_total, group_total));
    else if (int'(meta[4]) != sof_index[last]) case_fail("meta[4] is not the start of the last frame");
    if (failed) return;
    if (group_header(0)[38:35] != 4'd7) case_fail("frame 1 should leave one track slot free");
    header = group_header(1);
    detections = int'(header[43:39]);
    if (header[38:35] != 4'd8 || detections < 8) case_fail("frame 2 should fill the free slot from its detections");
    for (int slot = 0; slot < 8 && !failed; slot++) begin
      record = rec_words[group_first[1] + 1 + detections + slot];
      if (int'(record[59:57]) != slot || record[56:53] != 4'd0) case_fail($sformatf("the track in slot %0d of frame 2 took no detection", slot));
    end
    record = rec_words[group_first[1] + 1 + detections + 7];
    detection = rec_words[group_first[1] + 8];
    if (!failed && (record[47:32] != {4'd0, detection[55:50], 6'd0} || record[31:16] != {5'd0, detection[49:45], 6'd0}
                    || record[15:0] != 16'd0)) begin
      case_fail("the new track in slot 7 does not start from list position 7");
    end
    header = group_header(2);
    if (header[34:31] != 4'd8 || header[30] || header[43:39] != 5'd16 || header[38:35] != 4'd8) begin
      case_fail("the last frame should predict eight tracks eight times and have 16 detections");
    end
    for (int slot = 0; slot < 8 && !failed; slot++) begin
      if (rec_words[group_first[2] + 17 + slot][56:53] != 4'd0) case_fail($sformatf("the track in slot %0d of the last frame took no detection", slot));
    end
    if (failed) return;

    irq_expect(IRQ_ANY, IRQ_ANY, 0);
    checkpoint_before(1, 3'b001, 32'h01);
    checkpoint_before(2, 3'b001, 32'h01);
    checkpoint_before(last, 3'b010, -1);
    finish_run(3'b011, 32'h01);
    if (failed) return;
    if (group_gap(2) > RECEIVER_IDLE) fail($sformatf("the last frame's gap work took %0d cycles", group_gap(2)));
    $display("FIGURE gap_cycles %0d", group_gap(2));
  endtask

  task automatic run_overrun();
    logic [63:0] header;
    int last;
    last = sof_total - 1;
    if (sof_total < 5 || group_total != 3) case_fail($sformatf("%0d frames and %0d headers", sof_total, group_total));
    else if (int'(meta[4]) != sof_index[2] || int'(meta[6]) != sof_index[last]) case_fail("meta[4] and meta[6] are not frame starts");
    else if (int'(meta[5]) != group_first[1] || int'(meta[7]) != group_first[2]) case_fail("meta[5] and meta[7] are not headers");
    if (failed) return;
    header = group_header(1);
    if (header[34:31] != 4'd2 || header[30]) case_fail("frame 3 should predict twice");
    header = group_header(2);
    if (header[34:31] != 4'd15 || !header[30]) case_fail("the last frame should drop all tracks");
    if (failed) return;

    // rec_ready stays low until frame 3 starts, and then again from frame 3's header until the last frame starts
    rec_hold_until = rx_time[sof_index[2]];
    rec_stop_index = group_first[1];
    rec_release_cycle = rx_time[sof_index[last]];
    rx_noise = 1'b1;
    drop_window(0, 32'hF);
    irq_expect(IRQ_ANY, IRQ_ANY, 0);
    checkpoint_before(1, 3'b000, 32'h09);
    checkpoint_before(2, 3'b100, 32'h09);
    checkpoint_before(3, 3'b001, 32'h09);
    checkpoint_before(last, 3'b010, -1);
    finish_run(3'b011, 32'h01);
    if (!failed) $display("gap after drop %0d", group_gap(2));
  endtask

  // A bad frame sets FRAME_ERR once, so the bit stays clear after we clear it, and FRAME_ACTIVE has fallen
  task automatic error_once(input int sample, input bit closed, input string what);
    logic [31:0] value;
    wait_cycle(rx_time[sample + 64]);
    bus_read(ADDR_IRQ_STATUS, OKAY, value, 1'b0, 0, {"FRAME_ERR after ", what});
    if (!failed && !value[1]) fail($sformatf("FRAME_ERR is not set after %s", what));
    if (closed) begin
      bus_read(ADDR_STATUS, OKAY, value);
      if (!failed && value[1:0] != 2'b01) fail($sformatf("STATUS reads %h after %s", value, what));
    end
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    bus_read(ADDR_IRQ_STATUS, OKAY, value, 1'b0, 0, {"FRAME_ERR cleared after ", what});
    if (!failed && value[1]) fail($sformatf("FRAME_ERR was set again by the bad frame after %s", what));
  endtask

  task automatic run_framing();
    logic [31:0] value;
    int early_sample;
    int tail_sample;
    int close_sample;
    int busy_sample;
    early_sample = int'(meta[4]);
    tail_sample = int'(meta[5]);
    close_sample = int'(meta[6]);
    busy_sample = int'(meta[7]);
    if (sof_total != 6 || group_total != 3) case_fail($sformatf("%0d frames and %0d headers, expected 6 and 3", sof_total, group_total));
    else if (early_sample <= sof_index[0] || early_sample + 64 >= sof_index[1]) case_fail("meta[4] is not inside frame 1");
    else if (tail_sample != sof_index[1] + 8 * 512 || tail_sample + 128 >= sof_index[2]) case_fail("meta[5] is not the first sample after frame 2");
    else if (close_sample <= sof_index[2] || close_sample + 64 >= sof_index[3]) case_fail("meta[6] is not inside frame 3");
    else if (busy_sample != sof_index[4]) case_fail("meta[7] is not the start of frame 5");
    if (failed) return;
    rx_noise = 1'b1;
    rec_random = 1'b1;
    irq_expect(IRQ_ANY, IRQ_ANY, 0);

    error_once(early_sample, 1'b1, "the early rx_sos of frame 1");
    checkpoint_before(1, 3'b000, -1);

    // Each sample after frame 2's last snapshot sets FRAME_ERR again
    wait_cycle(rx_time[tail_sample + 64]);
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    wait_cycle(rx_time[tail_sample + 128]);
    bus_read(ADDR_IRQ_STATUS, OKAY, value, 1'b0, 0, "FRAME_ERR after frame 2's last snapshot");
    if (!failed && !value[1]) fail("FRAME_ERR stayed clear although samples still follow frame 2's last snapshot");
    checkpoint_before(2, 3'b011, 32'h01);

    error_once(close_sample, 1'b1, "two close samples in frame 3");
    checkpoint_before(3, 3'b000, -1);
    checkpoint_before(4, 3'b000, 32'h0D, 32'h05);
    error_once(busy_sample, 1'b0, "frame 5 met frame 4's search");
    checkpoint_before(5, 3'b001, -1);
    drop_window(2, 32'hF);
    irq_expect(IRQ_ANY, IRQ_ANY, 0);
    finish_run(3'b001, 32'h01);
  endtask

  task automatic tables_registers();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    logic [15:0] unused [0:8];
    logic [3:0] strobes [0:7];
    logic [63:0] word;
    logic [31:0] expected;

    // coefficient bytes
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0000, 4'b1111};
    for (int k = 0; k < 8 && !failed; k++) begin
      int index;
      int half;
      logic [31:0] data;
      index = 5 + 7 * k;
      half = k & 1;
      word = coef_words[index];
      data = 32'hC3A5_5A3C ^ {8{k[3:0]}};
      expected = word[32 * half +: 32];
      for (int b = 0; b < 4; b++) if (strobes[k][b]) expected[8 * b +: 8] = data[8 * b +: 8];
      bus_write(16'(COEF_BASE + 8 * index + 4 * half), data, strobes[k], OKAY, 1'b0, k);
      bus_read(16'(COEF_BASE + 8 * index + 4 * half), OKAY, value, 1'b0, k);
      if (!failed && value !== expected) fail($sformatf("coefficient word %0d half %0d with strobe %b reads %h, expected %h", index, half, strobes[k], value, expected));
      bus_read(16'(COEF_BASE + 8 * index + 4 * (1 - half)), OKAY, value);
      if (!failed && value !== word[32 * (1 - half) +: 32]) fail($sformatf("a strobed write changed the other half of coefficient word %0d", index));
      bus_write(16'(COEF_BASE + 8 * index + 4 * half), word[32 * half +: 32], 4'hF, OKAY);
    end

    // table write and read taken together: the write comes first
    axi_access(1'b1, 16'(COEF_BASE + 8 * 9 + 4), 32'h1357_9BDF, 4'hF, 1'b1, 16'(COEF_BASE + 8 * 9 + 4), 1'b0, 0,
               write_response, read_response, value, write_edge, read_edge, write_latency, read_latency);
    if (!failed && (write_edge != read_edge || write_response !== OKAY || read_response !== OKAY)) fail("a coefficient write and read were not taken together");
    if (!failed && value !== 32'h1357_9BDF) fail($sformatf("coefficient read taken with a write returns %h", value));
    bus_write(16'(COEF_BASE + 8 * 9 + 4), coef_words[9][63:32], 4'hF, OKAY);

    // map window
    bus_write(16'(MAP_BASE + 16'h0810), 32'hFFFF_FFFF, 4'hF, SLVERR);
    bus_read(16'(MAP_BASE + 16'h0810), OKAY, value);

    // addresses without a register
    unused = '{16'h0034, 16'h0100, 16'h0FFC, 16'h1200, 16'h2468, 16'h3FFC, 16'h6000, 16'h8004, 16'hFFFC};
    for (int k = 0; k < 9 && !failed; k++) begin
      bus_write(unused[k], 32'hFFFF_FFFF, 4'hF, OKAY, 1'b0, k & 3);
      bus_read(unused[k], OKAY, value, 1'b0, k & 3);
      if (!failed && value !== 32'h0) fail($sformatf("unused address %h reads %h", unused[k], value));
    end

    // read-only registers
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, {16'h4A52, 8'h02, 4'h0, 4'(lanes)}, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after a write");
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing nothing");

    // snapshot count limits and byte strobes
    reg_write(ADDR_FRAME_CFG, 32'h0004_0103);
    reg_expect(ADDR_FRAME_CFG, 32'h0004_0108, "SNAPSHOTS written as 3");
    reg_write(ADDR_FRAME_CFG, 32'h0004_0164);
    reg_expect(ADDR_FRAME_CFG, 32'h0004_0140, "SNAPSHOTS written as 100");
    reg_write(ADDR_FRAME_CFG, 32'h0004_0107);
    reg_expect(ADDR_FRAME_CFG, 32'h0004_0108, "SNAPSHOTS written as 7");
    reg_write(ADDR_FRAME_CFG, 32'h0004_0141);
    reg_expect(ADDR_FRAME_CFG, 32'h0004_0140, "SNAPSHOTS written as 65");
    reg_write(ADDR_FRAME_CFG, 32'h0004_0109);
    reg_expect(ADDR_FRAME_CFG, 32'h0004_0109, "SNAPSHOTS written as 9");
    reg_write(ADDR_FRAME_CFG, 32'hFFFF_FFFF);
    reg_expect(ADDR_FRAME_CFG, 32'h000F_0140, "FRAME_CFG written with ones");
    bus_write(ADDR_FRAME_CFG, 32'h0000_0000, 4'b0100, OKAY);
    reg_expect(ADDR_FRAME_CFG, 32'h0000_0140, "FRAME_CFG with only byte 2 written");
    bus_write(ADDR_FRAME_CFG, 32'h0000_0000, 4'b0001, OKAY);
    reg_expect(ADDR_FRAME_CFG, 32'h0000_0108, "FRAME_CFG with only byte 0 written as 0");
    bus_write(ADDR_CFAR_CFG, 32'h3C69_D2B5, 4'b0001, OKAY);
    reg_expect(ADDR_CFAR_CFG, 32'h0000_00B5, "CFAR_CFG with byte 0 written as B5");
    bus_write(ADDR_CFAR_CFG, 32'hC396_2D4A, 4'b1110, OKAY);
    reg_expect(ADDR_CFAR_CFG, 32'h0000_00B5, "CFAR_CFG written without byte 0");
    bus_write(ADDR_TRK_R, 32'h1234_AB78, 4'b0010, OKAY);
    reg_expect(ADDR_TRK_R, shadow[8], "TRK_R with only byte 1 written");
    bus_write(ADDR_TRK_R, 32'hFEDC_BA98, 4'b1001, OKAY);
    reg_expect(ADDR_TRK_R, shadow[8], "TRK_R with bytes 0 and 3 written");

    // register write and read taken together: the read returns the written value
    axi_access(1'b1, ADDR_TRK_GATE, 32'hCAFE_1234, 4'hF, 1'b1, ADDR_TRK_GATE, 1'b0, 0,
               write_response, read_response, value, write_edge, read_edge, write_latency, read_latency);
    if (!failed && (write_edge != read_edge || write_response !== OKAY || read_response !== OKAY)) fail("a register write and read were not taken together");
    if (!failed && value !== 32'h0000_1234) fail($sformatf("TRK_GATE read taken with its write returns %h", value));
    shadow_write(ADDR_TRK_GATE, 32'hCAFE_1234, 4'hF);
    registers_expect("register after the byte tests");
  endtask

  task automatic run_tables();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int deadline;
    int take_edge;
    int event_delay;
    int clear_delay;
    int accept_lag;
    int point;
    int planned_point;
    int planned_accept;
    int planned_take;
    logic [15:0] address;

    if (sof_total != 2 || group_total != 2) case_fail($sformatf("%0d frames and %0d headers, expected 2 and 2", sof_total, group_total));
    else if (int'(meta[4]) != sof_index[1] || int'(meta[5]) != group_last[1]) case_fail("meta[4] or meta[5] does not match the files");
    else if (!shadow[4][0]) case_fail("FRAME_DONE is not enabled");
    if (failed) return;
    rx_noise = 1'b1;
    irq_expect(IRQ_LOW, IRQ_LOW, 0);
    rec_stop_index = group_last[0];
    rec_release_cycle = 32'h7FFF_FFFF;

    // tables refused while a frame arrives
    wait_cycle(rx_time[sof_index[0] + 1000]);
    reg_expect(ADDR_STATUS, 32'h07, "STATUS in frame 1");
    bus_write(16'(COEF_BASE + 8 * 17), 32'h0BAD_F00D, 4'hF, SLVERR);
    bus_read(16'(COEF_BASE + 8 * 17), SLVERR, value);
    bus_read(16'(MAP_BASE + 16'h0004), SLVERR, value);

    // Frame 1's DETECTIONS_DROPPED on irq, before its last record sets FRAME_DONE
    drop_window(0, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);

    // irq delays seen from the last record of frame 1 and from clearing FRAME_DONE
    deadline = rx_time[sof_index[1] - 1] + RECORD_TIMEOUT;
    while (!(rec_index == group_last[0] && rec_offered) && cycle < deadline && !failed) @(negedge clk);
    if (!failed && cycle >= deadline) fail("the last record of frame 1 was not offered");
    if (failed) return;
    irq_status_expect(3'b000, "IRQ_STATUS before the last record", 1'b0, value);
    if (irq !== 1'b0) fail("irq is high before the last record");
    irq_expect(IRQ_ANY, IRQ_ANY, 0);
    @(negedge clk);
    take_edge = cycle + 11;
    rec_release_cycle = take_edge - 1;
    wait_cycle(take_edge + 64);
    if (rec_index <= group_last[0]) begin
      fail("the last record of frame 1 was not taken when released");
      return;
    end
    rec_stop_index = group_last[1];
    rec_release_cycle = 32'h7FFF_FFFF;
    if (irq_rise_edge <= take_edge) begin
      fail("FRAME_DONE did not raise irq within 64 cycles of the last record");
      return;
    end
    event_delay = irq_rise_edge - take_edge;

    // irq follows IRQ_ENABLE one aclk cycle after the write
    axi_point();
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h6, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    shadow_write(ADDR_IRQ_ENABLE, 32'h6, 4'hF);
    wait_cycle(write_edge + 8);
    if (!failed && irq_fall_edge != write_edge + 2) fail("irq did not fall one aclk cycle after FRAME_DONE was disabled");
    axi_point();
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h7, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    shadow_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF);
    wait_cycle(write_edge + 8);
    if (!failed && irq_rise_edge != write_edge + 2) fail("irq did not rise one aclk cycle after FRAME_DONE was enabled");
    if (failed) return;

    axi_point();
    point = cycle;
    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h1, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    wait_cycle(cycle + 32);
    if (!failed && (write_response !== OKAY || irq_fall_edge <= write_edge)) fail("clearing FRAME_DONE did not lower irq");
    if (failed) return;
    clear_delay = irq_fall_edge - write_edge;
    accept_lag = write_edge - point;
    if (clear_delay != 2) fail($sformatf("irq fell %0d cycles after the clearing write was taken", clear_delay));
    $display("irq follows the last record by %0d cycles and a clear by %0d cycles", event_delay, clear_delay);

    // the whole map of frame 1
    axi_point();
    for (int bank = 0; bank < 4 && !failed; bank++) begin
      for (int word = 0; word < 512 && !failed; word++) begin
        address = 16'(MAP_BASE + 16'h0800 * bank + 4 * word);
        bus_read(address, OKAY, value, 1'b1);
        if (!failed && value !== map_words[512 * bank + word]) begin
          fail($sformatf("map bank %0d word %0d reads %h, expected %h", bank, word, value, map_words[512 * bank + word]));
        end
      end
    end
    coefficients_expect("coefficients after frame 1");
    if (!failed && cycle > rx_time[sof_index[1]] - 100) fail("the map was not read before frame 2");

    // a table read that meets the accepted rx_sof of frame 2 is served or refused as a whole
    axi_point_at(rx_time[sof_index[1]] - 4);
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, 16'(COEF_BASE + 8 * 21), 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (!failed && !((read_response === OKAY && value === coef_words[21][31:0]) || (read_response === SLVERR && value === 32'h0))) begin
      fail($sformatf("a coefficient read that met rx_sof answered %0d with %h", read_response, value));
    end
    wait_cycle(rx_time[sof_index[1] + 1000]);
    reg_expect(ADDR_STATUS, 32'h07, "STATUS in frame 2");

    // clearing FRAME_DONE in the aclk cycle in which the last record of frame 2 sets it
    deadline = rx_time[rx_total - 1] + RECORD_TIMEOUT;
    while (!(rec_index == group_last[1] && rec_offered) && cycle < deadline && !failed) @(negedge clk);
    if (!failed && cycle >= deadline) fail("the last record of frame 2 was not offered");
    if (failed) return;
    irq_status_expect(3'b000, "IRQ_STATUS before the last record of frame 2", 1'b0, value);
    axi_point();
    planned_point = cycle + 2 * (12 + event_delay);
    planned_accept = planned_point + accept_lag;
    planned_take = planned_accept + clear_delay - event_delay;
    rec_release_cycle = planned_take - 1;
    axi_point_at(planned_point);
    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h1, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_edge != planned_accept) fail($sformatf("the clearing write was taken at cycle %0d, planned %0d", write_edge, planned_accept));
    if (group_done_cycle[1] + 1 != planned_take) fail($sformatf("the last record was taken at cycle %0d, planned %0d", group_done_cycle[1] + 1, planned_take));
    wait_cycle(cycle + 16);
    irq_status_expect(3'b001, "FRAME_DONE cleared in the cycle of its event", 1'b0, value);
    if (!failed && irq !== 1'b1) fail("irq is low after FRAME_DONE was set and cleared together");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_cycle(cycle + 8);
    irq_expect(IRQ_LOW, IRQ_LOW, 0);

    finish_run(3'b000, 32'h01);
    coefficients_expect("coefficients at the end");
  endtask

  // Bench state of the next case in a run. The core reset before it has cleared the cr_ and rec_ checks.
  function automatic void next_case(input string name);
    rx_running = 1'b0;
    rx_count = 0;
    cr_count = 0;
    rec_index = 0;
    rec_group = 0;
    rec_stop_index = -1;
    rec_release_cycle = 0;
    rec_hold_until = 0;
    rec_offer_cycle = -1;
    rec_random = 1'b0;
    last_rx_cycle = -1;
    last_snapshot_cycle = -1;
    sof_total = 0;
    sof_count = 0;
    group_total = 0;
    cut_total = 0;
    case_name = name;
    load_case();
    if (!failed && lanes != int'(meta[15])) begin
      case_fail($sformatf("the design has %0d lanes, the case was made for %0d", lanes, meta[15]));
    end
  endfunction

  // A coefficient access at the aclk edge that takes the last sample of a frame, when the lanes have yet to form
  // bin 63. It must be refused and leave the table and the map alone.
  task automatic frame_end_access(input int frame, input bit write);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] kept;
    logic [15:0] address;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int last_edge;
    int point;
    int lag;
    int beams;
    string kind;
    string what;

    address = 16'(COEF_BASE + 8 * FRAME_END_WORD + 4);
    kept = coef_words[FRAME_END_WORD][63:32];
    kind = "read";
    if (write) kind = "write";
    what = $sformatf("coefficient %s of %h taken with the last sample of frame %0d", kind, address, frame + 1);
    last_edge = rx_time[group_end_sample[frame]] + 1;
    if (last_edge % 2 != 1) begin
      case_fail($sformatf("the last sample of frame %0d is not taken at an aclk edge", frame + 1));
      return;
    end

    // The same access in the middle of the frame is refused, and gives the lag from its start to the handshake
    wait_cycle(rx_time[sof_index[frame] + 1000]);
    axi_point();
    point = cycle;
    axi_access(write, address, ~kept, 4'hF, !write, address, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    response = write ? write_response : read_response;
    if (response !== SLVERR) begin
      fail($sformatf("coefficient %s in the middle of frame %0d answered %0d, expected SLVERR", kind, frame + 1,
                     response));
    end
    lag = (write ? write_edge : read_edge) - point;

    // handshake with the last sample
    axi_point_at(last_edge - lag);
    axi_access(write, address, ~kept, 4'hF, !write, address, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    response = write ? write_response : read_response;
    if ((write ? write_edge : read_edge) != last_edge) begin
      fail($sformatf("%s: the handshake was at cycle %0d, planned %0d", what, write ? write_edge : read_edge,
                     last_edge));
    end else if (response !== SLVERR) begin
      fail($sformatf("%s answered %0d, expected SLVERR", what, response));
    end
    if (failed) return;

    // bin 63 of the searched frame, then the word
    wait_group(frame);
    beams = sof_beams32[frame] ? 32 : 16;
    for (int bank = 0; bank < 4 && !failed; bank++) begin
      for (int word = 8 * 63; word < 8 * 63 + beams / 4 && !failed; word++) begin
        int index;
        index = MAP_WORDS * frame + 512 * bank + word;
        bus_read(16'(MAP_BASE + 16'h0800 * bank + 4 * word), OKAY, value);
        if (!failed && value !== map_words[index]) begin
          fail($sformatf("after the %s: map bank %0d word %0d (bin 63, beam %0d) reads %0d, expected %0d", what,
                         bank, word, 4 * (word - 8 * 63) + bank, value, map_words[index]));
        end
      end
    end
    bus_read(address, OKAY, value);
    if (!failed && value !== kept) fail($sformatf("after the %s: the word reads %h, expected %h", what, value, kept));
    if (!failed && frame + 1 < sof_total && cycle >= rx_time[sof_index[frame + 1]] - 100) begin
      fail($sformatf("the map of frame %0d was not read before frame %0d", frame + 1, frame + 2));
    end
  endtask

  // The second case of the tables run, after a core reset: a read in frames 1 and 3 and a write in frames 2 and 4,
  // at 32 beams with samples two cycles further apart than the lanes need and then at 16 beams at the full rate
  task automatic run_frame_end();
    core_reset_from = cycle + 10;
    core_reset_to = core_reset_from + 20;
    wait_cycle(core_reset_to + 20);
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after the core reset between the cases");
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after the core reset between the cases");
    next_case(FRAME_END_CASE);
    if (failed) return;
    if (sof_total != 4 || group_total != 4) begin
      case_fail($sformatf("%0d frames and %0d headers, expected 4 and 4", sof_total, group_total));
    end else if (int'(meta[4]) != sof_index[2]) case_fail("meta[4] is not the start of frame 3");
    else if (meta[5][8]) case_fail("meta[5] does not set 16 beams");
    for (int frame = 0; frame < 4; frame++) begin
      if (int'(rx_words[group_end_sample[frame]][63:48]) != 32 / lanes + (frame < 2 ? 2 : 0)) begin
        case_fail($sformatf("the last sample of frame %0d comes %0d cycles after the one before", frame + 1,
                            rx_words[group_end_sample[frame]][63:48]));
      end
    end
    if (failed) return;

    load_coefficients();
    start_stream();
    irq_expect(IRQ_ANY, IRQ_ANY, 0);
    if (!failed && !shadow[5][8]) case_fail("frames 1 and 2 do not have 32 beams");
    for (int frame = 0; frame < 4 && !failed; frame++) begin
      if (frame == 2) begin
        reg_write(ADDR_FRAME_CFG, meta[5]);
        if (!failed && cycle >= rx_time[sof_index[2]] - 20) fail("FRAME_CFG was written too late for frame 3");
      end
      frame_end_access(frame, frame % 2 == 1);
    end
    finish_run(3'b001, 32'h01);
  endtask

  // Records of a search all taken
  task automatic wait_group(input int group);
    int deadline;
    deadline = rx_time[group_end_sample[group]] + RECORD_TIMEOUT;
    while (group_done_cycle[group] < 0 && cycle < deadline && !failed) @(negedge clk);
    if (!failed && group_done_cycle[group] < 0) fail($sformatf("the records of search %0d were not all taken", group));
  endtask

  // irq follows IRQ_ENABLE one aclk cycle after the edge that takes the write
  task automatic irq_enable_step(input logic [31:0] enable, input bit level);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    axi_point();
    axi_access(1'b1, ADDR_IRQ_ENABLE, enable, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== OKAY) fail($sformatf("writing IRQ_ENABLE with %h was not answered OKAY", enable));
    shadow_write(ADDR_IRQ_ENABLE, enable, 4'hF);
    irq_expect(IRQ_ANY, level ? IRQ_HIGH : IRQ_LOW, write_edge + 4);
    wait_cycle(write_edge + 8);
    if (!failed && (level ? irq_rise_edge : irq_fall_edge) != write_edge + 2) begin
      fail($sformatf("irq did not %s one aclk cycle after IRQ_ENABLE was written with %h", level ? "rise" : "fall", enable));
    end
  endtask

  // Frame 1 offers 16 maxima to the list, frame 2 offers 17 and frames 3 and 4 offer 45, with the first one offered
  // to the full list at the same cell in both. Frame 3 shows the event on irq, and frame 4 has a clearing write of
  // every bit taken at the event's edge while FRAME_DONE of frame 3 is still set.
  task automatic run_detections_dropped();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int write_latency;
    int read_latency;
    int planned_edge;
    int planned_point;

    if (sof_total != 4 || group_total != 4) case_fail($sformatf("%0d frames and %0d headers, expected 4 and 4", sof_total, group_total));
    else if (group_maxima[0] != 16 || group_maxima[1] != 17 || group_maxima[2] < 40 || group_maxima[3] < 40) begin
      case_fail("frames 1 to 4 should offer 16, 17, and twice 40 or more maxima");
    end else if (group_first_drop[3] != group_first_drop[2]) case_fail("frames 3 and 4 do not first drop a maximum at the same cell");
    else if ((rx_time[group_end_sample[3]] - rx_time[group_end_sample[2]]) % 2 != 0) case_fail("frames 3 and 4 end in different aclk phases");
    else if (shadow[4] != 32'h7) case_fail("IRQ_ENABLE does not start at 7");
    if (failed) return;
    irq_follow = 1'b1;

    // 16 maxima leave the bit clear, and 17 set it without raising irq while IRQ_ENABLE[3] is 0
    checkpoint_before(1, 3'b001, 32'h01);
    wait_group(1);
    irq_clear(32'h1);
    wait_cycle(cycle + 8);
    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED after 17 maxima");

    // irq follows IRQ_ENABLE[3]
    irq_enable_step(32'hF, 1'b1);
    irq_enable_step(32'h7, 1'b0);
    irq_enable_step(32'h8, 1'b1);
    checkpoint_before(2, 3'b000, 32'h01);
    if (failed) return;

    // Frame 3: the bit is cleared as soon as irq shows it, and the 28 maxima offered to the full list after the
    // first must not set it again
    drop_window(2, 32'h8);
    if (!failed && drop_clear_edge - group_set_edge(2) > 64) begin
      fail($sformatf("DETECTIONS_DROPPED was cleared %0d cycles after its event, too late for the later maxima",
                     drop_clear_edge - group_set_edge(2)));
    end
    wait_group(2);
    wait_cycle(cycle + 16);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the later maxima of frame 3");
    checkpoint_before(3, 3'b001, 32'h01, -1, 1'b1);
    if (failed) return;

    // Frame 4: a write of F at the event's edge clears FRAME_DONE and leaves DETECTIONS_DROPPED set, so irq rises
    // with IRQ_ENABLE 8 and stays low with 7
    wait_cycle(rx_time[sof_index[3]] + 1);
    planned_edge = group_set_edge(3);
    planned_point = planned_edge - clear_accept_lag;
    irq_what = $sformatf(" (a write of F at cycle %0d, the edge of DETECTIONS_DROPPED)", planned_edge);
    irq_expect(IRQ_LOW, IRQ_HIGH, planned_edge + 4);
    if (cycle >= planned_point) begin
      fail("no time left before the planned clearing write in frame 4");
      return;
    end
    axi_point_at(planned_point);
    axi_access(1'b1, ADDR_IRQ_STATUS, 32'hF, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
               write_edge, read_edge, write_latency, read_latency);
    if (failed) return;
    if (write_response !== OKAY) fail("the write of F to IRQ_STATUS in frame 4 was not answered OKAY");
    if (write_edge != planned_edge) fail($sformatf("the clearing write was taken at cycle %0d, planned %0d", write_edge, planned_edge));
    wait_cycle(write_edge + 8);
    reg_expect(ADDR_IRQ_STATUS, 32'h8, "IRQ_STATUS after a write of F at the edge of DETECTIONS_DROPPED, FRAME_DONE set before");
    if (!failed && irq_rise_edge != planned_edge + 2) fail("irq did not rise one aclk cycle after DETECTIONS_DROPPED was set and cleared together");
    irq_what = "";
    irq_enable_step(32'h7, 1'b0);
    irq_enable_step(32'h8, 1'b1);
    wait_group(3);
    wait_cycle(cycle + 16);
    reg_expect(ADDR_IRQ_STATUS, 32'h9, "IRQ_STATUS after frame 4");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    if (failed) return;

    // The bit and irq are kept over a core reset alone
    core_reset_from = cycle + 10;
    core_reset_to = core_reset_from + 20;
    axi_point_at(core_reset_from + 4);
    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED while rst_n is asserted");
    wait_cycle(core_reset_to + 20);
    reg_expect(ADDR_STATUS, 32'h11, "STATUS after the core reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED after a core reset alone");
    if (!failed && irq !== 1'b1) fail("irq fell with a core reset alone");

    // and cleared by a bus reset alone
    axi_point();
    irq_expect(IRQ_ANY, IRQ_LOW, cycle + 24);
    bus_reset_from = cycle + 2;
    bus_reset_to = bus_reset_from + 20;
    axi_point_at(bus_reset_to);
    shadow_reset();
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "DETECTIONS_DROPPED after a bus reset alone");
    registers_expect("register after the bus reset");
    finish_run(3'b000, 32'h11);
    if (!failed) $display("DETECTIONS_DROPPED of frame 3 reached IRQ_STATUS %0d cycles after its last sample",
                          group_set_edge(2) - rx_time[group_end_sample[2]]);
  endtask

  // A core reset cuts the search of frame 1 short just before its 17th maximum reaches the list, that of frame 2
  // just after, before the aclk edge that would take the event, and that of frame 4 just after that edge. Frame 3
  // starts tracks, and frame 5 is searched after the reset has cleared them.
  task automatic run_reset_search();
    if (sof_total != 5 || group_total != 2 || cut_total != 3) begin
      case_fail($sformatf("%0d frames, %0d headers and %0d searches cut short, expected 5, 2 and 3", sof_total, group_total, cut_total));
    end else if (cut_end_sample[0] != sof_index[1] - 1 || cut_end_sample[1] != sof_index[2] - 1 || cut_end_sample[2] != sof_index[4] - 1) begin
      case_fail("the searches of frames 1, 2 and 4 should be cut short");
    end else if (group_end_sample[0] != sof_index[3] - 1 || group_header(0)[38:35] == 4'd0) case_fail("frame 3 should start tracks");
    else if (group_header(1)[34:31] != 4'd1) case_fail("frame 5 should predict once");
    else if (shadow[4] != 32'hF) case_fail("IRQ_ENABLE does not start at F");
    if (failed) return;
    irq_follow = 1'b1;

    search_cut(0, CUT_BEFORE_LIST);
    checkpoint_before(1, 3'b000, 32'h11);
    status_at(sof_index[1] + 256, 32'h17, "STATUS while frame 2 reseeds the background");
    search_cut(1, CUT_BEFORE_EDGE);
    checkpoint_before(2, 3'b000, 32'h11);
    status_at(sof_index[2] + 256, 32'h17, "STATUS while frame 3 reseeds the background");
    drop_window(0, 32'hF);
    checkpoint_before(3, 3'b001, 32'h01);
    status_at(sof_index[3] + 256, 32'h07, "STATUS in frame 4");
    search_cut(2, CUT_AFTER_EDGE);
    checkpoint_before(4, 3'b000, 32'h11);
    status_at(sof_index[4] + 256, 32'h17, "STATUS while frame 5 reseeds the background");
    drop_window(1, 32'hF);
    finish_run(3'b001, 32'h01);
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end else begin
      if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
      case_name = test_name;
      load_case();
    end
    if (!failed) power_on();
    if (!failed) load_coefficients();
    if (!failed && test_name == "tables") tables_registers();
    if (!failed) start_stream();
    if (!failed) begin
      case (test_name)
        "workload": run_workload(3);
        "beams16": run_workload(2);
        "idle": run_idle();
        "reset_core": begin
          run_reset_core();
          if (!failed) run_core_pulses();
        end
        "reset_bus": begin
          run_reset_bus();
          if (!failed) run_bus_pulse_case();
        end
        "reset_pulse": run_reset_pulse();
        "overrun": run_overrun();
        "framing": run_framing();
        "tables": begin
          run_tables();
          if (!failed) run_frame_end();
        end
        "association": run_association(4);
        "predictions": run_predictions();
        "detections_dropped": run_detections_dropped();
        "reset_search": run_reset_search();
        default: fail({"unknown test ", test_name});
      endcase
    end
    if (!failed && drop_windows == 0) begin
      for (int group = 0; group < group_total; group++) begin
        if (group_maxima[group] > 16) begin
          case_fail("DETECTIONS_DROPPED was never checked on irq in a run with more than 16 maxima");
          break;
        end
      end
    end
    if (!failed && test_name == "workload") begin
      int gap;
      gap = 0;
      for (int group = 0; group < group_total; group++) if (group_gap(group) > gap) gap = group_gap(group);
      $display("FIGURE snapshot_cycles %0d", snapshot_interval_max);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE gap_cycles %0d", gap);
      $display("FIGURE clutter_latency %0d", latency_max);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

`ifdef RSP_HOLD_CHECKS
// Operand hold checks on the RTL's own names. The sign-off bench runs on netlists as well, so these are built only
// by tests/cases/operand_hold.sh.

// A register group may change into a cycle only if that cycle uses it, or if one of the REACH cycles before it
// loaded it. The groups take no reset, so each check starts with the first use after a reset.
module rsp_hold_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter int REACH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             used,
  input logic             load,
  input logic [WIDTH-1:0] operands
);

  logic [WIDTH-1:0] previous;
  logic [REACH-1:0] loaded;
  bit armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      loaded <= '0;
    end else begin
      if (armed && !used && loaded == '0 && operands !== previous) begin
        $error("HOLD FAIL %s in %m changed while unused", NAME);
      end
      if (used || load) armed <= 1'b1;
      loaded <= {loaded, load};
    end
    previous <= operands;
  end

endmodule

// Lane operands are used in the cycles in which the product flops take them. Lane 0 takes its coefficient straight
// from the coefficient word, so that one is checked at the beamformer.
bind rsp_bf_lane rsp_hold_check #(.NAME("lane sample"), .WIDTH(26)) u_sample_hold (
  .clk      (clk),
  .rst_n    (rst_n),
  .used     (operand_valid),
  .load     (1'b0),
  .operands ({operand_q, operand_i})
);

bind rsp_bf_lane rsp_hold_check #(.NAME("lane coefficient"), .WIDTH(16)) u_coefficient_hold (
  .clk      (clk),
  .rst_n    (rst_n),
  .used     (operand_valid || DELAY == 0),
  .load     (1'b0),
  .operands (operand_coefficient)
);

bind rsp_beamformer rsp_hold_check #(.NAME("lane 0 coefficient"), .WIDTH(16)) u_lane0_coefficient_hold (
  .clk      (clk),
  .rst_n    (rst_n),
  .used     (mac_valid),
  .load     (1'b0),
  .operands (lane_coefficient[0])
);

// The CFAR window takes a row in the cycle after cfar_words_valid and moves it up over the next two.
bind rsp_cfar rsp_hold_check #(.NAME("CFAR window"), .WIDTH(288), .REACH(3)) u_window_hold (
  .clk      (clk),
  .rst_n    (rst_n),
  .used     (1'b0),
  .load     (cfar_words_valid),
  .operands ({window[2], window[1], window[0]})
);

// Multiply-add operands are used when the tag loaded with them names a destination.
bind rsp_tracker rsp_hold_check #(.NAME("tracker multiply-add"), .WIDTH(98)) u_mac_hold (
  .clk      (clk),
  .rst_n    (rst_n),
  .used     (mac_tag[0][7:5] != DEST_NONE),
  .load     (1'b0),
  .operands ({mac_c, mac_b, mac_a})
);
`endif

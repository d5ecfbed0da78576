// Jute-RSP radar range-angle imager and tracker
module jute_rsp #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_sof,
  input  logic        rx_sos,

  output logic        cr_valid,
  output logic [12:0] cr_i,
  output logic [12:0] cr_q,
  output logic        cr_sof,
  output logic        cr_sos,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan insertion rewires scan_out behind test_mode
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic bus_rst_n;

  rsp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // The bus reset acts in two ways. bus_hold_n falls with aresetn and holds the AXI outputs and irq at 0 at once.
  // bus_rst_n resets every other flop of the aclk domain. It is a two-flop copy of the synchronized bus reset,
  // asserted and released only at aclk edges, so that the configuration registers, which the core reads at their own
  // edges, and the write path that loads them never change between aclk edges, even while aresetn falls. Since
  // the synchronized reset falls with aresetn and stays low through the next aclk edge, every pulse that clears the
  // synchronizer's flops reaches bus_rst_n. bus_hold_n rises with bus_rst_n.
  logic bus_sync_n;
  logic bus_hold_n;

  rsp_reset_sync u_bus_hold_sync (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (bus_sync_n)
  );

  rsp_reset_sync_clocked u_bus_reset_sync (
    .clk         (aclk),
    .reset_in_n  (bus_sync_n),
    .test_mode   (test_mode),
    .reset_out_n (bus_rst_n),
    .hold_out_n  (bus_hold_n)
  );

  // Configuration and status between the domains
  logic        cfg_enable;
  logic [6:0]  cfg_snapshots;
  logic        cfg_beams32;
  logic [3:0]  cfg_clutter_shift;
  logic [7:0]  cfg_scale;
  logic [15:0] cfg_gate;
  logic [31:0] cfg_r;
  logic [31:0] cfg_q;
  logic [31:0] cfg_p0;
  logic [3:0]  cfg_max_misses;

  logic        core_up;
  logic        bus_core_up;
  logic        status_frame_active;
  logic        status_seeding;
  logic        engine_busy;
  logic [15:0] frame_count;
  logic        event_frame_done;
  logic        event_frame_error;
  logic        event_overrun;
  logic        event_detections_dropped;
  logic        list_dropped;

  // Input side
  logic        frame_accept;
  logic        frame_accept_good;
  logic        in_accept;
  logic        in_valid;
  logic        in_sof;
  logic        in_sos;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [8:0]  in_entry;
  logic        image_valid;
  logic [2:0]  image_antenna;
  logic [5:0]  image_bin;
  logic        image_first;
  logic        frame_active;
  logic        frame_complete;
  logic        frame_error;

  // Frame copy
  logic [6:0]  frame_snapshots;
  logic        frame_beams32;
  logic [3:0]  frame_clutter_shift;
  logic        map_reserved;

  // Pass group
  logic        pass_start;
  logic        pass_beams32;
  logic [7:0]  pass_scale;
  logic [15:0] pass_frame_number;
  logic [3:0]  pass_predictions;
  logic [15:0] pass_gate;
  logic [31:0] pass_r;
  logic [31:0] pass_q;
  logic [31:0] pass_p0;
  logic [3:0]  pass_max_misses;
  logic        pass_map_done;
  logic        results_pending;
  logic        results_done;

  rsp_rx #(
    .LANES (LANES)
  ) u_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .rx_sof          (rx_sof),
    .rx_sos          (rx_sos),
    .cfg_enable      (cfg_enable),
    .frame_snapshots (frame_snapshots),
    .map_reserved    (map_reserved),
    .frame_accept    (frame_accept),
    .frame_accept_good (frame_accept_good),
    .in_accept       (in_accept),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_sos          (in_sos),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_entry        (in_entry),
    .image_valid     (image_valid),
    .image_antenna   (image_antenna),
    .image_bin       (image_bin),
    .image_first     (image_first),
    .frame_active    (frame_active),
    .frame_complete  (frame_complete),
    .frame_error     (frame_error)
  );

  // Imaging pipeline
  logic        clutter_busy;
  logic        clutter_clock_enable;
  logic        image_clock_enable;
  logic        map_clock_enable;
  logic        search_clock_enable;
  logic        clutter_clk;
  logic        image_clk;
  logic        map_clk;
  logic        search_clk;
  logic        bf_busy;
  logic        power_busy;
  logic        map_busy;
  logic        tracker_done;
  logic        core_table_request;
  logic        table_engaged;

  rsp_frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_snapshots       (cfg_snapshots),
    .cfg_beams32         (cfg_beams32),
    .cfg_clutter_shift   (cfg_clutter_shift),
    .cfg_scale           (cfg_scale),
    .cfg_gate            (cfg_gate),
    .cfg_r               (cfg_r),
    .cfg_q               (cfg_q),
    .cfg_p0              (cfg_p0),
    .cfg_max_misses      (cfg_max_misses),
    .frame_accept        (frame_accept),
    .frame_accept_good   (frame_accept_good),
    .in_accept           (in_accept),
    .frame_active        (frame_active),
    .frame_complete      (frame_complete),
    .frame_error         (frame_error),
    .bf_busy             (bf_busy),
    .power_busy          (power_busy),
    .map_busy            (map_busy),
    .in_valid            (in_valid),
    .clutter_busy        (clutter_busy),
    .core_table_request  (core_table_request),
    .table_engaged       (table_engaged),
    .frame_snapshots     (frame_snapshots),
    .frame_beams32       (frame_beams32),
    .frame_clutter_shift (frame_clutter_shift),
    .map_reserved        (map_reserved),
    .pass_start          (pass_start),
    .pass_beams32        (pass_beams32),
    .pass_scale          (pass_scale),
    .pass_frame_number   (pass_frame_number),
    .pass_predictions    (pass_predictions),
    .pass_gate           (pass_gate),
    .pass_r              (pass_r),
    .pass_q              (pass_q),
    .pass_p0             (pass_p0),
    .pass_max_misses     (pass_max_misses),
    .pass_map_done       (pass_map_done),
    .results_pending     (results_pending),
    .results_done        (results_done),
    .tracker_done        (tracker_done),
    .list_dropped        (list_dropped),
    .core_up             (core_up),
    .status_frame_active (status_frame_active),
    .engine_busy         (engine_busy),
    .frame_count         (frame_count),
    .event_frame_done    (event_frame_done),
    .event_frame_error   (event_frame_error),
    .event_overrun       (event_overrun),
    .event_detections_dropped (event_detections_dropped),
    .clutter_clock_enable (clutter_clock_enable),
    .image_clock_enable  (image_clock_enable),
    .map_clock_enable    (map_clock_enable),
    .search_clock_enable (search_clock_enable)
  );

  // Region clocks
  // Every unit behind a region gate is idle for long stretches: the clutter path between samples, the imaging
  // units and the map between bins and frames, and the search units outside the gap work. The gates sit at the
  // clock entry, so that the tree which runs in every cycle reaches only them and the few flops that must see
  // every edge.
  rsp_clock_gate u_clutter_gate (
    .clk         (clk),
    .enable      (clutter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clutter_clk)
  );

  rsp_clock_gate u_image_gate (
    .clk         (clk),
    .enable      (image_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  rsp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  rsp_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Clutter removal
  logic        clutter_ram_enable;
  logic        clutter_ram_write;
  logic [8:0]  clutter_ram_address;
  logic [31:0] clutter_ram_wdata;
  logic [31:0] clutter_ram_rdata;
  logic [12:0] clean_i;
  logic [12:0] clean_q;

  rsp_clutter u_clutter (
    .clk                 (clutter_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_clutter_shift (frame_clutter_shift),
    .in_valid            (in_valid),
    .in_sof              (in_sof),
    .in_sos              (in_sos),
    .in_i                (in_i),
    .in_q                (in_q),
    .in_entry            (in_entry),
    .clutter_ram_enable  (clutter_ram_enable),
    .clutter_ram_write   (clutter_ram_write),
    .clutter_ram_address (clutter_ram_address),
    .clutter_ram_wdata   (clutter_ram_wdata),
    .clutter_ram_rdata   (clutter_ram_rdata),
    .clean_i             (clean_i),
    .clean_q             (clean_q),
    .cr_valid            (cr_valid),
    .cr_i                (cr_i),
    .cr_q                (cr_q),
    .cr_sof              (cr_sof),
    .cr_sos              (cr_sos),
    .status_seeding      (status_seeding),
    .clutter_busy        (clutter_busy)
  );

  rsp_sram_512x32 u_clutter_ram (
    .clk        (clutter_clk),
    .enable     (clutter_ram_enable),
    .write      (clutter_ram_write),
    .address    (clutter_ram_address),
    .write_data (clutter_ram_wdata),
    .read_data  (clutter_ram_rdata)
  );

  // Beamformer
  logic                coef_ram_enable;
  logic                coef_ram_write;
  logic [5:0]          coef_ram_address;
  logic [63:0]         coef_ram_wdata;
  logic [63:0]         coef_ram_wmask;
  logic [63:0]         coef_ram_rdata;
  logic                coef_host_enable;
  logic                coef_host_write;
  logic [5:0]          coef_host_address;
  logic [63:0]         coef_host_wdata;
  logic [63:0]         coef_host_wmask;
  logic [63:0]         coef_host_rdata;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*25-1:0] lane_real;
  logic [LANES*25-1:0] lane_imag;
  logic [5:0]          beam_bin;
  logic [2:0]          beam_group;
  logic                beam_half;
  logic                beam_first;

  rsp_beamformer #(
    .LANES (LANES)
  ) u_beamformer (
    .clk               (image_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_beams32     (frame_beams32),
    .image_valid       (image_valid),
    .image_antenna     (image_antenna),
    .image_bin         (image_bin),
    .image_first       (image_first),
    .clean_i           (clean_i),
    .clean_q           (clean_q),
    .coef_ram_enable   (coef_ram_enable),
    .coef_ram_write    (coef_ram_write),
    .coef_ram_address  (coef_ram_address),
    .coef_ram_wdata    (coef_ram_wdata),
    .coef_ram_wmask    (coef_ram_wmask),
    .coef_ram_rdata    (coef_ram_rdata),
    .coef_host_enable  (coef_host_enable),
    .coef_host_write   (coef_host_write),
    .coef_host_address (coef_host_address),
    .coef_host_wdata   (coef_host_wdata),
    .coef_host_wmask   (coef_host_wmask),
    .coef_host_rdata   (coef_host_rdata),
    .lane_valid        (lane_valid),
    .lane_real         (lane_real),
    .lane_imag         (lane_imag),
    .beam_bin          (beam_bin),
    .beam_group        (beam_group),
    .beam_half         (beam_half),
    .beam_first        (beam_first),
    .bf_busy           (bf_busy)
  );

  rsp_sram_64x64 u_coef_ram (
    .clk        (image_clk),
    .enable     (coef_ram_enable),
    .write      (coef_ram_write),
    .address    (coef_ram_address),
    .write_data (coef_ram_wdata),
    .write_mask (coef_ram_wmask),
    .read_data  (coef_ram_rdata)
  );

  // Power
  logic        power_valid;
  logic [1:0]  power_bank;
  logic [8:0]  power_address;
  logic        power_first;
  logic [25:0] power_value;

  rsp_power #(
    .LANES (LANES)
  ) u_power (
    .clk           (image_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_real     (lane_real),
    .lane_imag     (lane_imag),
    .beam_bin      (beam_bin),
    .beam_group    (beam_group),
    .beam_half     (beam_half),
    .beam_first    (beam_first),
    .power_valid   (power_valid),
    .power_bank    (power_bank),
    .power_address (power_address),
    .power_first   (power_first),
    .power_value   (power_value),
    .power_busy    (power_busy)
  );

  // Map
  logic             cfar_read;
  logic [4:0]       cfar_column;
  logic [5:0]       cfar_row;
  logic             cfar_words_valid;
  logic [95:0]      cfar_words;
  logic             map_host_enable;
  logic [1:0]       map_host_bank;
  logic [8:0]       map_host_address;
  logic [31:0]      map_host_rdata;
  logic [3:0]       map_ram_enable;
  logic [3:0]       map_ram_write;
  logic [3:0][8:0]  map_ram_address;
  logic [3:0][31:0] map_ram_wdata;
  logic [3:0][31:0] map_ram_rdata;

  rsp_map u_map (
    .clk              (map_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .power_valid      (power_valid),
    .power_bank       (power_bank),
    .power_address    (power_address),
    .power_first      (power_first),
    .power_value      (power_value),
    .cfar_read        (cfar_read),
    .cfar_column      (cfar_column),
    .cfar_row         (cfar_row),
    .cfar_words_valid (cfar_words_valid),
    .cfar_words       (cfar_words),
    .map_host_enable  (map_host_enable),
    .map_host_bank    (map_host_bank),
    .map_host_address (map_host_address),
    .map_host_rdata   (map_host_rdata),
    .map_ram_enable   (map_ram_enable),
    .map_ram_write    (map_ram_write),
    .map_ram_address  (map_ram_address),
    .map_ram_wdata    (map_ram_wdata),
    .map_ram_rdata    (map_ram_rdata),
    .map_busy         (map_busy)
  );

  rsp_sram_512x32 u_map_ram0 (
    .clk        (map_clk),
    .enable     (map_ram_enable[0]),
    .write      (map_ram_write[0]),
    .address    (map_ram_address[0]),
    .write_data (map_ram_wdata[0]),
    .read_data  (map_ram_rdata[0])
  );

  rsp_sram_512x32 u_map_ram1 (
    .clk        (map_clk),
    .enable     (map_ram_enable[1]),
    .write      (map_ram_write[1]),
    .address    (map_ram_address[1]),
    .write_data (map_ram_wdata[1]),
    .read_data  (map_ram_rdata[1])
  );

  rsp_sram_512x32 u_map_ram2 (
    .clk        (map_clk),
    .enable     (map_ram_enable[2]),
    .write      (map_ram_write[2]),
    .address    (map_ram_address[2]),
    .write_data (map_ram_wdata[2]),
    .read_data  (map_ram_rdata[2])
  );

  rsp_sram_512x32 u_map_ram3 (
    .clk        (map_clk),
    .enable     (map_ram_enable[3]),
    .write      (map_ram_write[3]),
    .address    (map_ram_address[3]),
    .write_data (map_ram_wdata[3]),
    .read_data  (map_ram_rdata[3])
  );

  // Search
  logic        detection_valid;
  logic [31:0] detection_power;
  logic [5:0]  detection_range;
  logic [4:0]  detection_beam;
  logic        search_done;

  rsp_cfar u_cfar (
    .clk              (search_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_beams32     (pass_beams32),
    .pass_scale       (pass_scale),
    .pass_map_done    (pass_map_done),
    .cfar_read        (cfar_read),
    .cfar_column      (cfar_column),
    .cfar_row         (cfar_row),
    .cfar_words_valid (cfar_words_valid),
    .cfar_words       (cfar_words),
    .detection_valid  (detection_valid),
    .detection_power  (detection_power),
    .detection_range  (detection_range),
    .detection_beam   (detection_beam),
    .search_done      (search_done)
  );

  // Detection list
  logic [4:0]  list_count;
  logic [3:0]  assoc_index;
  logic [5:0]  assoc_range;
  logic [4:0]  assoc_beam;
  logic [3:0]  record_index;
  logic [31:0] record_power;
  logic [5:0]  record_range;
  logic [4:0]  record_beam;

  rsp_detlist u_detlist (
    .clk             (search_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .detection_valid (detection_valid),
    .detection_power (detection_power),
    .detection_range (detection_range),
    .detection_beam  (detection_beam),
    .list_count      (list_count),
    .list_dropped    (list_dropped),
    .assoc_index     (assoc_index),
    .assoc_range     (assoc_range),
    .assoc_beam      (assoc_beam),
    .record_index    (record_index),
    .record_power    (record_power),
    .record_range    (record_range),
    .record_beam     (record_beam)
  );

  // Tracker
  logic        track_enable;
  logic        track_write;
  logic [5:0]  track_address;
  logic [63:0] track_wdata;
  logic [63:0] track_wmask;
  logic [63:0] track_rdata;
  logic [7:0]  track_valid;
  logic [31:0] track_misses;
  logic        record_track_read;
  logic [5:0]  record_track_address;
  logic [31:0] record_track_data;

  rsp_tracker u_tracker (
    .clk                  (search_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pass_predictions     (pass_predictions),
    .pass_gate            (pass_gate),
    .pass_r               (pass_r),
    .pass_q               (pass_q),
    .pass_p0              (pass_p0),
    .pass_max_misses      (pass_max_misses),
    .search_done          (search_done),
    .tracker_done         (tracker_done),
    .list_count           (list_count),
    .assoc_index          (assoc_index),
    .assoc_range          (assoc_range),
    .assoc_beam           (assoc_beam),
    .track_enable         (track_enable),
    .track_write          (track_write),
    .track_address        (track_address),
    .track_wdata          (track_wdata),
    .track_wmask          (track_wmask),
    .track_rdata          (track_rdata),
    .track_valid          (track_valid),
    .track_misses         (track_misses),
    .record_track_read    (record_track_read),
    .record_track_address (record_track_address),
    .record_track_data    (record_track_data)
  );

  rsp_sram_64x64 u_track_ram (
    .clk        (search_clk),
    .enable     (track_enable),
    .write      (track_write),
    .address    (track_address),
    .write_data (track_wdata),
    .write_mask (track_wmask),
    .read_data  (track_rdata)
  );

  // Records
  rsp_records u_records (
    .clk                  (search_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_frame_number    (pass_frame_number),
    .pass_predictions     (pass_predictions),
    .results_pending      (results_pending),
    .results_done         (results_done),
    .tracker_done         (tracker_done),
    .list_count           (list_count),
    .record_index         (record_index),
    .record_power         (record_power),
    .record_range         (record_range),
    .record_beam          (record_beam),
    .track_valid          (track_valid),
    .track_misses         (track_misses),
    .record_track_read    (record_track_read),
    .record_track_address (record_track_address),
    .record_track_data    (record_track_data),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data),
    .rec_ready            (rec_ready)
  );

  // Bus side
  logic        register_write;
  logic [15:2] register_write_address;
  logic [31:0] register_write_data;
  logic [3:0]  register_write_strobe;
  logic [15:2] register_read_address;
  logic [31:0] register_read_data;
  logic        table_write_start;
  logic        table_write_map;
  logic [12:2] table_write_address;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_strobe;
  logic        table_read_start;
  logic        table_read_map;
  logic [12:2] table_read_address;
  logic        table_write_done;
  logic        table_read_done;
  logic        table_error;
  logic [31:0] table_read_data;
  logic        table_request;

  // The bus reset leaves this copy alone, so that it is valid as soon as the bus side leaves reset and a table
  // access right after a bus reset is not refused.
  rsp_level_sync u_core_up_sync (
    .clk       (aclk),
    .rst_n     (1'b1),
    .level_in  (core_up),
    .level_out (bus_core_up)
  );

  rsp_level_sync u_table_request_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .level_in  (table_request),
    .level_out (core_table_request)
  );

  // AXI outputs and irq, held at 0 from the fall of aresetn
  logic        slave_awready;
  logic        slave_wready;
  logic        slave_bvalid;
  logic [1:0]  slave_bresp;
  logic        slave_arready;
  logic        slave_rvalid;
  logic [31:0] slave_rdata;
  logic [1:0]  slave_rresp;
  logic        regs_irq;

  assign s_axi_awready = slave_awready && bus_hold_n;
  assign s_axi_wready  = slave_wready && bus_hold_n;
  assign s_axi_bvalid  = slave_bvalid && bus_hold_n;
  assign s_axi_bresp   = bus_hold_n ? slave_bresp : 2'd0;
  assign s_axi_arready = slave_arready && bus_hold_n;
  assign s_axi_rvalid  = slave_rvalid && bus_hold_n;
  assign s_axi_rdata   = bus_hold_n ? slave_rdata : 32'd0;
  assign s_axi_rresp   = bus_hold_n ? slave_rresp : 2'd0;
  assign irq           = regs_irq && bus_hold_n;

  // The slave copies address and data one cycle before its ready, so it relies on the master holding its valids
  // until then. While aresetn falls the master may drop them first, and the readies are then already held at 0.
  assert property (@(posedge aclk) !s_axi_awready || (s_axi_awvalid && s_axi_wvalid));
  assert property (@(posedge aclk) !s_axi_arready || s_axi_arvalid);

  rsp_axi_slave u_axi_slave (
    .aclk                   (aclk),
    .rst_n                  (bus_rst_n),
    .scan_en                (scan_en),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (slave_awready),
    .s_axi_awaddr           (s_axi_awaddr[15:2]),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (slave_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (slave_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (slave_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (slave_arready),
    .s_axi_araddr           (s_axi_araddr[15:2]),
    .s_axi_rvalid           (slave_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (slave_rdata),
    .s_axi_rresp            (slave_rresp),
    .register_write         (register_write),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_write_strobe  (register_write_strobe),
    .register_read_address  (register_read_address),
    .register_read_data     (register_read_data),
    .table_write_start      (table_write_start),
    .table_write_map        (table_write_map),
    .table_write_address    (table_write_address),
    .table_write_data       (table_write_data),
    .table_write_strobe     (table_write_strobe),
    .table_read_start       (table_read_start),
    .table_read_map         (table_read_map),
    .table_read_address     (table_read_address),
    .table_write_done       (table_write_done),
    .table_read_done        (table_read_done),
    .table_error            (table_error),
    .table_read_data        (table_read_data)
  );

  rsp_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk                   (aclk),
    .rst_n                  (bus_rst_n),
    .scan_en                (scan_en),
    .register_write         (register_write),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_write_strobe  (register_write_strobe),
    .register_read_address  (register_read_address),
    .register_read_data     (register_read_data),
    .core_up                (bus_core_up),
    .status_frame_active    (status_frame_active),
    .engine_busy            (engine_busy),
    .results_pending        (results_pending),
    .status_seeding         (status_seeding),
    .frame_count            (frame_count),
    .event_frame_done       (event_frame_done),
    .event_frame_error      (event_frame_error),
    .event_overrun          (event_overrun),
    .event_detections_dropped (event_detections_dropped),
    .cfg_enable             (cfg_enable),
    .cfg_snapshots          (cfg_snapshots),
    .cfg_beams32            (cfg_beams32),
    .cfg_clutter_shift      (cfg_clutter_shift),
    .cfg_scale              (cfg_scale),
    .cfg_gate               (cfg_gate),
    .cfg_r                  (cfg_r),
    .cfg_q                  (cfg_q),
    .cfg_p0                 (cfg_p0),
    .cfg_max_misses         (cfg_max_misses),
    .irq                    (regs_irq)
  );

  rsp_table_port u_table_port (
    .aclk                (aclk),
    .rst_n               (bus_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .core_up             (bus_core_up),
    .table_write_start   (table_write_start),
    .table_write_map     (table_write_map),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_strobe  (table_write_strobe),
    .table_read_start    (table_read_start),
    .table_read_map      (table_read_map),
    .table_read_address  (table_read_address),
    .table_write_done    (table_write_done),
    .table_read_done     (table_read_done),
    .table_error         (table_error),
    .table_read_data     (table_read_data),
    .table_request       (table_request),
    .core_table_request  (core_table_request),
    .engine_busy         (engine_busy),
    .table_engaged       (table_engaged),
    .coef_host_enable    (coef_host_enable),
    .coef_host_write     (coef_host_write),
    .coef_host_address   (coef_host_address),
    .coef_host_wdata     (coef_host_wdata),
    .coef_host_wmask     (coef_host_wmask),
    .coef_host_rdata     (coef_host_rdata),
    .map_host_enable     (map_host_enable),
    .map_host_bank       (map_host_bank),
    .map_host_address    (map_host_address),
    .map_host_rdata      (map_host_rdata)
  );

endmodule

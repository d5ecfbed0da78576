// Pin-to-pin latency of the cr_ outputs of a jute_rsp netlist
`timescale 1ns/10ps
module latency_tb;

  localparam int LATENCY = 6;
  localparam int LONGEST = 12;
  localparam int ENTRIES = 512;
  localparam int SECOND_SNAPSHOT = 96;
  localparam int MAX_CYCLES = 8192;
  localparam int WIDTH = 29;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rx_sof = 1'b0;
  logic rx_sos = 1'b0;
  logic cr_valid;
  logic [12:0] cr_i;
  logic [12:0] cr_q;
  logic cr_sof;
  logic cr_sos;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;

  // aclk is clk divided by two with rising edges aligned
  always begin
    #4.35 clk = 1'b1;
    aclk = ~aclk;
    #4.35 clk = 1'b0;
  end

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
    .rec_valid     (),
    .rec_data      (),
    .rec_ready     (1'b1),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // Output trace and the trace expected at zero latency, {cr_valid, cr_sof, cr_sos, cr_i, cr_q} in each cycle
  logic [WIDTH-1:0] seen [MAX_CYCLES];
  logic [WIDTH-1:0] expected [MAX_CYCLES];
  logic [WIDTH-1:0] held = '0;
  int cycle = 0;
  int seed = 11;
  int errors = 0;

  // Each cycle the outputs are recorded and then the inputs of the same cycle are driven.
  task automatic step(input logic valid, input logic sof, input logic sos, input logic [11:0] i, input logic [11:0] q,
                      input logic [12:0] out_i, input logic [12:0] out_q);
    @(negedge clk);
    seen[cycle] = {cr_valid, cr_sof, cr_sos, cr_i, cr_q};
    rx_valid = valid;
    rx_sof = sof;
    rx_sos = sos;
    rx_i = i;
    rx_q = q;
    if (valid) held = {1'b1, sof, sos, out_i, out_q};
    else held[WIDTH-1] = 1'b0;
    expected[cycle] = held;
    if (cycle == MAX_CYCLES - 1) begin
      $display("FAIL: latency, trace longer than %0d cycles", MAX_CYCLES);
      $finish;
    end
    cycle++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0, 1'b0, '0, '0, '0, '0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do @(posedge aclk); while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'd0) begin
      $display("FAIL: write of 0x%h to 0x%h answered %b", data, address, s_axi_bresp);
      errors++;
    end
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  initial begin : run
    logic [11:0] background_i [ENTRIES];
    logic [11:0] background_q [ENTRIES];
    logic [11:0] i;
    logic [11:0] q;
    logic [12:0] out_i;
    logic [12:0] out_q;
    logic [WIDTH-1:0] word;
    logic [WIDTH-1:0] shifted;
    int first;
    int hits;
    int found;
    int port_latency;
    string names [5];
    int low [5];
    int high [5];

    // Resets, then CTRL.ENABLE
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    axi_write(ADDR_CTRL, 32'd1);
    idle(16);
    first = cycle;

    // Seeding snapshot: every output value is 0 while the background is written
    for (int n = 0; n < ENTRIES; n++) begin
      i = 12'($random(seed) >>> 16);
      q = 12'($random(seed) >>> 16);
      background_i[n] = i;
      background_q[n] = q;
      step(1'b1, n == 0, n == 0, i, q, '0, '0);
      idle(3 + (($random(seed) >>> 24) & 3));
    end

    // Second snapshot: each output is the sample less the first snapshot's sample of the same entry
    for (int n = 0; n < SECOND_SNAPSHOT; n++) begin
      i = 12'($random(seed) >>> 16);
      q = 12'($random(seed) >>> 16);
      out_i = {i[11], i} - {background_i[n][11], background_i[n]};
      out_q = {q[11], q} - {background_q[n][11], background_q[n]};
      step(1'b1, 1'b0, n == 0, i, q, out_i, out_q);
      idle(3 + (($random(seed) >>> 24) & 3));
    end
    idle(2 * LONGEST);

    // Latency of each output bit: the delays of the zero-latency trace that match the whole output trace
    names[0] = "cr_valid";
    names[1] = "cr_sof";
    names[2] = "cr_sos";
    names[3] = "cr_i";
    names[4] = "cr_q";
    low[0] = 28;
    low[1] = 27;
    low[2] = 26;
    low[3] = 13;
    low[4] = 0;
    for (int p = 0; p < 3; p++) high[p] = low[p];
    high[3] = 25;
    high[4] = 12;
    for (int p = 0; p < 5; p++) begin
      port_latency = -1;
      for (int b = low[p]; b <= high[p]; b++) begin
        hits = 0;
        found = -1;
        for (int delay = 1; delay <= LONGEST; delay++) begin
          int same;
          same = 1;
          for (int t = first; t < cycle; t++) begin
            word = seen[t];
            shifted = expected[t - delay];
            if (word[b] !== shifted[b]) same = 0;
          end
          if (same) begin
            hits++;
            found = delay;
          end
        end
        if (hits != 1 || found != LATENCY) begin
          if (errors < 20) begin
            if (hits == 0) $display("FAIL: %s bit %0d hits no latency from 1 to %0d", names[p], b - low[p], LONGEST);
            else if (hits > 1) $display("FAIL: %s bit %0d hits %0d latencies", names[p], b - low[p], hits);
            else $display("FAIL: %s bit %0d has latency %0d, not %0d", names[p], b - low[p], found, LATENCY);
          end
          errors++;
          port_latency = 0;
        end else if (port_latency < 0) begin
          port_latency = found;
        end
      end
      if (port_latency > 0) $display("%s latency %0d cycles", names[p], port_latency);
    end

    if (errors == 0) $display("PASS: latency, every cr_ output %0d cycles after rx_ over %0d samples", LATENCY,
                              ENTRIES + SECOND_SNAPSHOT);
    else $display("FAIL: latency, %0d errors", errors);
    $finish;
  end

endmodule

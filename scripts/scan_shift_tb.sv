// Scan shift through all eight chains of a jute_rsp netlist
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RESET_CYCLES = 4;
  localparam int MIN_COMPARED = 256;

  int cycles = 2400;
  int seed = 7;

  logic shift_clock = 1'b0;
  logic reset_n = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // One shift clock drives both clock ports, 40 ns
  always #20 shift_clock = ~shift_clock;

  jute_rsp dut (
    .clk           (shift_clock),
    .aclk          (shift_clock),
    .rst_n         (reset_n),
    .aresetn       (reset_n),
    .rx_valid      (1'b0),
    .rx_i          (12'd0),
    .rx_q          (12'd0),
    .rx_sof        (1'b0),
    .rx_sos        (1'b0),
    .cr_valid      (),
    .cr_i          (),
    .cr_q          (),
    .cr_sof        (),
    .cr_sos        (),
    .rec_valid     (),
    .rec_data      (),
    .rec_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .test_mode     (test_mode),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int MAX_CYCLES = 16384;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  initial begin : shift
    int first_sent;
    int first_seen;
    int length;
    int compared;
    int errors;
    int total;
    logic [CHAINS-1:0] word;
    logic [CHAINS-1:0] expected;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;

    // Stimulus
    // Each chain gets zeros for 16 cycles, a single 1 as the marker for the chain length, then a random stream.
    for (int t = 0; t < cycles; t++) begin
      sent[t] = t < 16 ? '0 : t == 16 ? '1 : CHAINS'($random(seed) >>> 24);
    end

    // Reset through the bypass, then shift
    repeat (RESET_CYCLES) @(negedge shift_clock);
    reset_n = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clock);
      seen[t] = scan_out;
      scan_in = sent[t];
    end

    // Chain length from the marker, then the whole stream
    errors = 0;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      first_sent = 16;
      first_seen = -1;
      for (int t = 0; t < cycles && first_seen < 0; t++) begin
        word = seen[t];
        if (word[k] === 1'b1) first_seen = t;
      end
      if (first_seen < 0) begin
        $display("FAIL: chain %0d: no 1 reached scan_out[%0d] in %0d shift cycles", k, k, cycles);
        errors++;
        continue;
      end
      length = first_seen - first_sent;
      compared = 0;
      for (int t = length; t < cycles; t++) begin
        word = seen[t];
        expected = sent[t - length];
        if (word[k] !== expected[k]) begin
          if (errors < 20) begin
            $display("FAIL: chain %0d: shift cycle %0d: scan_out %b, expected %b (length %0d)", k, t, word[k],
                     expected[k], length);
          end
          errors++;
        end
        if (t - length > first_sent) compared++;
      end
      if (compared < MIN_COMPARED) begin
        $display("FAIL: chain %0d: only %0d random bits compared (length %0d)", k, compared, length);
        errors++;
      end
      $display("chain %0d length %0d, %0d random bits compared", k, length, compared);
      total += length;
    end

    // scan_out is held low outside test mode
    test_mode = 1'b0;
    #1;
    if (scan_out !== '0) begin
      $display("FAIL: scan_out is %b with test_mode 0", scan_out);
      errors++;
    end

    $display("flops in chains %0d", total);
    if (errors == 0) $display("PASS: scan shift");
    else $display("FAIL: scan shift, %0d errors", errors);
    $finish;
  end

endmodule

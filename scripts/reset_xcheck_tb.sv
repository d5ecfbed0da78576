// Four-state reset check of a jute_rsp netlist: no control output unknown after both resets
`timescale 1ns/10ps
module reset_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic cr_valid;
  logic rec_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic irq;
  logic [7:0] scan_out;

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
    .rx_valid      (1'b0),
    .rx_i          (12'd0),
    .rx_q          (12'd0),
    .rx_sof        (1'b0),
    .rx_sos        (1'b0),
    .cr_valid      (cr_valid),
    .cr_i          (),
    .cr_q          (),
    .cr_sof        (),
    .cr_sos        (),
    .rec_valid     (rec_valid),
    .rec_data      (),
    .rec_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  localparam int WATCHED = 16;

  logic [WATCHED-1:0] watched;
  assign watched = {cr_valid, rec_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq,
                    scan_out};

  initial begin : release_and_check
    string names [WATCHED];
    int unknown [WATCHED];
    int first [WATCHED];
    int errors;

    names[15] = "cr_valid";
    names[14] = "rec_valid";
    names[13] = "s_axi_awready";
    names[12] = "s_axi_wready";
    names[11] = "s_axi_bvalid";
    names[10] = "s_axi_arready";
    names[9] = "s_axi_rvalid";
    names[8] = "irq";
    for (int k = 0; k < 8; k++) names[k] = $sformatf("scan_out[%0d]", k);
    for (int b = 0; b < WATCHED; b++) unknown[b] = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Every watched output, every clk cycle
    for (int t = SETTLE_CYCLES; t < SETTLE_CYCLES + CHECK_CYCLES; t++) begin
      for (int b = 0; b < WATCHED; b++) begin
        if (watched[b] !== 1'b0 && watched[b] !== 1'b1) begin
          if (unknown[b] == 0) first[b] = t;
          unknown[b]++;
        end
      end
      @(negedge clk);
    end

    errors = 0;
    for (int b = WATCHED - 1; b >= 0; b--) begin
      if (unknown[b] > 0) begin
        $display("FAIL: %s unknown in %0d of %0d cycles, first %0d clk cycles after reset release", names[b],
                 unknown[b], CHECK_CYCLES, first[b]);
        errors++;
      end
    end
    if (errors == 0) $display("PASS: reset X check, control outputs known for %0d clk cycles", CHECK_CYCLES);
    else $display("FAIL: reset X check, %0d outputs unknown", errors);
    $finish;
  end

endmodule

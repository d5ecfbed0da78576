// Bus reset against the aclk edges: aresetn falls just before an edge, in each cycle of a register write and of a
// coefficient write, and every signal that the core reads from the bus side, or that loads the flops it reads, must
// change only at a clock edge
`timescale 1ns/1ps

module bus_reset_edges_tb;

  localparam realtime CLK_PERIOD  = 8.695;
  localparam realtime ACLK_PERIOD = 17.39;
  localparam realtime EARLY       = 0.3;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic        awvalid = 1'b0;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        bready = 1'b1;
  logic        arvalid = 1'b0;
  logic [15:0] araddr = '0;
  logic        rready = 1'b1;

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        cr_valid;
  logic [12:0] cr_i;
  logic [12:0] cr_q;
  logic        cr_sof;
  logic        cr_sos;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(ACLK_PERIOD / 2) aclk = !aclk;

  jute_rsp dut (
    .clk (clk), .aclk (aclk), .rst_n (rst_n), .aresetn (aresetn),
    .rx_valid (1'b0), .rx_i (12'd0), .rx_q (12'd0), .rx_sof (1'b0), .rx_sos (1'b0),
    .cr_valid (cr_valid), .cr_i (cr_i), .cr_q (cr_q), .cr_sof (cr_sof), .cr_sos (cr_sos),
    .rec_valid (rec_valid), .rec_data (rec_data), .rec_ready (1'b1),
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr), .s_axi_awprot (3'd0),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (4'hF),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr), .s_axi_arprot (3'd0),
    .s_axi_rvalid (rvalid), .s_axi_rready (rready), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .irq (irq), .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // Time of the latest clock edge
  realtime last_edge = -1.0;
  int changes = 0;
  int misses = 0;
  bit armed = 1'b0;

  always @(posedge clk) last_edge = $realtime;
  always @(posedge aclk) last_edge = $realtime;

  // Signals that load the configuration registers and the table port's held access
  task automatic seen(input string name);
    if (!armed) return;
    changes++;
    if ($realtime != last_edge) begin
      misses++;
      if (misses <= 10) $display("EDGE MISS %s changed at %0.3f ns, last clock edge %0.3f ns", name, $realtime, last_edge);
    end
  endtask

  always @(dut.u_regs.rst_n) seen("u_regs.rst_n");
  always @(dut.u_regs.register_write) seen("u_regs.register_write");
  always @(dut.u_regs.register_write_address) seen("u_regs.register_write_address");
  always @(dut.u_regs.register_write_data) seen("u_regs.register_write_data");
  always @(dut.u_regs.register_write_strobe) seen("u_regs.register_write_strobe");
  always @(dut.u_regs.cfg_enable or dut.u_regs.cfg_snapshots or dut.u_regs.cfg_r or dut.u_regs.cfg_gate) seen("u_regs.cfg_*");
  always @(dut.u_table_port.rst_n) seen("u_table_port.rst_n");
  always @(dut.u_table_port.launch) seen("u_table_port.launch");
  always @(dut.u_table_port.table_write_start or dut.u_table_port.table_read_start) seen("u_table_port.*_start");
  always @(dut.u_table_port.table_write_address or dut.u_table_port.table_write_data) seen("u_table_port.table_write_*");
  always @(dut.u_table_port.table_request) seen("u_table_port.table_request");

  // AXI write and read whose accept cycle or answer meets the bus reset
  task automatic write_cut(input logic [15:0] address, input logic [31:0] data, input int cut);
    @(posedge aclk);
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    awaddr <= address;
    wdata <= data;
    arvalid <= 1'b1;
    araddr <= address ^ 16'h0008;
    repeat (cut) @(posedge aclk);
    #(ACLK_PERIOD - EARLY);
    aresetn = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (6) @(posedge aclk);
    #1 aresetn = 1'b1;
    repeat (8) @(posedge aclk);
  endtask

  initial begin
    repeat (4) @(posedge aclk);
    #1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge aclk);
    armed = 1'b1;
    for (int cut = 0; cut < 8; cut++) begin
      write_cut(16'h0020, 32'h1234_5678 + cut, cut);
      write_cut(16'h0004, 32'h0000_0001, cut);
      write_cut(16'h1000 + 16'(8 * cut), 32'hA5A5_0000 + cut, cut);
    end
    if (changes == 0) begin
      $display("EDGE FAIL no change was seen");
    end else if (misses != 0) begin
      $display("EDGE FAIL %0d of %0d changes came between clock edges", misses, changes);
    end else begin
      $display("EDGE PASS %0d changes, all at clock edges", changes);
    end
    $finish;
  end

endmodule

// AXI4-Lite slave, one write and one read at a time. Each ready comes from a flop that is set in the cycle after
// the valids are first seen. The address and data are copied at that same edge, which is safe because the master
// holds them until the ready, so they sit in flops throughout the accept cycle. Register accesses answer in the
// next cycle, table accesses when the table port reports them done.
module rsp_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        register_write,
  output logic [15:2] register_write_address,
  output logic [31:0] register_write_data,
  output logic [3:0]  register_write_strobe,
  output logic [15:2] register_read_address,
  input  logic [31:0] register_read_data,

  output logic        table_write_start,
  output logic        table_write_map,
  output logic [12:2] table_write_address,
  output logic [31:0] table_write_data,
  output logic [3:0]  table_write_strobe,
  output logic        table_read_start,
  output logic        table_read_map,
  output logic [12:2] table_read_address,
  input  logic        table_write_done,
  input  logic        table_read_done,
  input  logic        table_error,
  input  logic [31:0] table_read_data
);

  // Write channel state
  logic write_table;
  logic write_error;
  logic write_idle;

  assign write_idle = !(s_axi_awready || write_table || s_axi_bvalid);

  // Write copy, loaded with the ready
  logic        write_clk;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  rsp_clock_gate u_write_gate (
    .clk         (aclk),
    .enable      (write_idle && s_axi_awvalid && s_axi_wvalid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end else begin
      write_address <= s_axi_awaddr;
      write_data    <= s_axi_wdata;
      write_strobe  <= s_axi_wstrb;
    end
  end

  // Write decode: coefficients at 0x1000 to 0x11FF, map at 0x4000 to 0x5FFF
  logic write_in_table;

  assign write_in_table = (write_address[15:9] == 7'b0001000) || (write_address[15:13] == 3'b010);

  assign register_write         = s_axi_awready;
  assign register_write_address = write_address;
  assign register_write_data    = write_data;
  assign register_write_strobe  = write_strobe;

  assign table_write_start   = s_axi_awready && write_in_table;
  assign table_write_map     = write_address[14];
  assign table_write_address = write_address[12:2];
  assign table_write_data    = write_data;
  assign table_write_strobe  = write_strobe;

  // Write handshake and response
  logic write_table_next;
  logic bvalid_next;

  assign write_table_next = (write_table || table_write_start) && !table_write_done;
  assign bvalid_next      = (s_axi_bvalid && !s_axi_bready) || (s_axi_awready && !write_in_table) || table_write_done;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      write_table   <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_error   <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && write_idle;
      write_table   <= write_table_next;
      s_axi_bvalid  <= bvalid_next;
      if (table_write_done) begin
        write_error <= table_error;
      end else if (s_axi_awready) begin
        write_error <= 1'b0;
      end
    end
  end

  assign s_axi_wready = s_axi_awready;
  assign s_axi_bresp  = {write_error, 1'b0};

  // Read channel state
  logic read_table;
  logic read_error;
  logic read_idle;

  assign read_idle = !(s_axi_arready || read_table || s_axi_rvalid);

  // Read copy, loaded with the ready
  logic        read_clk;
  logic [15:2] read_address;

  rsp_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (read_idle && s_axi_arvalid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= s_axi_araddr;
    end
  end

  // Read decode
  logic read_in_table;

  assign read_in_table = (read_address[15:9] == 7'b0001000) || (read_address[15:13] == 3'b010);

  assign register_read_address = read_address;

  assign table_read_start   = s_axi_arready && read_in_table;
  assign table_read_map     = read_address[14];
  assign table_read_address = read_address[12:2];

  // Read handshake and response
  logic read_table_next;
  logic rvalid_next;

  assign read_table_next = (read_table || table_read_start) && !table_read_done;
  assign rvalid_next     = (s_axi_rvalid && !s_axi_rready) || (s_axi_arready && !read_in_table) || table_read_done;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      read_table    <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      read_error    <= 1'b0;
    end else begin
      s_axi_arready <= s_axi_arvalid && read_idle;
      read_table    <= read_table_next;
      s_axi_rvalid  <= rvalid_next;
      if (table_read_done) begin
        read_error <= table_error;
      end else if (s_axi_arready) begin
        read_error <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

  // Read data, loaded only when a response is decided. The gate is also open in reset, because a simulation that
  // starts with reset low sees no reset edge and would otherwise leave these flops unset.
  logic data_clk;
  logic data_load;

  assign data_load = (s_axi_arready && !read_in_table) || table_read_done || !rst_n;

  rsp_clock_gate u_data_gate (
    .clk         (aclk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (!read_in_table) begin
      s_axi_rdata <= register_read_data;
    end else if (table_error) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= table_read_data;
    end
  end

endmodule

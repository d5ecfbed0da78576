// Host access to the coefficient RAM and the map banks. The aclk half queues one table write and one table read
// from the slave, writes first, and serves them one at a time with a four-phase request into the clk half. The
// clk half checks the access, makes at most one RAM access, waits two cycles for the read data and holds its
// acknowledge with the data and error flag until the request falls. Every signal between the halves is a level, so
// a reset of either domain alone leaves no access or answer behind.
module rsp_table_port (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_up,

  input  logic        table_write_start,
  input  logic        table_write_map,
  input  logic [12:2] table_write_address,
  input  logic [31:0] table_write_data,
  input  logic [3:0]  table_write_strobe,
  input  logic        table_read_start,
  input  logic        table_read_map,
  input  logic [12:2] table_read_address,
  output logic        table_write_done,
  output logic        table_read_done,
  output logic        table_error,
  output logic [31:0] table_read_data,

  input  logic        engine_busy,

  output logic        coef_host_enable,
  output logic        coef_host_write,
  output logic [5:0]  coef_host_address,
  output logic [63:0] coef_host_wdata,
  output logic [63:0] coef_host_wmask,
  input  logic [63:0] coef_host_rdata,

  output logic        map_host_enable,
  output logic [1:0]  map_host_bank,
  output logic [8:0]  map_host_address,
  input  logic [31:0] map_host_rdata
);

  // Request and acknowledge between the halves
  logic        request;
  logic        request_write;
  logic        request_map;
  logic [12:2] request_address;
  logic        acknowledge;
  logic        acknowledge_error;

  // Bus half: queue
  logic write_waiting;
  logic read_waiting;
  logic write_wanted;
  logic read_wanted;
  logic access_ready;
  logic launch;
  logic refuse;
  logic finish;

  assign write_wanted = write_waiting || table_write_start;
  assign read_wanted  = read_waiting || table_read_start;
  assign access_ready = !request && (write_wanted || read_wanted);

  // With the core in reset we answer at once, and a new request waits until the acknowledge of the previous one
  // has fallen, which after a bus reset may still be high for a request that the reset withdrew.
  assign launch = access_ready && core_up && !acknowledge;
  assign refuse = access_ready && !core_up;
  assign finish = request && (acknowledge || !core_up);

  assign table_write_done = (finish && request_write) || (refuse && write_wanted);
  assign table_read_done  = (finish && !request_write) || (refuse && !write_wanted);
  assign table_error      = !core_up || acknowledge_error;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      read_waiting  <= 1'b0;
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      write_waiting <= write_wanted && !launch && !refuse;
      read_waiting  <= read_wanted && !((launch || refuse) && !write_wanted);
      request       <= launch || (request && !finish);
      if (launch) begin
        request_write <= write_wanted;
      end
    end
  end

  assign request_map     = request_write ? table_write_map : table_read_map;
  assign request_address = request_write ? table_write_address : table_read_address;

  // Core half: access sequence
  logic start;
  logic served;
  logic stage0;
  logic stage1;
  logic stage2;

  assign start  = request && !(stage0 || stage1 || stage2 || acknowledge);
  assign served = !engine_busy && !(request_map && request_write);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage0            <= 1'b0;
      stage1            <= 1'b0;
      stage2            <= 1'b0;
      acknowledge       <= 1'b0;
      acknowledge_error <= 1'b0;
      coef_host_enable  <= 1'b0;
      map_host_enable   <= 1'b0;
    end else begin
      stage0           <= start;
      stage1           <= stage0;
      stage2           <= stage1;
      acknowledge      <= stage2 || (acknowledge && request);
      coef_host_enable <= start && served && !request_map;
      map_host_enable  <= start && served && request_map;
      if (start) begin
        acknowledge_error <= !served;
      end
    end
  end

  // Core half: access copy. Both gates of this half are also open in reset, so that a simulation that starts with
  // reset low still loads the reset values.
  logic        copy_clk;
  logic        copy_write;
  logic        copy_map;
  logic [12:2] copy_address;
  logic [31:0] copy_data;
  logic [3:0]  copy_strobe;

  rsp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_write   <= 1'b0;
      copy_map     <= 1'b0;
      copy_address <= '0;
      copy_data    <= '0;
      copy_strobe  <= '0;
    end else begin
      copy_write   <= request_write;
      copy_map     <= request_map;
      copy_address <= request_address;
      copy_data    <= table_write_data;
      copy_strobe  <= table_write_strobe;
    end
  end

  // RAM access
  logic [31:0] copy_mask;

  assign copy_mask = {{8{copy_strobe[3]}}, {8{copy_strobe[2]}}, {8{copy_strobe[1]}}, {8{copy_strobe[0]}}};

  assign coef_host_write   = copy_write;
  assign coef_host_address = copy_address[8:3];
  assign coef_host_wdata   = {copy_data, copy_data};
  assign coef_host_wmask   = copy_address[2] ? {copy_mask, 32'd0} : {32'd0, copy_mask};
  assign map_host_bank     = copy_address[12:11];
  assign map_host_address  = copy_address[10:2];

  // Read data, two cycles after a served read
  logic read_clk;
  logic read_served;

  assign read_served = stage2 && !copy_write && !acknowledge_error;

  rsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_served || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_read_data <= '0;
    end else if (copy_map) begin
      table_read_data <= map_host_rdata;
    end else if (copy_address[2]) begin
      table_read_data <= coef_host_rdata[63:32];
    end else begin
      table_read_data <= coef_host_rdata[31:0];
    end
  end

endmodule

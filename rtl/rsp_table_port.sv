// Host access to the coefficient RAM and the map banks. The aclk half queues one table write and one table read
// from the slave, writes first, holds the chosen access in flops without reset and serves it with a four-phase
// request into the clk half. The clk half sees the request only through a two-flop synchronizer at the top, makes at
// most one RAM access, waits two cycles for the read data and holds its acknowledge with the data and error flag
// until the request falls. Every signal between the halves is a level that changes only on its own clock edges.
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

  output logic        table_request,
  input  logic        core_table_request,

  input  logic        engine_busy,
  output logic        table_engaged,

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

  // Answer of the clk half
  logic engaged;
  logic acknowledge;
  logic acknowledge_error;

  // Bus half: queue
  logic write_waiting;
  logic read_waiting;
  logic write_wanted;
  logic read_wanted;
  logic access_ready;
  logic launch;
  logic refuse;
  logic finish;
  logic access_write;

  assign write_wanted = write_waiting || table_write_start;
  assign read_wanted  = read_waiting || table_read_start;
  assign access_ready = !table_request && (write_wanted || read_wanted);

  // While core_up is low we answer every access at once, the request in flight and any waiting one. A new request
  // waits until the clk half has let go of the previous one, which after a reset of either side may still be under
  // way there with the acknowledge yet to come.
  assign launch = access_ready && core_up && !engaged;
  assign refuse = !core_up;
  assign finish = table_request && (acknowledge || refuse);

  assign table_write_done = (finish && access_write) || (refuse && write_wanted);
  assign table_read_done  = (finish && !access_write) || (refuse && read_wanted);
  assign table_error      = refuse || acknowledge_error;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      read_waiting  <= 1'b0;
      table_request <= 1'b0;
    end else begin
      write_waiting <= write_wanted && !launch && !refuse;
      read_waiting  <= read_wanted && !(launch && !write_wanted) && !refuse;
      table_request <= launch || (table_request && !finish);
    end
  end

  // Bus half: access held for the clk half. These flops take no reset and load only at a launch, so a bus reset
  // leaves them as they are while the clk half may still be acting on the request that the reset withdrew.
  logic        access_clk;
  logic        access_map;
  logic [12:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  rsp_clock_gate u_access_gate (
    .clk         (aclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= write_wanted;
    access_map     <= write_wanted ? table_write_map : table_read_map;
    access_address <= write_wanted ? table_write_address : table_read_address;
    access_data    <= table_write_data;
    access_strobe  <= table_write_strobe;
  end

  // Core half: access sequence. The bus half sees core_up through two aclk flops, so after a short core reset it
  // may still launch a request on its old copy up to the first aclk edge after core_up rises, and then finish it
  // with SLVERR. Such a request starts here at most five clk edges after core_up rises, and one launched on the new
  // copy at least eight. We refuse every start through the sixth edge, so that an error answer means nothing was done.
  logic       start;
  logic       served;
  logic [6:0] out_of_reset;
  logic       stage0;
  logic       stage1;
  logic       stage2;

  assign start  = core_table_request && !(stage0 || stage1 || stage2 || acknowledge);
  assign served = out_of_reset[6] && !engine_busy && !(access_map && access_write);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_of_reset     <= '0;
      stage0           <= 1'b0;
      stage1           <= 1'b0;
      stage2           <= 1'b0;
      coef_host_enable <= 1'b0;
      map_host_enable  <= 1'b0;
    end else begin
      out_of_reset     <= {out_of_reset[5:0], 1'b1};
      stage0           <= start;
      stage1           <= stage0;
      stage2           <= stage1;
      coef_host_enable <= start && served && !access_map;
      map_host_enable  <= start && served && access_map;
    end
  end

  // RAM access, straight from the held access
  logic [31:0] access_mask;

  assign access_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

  assign coef_host_write   = access_write;
  assign coef_host_address = access_address[8:3];
  assign coef_host_wdata   = {access_data, access_data};
  assign coef_host_wmask   = access_address[2] ? {access_mask, 32'd0} : {32'd0, access_mask};
  assign map_host_bank     = access_address[12:11];
  assign map_host_address  = access_address[10:2];

  // Core half: answer. The bus half samples these flops directly, so the core reset must not change them between
  // clk edges. Instead it turns the answer into an error at the next edge, and the acknowledge keeps following the
  // request. The read data stay out of the core reset as well, so an acknowledge never comes with half-loaded data.
  logic read_load;

  always_ff @(posedge clk) begin
    engaged           <= core_table_request || stage0 || stage1 || stage2;
    acknowledge       <= stage2 || (acknowledge && core_table_request);
    acknowledge_error <= !out_of_reset[6] || (start ? !served : acknowledge_error);
    read_load         <= stage1 && !access_write && !acknowledge_error;
  end

  assign table_engaged = engaged;

  // The bus half launches on engaged alone, which covers the acknowledge
  assert property (@(posedge clk) disable iff (!out_of_reset[6]) !acknowledge || engaged);

  // Read data, two cycles after a served read
  logic read_clk;

  rsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access_map) begin
      table_read_data <= map_host_rdata;
    end else if (access_address[2]) begin
      table_read_data <= coef_host_rdata[63:32];
    end else begin
      table_read_data <= coef_host_rdata[31:0];
    end
  end

endmodule

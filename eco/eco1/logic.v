// Logic of the 1.1 change, between taps on the released netlist and the inputs that it changes or adds
module eco1_logic (
  // detection list
  input  wire        insert_valid,
  input  wire [4:0]  list_count,
  input  wire        pass_start,
  input  wire        dropped,
  output wire        dropped_next,
  output wire        list_dropped,

  // frame control
  input  wire        dropped_hold,
  output wire        event_next,

  // register writes
  input  wire        register_write,
  input  wire [15:2] register_write_address,
  input  wire        register_write_strobe,
  input  wire        register_write_data,
  input  wire        bus_rst_n,
  input  wire        event_detections_dropped,
  input  wire        irq_status,
  input  wire        irq_enable,
  output wire        irq_status_next,
  output wire        irq_enable_d,

  // interrupt
  input  wire        irq_before,
  output wire        irq_next,

  // read data of bits 3, 8 and 9
  input  wire [15:2] register_read_address,
  input  wire        read_data_3_before,
  input  wire        read_data_8_before,
  input  wire        read_data_9_before,
  output wire        read_data_3,
  output wire        read_data_8,
  output wire        read_data_9
);

  // detection list flag and event
  wire list_full = list_count == 5'd16;

  assign dropped_next = pass_start ? 1'b0 : ((insert_valid && list_full) ? 1'b1 : dropped);
  assign list_dropped = insert_valid && list_full && !dropped;
  assign event_next = list_dropped || dropped_hold;

  // IRQ_STATUS[3] and IRQ_ENABLE[3]
  wire write_enable_strobe = register_write && register_write_strobe && register_write_address == 14'd4;
  wire clear = register_write && register_write_strobe && register_write_address == 14'd3 && register_write_data;
  wire irq_enable_next = write_enable_strobe ? register_write_data : irq_enable;

  assign irq_status_next = event_detections_dropped || (irq_status && !clear);
  assign irq_enable_d = bus_rst_n && irq_enable_next;
  assign irq_next = irq_before || (irq_status && irq_enable);

  // reads of IRQ_STATUS, IRQ_ENABLE and the version
  wire read_id = register_read_address == 14'd0;

  assign read_data_3 = read_data_3_before || (register_read_address == 14'd3 && irq_status_next)
                       || (register_read_address == 14'd4 && irq_enable_next);
  assign read_data_8 = read_data_8_before && !read_id;
  assign read_data_9 = read_data_9_before || read_id;

endmodule

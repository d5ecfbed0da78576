// Range-angle map in four banks, beam mod 4, word bin * 8 + beam / 4.
// During a frame each beam power is added by read-modify-write: read at one edge, data registered at the bank
// pins at the next, added and written at the one after (the first snapshot writes without reading). In the gap
// the search reads three banks per request and gets the words back in angle order three cycles later, and the
// host reads single words while the engine is idle. Frame control keeps the three users apart in time.
module rsp_map (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              power_valid,
  input  logic [1:0]        power_bank,
  input  logic [8:0]        power_address,
  input  logic              power_first,
  input  logic [25:0]       power_value,

  input  logic              cfar_read,
  input  logic [4:0]        cfar_column,
  input  logic [5:0]        cfar_row,
  output logic              cfar_words_valid,
  output logic [95:0]       cfar_words,

  input  logic              map_host_enable,
  input  logic [1:0]        map_host_bank,
  input  logic [8:0]        map_host_address,
  output logic [31:0]       map_host_rdata,

  output logic [3:0]        map_ram_enable,
  output logic [3:0]        map_ram_write,
  output logic [3:0][8:0]   map_ram_address,
  output logic [3:0][31:0]  map_ram_wdata,
  input  logic [3:0][31:0]  map_ram_rdata,

  output logic              map_busy
);

  // Read-modify-write, first stage: the read is at the bank
  logic        update1_valid;
  logic [1:0]  update1_bank;
  logic [8:0]  update1_address;
  logic        update1_first;
  logic [25:0] update1_value;
  logic        update1_clk;

  rsp_clock_gate u_update1_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (update1_clk)
  );

  always_ff @(posedge update1_clk) begin
    update1_bank <= power_bank;
    update1_address <= power_address;
    update1_first <= power_first;
    update1_value <= power_value;
  end

  // Second stage: the read word is at the pins, the sum goes to the bank
  logic        update2_valid;
  logic [1:0]  update2_bank;
  logic [8:0]  update2_address;
  logic        update2_first;
  logic [25:0] update2_value;
  logic        update2_clk;

  rsp_clock_gate u_update2_gate (
    .clk         (clk),
    .enable      (update1_valid),
    .test_enable (scan_en),
    .gated_clk   (update2_clk)
  );

  always_ff @(posedge update2_clk) begin
    update2_bank <= update1_bank;
    update2_address <= update1_address;
    update2_first <= update1_first;
    update2_value <= update1_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update1_valid <= 1'b0;
      update2_valid <= 1'b0;
    end else begin
      update1_valid <= power_valid;
      update2_valid <= update1_valid;
    end
  end

  assign map_busy = update1_valid || update2_valid;

  // Search addresses: bank k holds the beam of a-1 .. a+2 whose index mod 4 is k
  logic [4:0] search_base;
  logic [3:0] search_select;
  logic [3:0][8:0] search_next;

  assign search_base = cfar_column - 5'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] position;
      logic carry;
      position = 2'(k) - search_base[1:0];
      carry = (3'(position) + 3'(search_base[1:0])) >= 3'd4;
      search_select[k] = cfar_read && (position != 2'd3);
      search_next[k] = {cfar_row, search_base[4:2] + 3'(carry)};
    end
  end

  logic [3:0]      search_enable;
  logic [3:0][8:0] search_address;
  logic [1:0]      rotate1;
  logic [1:0]      rotate2;
  logic [1:0]      rotate3;
  logic            words1_valid;
  logic            words2_valid;
  logic            search_clk;
  logic            rotate_clk;

  rsp_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (cfar_read),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_address <= search_next;
    rotate1 <= search_base[1:0];
  end

  rsp_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (words1_valid || words2_valid),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate2 <= rotate1;
    rotate3 <= rotate2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_enable <= 4'd0;
      words1_valid <= 1'b0;
      words2_valid <= 1'b0;
      cfar_words_valid <= 1'b0;
    end else begin
      search_enable <= search_select;
      words1_valid <= cfar_read;
      words2_valid <= words1_valid;
      cfar_words_valid <= words2_valid;
    end
  end

  // Bank ports: exactly one user at a time
  logic [3:0] update_read;
  logic [3:0] update_write;
  logic [3:0] host_read;
  logic [31:0] update_sum;
  logic [31:0] read_word [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      update_read[k] = power_valid && !power_first && (power_bank == 2'(k));
      update_write[k] = update2_valid && (update2_bank == 2'(k));
      host_read[k] = map_host_enable && (map_host_bank == 2'(k));
      map_ram_enable[k] = update_read[k] || update_write[k] || search_enable[k] || host_read[k];
      map_ram_write[k] = update_write[k];
      map_ram_address[k] = ({9{update_read[k]}} & power_address)
                         | ({9{update_write[k]}} & update2_address)
                         | ({9{search_enable[k]}} & search_address[k])
                         | ({9{host_read[k]}} & map_host_address);
      map_ram_wdata[k] = update_sum;
    end
  end

  assign update_sum = 32'(update2_value) + (update2_first ? 32'd0 : read_word[update2_bank]);

  // Read words straight into flops at the bank pins
  logic [3:0] pins_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_load <= 4'd0;
    end else begin
      pins_load <= map_ram_enable & ~map_ram_write;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pins
    logic pins_clk;

    rsp_clock_gate u_pins_gate (
      .clk         (clk),
      .enable      (pins_load[k]),
      .test_enable (scan_en),
      .gated_clk   (pins_clk)
    );

    logic [31:0] word;

    always_ff @(posedge pins_clk) begin
      word <= map_ram_rdata[k];
    end

    assign read_word[k] = word;
  end

  // Search words in angle order, beam a-1 lowest
  assign cfar_words = {read_word[rotate3 + 2'd2], read_word[rotate3 + 2'd1], read_word[rotate3]};

  // Host read
  logic [1:0] host_bank;
  logic host_clk;

  rsp_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (map_host_enable),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_bank <= map_host_bank;
  end

  assign map_host_rdata = read_word[host_bank];

endmodule

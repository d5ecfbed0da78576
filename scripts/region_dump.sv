// Bench run with the nets between the units dumped, and the region clock gates optionally held open
module region_dump;

  jute_rsp_tb tb ();

  string dump_file = "region.vcd";

  initial begin
    void'($value$plusargs("region_vcd=%s", dump_file));
    if ($test$plusargs("regions_open")) begin
      force tb.dut.clutter_clock_enable = 1'b1;
      force tb.dut.image_clock_enable = 1'b1;
      force tb.dut.map_clock_enable = 1'b1;
      force tb.dut.search_clock_enable = 1'b1;
    end
    $dumpfile(dump_file);
    $dumpvars(1, tb.dut);
  end

endmodule

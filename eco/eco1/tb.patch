--- a/tb/jute_rsp_tb.sv
+++ b/tb/jute_rsp_tb.sv
@@ -158,6 +158,7 @@
   logic [63:0] coef_words [0:63];
   logic [47:0] reg_words [0:REGS_DEPTH-1];
   logic [31:0] map_words [0:2047];
+  logic [47:0] drop_words [0:GROUP_DEPTH-1];
   int rx_time [0:RX_DEPTH-1];
   int rx_total = 0;
   int cr_total = 0;
@@ -170,6 +171,9 @@
   int group_offer_cycle [0:GROUP_DEPTH-1];
   int group_last_rx [0:GROUP_DEPTH-1];
   int group_done_cycle [0:GROUP_DEPTH-1];
+  int group_end_sample [0:GROUP_DEPTH-1];
+  int group_maxima [0:GROUP_DEPTH-1];
+  logic [10:0] group_first_drop [0:GROUP_DEPTH-1];
   int group_total = 0;
   int lanes = 0;
   int stream_start = 0;
@@ -225,6 +229,12 @@
   int irq_rise_edge = -1;
   int irq_fall_edge = -1;
 
+  // DETECTIONS_DROPPED since it was last cleared, by a write or the bus reset: set by a search that began after
+  // the clear, or unsure when the search began before it
+  bit drop_set = 1'b0;
+  bit drop_unsure = 1'b0;
+  int drop_clear_edge = -1;
+
   // Expected irq level
   int irq_mode_before = IRQ_ANY;
   int irq_mode_next = IRQ_ANY;
@@ -362,6 +372,24 @@
       group_total++;
       position += 1 + detections + tracks;
     end
+
+    // searches: last sample of the frame, local maxima offered to the list, first one offered to a full list
+    if (failed) return;
+    check_file("drops.hex", group_total, GROUP_DEPTH);
+    if (failed || group_total == 0) return;
+    $readmemh({case_dir, "/drops.hex"}, drop_words, 0, group_total - 1);
+    for (int group = 0; group < group_total; group++) begin
+      group_end_sample[group] = int'(drop_words[group][47:32]);
+      group_maxima[group] = int'(drop_words[group][31:16]);
+      group_first_drop[group] = drop_words[group][10:0];
+      if (group_end_sample[group] >= rx_total) case_fail($sformatf("search %0d ends after the last sample", group));
+      else if (int'(group_header(group)[43:39]) != (group_maxima[group] > 16 ? 16 : group_maxima[group])) begin
+        case_fail($sformatf("search %0d offers %0d maxima to the list, its header has %0d detections", group,
+                            group_maxima[group], group_header(group)[43:39]));
+      end else if ((group_maxima[group] > 16) != (group_first_drop[group] != 0)) begin
+        case_fail($sformatf("search %0d has a first drop that does not match its %0d maxima", group, group_maxima[group]));
+      end
+    end
   endfunction
 
   function automatic logic [63:0] group_header(input int group);
@@ -384,7 +412,7 @@
   function automatic logic [31:0] register_mask(input int slot);
     case (slot)
       1: return 32'h0000_0001;
-      4: return 32'h0000_0007;
+      4: return 32'h0000_000F;
       5: return 32'h000F_017F;
       6: return 32'h0000_00FF;
       7: return 32'h0000_FFFF;
@@ -429,6 +457,29 @@
     irq_mode_from = from;
   endfunction
 
+  function automatic void drop_cleared(input int edge_cycle);
+    drop_set = 1'b0;
+    drop_unsure = 1'b0;
+    drop_clear_edge = edge_cycle;
+  endfunction
+
+  // The bit as read once every search so far has ended
+  function automatic void drop_settled(input bit value);
+    drop_set = value;
+    drop_unsure = 1'b0;
+  endfunction
+
+  // 0 or 1, or 2 where either is right: a search with more than 16 maxima is still running, or began before the
+  // last clear and so may have raised its event before or after it
+  function automatic int drop_expected();
+    if (drop_set) return 1;
+    if (drop_unsure) return 2;
+    for (int group = 0; group < group_total; group++) begin
+      if (group_maxima[group] > 16 && group_offer_cycle[group] < 0 && cycle > rx_time[group_end_sample[group]]) return 2;
+    end
+    return 0;
+  endfunction
+
   // Both resets fall before the first clock edge, so that flops with an asynchronous reset see an edge whatever
   // value they start from
   initial begin : power_on_reset
@@ -518,6 +569,10 @@
         if (rec_group < group_total && rec_index == group_first[rec_group] && group_offer_cycle[rec_group] < 0) begin
           group_offer_cycle[rec_group] = cycle;
           group_last_rx[rec_group] = last_rx_cycle;
+          if (group_maxima[rec_group] > 16) begin
+            if (rx_time[group_end_sample[rec_group]] > drop_clear_edge) drop_set = 1'b1;
+            else drop_unsure = 1'b1;
+          end
         end
         if (ready) begin
           if (rec_index >= rec_total) begin
@@ -601,6 +656,7 @@
         end
       end
       if (bus_low >= 1) begin
+        drop_cleared(cycle + 2 * SYNC_EDGES);
         write_outstanding = 1'b0;
         read_outstanding = 1'b0;
         previous_bvalid = 1'b0;
@@ -799,6 +855,7 @@
     if (!table_address(address) && write_latency != 0) fail($sformatf("write to %h answered %0d cycles late", address, write_latency));
     if (table_address(address) && write_latency > 24) fail($sformatf("table write to %h answered after %0d cycles", address, write_latency));
     if (write_response === OKAY) shadow_write(address, data, strobe);
+    if (write_response === OKAY && address == ADDR_IRQ_STATUS && strobe[0] && data[3]) drop_cleared(write_edge);
   endtask
 
   task automatic bus_read(
@@ -860,9 +917,23 @@
                write_edge, read_edge, write_latency, read_latency);
     if (failed) return;
     if (write_response !== OKAY || write_latency != 0) fail("clearing IRQ_STATUS was not answered OKAY in the next cycle");
+    if (bits[3]) drop_cleared(write_edge);
     if (irq_follow) irq_expect(IRQ_ANY, IRQ_LOW, write_edge + 4);
   endtask
 
+  // IRQ_STATUS against FRAME_DONE, FRAME_ERR and RESULT_OVERRUN as given, and DETECTIONS_DROPPED from the searches
+  task automatic irq_status_expect(input logic [2:0] bits, input string what, input bit start_now,
+                                   output logic [31:0] value);
+    int drop;
+    bus_read(ADDR_IRQ_STATUS, OKAY, value, start_now);
+    if (failed) return;
+    drop = drop_expected();
+    if (value[31:4] !== 28'h0 || value[2:0] !== bits || (drop < 2 ? value[3] !== drop[0] : $isunknown(value[3]))) begin
+      fail($sformatf("%s: IRQ_STATUS reads %h, expected %s", what, value,
+                     drop == 2 ? $sformatf("%h or %h", bits, {1'b1, bits}) : $sformatf("%h", {drop[0], bits})));
+    end
+  endtask
+
   // Status, counters and interrupts between frames; the bits found are cleared
   task automatic checkpoint(input string what, input logic [2:0] irq_expected, input int status_expected,
                             input int status_other);
@@ -877,10 +948,9 @@
     reg_expect(ADDR_FRAME_COUNT, 32'(frames_accepted), {what, ": FRAME_COUNT"});
     axi_point();
     irq_seen = irq;
-    bus_read(ADDR_IRQ_STATUS, OKAY, value, 1'b1);
+    irq_status_expect(irq_expected, what, 1'b1, value);
     if (failed) return;
-    if (value !== {29'h0, irq_expected}) fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", what, value, irq_expected));
-    if (irq_seen !== |(irq_expected & shadow[4][2:0])) fail($sformatf("%s: irq is %0d with IRQ_STATUS %h", what, irq_seen, value));
+    if (irq_seen !== |(value[3:0] & shadow[4][3:0])) fail($sformatf("%s: irq is %0d with IRQ_STATUS %h", what, irq_seen, value));
     if (value != 0) begin
       irq_clear(value);
       reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
@@ -916,7 +986,7 @@
 
     bus_read(ADDR_ID, OKAY, value);
     if (failed) return;
-    if (value[31:16] != 16'h4A52 || value[15:8] != 8'h01 || value[7:4] != 4'h0) fail($sformatf("ID reads %h", value));
+    if (value[31:16] != 16'h4A52 || value[15:8] != 8'h02 || value[7:4] != 4'h0) fail($sformatf("ID reads %h", value));
     lanes = int'(value[3:0]);
     if (lanes != 2 && lanes != 4) fail($sformatf("ID gives %0d lanes", lanes));
     if (lanes != int'(meta[15])) fail($sformatf("the design has %0d lanes, the cases were made for %0d", lanes, meta[15]));
@@ -1430,7 +1500,7 @@
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
-    reg_expect(ADDR_ID, {16'h4A52, 8'h01, 4'h0, 4'(lanes)}, "ID after a write");
+    reg_expect(ADDR_ID, {16'h4A52, 8'h02, 4'h0, 4'(lanes)}, "ID after a write");
     reg_expect(ADDR_STATUS, 32'h11, "STATUS after a write");
     reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
     reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
@@ -1511,7 +1581,7 @@
     while (!(rec_index == group_last[0] && rec_offered) && cycle < deadline && !failed) @(negedge clk);
     if (!failed && cycle >= deadline) fail("the last record of frame 1 was not offered");
     if (failed) return;
-    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before the last record");
+    irq_status_expect(3'b000, "IRQ_STATUS before the last record", 1'b0, value);
     if (irq !== 1'b0) fail("irq is high before the last record");
     irq_expect(IRQ_ANY, IRQ_ANY, 0);
     @(negedge clk);
@@ -1586,7 +1656,7 @@
     while (!(rec_index == group_last[1] && rec_offered) && cycle < deadline && !failed) @(negedge clk);
     if (!failed && cycle >= deadline) fail("the last record of frame 2 was not offered");
     if (failed) return;
-    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before the last record of frame 2");
+    irq_status_expect(3'b000, "IRQ_STATUS before the last record of frame 2", 1'b0, value);
     axi_point();
     planned_point = cycle + 2 * (12 + event_delay);
     planned_accept = planned_point + accept_lag;
@@ -1599,7 +1669,7 @@
     if (write_edge != planned_accept) fail($sformatf("the clearing write was taken at cycle %0d, planned %0d", write_edge, planned_accept));
     if (group_done_cycle[1] + 1 != planned_take) fail($sformatf("the last record was taken at cycle %0d, planned %0d", group_done_cycle[1] + 1, planned_take));
     wait_cycle(cycle + 16);
-    reg_expect(ADDR_IRQ_STATUS, 32'h1, "FRAME_DONE cleared in the cycle of its event");
+    irq_status_expect(3'b001, "FRAME_DONE cleared in the cycle of its event", 1'b0, value);
     if (!failed && irq !== 1'b1) fail("irq is low after FRAME_DONE was set and cleared together");
     reg_write(ADDR_IRQ_STATUS, 32'h1);
     wait_cycle(cycle + 8);
@@ -1609,6 +1679,156 @@
     coefficients_expect("coefficients at the end");
   endtask
 
+  // Records of a search all taken
+  task automatic wait_group(input int group);
+    int deadline;
+    deadline = rx_time[group_end_sample[group]] + RECORD_TIMEOUT;
+    while (group_done_cycle[group] < 0 && cycle < deadline && !failed) @(negedge clk);
+    if (!failed && group_done_cycle[group] < 0) fail($sformatf("the records of search %0d were not all taken", group));
+  endtask
+
+  // irq follows IRQ_ENABLE one aclk cycle after the edge that takes the write
+  task automatic irq_enable_step(input logic [31:0] enable, input bit level);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] value;
+    int write_edge;
+    int read_edge;
+    int write_latency;
+    int read_latency;
+    axi_point();
+    axi_access(1'b1, ADDR_IRQ_ENABLE, enable, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
+               write_edge, read_edge, write_latency, read_latency);
+    if (failed) return;
+    if (write_response !== OKAY) fail($sformatf("writing IRQ_ENABLE with %h was not answered OKAY", enable));
+    shadow_write(ADDR_IRQ_ENABLE, enable, 4'hF);
+    irq_expect(IRQ_ANY, level ? IRQ_HIGH : IRQ_LOW, write_edge + 4);
+    wait_cycle(write_edge + 8);
+    if (!failed && (level ? irq_rise_edge : irq_fall_edge) != write_edge + 2) begin
+      fail($sformatf("irq did not %s one aclk cycle after IRQ_ENABLE was written with %h", level ? "rise" : "fall", enable));
+    end
+  endtask
+
+  // Frame 1 offers 16 maxima to the list, frame 2 offers 17 and frames 3 and 4 offer 45, with the first one offered
+  // to the full list at the same cell in both. Frame 3 shows the event's edge on irq, and frame 4 has a clearing
+  // write taken at that same edge after its own last sample.
+  task automatic run_detections_dropped();
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int write_edge;
+    int read_edge;
+    int write_latency;
+    int read_latency;
+    int deadline;
+    int point;
+    int accept_lag;
+    int event_edge;
+    int event_lag;
+    int planned_edge;
+    int planned_point;
+
+    if (sof_total != 4 || group_total != 4) case_fail($sformatf("%0d frames and %0d headers, expected 4 and 4", sof_total, group_total));
+    else if (group_maxima[0] != 16 || group_maxima[1] != 17 || group_maxima[2] < 40 || group_maxima[3] < 40) begin
+      case_fail("frames 1 to 4 should offer 16, 17, and twice 40 or more maxima");
+    end else if (group_first_drop[3] != group_first_drop[2]) case_fail("frames 3 and 4 do not first drop a maximum at the same cell");
+    else if ((rx_time[group_end_sample[3]] - rx_time[group_end_sample[2]]) % 2 != 0) case_fail("frames 3 and 4 end in different aclk phases");
+    else if (shadow[4] != 32'h7) case_fail("IRQ_ENABLE does not start at 7");
+    if (failed) return;
+    irq_follow = 1'b1;
+
+    // 16 maxima leave the bit clear, and 17 set it without raising irq while IRQ_ENABLE[3] is 0
+    checkpoint_before(1, 3'b001, 32'h01);
+    wait_group(1);
+    irq_clear(32'h1);
+    wait_cycle(cycle + 8);
+    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED after 17 maxima");
+
+    // irq follows IRQ_ENABLE[3]
+    irq_enable_step(32'hF, 1'b1);
+    irq_enable_step(32'h7, 1'b0);
+    irq_enable_step(32'h8, 1'b1);
+    checkpoint_before(2, 3'b000, 32'h01);
+    if (failed) return;
+
+    // Frame 3: the bit is cleared as soon as irq shows it, and the 28 maxima offered to the full list after the
+    // first must not set it again
+    irq_expect(IRQ_LOW, IRQ_ANY, rx_time[group_end_sample[2]] + 1);
+    deadline = rx_time[group_end_sample[2]] + RECORD_TIMEOUT;
+    while (irq_rise_edge <= rx_time[group_end_sample[2]] && group_done_cycle[2] < 0 && cycle < deadline && !failed) begin
+      @(negedge clk);
+    end
+    if (!failed && irq_rise_edge <= rx_time[group_end_sample[2]]) fail("DETECTIONS_DROPPED did not raise irq in the search of frame 3");
+    if (failed) return;
+    event_edge = irq_rise_edge - 2;
+    event_lag = event_edge - rx_time[group_end_sample[2]];
+    axi_point();
+    point = cycle;
+    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h8, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
+               write_edge, read_edge, write_latency, read_latency);
+    if (failed) return;
+    if (write_response !== OKAY) fail("clearing DETECTIONS_DROPPED was not answered OKAY");
+    drop_cleared(write_edge);
+    irq_expect(IRQ_ANY, IRQ_LOW, write_edge + 4);
+    accept_lag = write_edge - point;
+    if (write_edge - event_edge > 64) fail($sformatf("DETECTIONS_DROPPED was cleared %0d cycles after its event, too late for the later maxima", write_edge - event_edge));
+    wait_cycle(write_edge + 8);
+    if (!failed && irq_fall_edge != write_edge + 2) fail("irq did not fall one aclk cycle after DETECTIONS_DROPPED was cleared");
+    wait_group(2);
+    wait_cycle(cycle + 16);
+    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the later maxima of frame 3");
+    drop_settled(1'b0);
+    checkpoint_before(3, 3'b001, 32'h01);
+    if (failed) return;
+
+    // Frame 4: a clearing write in the aclk cycle of the event leaves the bit set
+    planned_edge = rx_time[group_end_sample[3]] + event_lag;
+    planned_point = planned_edge - accept_lag;
+    irq_expect(IRQ_LOW, IRQ_HIGH, planned_edge + 4);
+    if (cycle >= planned_point) begin
+      fail("no time left before the planned clearing write in frame 4");
+      return;
+    end
+    axi_point_at(planned_point);
+    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h8, 4'hF, 1'b0, 16'h0, 1'b1, 0, write_response, read_response, value,
+               write_edge, read_edge, write_latency, read_latency);
+    if (failed) return;
+    if (write_response !== OKAY) fail("clearing DETECTIONS_DROPPED in frame 4 was not answered OKAY");
+    drop_cleared(write_edge);
+    if (write_edge != planned_edge) fail($sformatf("the clearing write was taken at cycle %0d, planned %0d", write_edge, planned_edge));
+    wait_cycle(write_edge + 8);
+    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED cleared in the cycle of its event");
+    if (!failed && irq_rise_edge != planned_edge + 2) fail("irq did not rise one aclk cycle after DETECTIONS_DROPPED was set and cleared together");
+    wait_group(3);
+    wait_cycle(cycle + 16);
+    reg_expect(ADDR_IRQ_STATUS, 32'h9, "IRQ_STATUS after frame 4");
+    drop_settled(1'b1);
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
+    if (failed) return;
+
+    // The bit and irq are kept over a core reset alone
+    core_reset_from = cycle + 10;
+    core_reset_to = core_reset_from + 20;
+    axi_point_at(core_reset_from + 4);
+    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED while rst_n is asserted");
+    wait_cycle(core_reset_to + 20);
+    reg_expect(ADDR_STATUS, 32'h11, "STATUS after the core reset");
+    reg_expect(ADDR_IRQ_STATUS, 32'h8, "DETECTIONS_DROPPED after a core reset alone");
+    if (!failed && irq !== 1'b1) fail("irq fell with a core reset alone");
+
+    // and cleared by a bus reset alone
+    axi_point();
+    irq_expect(IRQ_ANY, IRQ_LOW, cycle + 24);
+    bus_reset_from = cycle + 2;
+    bus_reset_to = bus_reset_from + 20;
+    axi_point_at(bus_reset_to);
+    shadow_reset();
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "DETECTIONS_DROPPED after a bus reset alone");
+    registers_expect("register after the bus reset");
+    finish_run(3'b000, 32'h11);
+    if (!failed) $display("DETECTIONS_DROPPED of frame 3 reached IRQ_STATUS %0d cycles after its last sample", event_lag);
+  endtask
+
   // Main sequence
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1635,6 +1855,7 @@
         "tables": run_tables();
         "association": run_association(4);
         "predictions": run_predictions();
+        "detections_dropped": run_detections_dropped();
         default: fail({"unknown test ", test_name});
       endcase
     end

// Clocked copy of a synchronized reset, and a hold that covers it
module rsp_reset_sync_clocked (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic hold_out_n
);

  // reset_in_n comes from a rsp_reset_sync of the same clock. It falls with its pin and stays low through the next
  // edge, so stage1 takes every pulse, and reset_out_n is asserted and released only at clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2;

  // The hold falls with reset_in_n and rises with reset_out_n. At every edge where two of its inputs change, the
  // third is 0, so it does not glitch.
  assign hold_out_n = test_mode ? reset_in_n : reset_in_n && stage1 && stage2;

endmodule

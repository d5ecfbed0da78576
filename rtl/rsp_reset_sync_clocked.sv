// Clocked copy of a synchronized reset, for flops that must see a reset only at clock edges, and a hold for outputs
// that must be at 0 from the reset's fall until those flops leave reset.
//
// reset_in_n comes from a rsp_reset_sync of the same clock, which falls as its pin falls, however short the pulse,
// and rises at the second clock edge after the pin rises. Two flops sample it, so reset_out_n is asserted and
// released only at clock edges: asserted at the second edge after the pin falls (the third when the fall comes
// within the first flop's setup time of an edge), and released at the fourth edge after the pin rises (the fifth
// when the rise comes within rsp_reset_sync's recovery time of an edge). A pulse that ends before an edge still
// holds reset_in_n low through the next edge, so the first flop always takes it.
//
// hold_out_n is reset_in_n held low until reset_out_n rises: it falls with the pin and rises with reset_out_n, at
// an edge at which the flops that reset_out_n resets still hold their reset values. At every edge at which two of
// its three inputs change together the third is at 0, so the AND does not glitch.
//
// In test mode both outputs follow reset_in_n, which rsp_reset_sync then passes straight from its pin.
module rsp_reset_sync_clocked (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic hold_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2;
  assign hold_out_n  = test_mode ? reset_in_n : reset_in_n && stage1 && stage2;

endmodule

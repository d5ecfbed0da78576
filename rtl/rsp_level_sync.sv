// Two-flop synchronizer for a level entering the domain of clk
module rsp_level_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic level_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= level_in;
      stage2 <= stage1;
    end
  end

  assign level_out = stage2;

endmodule

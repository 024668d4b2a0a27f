// Core clock of the miter, one phase per solver step
module formal_clock (
  output reg  clk,
  output wire first
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  assign first = $initstate;

endmodule

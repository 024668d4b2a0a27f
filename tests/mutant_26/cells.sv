// Formal stand-ins for the ASAP7 clock gates and the fakeram macros

// The latch is open while CLK is low, as in the library's ICG
`define ICG_CELL(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    logic enable; \
    always_latch begin \
      if (!CLK) begin \
        enable = ENA | SE; \
      end \
    end \
    assign GCLK = CLK & enable; \
  endmodule

`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)

// Empty macros load as blackboxes, and the proof deletes them, so every read
// data bit is free at every step
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

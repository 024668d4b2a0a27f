// Reset tree output against the lane's reset rule, from the pin
module eif_reset_sync_check (
  input logic core_rst_n,
  input logic test_mode
);

  logic clk;
  logic first;
  logic rst;
  logic rst_async_n;

  formal_clock u_clock (
    .clk  (clk),
    .first(first)
  );

  eif_reset_sync u_reset_sync (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_async_n(rst_async_n)
  );

  // Edge history
  logic       mode_held;
  logic       pin_low_last = 1'b0;
  logic       pin_low_before = 1'b0;
  logic       reset_last = 1'b0;
  logic       reset_before = 1'b0;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    mode_held <= test_mode;
    pin_low_last <= !core_rst_n;
    pin_low_before <= pin_low_last;
    reset_last <= rst;
    reset_before <= reset_last;
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Pin and mode
  // The pin may pulse at any step in func, and test_mode stays put for the
  // run. In test_mode the pin reaches the tree flops directly, so it must be
  // low at two edges in a row, which the 16-cycle minimum more than gives.
  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end else begin
      assume (test_mode == mode_held);
    end
    if (!clk && test_mode && pin_low_last && !pin_low_before) begin
      assume (!core_rst_n);
    end
  end

  // Lane reset rule
  // The tree flops power up unknown and can give a one-edge pulse at the
  // first edge, so the rule starts at the second.
  always_comb begin
    if (!clk && edges >= 2'd2 && reset_last && !reset_before) begin
      assert (rst);
    end
  end

endmodule

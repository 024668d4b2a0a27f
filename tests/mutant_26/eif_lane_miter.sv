// Lane with and without the reset of a2_vlan_read, on shared inputs and macro read data
module eif_lane_miter (
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sram_hold,
  input  logic         in_valid,
  input  logic         ready,
  input  logic [95:0]  in_desc,
  input  logic [3:0]   write_go,
  input  logic [9:0]   write_index,
  input  logic [255:0] write_data,
  input  logic         readback_request,
  input  logic [1:0]   readback_table,
  input  logic [9:0]   readback_index
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk  (clk),
    .first(first)
  );

  // Both copies
  `define LANE_PORTS(prefix) \
    .clk             (clk), \
    .rst             (rst), \
    .scan_en         (scan_en), \
    .sram_hold       (sram_hold), \
    .in_valid        (in_valid), \
    .ready           (ready), \
    .in_desc         (in_desc), \
    .out_valid       (prefix``_out_valid), \
    .out_desc        (prefix``_out_desc), \
    .out_mtu_exceeded(prefix``_out_mtu_exceeded), \
    .out_parity_error(prefix``_out_parity_error), \
    .error_table     (prefix``_error_table), \
    .error_index     (prefix``_error_index), \
    .error_kind      (prefix``_error_kind), \
    .write_go        (write_go), \
    .write_index     (write_index), \
    .write_data      (write_data), \
    .readback_request(readback_request), \
    .readback_table  (readback_table), \
    .readback_index  (readback_index), \
    .readback_taken  (prefix``_readback_taken), \
    .readback_valid  (prefix``_readback_valid), \
    .readback_data   (prefix``_readback_data)

  `define LANE_OUTPUTS(prefix) \
    logic         prefix``_out_valid; \
    logic [255:0] prefix``_out_desc; \
    logic         prefix``_out_mtu_exceeded; \
    logic         prefix``_out_parity_error; \
    logic [1:0]   prefix``_error_table; \
    logic [9:0]   prefix``_error_index; \
    logic [2:0]   prefix``_error_kind; \
    logic         prefix``_readback_taken; \
    logic         prefix``_readback_valid; \
    logic [255:0] prefix``_readback_data;

  `LANE_OUTPUTS(gold)
  `LANE_OUTPUTS(mutant)

  eif_lane gold (`LANE_PORTS(gold));
  eif_lane_mutant mutant (`LANE_PORTS(mutant));

  // Reset at the last two edges
  logic reset_last = 1'b0;
  logic reset_before = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    reset_before <= reset_last;
  end

  // Reset environment
  // rst is sampled at the rising step from the low step before it, so the
  // length rule constrains rst in low steps only.
  always_comb begin
    if (first) begin
      assume (rst);
    end
`ifndef ONE_EDGE_RESET
    if (!clk && reset_last && !reset_before) begin
      assume (rst);
    end
`endif
  end

  // Lane outputs
  always_comb begin
    assert (gold_out_valid == mutant_out_valid);
    assert (gold_out_desc == mutant_out_desc);
    assert (gold_out_mtu_exceeded == mutant_out_mtu_exceeded);
    assert (gold_out_parity_error == mutant_out_parity_error);
    assert (gold_error_table == mutant_error_table);
    assert (gold_error_index == mutant_error_index);
    assert (gold_error_kind == mutant_error_kind);
    assert (gold_readback_taken == mutant_readback_taken);
    assert (gold_readback_valid == mutant_readback_valid);
    assert (gold_readback_data == mutant_readback_data);
  end

  // Macro pins
  // Both copies read the same data, which holds only while they drive the
  // macros alike, so the pins count as outputs.
  `define MACRO(path) \
    always_comb begin \
      assume (gold.path.rdata == mutant.path.rdata); \
      assert (gold.path.ce == mutant.path.ce); \
      assert (gold.path.we == mutant.path.we); \
      if (gold.path.ce) begin \
        assert (gold.path.addr == mutant.path.addr); \
      end \
      if (gold.path.we) begin \
        assert (gold.path.wdata == mutant.path.wdata); \
      end \
    end

  `MACRO(u_vrf.bank[0].sram.u_sram)
  `MACRO(u_vrf.bank[1].sram.u_sram)
  `MACRO(u_vrf.bank[2].sram.u_sram)
  `MACRO(u_vrf.bank[3].sram.u_sram)
  `MACRO(u_vlan.bank[0].sram.u_sram)
  `MACRO(u_vlan.bank[1].sram.u_sram)
  `MACRO(u_lag.bank[0].sram.u_sram)
  `MACRO(u_port.bank[0].sram.u_sram)

  // Same power-up state
  `ifdef LEMMAS
    `define REGISTER(path) \
      always_comb begin \
        if (first) begin \
          assume (gold.path == mutant.path); \
        end \
        assert (gold.path == mutant.path); \
      end
  `else
    `define REGISTER(path) \
      always_comb begin \
        if (first) begin \
          assume (gold.path == mutant.path); \
        end \
      end
  `endif

  `include "registers.svh"

  always_comb begin
    if (first) begin
      assume (gold.a2_vlan_read == mutant.a2_vlan_read);
    end
  end

  // Induction lemmas
  // The copies part only at the first edge of a reset, where the mutant's
  // a2_vlan_read takes its lookup bit, and the next edge clears it again.
`ifdef LEMMAS
  always_comb begin
    if (reset_last) begin
      assert (gold.stage_valid == '0);
      assert (!gold.a2_vlan_read);
    end
    if (reset_last && reset_before) begin
      assert (!mutant.a2_vlan_read);
    end
    if (!reset_last) begin
      assert (gold.a2_vlan_read == mutant.a2_vlan_read);
    end
  end
`endif

endmodule

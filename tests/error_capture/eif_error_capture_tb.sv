`timescale 1ns/1ps
// Load rule of the fabric's copy of the error capture word

module eif_error_capture_tb;

  import eif_model_pkg::*;

  localparam int L = LANES;

  `include "eif_bench.svh"

  // Clocks, never sharing an edge at 1.0 or 0.8 ns
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #1.25 fabric_clk = ~fabric_clk;
      end
    join_none
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle++;

  function automatic void fail(string what);
    $display("ERROR CAPTURE FAIL %s (core cycle %0d, %0.2f ns)", what, cycle, $realtime);
    $fatal(1, "error capture check failed");
  endfunction

  initial begin
    #200us;
    fail("watchdog expired");
  end

  // Capture word as the core holds it, the fabric's copy and its load condition
  wire        valid_fabric = dut.u_sync_error_valid.q;
  wire [16:0] core_word = {dut.u_ahb_slave.error_kind, dut.u_ahb_slave.error_lane, dut.u_ahb_slave.error_table,
                           dut.u_ahb_slave.error_index};
  wire [16:0] fabric_word = dut.u_ahb_slave.capture;

  // Values before each fabric edge, read in the edge's active region ahead of
  // the design's nonblocking updates, and judged at the next falling edge
  logic        valid_before = 1'b0;
  logic [16:0] core_before = '0;
  logic [16:0] fabric_before = '0;
  bit          sampled = 1'b0;

  always @(posedge fabric_clk) begin
    valid_before  = valid_fabric;
    core_before   = core_word;
    fabric_before = fabric_word;
    sampled       = 1'b1;
  end

  // The copy holds no defined word until its first load
  bit          armed = 1'b0;
  logic        valid_earlier = 1'b0;
  logic [16:0] core_earlier = '0;
  int          loads = 0;
  int          new_words = 0;
  int          held_edges = 0;
  int          moved_under_valid = 0;

  always @(negedge fabric_clk) if (sampled) begin
    if (valid_before === 1'b1) begin
      if (fabric_word !== core_before)
        fail($sformatf("fabric copy %h did not load the core's word %h with the synchronized valid high",
                       fabric_word, core_before));
      if (armed && core_before !== fabric_before) new_words++;
      if (valid_earlier === 1'b1 && core_before !== core_earlier) moved_under_valid++;
      armed = 1'b1;
      loads++;
    end else if (armed) begin
      if (core_before !== fabric_before) held_edges++;
      if (fabric_word !== fabric_before)
        fail($sformatf("fabric copy changed from %h to %h with the synchronized valid low (core word %h)",
                       fabric_before, fabric_word, core_before));
    end
    valid_earlier = valid_before;
    core_earlier  = core_before;
  end

  // Table writes, kept in the model so that it names each error
  eif_model model = new;

  task automatic table_write(int table_code, int index, entry_t value);
    bit cleared;
    value = value & width_mask(table_code);
    for (int word = 0; word < 2 * table_words(table_code); word++)
      reg_write(ADDR_WDATA + 12'(4 * word), value[32*word +: 32]);
    reg_write(ADDR_WCOMMAND, {18'd0, 2'(table_code), 2'd0, 10'(index)});
    poll_status_clear(STATUS_WRITE_BUSY, cleared);
    if (!cleared) fail($sformatf("write of table %0d entry %0d still busy", table_code, index));
    model.set_all(table_code, index, value);
  endtask

  // Error chains, one word each: VRF parity, parent, range, reserved, and
  // the port's parity
  localparam int ERROR_CHAINS = 5;
  localparam int ERROR_VRF [ERROR_CHAINS] = '{20, 21, 22, 23, 24};

  task automatic fill_tables();
    entry_t value;
    table_write(PORT, 1, make_port(random_entry()));
    value = make_port(random_entry());
    value[130] = ~value[130];
    table_write(PORT, 2, value);
    value = make_vrf(14'd1500, 12'd1, 16'd2, 4'd3, 4'hF, PARENT_PORT, 9'd1, 2'd0);
    value[7] = ~value[7];
    table_write(VRF, 20, value);
    table_write(VRF, 21, make_vrf(14'd1500, 12'd1, 16'd2, 4'd3, 4'hF, PARENT_NONE, 9'd1, 2'd0));
    table_write(VRF, 22, make_vrf(14'd1500, 12'd1, 16'd2, 4'd3, 4'hF, PARENT_PORT, 9'h041, 2'd0));
    table_write(VRF, 23, make_vrf(14'd1500, 12'd1, 16'd2, 4'd3, 4'hF, PARENT_VLAN, 9'd0, 2'd0));
    table_write(VRF, 24, make_vrf(14'd1500, 12'd1, 16'd2, 4'd3, 4'h0, PARENT_PORT, 9'd2, 2'd0));
  endtask

  function automatic logic [95:0] error_desc(int chain);
    return {40'($urandom()), 14'd64, 10'(ERROR_VRF[chain]), 32'($urandom())};
  endfunction

  function automatic logic [31:0] expected_word(int lane, logic [95:0] desc);
    result_t result;
    result = model.lookup(lane, desc);
    if (!result.error) fail($sformatf("VRF entry %0d is not an error chain", desc[41:32]));
    return capture_word(result, lane);
  endfunction

  // One descriptor on each lane whose bit is set, in one cycle; returns the
  // word of the lowest of them
  task automatic send_errors(logic [L-1:0] lanes, int first_chain, output logic [31:0] word);
    logic [95:0] desc;
    bit          lowest_found;
    lowest_found = 1'b0;
    @(negedge core_clk);
    for (int wait_count = 0; (in_ready & lanes) !== lanes; wait_count++) begin
      if (wait_count == 20) fail($sformatf("in_ready %b held low", in_ready));
      @(negedge core_clk);
    end
    for (int lane = 0; lane < L; lane++)
      if (lanes[lane]) begin
        desc = error_desc((first_chain + lane) % ERROR_CHAINS);
        in_desc[96*lane +: 96] = desc;
        if (!lowest_found) word = expected_word(lane, desc);
        lowest_found = 1'b1;
      end
    in_valid = lanes;
    @(negedge core_clk);
    in_valid = '0;
  endtask

  task automatic clear_capture();
    reg_write(ADDR_ERROR_STATUS, 32'd1);
  endtask

  task automatic expect_capture(logic [31:0] word, string what);
    logic [31:0] status;
    logic [31:0] capture;
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(ADDR_ERROR_STATUS, status);
      if (status === 32'd1) break;
    end
    reg_read(ADDR_ERROR_CAPTURE, capture);
    if (status !== 32'd1 || capture !== word)
      fail($sformatf("%s: ERROR_STATUS %h, ERROR_CAPTURE %h, expected 1 and %h", what, status, capture, word));
  endtask

  task automatic fabric_reset_pulse();
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] word;
    logic [31:0] stream_word;
    logic [31:0] stream_words [2];
    logic [31:0] status;
    logic [31:0] capture;
    logic [L-1:0] lanes;
    int          lost;

    power_on_reset();
    core_cycles(20);

    fill_tables();
    core_cycles(20);

    // Clear, settle, one error: a new word waits while the valid crosses
    for (int round = 0; round < 4 * L * ERROR_CHAINS; round++) begin
      clear_capture();
      fabric_cycles(8);
      send_errors(L'(1) << (round % L), round, word);
      expect_capture(word, $sformatf("round %0d on lane %0d", round, round % L));
    end

    // Errors on several lanes in one cycle, the lowest captured
    for (int round = 0; round < 2 * (1 << L); round++) begin
      lanes = L'(round % ((1 << L) - 1) + 1);
      clear_capture();
      fabric_cycles(8);
      send_errors(lanes, round, word);
      expect_capture(word, $sformatf("lanes %b in one cycle", lanes));
    end

    // An error sent 0 to 23 core cycles after the clear, while it crosses.
    // It may be lost, and a second one then follows once the clear is done.
    lost = 0;
    for (int round = 0; round < 48; round++) begin
      clear_capture();
      core_cycles(round % 24);
      send_errors(L'(1) << (round % L), round, word);
      fabric_cycles(20);
      reg_read(ADDR_ERROR_STATUS, status);
      if (status !== 32'd1) begin
        lost++;
        send_errors(L'(1) << ((round + 1) % L), round + 1, word);
      end
      expect_capture(word, $sformatf("error %0d core cycles after the clear", round % 24));
    end

    // A clear cut short by a fabric reset under unbroken errors, so that the
    // core records a new word, often before the fabric sees the valid fall
    for (int round = 0; round < 12; round++) begin
      clear_capture();
      fabric_cycles(8);
      send_errors(L'(1), round, word);
      expect_capture(word, "before the cut clear");
      for (int item = 0; item < 2; item++)
        stream_words[item] = expected_word(0, error_desc((round + 1 + item) % ERROR_CHAINS));
      fork
        for (int item = 0; item < 60; item++) send_errors(L'(1), round + 1 + item % 2, stream_word);
        begin
          core_cycles(20 + round);
          clear_capture();
          fabric_reset_pulse();
        end
      join
      fabric_cycles(12);
      reg_read(ADDR_ERROR_STATUS, status);
      reg_read(ADDR_ERROR_CAPTURE, capture);
      if (status !== 32'd1) fail("no error captured after a clear cut short by a fabric reset");
      if (capture !== stream_words[0] && capture !== stream_words[1])
        fail($sformatf("ERROR_CAPTURE %h after a clear cut short by a fabric reset, expected %h or %h", capture,
                       stream_words[0], stream_words[1]));
    end

    $display("%0d lanes: %0d edges loading, %0d new words, %0d edges holding with a new word waiting",
             L, loads, new_words, held_edges);
    $display("%0d words changed under a high valid, %0d errors lost in a clear", moved_under_valid, lost);
    if (held_edges < 4 * L * ERROR_CHAINS)
      fail($sformatf("only %0d edges had a new word waiting with the valid low", held_edges));
    $display("ERROR CAPTURE PASS");
    $finish;
  end

endmodule

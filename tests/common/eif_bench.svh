// Pins, AHB master and helpers of the standalone eif benches
// Include it inside the bench module after eif_model_pkg is imported and L is
// declared. The bench drives the clocks and defines fail(), which the AHB
// master calls on a bad response.

  // Register map
  localparam logic [11:0] ADDR_WDATA         = 12'h000;
  localparam logic [11:0] ADDR_WCOMMAND      = 12'h020;
  localparam logic [11:0] ADDR_RCOMMAND      = 12'h024;
  localparam logic [11:0] ADDR_STATUS        = 12'h028;
  localparam logic [11:0] ADDR_ERROR_STATUS  = 12'h030;
  localparam logic [11:0] ADDR_ERROR_CAPTURE = 12'h034;
  localparam logic [11:0] ADDR_RDATA         = 12'h040;

  localparam int STATUS_WRITE_BUSY = 0;
  localparam int STATUS_READ_BUSY  = 1;

  // Design ports
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b1;
  logic [L-1:0]     in_valid = '0;
  wire  [L-1:0]     in_ready;
  logic [96*L-1:0]  in_desc = '0;
  wire  [L-1:0]     out_valid;
  wire  [256*L-1:0] out_desc;
  wire  [L-1:0]     out_mtu_exceeded;
  wire  [L-1:0]     out_parity_error;
  logic             fabric_clk = 1'b0;
  logic             fabric_rst_n = 1'b0;
  logic             ahb_hsel = 1'b0;
  logic [11:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = '0;
  logic             ahb_hwrite = 1'b0;
  logic [2:0]       ahb_hsize = 3'd2;
  logic [31:0]      ahb_hwdata = '0;
  wire  [31:0]      ahb_hrdata;
  wire              ahb_hreadyout;
  wire              ahb_hresp;
  wire              irq;
  logic [11:0]      scan_in = '0;
  wire  [11:0]      scan_out;

  eif dut (
    .core_clk, .core_rst_n, .in_valid, .in_ready, .in_desc, .out_valid, .out_desc,
    .out_mtu_exceeded, .out_parity_error, .fabric_clk, .fabric_rst_n, .ahb_hsel,
    .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready(ahb_hreadyout), .ahb_hrdata, .ahb_hreadyout, .ahb_hresp, .irq,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in, .scan_out
  );

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // Power-on: both resets, fabric released first
  task automatic power_on_reset();
    #0.2 core_rst_n = 1'b0;
    fabric_cycles(8);
    fabric_rst_n = 1'b1;
    core_cycles(32);
    #0.2 core_rst_n = 1'b1;
  endtask

  // AHB master, single transfers one at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_htrans = 2'b10;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    for (int wait_state = 0; ahb_hreadyout !== 1'b1; wait_state++) begin
      if (ahb_hresp !== 1'b0 || wait_state == 4)
        fail($sformatf("AHB %s 0x%03h not OKAY (hreadyout %b, hresp %b)", write ? "write" : "read",
                       address, ahb_hreadyout, ahb_hresp));
      @(negedge fabric_clk);
    end
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB %s 0x%03h got ERROR", write ? "write" : "read", address));
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  // STATUS polling, 200 reads at most
  task automatic poll_status_clear(int bit_index, output bit cleared);
    logic [31:0] status;
    cleared = 1'b0;
    for (int poll = 0; poll < 200 && !cleared; poll++) begin
      reg_read(ADDR_STATUS, status);
      cleared = status[bit_index] === 1'b0;
    end
  endtask

  function automatic entry_t random_entry();
    entry_t value;
    for (int word = 0; word < 8; word++) value[32*word +: 32] = $urandom();
    return value;
  endfunction

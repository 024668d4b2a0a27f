// One table level of a lane's copy: macro banks, address muxes, bank select and capture
// In the address cycle each bank's pins take the write registers when a write
// is due, else the lookup, else a waiting read-back, and only the addressed
// bank gets ce. The write registers load one edge before the macros sample
// the write. A read-back takes the cycle only when neither a lookup nor a
// write uses the table, and its marker forces the capture one edge later.
module eif_level import eif_pkg::*; #(
  parameter logic [1:0] TABLE = TABLE_VRF,
  localparam int BANKS = (TABLE == TABLE_VRF) ? 4 : (TABLE == TABLE_VLAN) ? 2 : 1,
  localparam int WIDTH = (TABLE == TABLE_PORT) ? 256 : (TABLE == TABLE_LAG) ? 128 : 64,
  localparam int ADDRESS_BITS = (TABLE == TABLE_PORT) ? 6 : 8,
  localparam int INDEX_BITS = ADDRESS_BITS + $clog2(BANKS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  sram_hold,

  // Lookup from the address stage
  input  logic                  lookup_read,
  input  logic [INDEX_BITS-1:0] lookup_index,

  // Table write
  input  logic                  write_go,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [WIDTH-1:0]      write_data,

  // Read-back
  input  logic                  readback_request,
  input  logic [INDEX_BITS-1:0] readback_index,
  output logic                  readback_taken,
  output logic                  readback_done,

  // Capture register and the data it takes
  output logic [WIDTH-1:0]      read_data,
  output logic [WIDTH-1:0]      entry
);

  localparam int SELECT_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int CAPTURE_DRIVE = (WIDTH > 128) ? 4 : (WIDTH > 64) ? 3 : 2;

  // Bank of each request
  logic [SELECT_BITS-1:0] lookup_bank;
  logic [SELECT_BITS-1:0] write_bank;
  logic [SELECT_BITS-1:0] readback_bank;

  if (BANKS > 1) begin : banked
    assign lookup_bank = lookup_index[INDEX_BITS-1:ADDRESS_BITS];
    assign write_bank = write_index[INDEX_BITS-1:ADDRESS_BITS];
    assign readback_bank = readback_index[INDEX_BITS-1:ADDRESS_BITS];
  end else begin : single
    assign lookup_bank = '0;
    assign write_bank = '0;
    assign readback_bank = '0;
  end

  // Write registers
  logic [BANKS-1:0]        write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_enable[b] <= write_go & (write_bank == SELECT_BITS'(b));
      end
    end
  end

  eif_clock_gate #(.DRIVE(1)) u_write_gate (
    .clk        (clk),
    .enable     (write_go | rst),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_index[ADDRESS_BITS-1:0];
  end

  // Read-back slot
  assign readback_taken = readback_request & ~lookup_read & ~(|write_enable);

  // Macro banks
  logic [ADDRESS_BITS-1:0] access_address;
  logic [WIDTH-1:0]        bank_data [BANKS];

  assign access_address = lookup_read ? lookup_index[ADDRESS_BITS-1:0] : readback_index[ADDRESS_BITS-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic                    ce;
    logic                    we;
    logic [ADDRESS_BITS-1:0] address;

    // Test mode holds the macros idle, so random shift data neither writes
    // the tables nor toggles the arrays, and neither can the first edges
    // after a shift, before the core reset clears the enables.
    assign ce = ~sram_hold & (write_enable[b] | (lookup_read & (lookup_bank == SELECT_BITS'(b))) | (readback_taken & (readback_bank == SELECT_BITS'(b))));
    assign we = ~sram_hold & write_enable[b];

    always @(posedge clk) begin
      assert (!(sram_hold && (ce || we)));
    end
    assign address = write_enable[b] ? write_address : access_address;

    // The wd_in pins take the held write data register under a two-cycle path
    if (TABLE == TABLE_PORT) begin : sram
      eif_sram_64x256 u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (address),
        .wdata(write_data),
        .rdata(bank_data[b])
      );
    end else if (TABLE == TABLE_LAG) begin : sram
      eif_sram_256x128 u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (address),
        .wdata(write_data),
        .rdata(bank_data[b])
      );
    end else begin : sram
      eif_sram_256x64 u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (address),
        .wdata(write_data),
        .rdata(bank_data[b])
      );
    end
  end

  // Lookups sample in the bubble's shadow only, never at a write edge
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_read && (write_enable != '0)));
    end
  end

  // Read cycle state
  logic capture_pending;
  logic marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pending <= 1'b0;
      marker <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      capture_pending <= lookup_read | readback_taken;
      marker <= readback_taken;
      readback_done <= marker;
    end
  end

  // Capture
  logic [WIDTH-1:0] selected;
  logic             capture_clk;

  if (BANKS > 1) begin : select
    logic [SELECT_BITS-1:0] bank_select;

    always_ff @(posedge clk) begin
      bank_select <= lookup_read ? lookup_bank : readback_bank;
    end

    assign selected = bank_data[bank_select];
  end else begin : direct
    assign selected = bank_data[0];
  end

  eif_clock_gate #(.DRIVE(CAPTURE_DRIVE)) u_capture_gate (
    .clk        (clk),
    .enable     (capture_pending | rst),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry <= selected;
  end

  assign read_data = selected;

endmodule

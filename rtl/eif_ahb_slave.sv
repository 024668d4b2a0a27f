// AHB-Lite register slave and fabric side of the access channels
//
// Transfers are decoded in their address phase and answered from flops. Every
// legal transfer is zero-wait OKAY except a command write, which takes one
// wait state because its index and copy can only be checked against hwdata.
// Each channel holds its command while busy, raises its request once the
// acknowledge is low and ends the access on the acknowledge or, as aborted,
// on the core's reset state. A command written while the core's reset state
// is seen is refused in its address phase, so every command taken commits with
// the core out of reset and only a core reset that starts after it aborts it.
module eif_ahb_slave
  import eif_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // Write channel
  output logic         write_request,
  input  logic         write_ack,
  output logic [1:0]   command_write_table,
  output logic [9:0]   command_write_index,
  output logic [255:0] command_write_data,

  // Read-back channel
  output logic         read_request,
  input  logic         read_ack,
  output logic [1:0]   command_read_table,
  output logic [9:0]   command_read_index,
  output logic [1:0]   command_read_copy,
  input  logic [255:0] read_data,

  // Error capture and core state, synchronized
  input  logic         error_valid,
  input  logic [1:0]   error_table,
  input  logic [9:0]   error_index,
  input  logic [1:0]   error_lane,
  input  logic [2:0]   error_kind,
  output logic         error_clear,
  input  logic         core_reset
);

  // Word addresses
  localparam logic [9:0] WORD_WCOMMAND      = 10'd8;
  localparam logic [9:0] WORD_RCOMMAND      = 10'd9;
  localparam logic [9:0] WORD_STATUS        = 10'd10;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'd11;
  localparam logic [9:0] WORD_ERROR_STATUS  = 10'd12;
  localparam logic [9:0] WORD_ERROR_CAPTURE = 10'd13;
  localparam logic [9:0] WORD_RDATA         = 10'd16;

  logic [9:0]        word;
  logic              sample;
  logic              is_wdata;
  logic              is_rdata;
  logic              mapped;
  logic              read_only;
  logic              locked;
  logic              refused;
  logic              is_command;

  logic              phase_active;
  logic              phase_write;
  logic [9:0]        phase_word;
  logic              commit;
  logic              beyond;

  logic [7:0][31:0]  wdata;
  logic [7:0][31:0]  rdata;
  logic              write_busy;
  logic              write_aborted;
  logic              read_busy;
  logic              read_aborted;
  logic              write_commit;
  logic              read_commit;
  logic              write_complete;
  logic              read_complete;
  logic              irq_enable;
  logic              error_seen;
  logic [16:0]       capture;
  logic              clear_young;
  logic              clear_write;
  logic              write_command_clk;
  logic              read_command_clk;
  logic              rdata_clk;

  // Address phase decode
  assign word = haddr[11:2];
  assign sample = hsel & hready & htrans[1];
  assign is_wdata = word < WORD_WCOMMAND;
  assign is_rdata = word >= WORD_RDATA && word < WORD_RDATA + 10'd8;
  assign mapped = word <= WORD_ERROR_CAPTURE || is_rdata;
  assign read_only = word == WORD_STATUS || word == WORD_ERROR_CAPTURE || is_rdata;
  assign is_command = word == WORD_WCOMMAND || word == WORD_RCOMMAND;

  // A command committing at this edge already counts as busy.
  assign locked = ((is_wdata || word == WORD_WCOMMAND) && (write_busy || write_commit))
                  || (word == WORD_RCOMMAND && (read_busy || read_commit));

  // A command is refused while the core's reset state is seen.
  assign refused = hsize != 3'd2 || haddr[1:0] != 2'd0 || !mapped
                   || (hwrite && (read_only || locked || (is_command && core_reset)));

  // Command range check in the wait state
  always_comb begin
    case (hwdata[13:12])
      TABLE_VLAN: beyond = hwdata[9];
      TABLE_LAG:  beyond = |hwdata[9:8];
      TABLE_PORT: beyond = |hwdata[9:6];
      default:    beyond = 1'b0;
    endcase
    if (phase_word == WORD_RCOMMAND && 32'(hwdata[17:16]) >= LANES) begin
      beyond = 1'b1;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      phase_active <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
    end else if (!hreadyout) begin
      if (hresp) begin
        hreadyout <= 1'b1;
      end else if (beyond) begin
        hresp <= 1'b1;
        phase_active <= 1'b0;
      end else begin
        hreadyout <= 1'b1;
      end
    end else if (sample) begin
      hreadyout <= !refused && !(hwrite && is_command);
      hresp <= refused;
      phase_active <= !refused;
      phase_write <= hwrite;
      phase_word <= word;
    end else begin
      hresp <= 1'b0;
      phase_active <= 1'b0;
    end
  end

  // Writes take effect at the end of an OKAY data phase.
  assign commit = phase_active & hreadyout & phase_write;
  assign write_commit = commit && phase_word == WORD_WCOMMAND;
  assign read_commit = commit && phase_word == WORD_RCOMMAND;

  // Write data words
  for (genvar index = 0; index < 8; index++) begin : wdata_words
    logic        word_clk;
    logic [31:0] value;

    eif_clock_gate #(.DRIVE(2)) u_gate (
      .clk        (clk),
      .enable     (commit && phase_word == 10'(index)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= hwdata;
    end

    assign wdata[index] = value;
  end

  assign command_write_data = wdata;

  // Commands
  eif_clock_gate #(.DRIVE(1)) u_gate_write_command (
    .clk        (clk),
    .enable     (write_commit),
    .test_enable(scan_en),
    .gated_clk  (write_command_clk)
  );

  always_ff @(posedge write_command_clk) begin
    command_write_index <= hwdata[9:0];
    command_write_table <= hwdata[13:12];
  end

  eif_clock_gate #(.DRIVE(1)) u_gate_read_command (
    .clk        (clk),
    .enable     (read_commit),
    .test_enable(scan_en),
    .gated_clk  (read_command_clk)
  );

  always_ff @(posedge read_command_clk) begin
    command_read_index <= hwdata[9:0];
    command_read_table <= hwdata[13:12];
    command_read_copy <= hwdata[17:16];
  end

  // Write handshake
  assign write_complete = write_request & write_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_request <= 1'b0;
      write_aborted <= 1'b0;
    end else if (write_commit) begin
      write_busy <= 1'b1;
      write_request <= !write_ack;
      write_aborted <= 1'b0;
    end else if (write_complete) begin
      write_busy <= 1'b0;
      write_request <= 1'b0;
    end else if (write_busy && core_reset) begin
      write_busy <= 1'b0;
      write_request <= 1'b0;
      write_aborted <= 1'b1;
    end else if (write_busy && !write_ack) begin
      write_request <= 1'b1;
    end
  end

  // Read-back handshake
  assign read_complete = read_request & read_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_request <= 1'b0;
      read_aborted <= 1'b0;
    end else if (read_commit) begin
      read_busy <= 1'b1;
      read_request <= !read_ack;
      read_aborted <= 1'b0;
    end else if (read_complete) begin
      read_busy <= 1'b0;
      read_request <= 1'b0;
    end else if (read_busy && core_reset) begin
      read_busy <= 1'b0;
      read_request <= 1'b0;
      read_aborted <= 1'b1;
    end else if (read_busy && !read_ack) begin
      read_request <= 1'b1;
    end
  end

  // Read data words, copied on the acknowledge
  eif_clock_gate #(.DRIVE(4)) u_gate_rdata (
    .clk        (clk),
    .enable     (read_complete),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_data;
  end

  // Interrupt enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (commit && phase_word == WORD_IRQ_ENABLE) begin
      irq_enable <= hwdata[0];
    end
  end

  // Error capture copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      error_seen <= error_valid;
      irq <= error_seen & irq_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      capture <= {error_kind, error_lane, error_table, error_index};
    end
  end

  // Error clear, held for at least two cycles and until the valid bit falls
  assign clear_write = commit && phase_word == WORD_ERROR_STATUS && hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear <= 1'b0;
      clear_young <= 1'b0;
    end else if (clear_write) begin
      error_clear <= 1'b1;
      clear_young <= 1'b1;
    end else begin
      clear_young <= 1'b0;
      if (!clear_young && !error_valid) begin
        error_clear <= 1'b0;
      end
    end
  end

  // Read data in the data phase
  always_comb begin
    hrdata = '0;
    if (phase_word < WORD_WCOMMAND) begin
      hrdata = wdata[phase_word[2:0]];
    end else if (phase_word >= WORD_RDATA) begin
      hrdata = rdata[phase_word[2:0]];
    end else begin
      case (phase_word)
        WORD_WCOMMAND: begin
          hrdata[9:0] = command_write_index;
          hrdata[13:12] = command_write_table;
        end
        WORD_RCOMMAND: begin
          hrdata[9:0] = command_read_index;
          hrdata[13:12] = command_read_table;
          hrdata[17:16] = command_read_copy;
        end
        WORD_STATUS: begin
          hrdata[4:0] = {core_reset, read_aborted, write_aborted, read_busy, write_busy};
        end
        WORD_IRQ_ENABLE: begin
          hrdata[0] = irq_enable;
        end
        WORD_ERROR_STATUS: begin
          hrdata[0] = error_seen;
        end
        WORD_ERROR_CAPTURE: begin
          if (error_seen) begin
            hrdata[9:0] = capture[9:0];
            hrdata[13:12] = capture[11:10];
            hrdata[17:16] = capture[13:12];
            hrdata[22:20] = capture[16:14];
          end
        end
        default: begin
          hrdata = '0;
        end
      endcase
    end
  end

endmodule

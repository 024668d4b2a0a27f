// Babahoyo-EIF egress interface table, top level
module eif #(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [LANES-1:0]       in_valid,
  output logic [LANES-1:0]       in_ready,
  input  logic [96*LANES-1:0]    in_desc,
  output logic [LANES-1:0]       out_valid,
  output logic [256*LANES-1:0]   out_desc,
  output logic [LANES-1:0]       out_mtu_exceeded,
  output logic [LANES-1:0]       out_parity_error,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   irq,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]            scan_out
);

  logic                    rst;
  logic                    rst_async_n;

  logic                    write_request_fabric;
  logic                    write_request_core;
  logic                    write_ack_core;
  logic                    write_ack_fabric;
  logic                    read_request_fabric;
  logic                    read_request_core;
  logic                    read_ack_core;
  logic                    read_ack_fabric;
  logic                    error_clear_fabric;
  logic                    error_clear_core;
  logic                    error_valid_core;
  logic                    error_valid_fabric;
  logic                    core_reset_fabric;

  logic [1:0]              command_write_table;
  logic [9:0]              command_write_index;
  logic [255:0]            command_write_data;
  logic [1:0]              command_read_table;
  logic [9:0]              command_read_index;
  logic [1:0]              command_read_copy;
  logic [255:0]            read_data;

  logic [LANES-1:0]        ready;
  logic [3:0]              write_go;
  logic [9:0]              write_index;
  logic [255:0]            write_data;
  logic [LANES-1:0]        readback_request;
  logic [1:0]              readback_table;
  logic [9:0]              readback_index;
  logic [LANES-1:0]        readback_taken;
  logic [LANES-1:0]        readback_valid;
  logic [LANES-1:0][255:0] readback_data;

  logic [LANES-1:0][1:0]   lane_error_table;
  logic [LANES-1:0][9:0]   lane_error_index;
  logic [LANES-1:0][2:0]   lane_error_kind;
  logic [1:0]              error_table;
  logic [9:0]              error_index;
  logic [1:0]              error_lane;
  logic [2:0]              error_kind;

  // Core reset
  eif_reset_sync u_reset_sync (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_async_n(rst_async_n)
  );

  assign in_ready = ready & {LANES{rst_async_n}};

  // The SRAMs stay idle in test mode
  logic sram_hold;

  assign sram_hold = scan_en | test_mode;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    eif_lane #(.LANE(lane)) u_lane (
      .clk             (core_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .sram_hold       (sram_hold),
      .in_valid        (in_valid[lane]),
      .ready           (ready[lane]),
      .in_desc         (in_desc[96*lane +: 96]),
      .out_valid       (out_valid[lane]),
      .out_desc        (out_desc[256*lane +: 256]),
      .out_mtu_exceeded(out_mtu_exceeded[lane]),
      .out_parity_error(out_parity_error[lane]),
      .error_table     (lane_error_table[lane]),
      .error_index     (lane_error_index[lane]),
      .error_kind      (lane_error_kind[lane]),
      .write_go        (write_go),
      .write_index     (write_index),
      .write_data      (write_data),
      .readback_request(readback_request[lane]),
      .readback_table  (readback_table),
      .readback_index  (readback_index),
      .readback_taken  (readback_taken[lane]),
      .readback_valid  (readback_valid[lane]),
      .readback_data   (readback_data[lane])
    );
  end

  // Table access, core side
  eif_access #(.LANES(LANES)) u_access (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .write_request      (write_request_core),
    .command_write_table(command_write_table),
    .command_write_index(command_write_index),
    .command_write_data (command_write_data),
    .read_request       (read_request_core),
    .command_read_table (command_read_table),
    .command_read_index (command_read_index),
    .command_read_copy  (command_read_copy),
    .write_ack          (write_ack_core),
    .read_ack           (read_ack_core),
    .read_data          (read_data),
    .ready              (ready),
    .write_go           (write_go),
    .write_index        (write_index),
    .write_data         (write_data),
    .readback_request   (readback_request),
    .readback_table     (readback_table),
    .readback_index     (readback_index),
    .readback_taken     (readback_taken),
    .readback_valid     (readback_valid),
    .readback_data      (readback_data)
  );

  eif_error_capture #(.LANES(LANES)) u_error_capture (
    .clk        (core_clk),
    .rst        (rst),
    .lane_valid (out_valid),
    .lane_error (out_parity_error),
    .lane_table (lane_error_table),
    .lane_index (lane_error_index),
    .lane_kind  (lane_error_kind),
    .clear      (error_clear_core),
    .error_valid(error_valid_core),
    .error_table(error_table),
    .error_index(error_index),
    .error_lane (error_lane),
    .error_kind (error_kind)
  );

  // Into the core
  eif_sync u_sync_write_request (
    .clk(core_clk),
    .d  (write_request_fabric),
    .q  (write_request_core)
  );

  eif_sync u_sync_read_request (
    .clk(core_clk),
    .d  (read_request_fabric),
    .q  (read_request_core)
  );

  eif_sync u_sync_error_clear (
    .clk(core_clk),
    .d  (error_clear_fabric),
    .q  (error_clear_core)
  );

  // Into the fabric
  eif_sync u_sync_write_ack (
    .clk(fabric_clk),
    .d  (write_ack_core),
    .q  (write_ack_fabric)
  );

  eif_sync u_sync_read_ack (
    .clk(fabric_clk),
    .d  (read_ack_core),
    .q  (read_ack_fabric)
  );

  eif_sync u_sync_error_valid (
    .clk(fabric_clk),
    .d  (error_valid_core),
    .q  (error_valid_fabric)
  );

  eif_sync u_sync_core_reset (
    .clk(fabric_clk),
    .d  (rst),
    .q  (core_reset_fabric)
  );

  // Table access, fabric side
  eif_ahb_slave #(.LANES(LANES)) u_ahb_slave (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n),
    .scan_en            (scan_en),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hrdata             (ahb_hrdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .irq                (irq),
    .write_request      (write_request_fabric),
    .write_ack          (write_ack_fabric),
    .command_write_table(command_write_table),
    .command_write_index(command_write_index),
    .command_write_data (command_write_data),
    .read_request       (read_request_fabric),
    .read_ack           (read_ack_fabric),
    .command_read_table (command_read_table),
    .command_read_index (command_read_index),
    .command_read_copy  (command_read_copy),
    .read_data          (read_data),
    .error_valid        (error_valid_fabric),
    .error_table        (error_table),
    .error_index        (error_index),
    .error_lane         (error_lane),
    .error_kind         (error_kind),
    .error_clear        (error_clear_fabric),
    .core_reset         (core_reset_fabric)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule

// Core side of the table write and read-back channels
//
// Each channel watches its synchronized request for a rise, copies the held
// fabric command at the first edge (C) that finds the request risen and the
// channel's previous access ended, and raises its acknowledge only if the
// request stayed high until the access was done. A write lowers every ready
// flop for the cycle that ends at T = C+1 and then pulses write_go for its
// table so that the macros of every copy sample it at T+k. A read-back asks
// the lane named by its copy field for a slot and loads the read register
// from that lane's read-back data.
module eif_access
  import eif_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Fabric commands, held while their request is high
  input  logic                    write_request,
  input  logic [1:0]              command_write_table,
  input  logic [9:0]              command_write_index,
  input  logic [255:0]            command_write_data,
  input  logic                    read_request,
  input  logic [1:0]              command_read_table,
  input  logic [9:0]              command_read_index,
  input  logic [1:0]              command_read_copy,
  output logic                    write_ack,
  output logic                    read_ack,
  output logic [255:0]            read_data,

  // Lanes
  output logic [LANES-1:0]        ready,
  output logic [3:0]              write_go,
  output logic [9:0]              write_index,
  output logic [255:0]            write_data,
  output logic [LANES-1:0]        readback_request,
  output logic [1:0]              readback_table,
  output logic [9:0]              readback_index,
  input  logic [LANES-1:0]        readback_taken,
  input  logic [LANES-1:0]        readback_valid,
  input  logic [LANES-1:0][255:0] readback_data
);

  logic       write_seen;
  logic       write_busy;
  logic       write_start;
  logic       write_kept;
  logic [1:0] write_table;
  logic [7:0] write_delay;
  logic       write_done;
  logic       write_finish;
  logic       write_copy_clk;

  logic       read_seen;
  logic       read_busy;
  logic       read_running;
  logic       read_start;
  logic       read_kept;
  logic       read_load;
  logic       read_copy_clk;
  logic       read_data_clk;

  // Write request rise. A rise that comes while the previous write's schedule
  // still runs, as after a fabric reset in the middle of a write, is kept
  // (write_seen stays low) and starts its write once that schedule has ended.
  assign write_busy = |write_delay | write_done | write_finish;
  assign write_start = write_request & ~write_seen & ~write_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_seen <= 1'b1;
      write_kept <= 1'b0;
    end else begin
      write_seen <= write_request & (write_seen | write_start);
      write_kept <= write_start | (write_kept & write_request);
    end
  end

  // Write copy
  eif_clock_gate #(.DRIVE(5)) u_gate_write_copy (
    .clk        (clk),
    .enable     (write_start),
    .test_enable(scan_en),
    .gated_clk  (write_copy_clk)
  );

  always_ff @(posedge write_copy_clk) begin
    write_table <= command_write_table;
    write_index <= command_write_index;
    write_data <= command_write_data;
  end

  // Bubble
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      ready <= {LANES{~write_start}};
    end
  end

  // Write schedule, write_go high in the cycle that ends at T+k-1
  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay <= '0;
      write_done <= 1'b0;
      write_finish <= 1'b0;
    end else begin
      write_delay <= {write_delay[6:0], write_start};
      write_done <= |write_go;
      write_finish <= write_done;
    end
  end

  assign write_go[TABLE_VRF] = write_delay[0] && write_table == TABLE_VRF;
  assign write_go[TABLE_VLAN] = write_delay[2] && write_table == TABLE_VLAN;
  assign write_go[TABLE_LAG] = write_delay[4] && write_table == TABLE_LAG;
  assign write_go[TABLE_PORT] = write_delay[7] && write_table == TABLE_PORT;

  // Write acknowledge, one edge after the write edge
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ack <= 1'b0;
    end else begin
      write_ack <= (write_ack | (write_finish & write_kept)) & write_request;
    end
  end

  // The wd_in paths carry -setup 2 -hold 2, which holds only while the write
  // copy stays loaded from two edges before the write edge to one edge after.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_start && (|write_delay || write_done || write_finish)));
    end
  end

  // Read request rise, kept in the same way while the previous read-back
  // still asks for its slot or, once a lane has taken it, until that lane's
  // data has loaded the read register
  assign read_busy = |readback_request | read_running;
  assign read_start = read_request & ~read_seen & ~read_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seen <= 1'b1;
      read_kept <= 1'b0;
      read_running <= 1'b0;
    end else begin
      read_seen <= read_request & (read_seen | read_start);
      read_kept <= read_start | (read_kept & read_request);
      read_running <= |(readback_request & readback_taken) | (read_running & ~read_load);
    end
  end

  // Read copy
  eif_clock_gate #(.DRIVE(1)) u_gate_read_copy (
    .clk        (clk),
    .enable     (read_start),
    .test_enable(scan_en),
    .gated_clk  (read_copy_clk)
  );

  always_ff @(posedge read_copy_clk) begin
    readback_table <= command_read_table;
    readback_index <= command_read_index;
  end

  // Slot request, dropped when taken or when the fabric request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_request <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        readback_request[lane] <= (read_start && command_read_copy == 2'(lane))
                                  || (readback_request[lane] && !readback_taken[lane] && read_request);
      end
    end
  end

  // Read register
  assign read_load = |readback_valid;

  eif_clock_gate #(.DRIVE(4)) u_gate_read_data (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= readback_data[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (readback_valid[lane]) begin
        read_data <= readback_data[lane];
      end
    end
  end

  // Read acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= (read_ack | (read_load & read_kept)) & read_request;
    end
  end

endmodule

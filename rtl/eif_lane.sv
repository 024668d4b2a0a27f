// One lookup lane: ingress, the four table levels, member select, merge and output
// A descriptor accepted at edge E0 reads its VRF entry, then the VLAN, LAG and
// port entries that its chain names, with one address and one read cycle per
// level, and leaves at E11. Each level's read bit qualifies its capture,
// checks and merge, and the first entry in error travels with the descriptor.
// Valid and read bits run on the free clock, and every data register group
// sits behind a clock gate enabled by the stage that feeds it.
module eif_lane import eif_pkg::*; #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sram_hold,

  // Descriptors
  input  logic         in_valid,
  input  logic         ready,
  input  logic [95:0]  in_desc,
  output logic         out_valid,
  output logic [255:0] out_desc,
  output logic         out_mtu_exceeded,
  output logic         out_parity_error,
  output logic [1:0]   error_table,
  output logic [9:0]   error_index,
  output logic [2:0]   error_kind,

  // Table writes
  input  logic [3:0]   write_go,
  input  logic [9:0]   write_index,
  input  logic [255:0] write_data,

  // Read-back
  input  logic         readback_request,
  input  logic [1:0]   readback_table,
  input  logic [9:0]   readback_index,
  output logic         readback_taken,
  output logic         readback_valid,
  output logic [255:0] readback_data
);

  // Stages, numbered by the edge that loads their registers
  localparam int STAGE_IN = 0;
  localparam int STAGE_A1 = 1;
  localparam int STAGE_R1 = 2;
  localparam int STAGE_A2 = 3;
  localparam int STAGE_R2 = 4;
  localparam int STAGE_A3 = 5;
  localparam int STAGE_R3 = 6;
  localparam int STAGE_S  = 7;
  localparam int STAGE_A4 = 8;
  localparam int STAGE_R4 = 9;
  localparam int STAGE_M1 = 10;
  localparam int STAGE_M2 = 11;
  localparam int STAGES   = 12;

  // Gate drive by the flop count of each group
  function automatic int stage_drive(input int stage);
    if (stage <= STAGE_R1) begin
      return 3;
    end else if (stage <= STAGE_R4) begin
      return 4;
    end else begin
      return 5;
    end
  endfunction

  function automatic entry_error_t first_error(input entry_error_t earlier, input logic [2:0] kind, input logic [1:0] table_code, input logic [9:0] index);
    entry_error_t result;
    if (earlier.kind != ERROR_NONE) begin
      result = earlier;
    end else begin
      result.kind = kind;
      result.table_code = table_code;
      result.index = index;
    end
    return result;
  endfunction

  // Valid chain and stage clocks
  logic              accept;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_clk;

  assign accept = in_valid & ready;
  assign stage_load = {stage_valid[STAGES-2:0], accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage_gate
    eif_clock_gate #(.DRIVE(stage_drive(s))) u_gate (
      .clk        (clk),
      .enable     (stage_load[s] | rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // Read bits of the levels after VRF
  logic vlan_lookup;
  logic lag_lookup;
  logic a2_vlan_read;
  logic a2_lag_direct;
  logic r2_vlan_read;
  logic r2_lag_direct;
  logic a3_lag_read;
  logic r3_lag_read;

  logic [1:0] vrf_type;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_vlan_read <= 1'b0;
      a2_lag_direct <= 1'b0;
      r2_vlan_read <= 1'b0;
      r2_lag_direct <= 1'b0;
      a3_lag_read <= 1'b0;
      r3_lag_read <= 1'b0;
    end else begin
      a2_vlan_read <= vlan_lookup;
      a2_lag_direct <= stage_valid[STAGE_R1] & (vrf_type == PARENT_LAG);
      r2_vlan_read <= a2_vlan_read;
      r2_lag_direct <= a2_lag_direct;
      a3_lag_read <= lag_lookup;
      r3_lag_read <= a3_lag_read;
    end
  end

  // Read-back request by table
  logic [3:0] readback_for;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      readback_for[t] = readback_request & (readback_table == 2'(t));
    end
  end

  // IN: ingress register
  logic [31:0]  ingress_hash;
  passthrough_t ingress_pass;

  always_ff @(posedge stage_clk[STAGE_IN]) begin
    ingress_hash <= in_desc[IN_HASH_LSB +: 32];
    ingress_pass <= {in_desc[IN_INDEX_LSB +: 10], in_desc[IN_LENGTH_LSB +: 14], in_desc[IN_HANDLE_LSB +: 40]};
  end

  // Hash residues, A1 to R3
  logic [127:0] lag_read_data;
  logic [3:0]   member;

  eif_hash_mod u_hash (
    .a1_clk (stage_clk[STAGE_A1]),
    .r1_clk (stage_clk[STAGE_R1]),
    .a2_clk (stage_clk[STAGE_A2]),
    .r2_clk (stage_clk[STAGE_R2]),
    .a3_clk (stage_clk[STAGE_A3]),
    .r3_clk (stage_clk[STAGE_R3]),
    .hash   (ingress_hash),
    .count  (lag_read_data[LAG_COUNT_LSB +: 4]),
    .member (member)
  );

  // A1 and R1: VRF address and read
  logic [63:0]  vrf_entry;
  logic         vrf_taken;
  logic         vrf_done;
  passthrough_t a1_pass;
  passthrough_t r1_pass;

  eif_level #(.TABLE(TABLE_VRF)) u_vrf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sram_hold       (sram_hold),
    .lookup_read     (stage_valid[STAGE_IN]),
    .lookup_index    (ingress_pass.index),
    .write_go        (write_go[TABLE_VRF]),
    .write_index     (write_index),
    .write_data      (write_data[63:0]),
    .readback_request(readback_for[TABLE_VRF]),
    .readback_index  (readback_index),
    .readback_taken  (vrf_taken),
    .readback_done   (vrf_done),
    .read_data       (),
    .entry           (vrf_entry)
  );

  always_ff @(posedge stage_clk[STAGE_A1]) begin
    a1_pass <= ingress_pass;
  end

  always_ff @(posedge stage_clk[STAGE_R1]) begin
    r1_pass <= a1_pass;
  end

  // A2: VRF checks and merge, VLAN address
  logic [8:0]     vrf_parent;
  logic [2:0]     vrf_kind;
  attributes_t    vrf_attributes;
  attribute_set_t vrf_set;

  assign vrf_type = vrf_entry[VRF_TYPE_LSB +: 2];
  assign vrf_parent = vrf_entry[VRF_PARENT_LSB +: VRF_PARENT_BITS];
  assign vlan_lookup = stage_valid[STAGE_R1] & (vrf_type == PARENT_VLAN);

  assign vrf_kind = (^vrf_entry) ? ERROR_PARITY :
                    (vrf_type == PARENT_NONE) ? ERROR_TYPE :
                    ((vrf_type == PARENT_LAG) & vrf_parent[8]) | ((vrf_type == PARENT_PORT) & (vrf_parent[8:6] != 3'd0)) ? ERROR_RANGE :
                    ((vrf_type != PARENT_PORT) & (vrf_parent == 9'd0)) ? ERROR_RESERVED :
                    ERROR_NONE;

  eif_merge #(.TABLE(TABLE_VRF), .WIDTH(64)) u_vrf_merge (
    .read          (stage_valid[STAGE_R1]),
    .entry         (vrf_entry),
    .attributes_in ('0),
    .set_in        ('0),
    .attributes_out(vrf_attributes),
    .set_out       (vrf_set)
  );

  passthrough_t   a2_pass;
  attributes_t    a2_attributes;
  attribute_set_t a2_set;
  entry_error_t   a2_error;
  logic [8:0]     a2_parent;

  always_ff @(posedge stage_clk[STAGE_A2]) begin
    a2_pass <= r1_pass;
    a2_attributes <= vrf_attributes;
    a2_set <= vrf_set;
    a2_error <= {vrf_kind, TABLE_VRF, r1_pass.index};
    a2_parent <= vrf_parent;
  end

  // R2: VLAN read
  logic [63:0]    vlan_entry;
  logic           vlan_taken;
  logic           vlan_done;
  passthrough_t   r2_pass;
  attributes_t    r2_attributes;
  attribute_set_t r2_set;
  entry_error_t   r2_error;
  logic [8:0]     r2_parent;

  eif_level #(.TABLE(TABLE_VLAN)) u_vlan (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sram_hold       (sram_hold),
    .lookup_read     (vlan_lookup),
    .lookup_index    (vrf_parent),
    .write_go        (write_go[TABLE_VLAN]),
    .write_index     (write_index[8:0]),
    .write_data      (write_data[63:0]),
    .readback_request(readback_for[TABLE_VLAN]),
    .readback_index  (readback_index[8:0]),
    .readback_taken  (vlan_taken),
    .readback_done   (vlan_done),
    .read_data       (),
    .entry           (vlan_entry)
  );

  always_ff @(posedge stage_clk[STAGE_R2]) begin
    r2_pass <= a2_pass;
    r2_attributes <= a2_attributes;
    r2_set <= a2_set;
    r2_error <= a2_error;
    r2_parent <= a2_parent;
  end

  // A3: VLAN checks and merge, LAG address from the nearest parent
  logic [1:0]     vlan_type;
  logic [7:0]     vlan_parent;
  logic [7:0]     lag_index;
  logic [2:0]     vlan_kind;
  attributes_t    vlan_attributes;
  attribute_set_t vlan_set;

  assign vlan_type = vlan_entry[VLAN_TYPE_LSB +: 2];
  assign vlan_parent = vlan_entry[VLAN_PARENT_LSB +: VLAN_PARENT_BITS];
  assign lag_lookup = r2_vlan_read ? (vlan_type == PARENT_LAG) : r2_lag_direct;
  assign lag_index = r2_vlan_read ? vlan_parent : r2_parent[7:0];

  assign vlan_kind = !r2_vlan_read ? ERROR_NONE :
                     (^vlan_entry) ? ERROR_PARITY :
                     (vlan_type == PARENT_NONE) | (vlan_type == PARENT_VLAN) ? ERROR_TYPE :
                     (vlan_type == PARENT_PORT) & (vlan_parent[7:6] != 2'd0) ? ERROR_RANGE :
                     (vlan_type == PARENT_LAG) & (vlan_parent == 8'd0) ? ERROR_RESERVED :
                     ERROR_NONE;

  eif_merge #(.TABLE(TABLE_VLAN), .WIDTH(64)) u_vlan_merge (
    .read          (r2_vlan_read),
    .entry         (vlan_entry),
    .attributes_in (r2_attributes),
    .set_in        (r2_set),
    .attributes_out(vlan_attributes),
    .set_out       (vlan_set)
  );

  passthrough_t   a3_pass;
  attributes_t    a3_attributes;
  attribute_set_t a3_set;
  entry_error_t   a3_error;
  logic [7:0]     a3_lag;
  logic [5:0]     a3_port;
  logic [8:0]     a3_vlan;

  always_ff @(posedge stage_clk[STAGE_A3]) begin
    a3_pass <= r2_pass;
    a3_attributes <= vlan_attributes;
    a3_set <= vlan_set;
    a3_error <= first_error(r2_error, vlan_kind, TABLE_VLAN, {1'b0, r2_parent});
    a3_lag <= lag_index;
    a3_port <= r2_vlan_read ? vlan_parent[5:0] : r2_parent[5:0];
    a3_vlan <= r2_vlan_read ? r2_parent : 9'd0;
  end

  // R3: LAG read
  logic [127:0]   lag_entry;
  logic           lag_taken;
  logic           lag_done;
  passthrough_t   r3_pass;
  attributes_t    r3_attributes;
  attribute_set_t r3_set;
  entry_error_t   r3_error;
  logic [7:0]     r3_lag;
  logic [5:0]     r3_port;
  logic [8:0]     r3_vlan;

  eif_level #(.TABLE(TABLE_LAG)) u_lag (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sram_hold       (sram_hold),
    .lookup_read     (lag_lookup),
    .lookup_index    (lag_index),
    .write_go        (write_go[TABLE_LAG]),
    .write_index     (write_index[7:0]),
    .write_data      (write_data[127:0]),
    .readback_request(readback_for[TABLE_LAG]),
    .readback_index  (readback_index[7:0]),
    .readback_taken  (lag_taken),
    .readback_done   (lag_done),
    .read_data       (lag_read_data),
    .entry           (lag_entry)
  );

  always_ff @(posedge stage_clk[STAGE_R3]) begin
    r3_pass <= a3_pass;
    r3_attributes <= a3_attributes;
    r3_set <= a3_set;
    r3_error <= a3_error;
    r3_lag <= a3_lag;
    r3_port <= a3_port;
    r3_vlan <= a3_vlan;
  end

  // S: LAG checks and merge, member select
  logic [4:0]       lag_count;
  logic [15:0][5:0] lag_members;
  logic [5:0]       port_number;
  logic [2:0]       lag_kind;
  attributes_t      lag_attributes;
  attribute_set_t   lag_set;

  for (genvar i = 0; i < 16; i++) begin : lag_member
    assign lag_members[i] = lag_entry[lag_member_lsb(i) +: 6];
  end

  assign lag_count = lag_entry[LAG_COUNT_LSB +: LAG_COUNT_BITS];
  assign port_number = r3_lag_read ? lag_members[member] : r3_port;

  assign lag_kind = !r3_lag_read ? ERROR_NONE :
                    (^lag_entry[63:0]) | (^lag_entry[127:64]) ? ERROR_PARITY :
                    (lag_count == 5'd0) | (lag_count > 5'd16) ? ERROR_COUNT :
                    ERROR_NONE;

  eif_merge #(.TABLE(TABLE_LAG), .WIDTH(128)) u_lag_merge (
    .read          (r3_lag_read),
    .entry         (lag_entry),
    .attributes_in (r3_attributes),
    .set_in        (r3_set),
    .attributes_out(lag_attributes),
    .set_out       (lag_set)
  );

  passthrough_t   s_pass;
  attributes_t    s_attributes;
  attribute_set_t s_set;
  entry_error_t   s_error;
  chain_t         s_chain;

  always_ff @(posedge stage_clk[STAGE_S]) begin
    s_pass <= r3_pass;
    s_attributes <= lag_attributes;
    s_set <= lag_set;
    s_error <= first_error(r3_error, lag_kind, TABLE_LAG, {2'd0, r3_lag});
    s_chain.member <= r3_lag_read ? member : 4'd0;
    s_chain.port <= port_number;
    s_chain.lag <= r3_lag_read ? r3_lag : 8'd0;
    s_chain.vlan <= r3_vlan;
  end

  // A4 and R4: port address and read
  logic [255:0]   port_entry;
  logic           port_taken;
  logic           port_done;
  passthrough_t   a4_pass;
  attributes_t    a4_attributes;
  attribute_set_t a4_set;
  entry_error_t   a4_error;
  chain_t         a4_chain;
  passthrough_t   r4_pass;
  attributes_t    r4_attributes;
  attribute_set_t r4_set;
  entry_error_t   r4_error;
  chain_t         r4_chain;

  eif_level #(.TABLE(TABLE_PORT)) u_port (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sram_hold       (sram_hold),
    .lookup_read     (stage_valid[STAGE_S]),
    .lookup_index    (s_chain.port),
    .write_go        (write_go[TABLE_PORT]),
    .write_index     (write_index[5:0]),
    .write_data      (write_data),
    .readback_request(readback_for[TABLE_PORT]),
    .readback_index  (readback_index[5:0]),
    .readback_taken  (port_taken),
    .readback_done   (port_done),
    .read_data       (),
    .entry           (port_entry)
  );

  always_ff @(posedge stage_clk[STAGE_A4]) begin
    a4_pass <= s_pass;
    a4_attributes <= s_attributes;
    a4_set <= s_set;
    a4_error <= s_error;
    a4_chain <= s_chain;
  end

  always_ff @(posedge stage_clk[STAGE_R4]) begin
    r4_pass <= a4_pass;
    r4_attributes <= a4_attributes;
    r4_set <= a4_set;
    r4_error <= a4_error;
    r4_chain <= a4_chain;
  end

  // M1: port parity and fill
  logic [2:0]     port_kind;
  attributes_t    port_attributes;
  // Every field is final after the port, so its set bits go nowhere
  /* verilator lint_off UNUSEDSIGNAL */
  attribute_set_t port_set;
  /* verilator lint_on UNUSEDSIGNAL */

  assign port_kind = (^port_entry[63:0]) | (^port_entry[127:64]) | (^port_entry[191:128]) | (^port_entry[255:192]) ? ERROR_PARITY : ERROR_NONE;

  eif_merge #(.TABLE(TABLE_PORT), .WIDTH(256)) u_port_merge (
    .read          (stage_valid[STAGE_R4]),
    .entry         (port_entry),
    .attributes_in (r4_attributes),
    .set_in        (r4_set),
    .attributes_out(port_attributes),
    .set_out       (port_set)
  );

  passthrough_t m1_pass;
  attributes_t  m1_attributes;
  entry_error_t m1_error;
  logic         m1_failed;
  chain_t       m1_chain;

  always_ff @(posedge stage_clk[STAGE_M1]) begin
    m1_pass <= r4_pass;
    m1_attributes <= port_attributes;
    m1_error <= first_error(r4_error, port_kind, TABLE_PORT, {4'd0, r4_chain.port});
    m1_failed <= (r4_error.kind != ERROR_NONE) | (port_kind != ERROR_NONE);
    m1_chain <= r4_chain;
  end

  // M2: MTU compare, flags and output register
  // The rewrite block pushes the outer tag when its TPID select is not 0 and
  // the inner tag when its VID is not 0, 4 bytes each, so the frame checked
  // against the MTU is that much longer. The sum has 15 bits and can't wrap.
  // It stays inside the compare, since a named sum would share its low bits'
  // name with the length register and rename that register in synthesis.
  logic        outer_pushed;
  logic        inner_pushed;
  logic [14:0] tag_bytes;

  assign outer_pushed = m1_attributes.outer_tag[1:0] != 2'd0;
  assign inner_pushed = m1_attributes.inner_tag[11:0] != 12'd0;
  assign tag_bytes = {11'd0, outer_pushed & inner_pushed, outer_pushed ^ inner_pushed, 2'b00};

  always_ff @(posedge stage_clk[STAGE_M2]) begin
    out_desc[OUT_VLAN_LSB-1:0] <= m1_pass;
    out_desc[OUT_MTU_LSB-1:OUT_VLAN_LSB] <= m1_failed ? '0 : m1_chain;
    out_desc[255:OUT_MTU_LSB] <= m1_failed ? '0 : m1_attributes;
    error_table <= m1_error.table_code;
    error_index <= m1_error.index;
    error_kind <= m1_error.kind;
  end

  // Flags reset so that no one-bit output is unknown after a core reset
  always_ff @(posedge stage_clk[STAGE_M2]) begin
    if (rst) begin
      out_mtu_exceeded <= 1'b0;
      out_parity_error <= 1'b0;
    end else begin
      out_mtu_exceeded <= !m1_failed & (15'(m1_pass.length) + tag_bytes > 15'(m1_attributes.mtu));
      out_parity_error <= m1_failed;
    end
  end

  assign out_valid = stage_valid[STAGE_M2];

  // Read-back results
  assign readback_taken = vrf_taken | vlan_taken | lag_taken | port_taken;
  assign readback_valid = vrf_done | vlan_done | lag_done | port_done;

  always_comb begin
    readback_data = '0;
    if (vrf_done) begin
      readback_data[63:0] = vrf_entry;
    end
    if (vlan_done) begin
      readback_data[63:0] = vlan_entry;
    end
    if (lag_done) begin
      readback_data[127:0] = lag_entry;
    end
    if (port_done) begin
      readback_data = port_entry;
    end
  end

endmodule

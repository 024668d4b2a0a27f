include = "signoff/eif.limits.toml"
design = "eco/mtu_tags/design.json"

# Release 1.1, the MTU tag ECO on the routed database of release 1.0. Every
# table below [frozen] repeats release 1.0's configuration, signoff/eif.toml.
[vars]
results = "build/eif_mtu_tags"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO changes the two out_mtu_exceeded registers' cones and nothing else,
# so the outline, pins, clock tree and every other cell's place stay as in
# release 1.0.
[frozen]
start = "build/eif/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the signed-off database of release 1.0"
except = [
  # Gates of the old compare of lane 0, which drove only its register's D pin
  "_29144_", "_29145_", "_29146_", "_29147_", "_29148_", "_29149_",
  "_29150_", "_29151_", "_29152_", "_29153_", "_29154_", "_29155_",
  "_29156_", "_29157_", "_29158_", "_29159_", "_29160_", "_29161_",
  "_29162_", "_29163_", "_29164_", "_29165_", "_29166_", "_29167_",
  "_29168_", "_29169_", "_29170_", "_29171_", "_29172_", "_29173_",
  "_29174_", "_29175_", "_29176_", "_29177_", "_29178_", "_29179_",
  "_29180_", "_29181_",
  # Gates of the old compare of lane 1, and a placement buffer of the core
  # reset that fed nothing else
  "_28554_", "_28555_", "_28556_", "_28557_", "_28558_", "_28559_",
  "_28560_", "_28561_", "_28562_", "_28563_", "_28564_", "_28565_",
  "_28566_", "_28567_", "_28568_", "_28569_", "_28570_", "_28571_",
  "_28572_", "_28573_", "_28574_", "_28575_", "_28576_", "_28577_",
  "_28578_", "_28579_", "_28580_", "_28581_", "_28582_", "_28583_",
  "_28584_", "_28585_", "_28586_", "_28587_", "_28588_", "_28589_",
  "place4440"
]

# Size of the change, bounded from the cones before the first run: 145 gates
# in the new cones and up to a tenth more in hold buffers, the 126 gates of the
# old cones at most, and four nets a new gate (its output, its share of the
# leaf and removed nets, and one kept wire over it).
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 126

[[goal]]
figure = "nets_rerouted"
max = 580

[power]
mode = "func"
corner = "TT"

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

# The constraints take the core period of the speed grade from CLOCK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/eif_func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/eif_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into chains after global placement"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer with asynchronous assertion"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the core reset bypasses its synchronizer and is driven by the tester"

# Crossing registers go by the output nets that synthesis names them after.
# The core's reset state leaves on the flop whose output is the lanes' rst.

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.write_request", "read_request_fabric", "error_clear_fabric"]
reason = "single-bit levels from the fabric: write and read requests and the error clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_access.write_ack", "read_ack_core", "error_valid_core", "lanes[0].u_lane.rst"]
reason = "single-bit levels from the core: write and read acknowledges, error valid and the core reset state"

[[crossing]]
scheme = "qualified"
from = ["command_write_data", "command_write_index", "command_write_table", "command_read_index", "command_read_table", "command_read_copy"]
reason = "command and write data words, held while their request is high and copied by the core at the first edge at which it sees the request"

[[crossing]]
scheme = "qualified"
from = ["read_data", "error_index", "error_kind", "error_lane", "error_table"]
reason = "read register and error capture word, held while the acknowledge or valid is high and copied by the fabric when it sees it"

# Structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike and IDLE and BUSY alike, so only bit 1 of HTRANS is read"

include = "signoff/eif_1250mhz.limits.toml"
design = "grades/1250mhz/design.json"

# Release 2.2, the 1.25 GHz grade: release 1.3's RTL implemented from
# synthesis with the core clock at 0.8 ns. Every table from [power] on
# repeats release 1.3's configuration, signoff/eif.toml, at the new period.
[vars]
results = "build/eif_1250mhz"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The grade drops into release 1.3's place in the pipe, so its outline, pins
# and pin order are those of release 1.3's routed database. Logic, placement
# and the clock tree are new.
[frozen]
start = "build/eif/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade that must drop into the place of release 1.3"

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
vars = { CLOCK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/eif_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "800" }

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
reason = "command and write data words, held while their request is high and copied by the core at the first edge at which it sees the request and the previous access of that channel has ended"

[[crossing]]
scheme = "qualified"
from = ["read_data", "error_index", "error_kind", "error_lane", "error_table"]
reason = "read register and error capture word, held while the acknowledge or valid is high and copied by the fabric when it sees it"

# Structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike and IDLE and BUSY alike, so only bit 1 of HTRANS is read"

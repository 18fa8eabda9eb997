include = "signoff/tlc_chan.limits.toml"
design = "designs/tlc_chan.json"

[files]
synth = "build/tlc_chan/1_synth.v"
def = "build/tlc_chan/6_final.def"
gds = "build/tlc_chan/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/tlc_sram_model.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv", "tb/models/tlc_sram_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlc_chan.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tlc_chan.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlc_chan.shift.sdc"]

# PORT BUDGETS
# The cluster's 330 ps fabric and 375 ps channel budgets plus about 40 ps for the
# top's port buffer and wire. Test, BIST, error and configuration ports are
# registered at both ends and get half the period. rst_n, which comes from the
# cluster's last relay register, gets 300 ps, since it also passes the port gates
# of the six handshake outputs into their output budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_*", "ch_*", "test_mode", "scan_*", "bist_*", "err_*", "cfg_*"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["ch_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["bist_*", "err_*", "cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# STRUCTURE
# The channel beat is 288 bits wide and the line format fills the low 286.
[[allow]]
what = "constant_output"
names = ["ch_wr_data[286]", "ch_wr_data[287]"]
reason = "the two top bits of the 288-bit channel beat carry no part of the line format and are driven 0"

[[allow]]
what = "unread_input"
names = ["ch_rx_data[286]", "ch_rx_data[287]"]
reason = "the two top bits of the 288-bit channel beat carry no part of the line format"

# Every clock gate takes its test enable from scan_en, so that capture runs through the gates'
# own enables. test_mode stays on the port list as the cluster wires it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "clock gates open on scan_en in shift and follow their enables in capture, so the partition has no use for test_mode"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# FIXED LATENCIES
# Worst over every run of the bench, in core cycles: a read that hits a pending write
# returns by T+6, and channel read data reaches the fabric by R+7.
[[goal]]
figure = "bench_max_read_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_channel_read_latency_cycles"
max = 7

# FAULTS
# An entry state gate that does not open under reset leaves a busy bank's states stale after a
# core reset alone, which the reset test must see.
[[fault]]
patch = "tests/faults/state_gate_without_reset.patch"
fails = "bench:run/test=reset"

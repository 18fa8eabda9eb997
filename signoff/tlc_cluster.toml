include = "signoff/tlc_cluster.limits.toml"
design = "designs/tlc_cluster.json"

# MACROS
[[macro]]
name = "tlc_chan"
lef = "build/tlc_chan/tlc_chan.lef"
gds = "build/tlc_chan/6_final.gds"
lib = { slow = "build/tlc_chan/tlc_chan_slow.lib", fast = "build/tlc_chan/tlc_chan_fast.lib", typical = "build/tlc_chan/tlc_chan_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/tlc_sram_model.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv", "tb/models/tlc_sram_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlc_cluster.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tlc_cluster.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlc_cluster.shift.sdc"]

# PORT BUDGETS
# In func and mbist the scan ports carry no tester data, since scan_en is held at 0, yet
# they stay timed on the core clock at 55% of its period rather than left out.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5175]
output_ns = [0.0, 0.5175]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_xing_cmd.apb_req_q", "u_xing_cmd.apb_pend_q", "u_xing_cmd.apb_core_saw_q"]
reason = "command toggle and the APB side's reset flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_xing_cmd.core_ack_q", "u_xing_cmd.core_pend_q", "u_xing_cmd.core_armed_q", "u_xing_cmd.core_apb_saw_q", "u_xing_result.core_toggle_q"]
reason = "acknowledge and result toggles and the core side's reset flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.compress_en"]
reason = "static configuration bit, synchronized before it is relayed to the partitions"

[[crossing]]
scheme = "qualified"
from = ["u_xing_cmd.apb_last", "u_mbist.refused", "u_count.snap", "u_mbist.result"]
reason = "held words, loaded on the far side under an enable that follows from the command or result toggle's synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
modes = ["func", "mbist"]
reason = "scan inputs reach only the scan inputs of the partitions' scan flops, which scan_en, held at 0 in these modes, keeps deselected"

[[crossing]]
scheme = "static"
from = ["mbist_mode", "test_mode", "scan_en"]
reason = "mode pins, changed only while rst_n is asserted"

# STRUCTURE
# The channel beat is 288 bits wide and the line format fills the low 286.
[[allow]]
what = "constant_output"
names = ["ch*_wr_data[286]", "ch*_wr_data[287]"]
reason = "the two top bits of the 288-bit channel beat carry no part of the line format and are driven 0"

# Registers are word aligned.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits select nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# ERRATUM E1
# Its directed bench, which fails on the RTL of releases 1.0 and 1.1.
[[extra_bench]]
top = "bist_irq_reset_tb"
files = ["tb/directed/bist_irq_reset_tb.sv"]
plusargs = ["+reset_cycles=40", "+reset_cycles=4", "+clk_ns=2.0 +pclk_ns=13.3 +reset_cycles=4"]

[files]
synth = "build/tlc_cluster/1_synth.v"
def = "build/tlc_cluster/6_final.def"
gds = "build/tlc_cluster/6_final.gds"

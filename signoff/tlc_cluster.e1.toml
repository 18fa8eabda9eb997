# The fixed cluster is its own design for the record: its figures stand in their own row.
name = "tlc_cluster-e1"

# ECO E1: the interrupt strobe of the BIST result is held off for one pclk cycle after the
# APB side's block ends (eco/e1.patch, eco/e1.tcl).
design = "designs/tlc_cluster_e1.json"

[files]
synth = "build/tlc_cluster_e1/1_synth.v"
def = "build/tlc_cluster_e1/6_final.def"
gds = "build/tlc_cluster_e1/6_final.gds"

[frozen]
start = "build/tlc_cluster/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = []
except = ["u_xing_result.apb_block_q$_DFF_P_"]
reason = "the ECO adds one register on a pclk leaf, and three gates beside it, to a placed and routed cluster whose other cells stay where they are"

# The directed bench of the erratum, which fails on the RTL before the ECO.
[[extra_bench]]
top = "bist_irq_reset_tb"
files = ["tb/directed/bist_irq_reset_tb.sv"]
plusargs = ["+reset_cycles=40", "+reset_cycles=4", "+clk_ns=2.0 +pclk_ns=13.3 +reset_cycles=4"]

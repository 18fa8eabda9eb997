# DIRECTED BENCHES
# RTL benches for single behaviours of the cluster. They take the SRAM and clock gate models
# of tb/models and the kit's models of the two cells that the reset synchronizer instantiates.
DIRECTED_DIR    ?= build/directed
DIRECTED_MODELS := tb/models/tlc_sram_model.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_32x46.sv \
                   tb/models/ICGx1_ASAP7_75t_R.sv
DIRECTED_CELLS  := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_AO_RVT_TT_201020.v)
DIRECTED_TIMEOUT ?= 300

# directed_files: bench file, list to write
define directed_files
	@mkdir -p $(dir $(2))
	@{ printf '%s\n' $(RTL_FILES) $(DIRECTED_MODELS); printf -- '-v %s\n' $(DIRECTED_CELLS); echo $(1); } > $(2)
endef

# BIST INTERRUPT AFTER THE EXIT RESET
# IRQ.bist_done is cleared after a passing session, and must stay clear through the core
# reset that returns the cluster to functional mode. A run is a name and its plusargs, joined
# by colons. The first run has the clocks and the 40-cycle reset of the cluster's bench, the
# second the 4-cycle reset, and the third another clock ratio.
BIST_IRQ_DIR  = $(DIRECTED_DIR)/bist-irq-reset
BIST_IRQ_RUNS ?= reset40 reset4:+reset_cycles=4 ratio:+clk_ns=2.0:+pclk_ns=13.3:+reset_cycles=4

.PHONY: bist-irq-reset
bist-irq-reset:
	$(call directed_files,tb/directed/bist_irq_reset_tb.sv,$(BIST_IRQ_DIR)/files.f)
	@failed=0; \
	for run in $(BIST_IRQ_RUNS); do \
	  name=$${run%%:*}; plusargs=$$(echo $$run | cut -s -d: -f2- | tr : ' '); \
	  status=0; timeout $(DIRECTED_TIMEOUT) \
	    $(call gate_simulation_run,$(BIST_IRQ_DIR)/files.f,bist_irq_reset_tb,$$plusargs) \
	    > $(BIST_IRQ_DIR)/$$name.log 2>&1 || status=$$?; \
	  result=$$(grep -h -m1 '^bist_irq_reset: \(PASS\|FAIL\)' $(BIST_IRQ_DIR)/$$name.log); \
	  case "$$status $$result" in \
	    "0 bist_irq_reset: PASS"*) ;; \
	    *) failed=$$((failed + 1)); result=$${result:-"no result, exit $$status"} ;; \
	  esac; \
	  echo "$$name: $$result"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bist-irq-reset: PASS"; \
	else echo "bist-irq-reset: FAIL, $$failed of $(words $(BIST_IRQ_RUNS)) runs"; exit 1; fi

# The sweep takes seven phases of pclk against clk, five reset lengths and two delays from the
# IRQ clear, 70 runs.
BIST_IRQ_SWEEP := $(foreach phase,0.3 1.7 3.217 4.9 6.1 7.77 9.4,$(foreach cycles,4 9 17 40 52,$(foreach delay,0 3,\
  p$(phase)-r$(cycles)-d$(delay):+phase_ns=$(phase):+reset_cycles=$(cycles):+reset_delay=$(delay))))

.PHONY: bist-irq-sweep
bist-irq-sweep:
	$(MAKE) --no-print-directory bist-irq-reset BIST_IRQ_RUNS="$(BIST_IRQ_SWEEP)" DIRECTED_DIR=$(DIRECTED_DIR)/sweep


.PHONY: directed
directed: bist-irq-reset bist-irq-sweep cmd-decode cmd-busy reset-handshake read-wait

# CMD DECODE AND CMD_BUSY
# directed_runs: top, folder, runs, bench name. A run is a name and its plusargs, joined by
# colons, and each prints one result line.
define directed_runs
	@failed=0; \
	for run in $(3); do \
	  name=$${run%%:*}; plusargs=$$(echo $$run | cut -s -d: -f2- | tr : ' '); \
	  status=0; timeout $(DIRECTED_TIMEOUT) \
	    $(call gate_simulation_run,$(2)/files.f,$(1),$$plusargs) \
	    > $(2)/$$name.log 2>&1 || status=$$?; \
	  result=$$(grep -h -m1 '^$(4): \(PASS\|FAIL\)' $(2)/$$name.log); \
	  case "$$status $$result" in \
	    "0 $(4): PASS"*) ;; \
	    *) failed=$$((failed + 1)); result=$${result:-"$(4): FAIL, no result, exit $$status"} ;; \
	  esac; \
	  echo "$$name: $$result"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(4): PASS"; \
	else echo "$(4): FAIL, $$failed of $(words $(3)) runs"; exit 1; fi
endef

# Writes to CMD with several bits set, some of them above bit 2, must be refused and dropped,
# and a write of zero or of bits above 2 alone does nothing. The runs take two pclk periods.
CMD_DECODE_DIR  = $(DIRECTED_DIR)/cmd-decode
CMD_DECODE_RUNS ?= pclk10 pclk3:+pclk_ns=3.0:+phase_ns=1.1

.PHONY: cmd-decode
cmd-decode:
	$(call directed_files,tb/directed/cmd_decode_tb.sv,$(CMD_DECODE_DIR)/files.f)
	$(call directed_runs,cmd_decode_tb,$(CMD_DECODE_DIR),$(CMD_DECODE_RUNS),cmd_decode)

# STATUS after a start is read back to back from the CMD write on, in functional mode (the
# start is refused) and in BIST mode (it is accepted). The first read with cmd_busy at 0 must
# show the outcome, and a start written in the cycle where the handshake completes must be
# refused. Which read meets that cycle depends on the phase of pclk against clk and on the
# gap before the first read, so the runs sweep both at pclk 3 ns and 10 ns, 12 runs.
CMD_BUSY_DIR  = $(DIRECTED_DIR)/cmd-busy
CMD_BUSY_RUNS ?= $(foreach phase,0.3 1.1 2.45,$(foreach gap,0 1,\
                   p3-ph$(phase)-g$(gap):+pclk_ns=3:+phase_ns=$(phase):+gap=$(gap))) \
                 $(foreach phase,0.3 3.217 7.77,$(foreach gap,0 1,\
                   p10-ph$(phase)-g$(gap):+pclk_ns=10:+phase_ns=$(phase):+gap=$(gap)))

.PHONY: cmd-busy
cmd-busy:
	$(call directed_files,tb/directed/cmd_busy_tb.sv,$(CMD_BUSY_DIR)/files.f)
	$(call directed_runs,cmd_busy_tb,$(CMD_BUSY_DIR),$(CMD_BUSY_RUNS),cmd_busy)

# HANDSHAKES IN RESET
# No port of a partition may take or offer a transfer at an edge at which the partition's rst_n
# is low, nor at the first edge after it rises. A run is a bench and a slash, then a name and
# the run's simulator words joined by colons (-G sets a parameter of the bench). The partition
# bench runs at both buffer depths, the cluster bench with three lengths of the port reset and
# with either beat of a response at the port when the partitions' reset falls.
RESET_HANDSHAKE_DIR  = $(DIRECTED_DIR)/reset-handshake
RESET_HANDSHAKE_RUNS ?= chan/depth32 chan/depth16:-GDEPTH=16 \
                        cluster/reset1:+reset_cycles=1 cluster/reset4:+lead=4 cluster/reset12:+reset_cycles=12

.PHONY: reset-handshake
reset-handshake:
	$(call directed_files,tb/directed/reset_handshake_chan_tb.sv,$(RESET_HANDSHAKE_DIR)/chan.f)
	$(call directed_files,tb/directed/reset_handshake_cluster_tb.sv,$(RESET_HANDSHAKE_DIR)/cluster.f)
	@failed=0; \
	for run in $(RESET_HANDSHAKE_RUNS); do \
	  bench=$${run%%/*}; run=$${run#*/}; \
	  name=$${run%%:*}; words=$$(echo $$run | cut -s -d: -f2- | tr : ' '); \
	  log=$(RESET_HANDSHAKE_DIR)/$$bench-$$name.log; \
	  status=0; timeout $(DIRECTED_TIMEOUT) \
	    $(call gate_simulation_run,$(RESET_HANDSHAKE_DIR)/$$bench.f,reset_handshake_$${bench}_tb,$$words) \
	    > $$log 2>&1 || status=$$?; \
	  result=$$(grep -h -m1 "^reset_handshake_$$bench: \(PASS\|FAIL\)" $$log); \
	  case "$$status $$result" in \
	    "0 reset_handshake_$$bench: PASS"*) ;; \
	    *) failed=$$((failed + 1)); result=$${result:-"no result, exit $$status"} ;; \
	  esac; \
	  echo "$$bench $$name: $$result ($$(grep -h -m1 -o 'step time [0-9.]* s' $$log))"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "reset-handshake: PASS"; \
	else echo "reset-handshake: FAIL, $$failed of $(words $(RESET_HANDSHAKE_RUNS)) runs"; exit 1; fi

# READ WAIT
# A read presented while the home agent keeps a tag update waiting at all times. The first
# run is a stream of RMW updates at a depth of 32 and a DRAM read of 64 cycles, the others
# change one of those or the stream: updates that hit lines held in the buffer, every other
# update to the line that is read, or a read that rises while another is parked. A run is a
# name and its options, joined by colons.
READ_WAIT_DIR  = $(DIRECTED_DIR)/read-wait
READ_WAIT_RUNS ?= fault depth16:+define+CHAN_DEPTH=16 latency20:+define+CHAN_ROUND_TRIP=20 \
                  latency150:+define+CHAN_ROUND_TRIP=150 hit:+stream=hit same:+stream=same \
                  park:+stream=park park20:+stream=park:+define+CHAN_ROUND_TRIP=20 \
                  park150:+stream=park:+define+CHAN_ROUND_TRIP=150

.PHONY: read-wait
read-wait:
	$(call directed_files,tb/directed/read_wait_tb.sv,$(READ_WAIT_DIR)/files.f)
	@failed=0; \
	for run in $(READ_WAIT_RUNS); do \
	  name=$${run%%:*}; options=$$(echo $$run | cut -s -d: -f2- | tr : ' '); \
	  status=0; timeout $(DIRECTED_TIMEOUT) \
	    $(call gate_simulation_run,$(READ_WAIT_DIR)/files.f,read_wait_tb,+incdir+tests/directed $$options) \
	    > $(READ_WAIT_DIR)/$$name.log 2>&1 || status=$$?; \
	  result=$$(grep -h -m1 '^read_wait: \(PASS\|FAIL\)' $(READ_WAIT_DIR)/$$name.log); \
	  case "$$status $$result" in \
	    "0 read_wait: PASS"*) ;; \
	    *) failed=$$((failed + 1)); result=$${result:-"no result, exit $$status"} ;; \
	  esac; \
	  echo "$$name: $$result"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "read-wait: PASS"; \
	else echo "read-wait: FAIL, $$failed of $(words $(READ_WAIT_RUNS)) runs"; exit 1; fi

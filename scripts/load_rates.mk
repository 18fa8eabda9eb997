# LOAD RATES
# A level's bench in its sign-off workload, with a probe bound into every partition that prints
# in each cycle how many entries of each register group load. The report matches the groups to
# the flops and power of the partition's sign-off power table.
LOAD_RATES_DIR     ?= build/load_rates/$(LEVEL)
LOAD_RATES_RUN     ?= +test=workload +period_ns=0.941
LOAD_RATES_POWER   ?= build/signoff/tlc_chan/power/instances.tsv
LOAD_RATES_TIMEOUT ?= 900
LOAD_RATES_MODELS  := tb/models/tlc_sram_model.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_32x46.sv \
                      tb/models/ICGx1_ASAP7_75t_R.sv
LOAD_RATES_CELLS   := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      asap7sc7p5t_AO_RVT_TT_201020.v)

# Each bench marks its steady window with two figures.
ifeq ($(LEVEL),tlc_cluster)
LOAD_RATES_BENCH  := tlc_cluster_tb
LOAD_RATES_WINDOW := window_start_ns window_end_ns
else
LOAD_RATES_BENCH  := tlc_chan_tb
LOAD_RATES_WINDOW := steady_start_ns steady_end_ns
endif

.PHONY: load-rates
load-rates:
	@mkdir -p $(LOAD_RATES_DIR)
	@{ printf '%s\n' $(RTL_FILES) $(LOAD_RATES_MODELS); printf -- '-v %s\n' $(LOAD_RATES_CELLS); \
	  printf '%s\n' tb/tlc_ref_pkg.sv tb/$(LOAD_RATES_BENCH).sv tests/load_rates/tlc_chan_rates.sv; } \
	  > $(LOAD_RATES_DIR)/files.f
	@status=0; timeout $(LOAD_RATES_TIMEOUT) \
	  $(call gate_simulation_run,$(LOAD_RATES_DIR)/files.f,$(LOAD_RATES_BENCH),$(LOAD_RATES_RUN)) \
	  > $(LOAD_RATES_DIR)/sim.log 2>&1 || status=$$?; \
	python3 scripts/load_rates.py --log $(LOAD_RATES_DIR)/sim.log --status $$status --power $(LOAD_RATES_POWER) \
	  --window $(LOAD_RATES_WINDOW) --out $(LOAD_RATES_DIR)/load_rates.txt

# POWER BREAKDOWN
# Sign-off's per-instance power of a level split by cell kind and by unit, from that level's
# sign-off run folder. The cluster counts each partition with the power of the partition's run.
POWER_RUN_DIR ?= build/signoff/$(LEVEL)
POWER_OUT     ?= build/power/$(LEVEL).rst
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_breakdown.py --power $(POWER_RUN_DIR)/power/instances.tsv --report $(POWER_RUN_DIR)/report.json \
	  --def $(BUILD_DIR)/6_final.def --netlist $(BUILD_DIR)/6_final.v --ladder $(BUILD_DIR)/stages/ladder.txt \
	  --lef $(CELL_LEFS) $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeram_32x46.lef $(if $(filter tlc_cluster,$(LEVEL)),$(MACRO_LEFS)) \
	  --limits signoff/$(LEVEL).limits.toml \
	  $(if $(filter tlc_cluster,$(LEVEL)),--block tlc_chan=build/signoff/tlc_chan/report.json) --out $(POWER_OUT)

# TOOL COMMANDS
SYNTHESIS   := gatesyn
LAYOUT      = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# LAYOUT HOOK
# Options that only laypnr takes, added to the flow's commands where the settings ask for them.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# STEPS
# Each step runs a script under /usr/bin/time, so that its log ends with run time and peak memory.
STEP_TIMER = /usr/bin/time -f 'step time %e s, peak memory %M kB'

synthesis_run = $(STEP_TIMER) $(SYNTHESIS) tools/synth.tcl
layout_run    = $(STEP_TIMER) $(LAYOUT) $(1)
equivalence_run = $(STEP_TIMER) tools/equiv.sh

# GRID WARNINGS
# A strap that the grid generator leaves without vias to the layer above is only a warning in
# its log, and the supply then reaches that strap through the rails alone. The grid stage fails
# on any such line, and on a missing log.
grid_log_check = ! grep -H -m 5 'PDN-0110' $(1)

# GATE-LEVEL SIMULATION
# Final netlists with the kit's cell models, in four states from X. Specify blocks stay off,
# so every cell is zero delay, and the run is held to four threads.
gate_simulation_run = $(STEP_TIMER) $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads 4 --build-threads 4 $(3)

# UNIT SIZES
# Synthesis with every module kept, for each unit's own cells, flops and area.
SIZES_DIR ?= build/sizes/$(LEVEL)
.PHONY: sizes
sizes:
	mkdir -p $(SIZES_DIR)
	OUT_DIR=$(SIZES_DIR) $(STEP_TIMER) $(SYNTHESIS) tools/unit_sizes.tcl > $(SIZES_DIR)/unit_sizes.log 2>&1 \
	  || (tail -20 $(SIZES_DIR)/unit_sizes.log; exit 1)
	cat $(SIZES_DIR)/unit_sizes.rpt

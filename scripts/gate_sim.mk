# GATE-LEVEL CHECKS
# All run on the final netlist of LEVEL. The cluster takes the partition's final netlist
# for every u_chanN.
GATE_DIR               ?= $(BUILD_DIR)/gate_sim
GATE_NETLIST           ?= $(BUILD_DIR)/6_final.v
GATE_PARTITION_NETLIST ?= $(PARTITION_DIR)/6_final.v
GATE_CHAINS            ?= $(BUILD_DIR)/5_2_stitch.chains
GATE_TIMEOUT           ?= 900
CELL_MODEL_DIR         := $(PLATFORM_DIR)/verilog/stdcell
GATE_PARTITION         := $(if $(filter tlc_cluster,$(LEVEL)),--partition $(GATE_PARTITION_NETLIST))
gate_cases              = $(sort $(wildcard tests/cases/$(LEVEL).$(1).*.case))

.PHONY: gate-sim scan-shift reset-x gate-bist gate-cases scan-shift-cases reset-x-cases gate-bist-cases

gate-sim: scan-shift reset-x

# gate_check: check, mode of the constraints, bench, set-up options, plusargs
define gate_check
	python3 scripts/gate_sim.py setup --check $(1) --level $(LEVEL) --netlist $(GATE_NETLIST) $(GATE_PARTITION) \
	  --sdc constraints/$(LEVEL).$(2).sdc --cell-models $(CELL_MODEL_DIR) --bench tb/gl/$(3).sv \
	  --out $(GATE_DIR)/$(1) $(4)
	status=0; timeout $(GATE_TIMEOUT) $(call gate_simulation_run,$(GATE_DIR)/$(1)/files.f,$(3),$(5)) \
	  > $(GATE_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	python3 scripts/gate_sim.py verdict --check $(1) --level $(LEVEL) --log $(GATE_DIR)/$(1)/sim.log \
	  --status $$status --timeout $(GATE_TIMEOUT)
endef

scan-shift:
	$(call gate_check,scan-shift,shift,scan_shift_tb,--chains $(GATE_CHAINS),+chains=$(GATE_DIR)/scan-shift/chains.txt)

reset-x:
	$(call gate_check,reset-x,func,reset_x_tb)

# BIST SESSION
# The cluster's own bench in the BIST runs that its design file lists, one simulator run
# each. A run that stops leaves no status, and the verdict fails it.
BIST_DIR = $(GATE_DIR)/gate-bist

# The Makefile exports the build folder and constraints of LEVEL, so the cluster's run drops them.
ifneq ($(LEVEL),tlc_cluster)
gate-bist gate-bist-cases:
	env -u BUILD_DIR -u SDC $(MAKE) --no-print-directory LEVEL=tlc_cluster $@
else
gate-bist:
	python3 scripts/gate_sim.py setup --check gate-bist --level $(LEVEL) --netlist $(GATE_NETLIST) $(GATE_PARTITION) \
	  --design designs/$(LEVEL).json --cell-models $(CELL_MODEL_DIR) --out $(BIST_DIR)
	@while read -r run plusargs; do \
	  echo "running $$run: $$plusargs"; \
	  status=0; timeout $(GATE_TIMEOUT) $(call gate_simulation_run,$(BIST_DIR)/files.f,tlc_cluster_tb,$$plusargs) \
	    > $(BIST_DIR)/$$run.log 2>&1 || status=$$?; \
	  echo $$status > $(BIST_DIR)/$$run.status; \
	done < $(BIST_DIR)/runs.txt
	python3 scripts/gate_sim.py verdict --check gate-bist --level $(LEVEL) --dir $(BIST_DIR) --timeout $(GATE_TIMEOUT)

gate-bist-cases:
	$(call gate_case_run,gate-bist)
endif

# CASES
# Each case edits a copy of a final netlist (the level's, or the partition's under the
# cluster) and passes only when the check fails on that copy with the misses of the unedited
# netlist plus those that the case names. The unedited run is redone when its inputs have
# changed. A level without cases fails.
define gate_case_run
	@test -n "$(call gate_cases,$(1))" || { echo "$(1) cases $(LEVEL): FAIL, none in tests/cases"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@python3 scripts/gate_sim.py fresh --check $(1) --dir $(GATE_DIR)/$(1) > /dev/null || \
	  $(MAKE) --no-print-directory $(1) > $(GATE_DIR)/$(1).log 2>&1 || true
	@for case in $(call gate_cases,$(1)); do \
	  dir=$(GATE_DIR)/cases/$$(basename $$case .case); \
	  python3 scripts/gate_sim.py edit --case $$case --check $(1) --level $(LEVEL) --netlist $(GATE_NETLIST) \
	    $(GATE_PARTITION) --chains $(GATE_CHAINS) --out $$dir/6_final.v || exit 1; \
	  status=0; $(MAKE) --no-print-directory $(1) $$(cat $$dir/edit.vars) GATE_DIR=$$dir \
	    > $$dir/check.log 2>&1 || status=$$?; \
	  grep -h -e '^step time' -e '^gate-bist run .*: [A-Z]' $$dir/check.log; \
	  python3 scripts/gate_sim.py judge --case $$case --baseline $(GATE_DIR)/$(1) --log $$dir/check.log \
	    --status $$status || exit 1; \
	done
endef

gate-cases: scan-shift-cases reset-x-cases

scan-shift-cases:
	$(call gate_case_run,scan-shift)

reset-x-cases:
	$(call gate_case_run,reset-x)

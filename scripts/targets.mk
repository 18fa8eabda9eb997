# FLAT TIMING AND TARGETS
# Both read the routed levels as they stand and never start a layout stage. They use the
# partition's library lists, in which tlc_chan has no Liberty view or abstract, so they run
# at that level whatever LEVEL is given.
CLUSTER_DIR   ?= build/tlc_cluster
FLAT_DIR      ?= build/flat_timing
FLAT_MODES    ?= func mbist shift
FLAT_SDC_DIR  ?= constraints
TARGETS_DIR   ?= build/targets
TARGET_SDC    ?= constraints/tlc_chan.func.sdc
CLUSTER_DEF   ?= $(CLUSTER_DIR)/6_final.def
PARTITION_DEF ?= $(PARTITION_DIR)/6_final.def
CHECK_TIMEOUT ?= 1200
FLAT_INPUTS    = $(CLUSTER_DIR)/6_final.v $(CLUSTER_DIR)/6_final.spef $(PARTITION_DIR)/6_final.v \
                 $(PARTITION_DIR)/6_final.spef $(FLAT_SDC_DIR)/tlc_cluster.func.sdc constraints/tlc_cluster.ports.sdc
check_cases    = $(sort $(wildcard tests/cases/*.$(1).*.case))

.PHONY: flat-timing targets flat-timing-cases targets-cases

ifneq ($(LEVEL),tlc_chan)
flat-timing targets flat-timing-cases targets-cases:
	$(MAKE) --no-print-directory LEVEL=tlc_chan $@
else

flat-timing targets: override THREADS := 4

# flat_session: mode, 1 where the clock arrival is taken
flat_session = MODE=$(1) ARRIVAL=$(2) FLAT_SDC=$(FLAT_SDC_DIR)/tlc_cluster.$(1).sdc CLUSTER_DIR=$(CLUSTER_DIR) \
  FLAT_DIR=$(FLAT_DIR) timeout $(CHECK_TIMEOUT) $(call layout_run,flow/flat_timing.tcl) > $(FLAT_DIR)/$(1).log 2>&1

# A mode's results are removed first, so that a session that stops leaves none behind.
flat-timing:
	mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  rm -f $(FLAT_DIR)/$$mode.*; \
	  arrival=$$([ $$mode = func ] && echo 1 || echo 0); \
	  $(call flat_session,$$mode,$$arrival) || { status=1; echo "flat timing of mode $$mode did not finish:"; \
	    grep -v -e '^\[INFO' -e '^step time' $(FLAT_DIR)/$$mode.log | tail -4; }; \
	  grep -h '^step time' $(FLAT_DIR)/$$mode.log; \
	done; \
	python3 scripts/flat_timing.py --dir $(FLAT_DIR) --modes $(FLAT_MODES) && exit $$status

# The clock arrival comes from the functional flat session, which runs again only when its
# results are missing or older than what it read.
targets:
	mkdir -p $(FLAT_DIR) $(TARGETS_DIR)
	@status=0; \
	if [ -s $(FLAT_DIR)/func.arrival ] && [ -s $(FLAT_DIR)/func.results ] && \
	   [ -z "$$(find $(FLAT_INPUTS) -newer $(FLAT_DIR)/func.results 2>&1)" ]; then \
	  echo "clock arrival from $(FLAT_DIR)/func.arrival"; \
	else \
	  rm -f $(FLAT_DIR)/func.*; \
	  $(call flat_session,func,1) || { status=1; grep -v -e '^\[INFO' -e '^step time' $(FLAT_DIR)/func.log | tail -4; }; \
	  grep -h '^step time' $(FLAT_DIR)/func.log; \
	fi; \
	rm -f $(TARGETS_DIR)/sram_*; \
	TARGETS_DIR=$(TARGETS_DIR) TARGET_SDC=$(TARGET_SDC) timeout $(CHECK_TIMEOUT) \
	  $(call layout_run,flow/sram_slack.tcl) > $(TARGETS_DIR)/sram_slack.log 2>&1 || \
	  { status=1; grep -v -e '^\[INFO' -e '^step time' $(TARGETS_DIR)/sram_slack.log | tail -4; }; \
	grep -h '^step time' $(TARGETS_DIR)/sram_slack.log; \
	python3 scripts/targets.py --cluster-def $(CLUSTER_DEF) --partition-def $(PARTITION_DEF) \
	  --lef $(LEF_FILES) $(PARTITION_DIR)/tlc_chan.lef --flat $(FLAT_DIR)/func.results \
	  --arrival $(FLAT_DIR)/func.arrival --insertion $(FLAT_DIR)/func.insertion --flat-inputs $(FLAT_INPUTS) --sram $(TARGETS_DIR)/sram_slack.results \
	  --sram-inputs $(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.spef && exit $$status

# CASES
# Each case spoils a copy of one input and passes only when the check fails on that copy
# with the misses that the case names.
flat-timing-cases targets-cases: %-cases:
	python3 scripts/check_cases.py --check $* --make "$(MAKE)" --partition-dir $(PARTITION_DIR) \
	  --cluster-def $(CLUSTER_DEF) --partition-def $(PARTITION_DEF) --lef $(LEF_FILES) --cases $(call check_cases,$*)

endif

# VIEWS AGAINST FLAT TIMING
# The paths across the partitions' edges at the cluster, once through the partitions' Liberty
# views (with the cluster's library lists) and once flat (with the partition's).
VIEW_DIR   ?= build/view_check
VIEW_MODES ?= func
view_session = MODE=$(1) VIEW_SOURCE=$(2) CLUSTER_DIR=$(CLUSTER_DIR) VIEW_DIR=$(VIEW_DIR) \
  timeout $(CHECK_TIMEOUT) $(call layout_run,flow/view_check.tcl) > $(VIEW_DIR)/$(2).$(1).log 2>&1

.PHONY: view-check view-session
view-check:
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/*.results
	$(MAKE) --no-print-directory LEVEL=tlc_cluster VIEW_SOURCE=views view-session
	$(MAKE) --no-print-directory LEVEL=tlc_chan VIEW_SOURCE=flat view-session
	python3 scripts/view_check.py --dir $(VIEW_DIR) --modes $(VIEW_MODES)

view-session: override THREADS := 4
view-session:
	@for mode in $(VIEW_MODES); do \
	  $(call view_session,$$mode,$(VIEW_SOURCE)) || { echo "$(VIEW_SOURCE) session of $$mode did not finish:"; \
	    grep -v -e '^\[INFO' $(VIEW_DIR)/$(VIEW_SOURCE).$$mode.log | tail -4; exit 1; }; \
	done

LEVEL   ?= tlc_chan
MODE    ?= func
THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build/$(LEVEL)
SDC          ?= constraints/$(LEVEL).$(MODE).sdc

# A sub-make for the other level inherits the values that its parent exported. Those that
# follow the level are derived again unless the command line gives them.
ifeq ($(origin BUILD_DIR),environment)
BUILD_DIR := build/$(LEVEL)
endif
ifeq ($(origin SDC),environment)
SDC := constraints/$(LEVEL).$(MODE).sdc
endif

# SOURCES
# Packages go first, since the other units import them.
RTL_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
PARAMETERS ?=

# LIBRARIES
# Slow corner only for synthesis and placement. Standard cells come first, because the
# first file sets the units (ps, fF), and the SRAM views with their ns and pF come last.
VT_LIST := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
cell_libs = $(foreach vt,$(VT_LIST),\
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# MACROS
# The SRAMs have one (typical) view for both corners. The cluster places the partition
# as a hard macro from its abstract and its timing views.
PARTITION_DIR ?= build/tlc_chan
PARTITION_TOP := tlc_chan
# PARTITION_VIEWS=no synthesizes the cluster with the partitions as bare black boxes, for the
# constraint check in CI, which runs before the partition is routed.
PARTITION_VIEWS ?= yes
ifeq ($(LEVEL),tlc_cluster)
MACROS     :=
macro_libs  = $(if $(filter yes,$(PARTITION_VIEWS)),$(PARTITION_DIR)/tlc_chan_$(1).lib)
MACRO_LEFS := $(PARTITION_DIR)/tlc_chan.lef
BLACKBOXES := tlc_chan
else
MACROS     := fakeram7_64x256 fakeram_32x46
macro_libs  = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
BLACKBOXES :=
endif
LIB_FILES := $(call cell_libs,SS) $(call macro_libs,slow)
LEF_FILES := $(CELL_LEFS) $(MACRO_LEFS)

# From the clock tree on, timing is repaired at the slow and the fast corner together.
SLOW_LIB_FILES    := $(LIB_FILES)
FAST_LIB_FILES    := $(call cell_libs,FF) $(call macro_libs,fast)
TYPICAL_LIB_FILES := $(call cell_libs,TT) $(call macro_libs,typical)

# DON'T USE
# Fractional drives (*xp*, *x1p*) are kept out of synthesis and repair for their weak drive,
# not for layout: six copies of every logic cell of the kit placed among each other routed
# without a violation at 60, 75 and 85% utilization (make cell-route). The hold cells
# HB1xp67 to HB4xp67 are among them, and hold repair alone takes them (hold_cells in a
# level's settings). DFFHQx4 and DFFLQx4 have no scan twin, and scan flops (SDF*) come in by
# the swap after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*

export LEVEL MODE THREADS PLATFORM_DIR BUILD_DIR SDC RTL_FILES PARAMETERS VT_LIST MACROS BLACKBOXES LIB_FILES LEF_FILES DONT_USE
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES PARTITION_DIR PARTITION_TOP
export TOP := $(LEVEL)
export OUT_DIR := $(BUILD_DIR)
export TMPDIR := /tmp

include tools/tools.mk

# Own checks on the final netlists and layouts
-include scripts/gate_sim.mk scripts/targets.mk scripts/directed.mk scripts/load_rates.mk
-include scripts/picture.mk scripts/mutant_tests.mk

.PHONY: ci synth floorplan scan pdn global stitch place cts grt route fill eco final gds views handoff signoff \
  equiv check-constraints check-floorplan check-gates ci-flow image model clean-level
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
global: $(BUILD_DIR)/5_1_global.odb
stitch: $(BUILD_DIR)/5_2_stitch.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_1_cts.odb
grt: $(BUILD_DIR)/6_2_grt.odb
route: $(BUILD_DIR)/6_3_route.odb
fill: $(BUILD_DIR)/6_4_fill.odb
eco: $(BUILD_DIR)/6_5_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
views: $(BUILD_DIR)/$(LEVEL)_slow.lib $(BUILD_DIR)/$(LEVEL)_fast.lib $(BUILD_DIR)/$(LEVEL)_typical.lib $(BUILD_DIR)/$(LEVEL).lef

# STAGES
# A stage depends on stamps of the project files that it reads. A stamp is rewritten only
# when its file's content changes, so a stage redoes when what it reads changes, not when a
# file is merely touched or checked out again.
STAMP_DIR := build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
.PHONY: FORCE
FORCE:

STAGE_INPUTS := $(call stamp,flow/common.tcl flow/extract.tcl flow/$(LEVEL)/settings.tcl tools/layout_hooks.tcl \
  $(SDC) constraints/$(LEVEL).ports.sdc \
  $(wildcard constraints/$(LEVEL).flow.sdc))

$(BUILD_DIR)/1_synth.v: $(call stamp,$(RTL_FILES) $(filter-out %.views.sdc,$(wildcard constraints/$(LEVEL).*.sdc)) tools/synth.tcl) \
  $(call macro_libs,slow)
	mkdir -p $(BUILD_DIR)
	$(synthesis_run) > $(BUILD_DIR)/1_synth.log 2>&1 || (tail -20 $(BUILD_DIR)/1_synth.log; exit 1)
	tail -1 $(BUILD_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(call stamp,flow/2_floorplan.tcl flow/$(LEVEL)/floorplan.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/2_floorplan.tcl) > $(BUILD_DIR)/2_floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1)
	tail -1 $(BUILD_DIR)/2_floorplan.log

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(call stamp,flow/3_scan.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/3_scan.tcl) > $(BUILD_DIR)/3_scan.log 2>&1 || (tail -20 $(BUILD_DIR)/3_scan.log; exit 1)
	tail -1 $(BUILD_DIR)/3_scan.log

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_scan.odb $(call stamp,flow/4_pdn.tcl flow/$(LEVEL)/pdn.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/4_pdn.tcl) > $(BUILD_DIR)/4_pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/4_pdn.log; exit 1)
	$(call grid_log_check,$(BUILD_DIR)/4_pdn.log) || { echo "grid stage: FAIL, straps without vias to the layer above"; exit 1; }
	tail -1 $(BUILD_DIR)/4_pdn.log

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/4_pdn.odb $(call stamp,flow/5_1_global.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/5_1_global.tcl) > $(BUILD_DIR)/5_1_global.log 2>&1 || (tail -20 $(BUILD_DIR)/5_1_global.log; exit 1)
	tail -1 $(BUILD_DIR)/5_1_global.log

$(BUILD_DIR)/5_2_stitch.odb: $(BUILD_DIR)/5_1_global.odb $(call stamp,flow/5_2_stitch.tcl) $(STAGE_INPUTS) \
  $(if $(filter tlc_cluster,$(LEVEL)),$(PARTITION_DIR)/5_2_stitch.chains)
	$(call layout_run,flow/5_2_stitch.tcl) > $(BUILD_DIR)/5_2_stitch.log 2>&1 || (tail -20 $(BUILD_DIR)/5_2_stitch.log; exit 1)
	tail -1 $(BUILD_DIR)/5_2_stitch.log

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_2_stitch.odb $(call stamp,flow/5_place.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/5_place.tcl) > $(BUILD_DIR)/5_place.log 2>&1 || (tail -20 $(BUILD_DIR)/5_place.log; exit 1)
	tail -1 $(BUILD_DIR)/5_place.log

# The long stages of both levels run on 8 threads, the rest on THREADS, since a stage repeats
# exactly only at a fixed thread count.
LONG_THREADS := 8
$(BUILD_DIR)/6_1_cts.odb $(BUILD_DIR)/6_2_grt.odb $(BUILD_DIR)/6_3_route.odb $(BUILD_DIR)/6_5_eco.odb: private THREADS := $(LONG_THREADS)

$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/5_place.odb $(call stamp,flow/6_1_cts.tcl flow/$(LEVEL)/cts.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/6_1_cts.tcl) > $(BUILD_DIR)/6_1_cts.log 2>&1 || (tail -20 $(BUILD_DIR)/6_1_cts.log; exit 1)
	tail -1 $(BUILD_DIR)/6_1_cts.log

$(BUILD_DIR)/6_2_grt.odb: $(BUILD_DIR)/6_1_cts.odb $(call stamp,flow/6_2_grt.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/6_2_grt.tcl) > $(BUILD_DIR)/6_2_grt.log 2>&1 || (tail -20 $(BUILD_DIR)/6_2_grt.log; exit 1)
	tail -1 $(BUILD_DIR)/6_2_grt.log

$(BUILD_DIR)/6_3_route.odb: $(BUILD_DIR)/6_2_grt.odb $(call stamp,flow/6_3_route.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/6_3_route.tcl) > $(BUILD_DIR)/6_3_route.log 2>&1 || (tail -20 $(BUILD_DIR)/6_3_route.log; exit 1)
	tail -1 $(BUILD_DIR)/6_3_route.log

$(BUILD_DIR)/6_4_fill.odb: $(BUILD_DIR)/6_3_route.odb $(call stamp,flow/6_4_fill.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/6_4_fill.tcl) > $(BUILD_DIR)/6_4_fill.log 2>&1 || (tail -20 $(BUILD_DIR)/6_4_fill.log; exit 1)
	tail -1 $(BUILD_DIR)/6_4_fill.log

$(BUILD_DIR)/6_5_eco.odb: $(BUILD_DIR)/6_4_fill.odb $(call stamp,flow/6_5_eco.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/6_5_eco.tcl) > $(BUILD_DIR)/6_5_eco.log 2>&1 || (tail -20 $(BUILD_DIR)/6_5_eco.log; exit 1)
	tail -1 $(BUILD_DIR)/6_5_eco.log

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_5_eco.odb $(call stamp,flow/6_final.tcl) $(STAGE_INPUTS)
	$(call layout_run,flow/6_final.tcl) > $(BUILD_DIR)/6_final.log 2>&1 || (tail -20 $(BUILD_DIR)/6_final.log; exit 1)
	tail -1 $(BUILD_DIR)/6_final.log

$(BUILD_DIR)/5_2_stitch.chains: $(BUILD_DIR)/5_2_stitch.odb ;
$(BUILD_DIR)/5_place.def $(BUILD_DIR)/5_place.v: $(BUILD_DIR)/5_place.odb ;
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.sdc: $(BUILD_DIR)/6_final.odb ;

# GDS
# KLayout streams the routed DEF with the kit's layer map and puts the cells' own layout in.
# The SRAMs have no layout in the kit and stay as empty cells. The cluster takes the partition's GDS.
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
             $(if $(filter tlc_cluster,$(LEVEL)),$(PARTITION_DIR)/6_final.gds)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(GDS_FILES) $(call stamp,flow/gds.py)
	$(STEP_TIMER) klayout -zz -r flow/gds.py -rd design=$(LEVEL) -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" \
	  -rd empty="fakeram.*" -rd out=$@ > $(BUILD_DIR)/6_final.gds.log 2>&1 || (tail -20 $(BUILD_DIR)/6_final.gds.log; exit 1)
	tail -1 $(BUILD_DIR)/6_final.gds.log

# VIEWS
# One session for each corner, and one for each mode's constraints. The abstract is cut to
# the level's outline, where its DEF blocks part of the die (the cluster's notch).
SDC_MODES := func mbist shift
MODE_SDCS := $(foreach mode,$(SDC_MODES),$(BUILD_DIR)/$(LEVEL).$(mode).sdc)
$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(call stamp,flow/6_views.tcl scripts/merge_views.py constraints/$(LEVEL).views.sdc)
	CORNER=$* LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  $(call layout_run,flow/6_views.tcl) > $(BUILD_DIR)/6_views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/6_views_$*.log; exit 1)
	python3 scripts/merge_views.py --delays $(BUILD_DIR)/$(LEVEL)_$*.delays.lib --checks $(BUILD_DIR)/$(LEVEL)_$*.checks.lib --out $@
$(BUILD_DIR)/$(LEVEL).lef.raw: $(BUILD_DIR)/$(LEVEL)_slow.lib ;
$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/$(LEVEL).lef.raw $(BUILD_DIR)/6_final.def $(call stamp,scripts/shape_abstract.py)
	python3 scripts/shape_abstract.py --abstract $< --def $(BUILD_DIR)/6_final.def --tech $(firstword $(CELL_LEFS)) --out $@

$(MODE_SDCS): $(BUILD_DIR)/$(LEVEL).%.sdc: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef \
  $(call stamp,flow/6_views.tcl constraints/$(LEVEL).%.sdc constraints/$(LEVEL).ports.sdc)
	VIEW_MODE=$* $(call layout_run,flow/6_views.tcl) > $(BUILD_DIR)/6_views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/6_views_$*.log; exit 1)
	tail -1 $(BUILD_DIR)/6_views_$*.log

# VIEW CHECK
# The cluster's Liberty views against its flat timing, and its abstract against its routed
# DEF. Nothing is built here. The sessions run with the partition's library lists, in which
# tlc_chan links to its netlist, and CHECK_VIEW_DIR and CHECK_LEF may name spoiled copies.
CHECK_DIR         ?= build/check_views
CHECK_CLUSTER_DIR ?= build/tlc_cluster
CHECK_VIEW_DIR    ?= $(CHECK_CLUSTER_DIR)
CHECK_LEF      ?= $(CHECK_VIEW_DIR)/tlc_cluster.lef
check_views_session = VIEW_SOURCE=$(1) CLUSTER_DIR=$(CHECK_CLUSTER_DIR) CHECK_DIR=$(CHECK_DIR) CHECK_VIEW_DIR=$(CHECK_VIEW_DIR) \
  timeout 1800 $(call layout_run,flow/check_views.tcl) > $(CHECK_DIR)/$(1).log 2>&1
.PHONY: check-views check-views-sessions
ifeq ($(LEVEL),tlc_cluster)
check-views:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/*.results
	-$(MAKE) --no-print-directory LEVEL=tlc_chan CHECK_DIR=$(CHECK_DIR) CHECK_CLUSTER_DIR=$(CHECK_CLUSTER_DIR) \
	  CHECK_VIEW_DIR=$(CHECK_VIEW_DIR) check-views-sessions
	python3 scripts/check_views.py --dir $(CHECK_DIR) --lef $(CHECK_LEF) --def $(CHECK_CLUSTER_DIR)/6_final.def
else
check-views:
	@echo "check-views checks the cluster's views: run it with LEVEL=tlc_cluster"; exit 1
endif
check-views-sessions: override THREADS := 3
check-views-sessions:
	@for source in views flat; do \
	  $(call check_views_session,$$source) || { echo "$$source session did not finish:"; \
	    grep -v '^\[INFO' $(CHECK_DIR)/$$source.log | tail -4; exit 1; }; \
	  grep -h '^step time' $(CHECK_DIR)/$$source.log; \
	done

# HAND-OFF
# With LEVEL given, the GDS, netlist, parasitics and constraints of that routed level, with its
# abstract and timing views, in its build folder. The cluster also hands off each mode's
# constraints, which the chip reads.
#
# Without LEVEL, the hand-off of the release: both levels, once the cluster's views pass their
# check against its flat timing and layout, copied into one folder with their checksums.
HANDOFF_VIEWS := views $(if $(filter tlc_cluster,$(LEVEL)),$(MODE_SDCS))
RELEASE       := 1.3
RELEASE_DIR   := build/handoff/release-$(RELEASE)
.PHONY: release-handoff
ifeq ($(origin LEVEL),file)
handoff: release-handoff
else
handoff: $(BUILD_DIR)/6_final.gds $(HANDOFF_VIEWS) $(BUILD_DIR)/6_final.v \
  $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.sdc image
endif

# The files of a level's hand-off, as they are named in the release folder.
handoff_files = 6_final.gds:$(1).gds $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib 6_final.v:$(1).v \
  6_final.spef:$(1).spef 6_final.sdc:$(1).sdc $(if $(filter tlc_cluster,$(1)),$(foreach mode,$(SDC_MODES),$(1).$(mode).sdc))
copy_handoff = mkdir -p $(RELEASE_DIR)/$(1) && for item in $(call handoff_files,$(1)); do \
  from=$${item%%:*}; to=$${item\#*:}; cp build/$(1)/$$from $(RELEASE_DIR)/$(1)/$$to || exit 1; done

release-handoff:
	$(MAKE) LEVEL=tlc_chan handoff
	$(MAKE) LEVEL=tlc_cluster handoff
	$(MAKE) check-views LEVEL=tlc_cluster
	rm -rf $(RELEASE_DIR)
	$(call copy_handoff,tlc_chan)
	$(call copy_handoff,tlc_cluster)
	commit=$$(git rev-parse --short HEAD) && cd $(RELEASE_DIR) && \
	  { echo "# Release $(RELEASE) hand-off, built by make handoff at commit $$commit."; \
	  sha256sum tlc_chan/* tlc_cluster/*; } > MANIFEST.sha256
	@echo "release $(RELEASE) hand-off: $$(grep -vc '^#' $(RELEASE_DIR)/MANIFEST.sha256) files in $(RELEASE_DIR)"

# SIGN-OFF
# Both levels from a clean build, then the sign-off runs and the project's own checks: scan
# shift and reset simulations on both final netlists, the BIST session on them, flat timing,
# the views against flat timing, the targets and the directed benches. The cluster's run reads
# the partition's, so they go one after the other, and the own checks run beside the cluster's.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8
signoff:
	rm -rf build/tlc_chan build/tlc_cluster
	$(MAKE) LEVEL=tlc_chan handoff
	$(MAKE) LEVEL=tlc_cluster handoff
	$(MAKE) LEVEL=tlc_chan check-constraints check-floorplan check-gates equiv
	signoff run signoff/tlc_chan.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	status=0; \
	signoff run signoff/tlc_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_cluster.log 2>&1 & \
	cluster=$$!; \
	$(MAKE) LEVEL=tlc_chan gate-sim || status=1; \
	$(MAKE) LEVEL=tlc_cluster gate-sim gate-bist || status=1; \
	$(MAKE) flat-timing targets view-check || status=1; \
	$(MAKE) check-views LEVEL=tlc_cluster || status=1; \
	$(MAKE) directed || status=1; \
	wait $$cluster || status=1; \
	tail -n 3 build/signoff_cluster.log; exit $$status

# CHECKS
EQUIV_NETLIST ?= $(BUILD_DIR)/5_place.v
EQUIV_DIR     ?= $(BUILD_DIR)/equiv
EQUIV_RESETS  ?= rst_n $(if $(filter tlc_cluster,$(LEVEL)),presetn)
equiv: export EQUIV_RESETS := $(EQUIV_RESETS)
equiv: $(EQUIV_NETLIST)
	$(equivalence_run) $(EQUIV_NETLIST) $(BUILD_DIR)/stages $(EQUIV_DIR)

MODES := func mbist shift
check-constraints: $(BUILD_DIR)/5_place.odb
	for mode in $(MODES); do \
	  MODE=$$mode SDC=constraints/$(LEVEL).$$mode.sdc $(call layout_run,flow/check_constraints.tcl) \
	    > $(BUILD_DIR)/check_constraints.$$mode.log 2>&1 || { grep FINDING $(BUILD_DIR)/check_constraints.$$mode.log; \
	    tail -3 $(BUILD_DIR)/check_constraints.$$mode.log; exit 1; }; \
	  tail -2 $(BUILD_DIR)/check_constraints.$$mode.log | head -1; \
	done

# Every clock gate of the partition opens on scan_en in shift and follows its enable in capture.
GATES_NETLIST ?= $(BUILD_DIR)/6_final.v
GATES_MIN     ?= 80
check-gates: $(GATES_NETLIST)
	python3 scripts/check_gates.py --netlist $(GATES_NETLIST) --min-gates $(GATES_MIN)

check-floorplan: $(BUILD_DIR)/5_place.def $(BUILD_DIR)/5_2_stitch.chains
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/5_place.def --settings flow/$(LEVEL)/settings.tcl \
	  --chains $(BUILD_DIR)/5_2_stitch.chains --lef $(CELL_LEFS) $(MACRO_LEFS)

# CELL ROUTING TEST
# Six copies of every logic cell of the kit, placed among each other and routed with the
# partition's rows, taps, grid and layers. It fails on a missing report and on any router
# violation, and backs the reasons of the don't-use list.
CELL_ROUTE_DIR         ?= build/cell_route/u$(CELL_ROUTE_UTILIZATION)_s$(CELL_ROUTE_SEED)
CELL_ROUTE_SEED        ?= 1
CELL_ROUTE_UTILIZATION ?= 60
.PHONY: cell-route
cell-route: override THREADS := 4
cell-route:
	mkdir -p $(CELL_ROUTE_DIR)
	rm -f $(CELL_ROUTE_DIR)/route.drc.rpt
	python3 tests/cell_route/netlist.py --lef $(CELL_LEFS) --seed $(CELL_ROUTE_SEED) --out $(CELL_ROUTE_DIR)/cell_route.v
	CELL_ROUTE_DIR=$(CELL_ROUTE_DIR) CELL_ROUTE_UTILIZATION=$(CELL_ROUTE_UTILIZATION) \
	  $(call layout_run,tests/cell_route/route.tcl) > $(CELL_ROUTE_DIR)/route.log 2>&1 || (tail -5 $(CELL_ROUTE_DIR)/route.log; exit 1)
	@$(MAKE) --no-print-directory cell-route-report CELL_ROUTE_DIR=$(CELL_ROUTE_DIR)

.PHONY: cell-route-report
cell-route-report:
	@test -f $(CELL_ROUTE_DIR)/route.drc.rpt || { echo "cell-route: FAIL, no router report"; exit 1; }
	@violations=$$(grep -c 'violation type' $(CELL_ROUTE_DIR)/route.drc.rpt); \
	echo "cell-route: $$violations router violations ($(CELL_ROUTE_DIR))"; [ $$violations -eq 0 ]

# The partition through global placement, with its constraint checks, then the equivalence proof.
ci-flow:
	$(MAKE) LEVEL=tlc_chan place
	$(MAKE) LEVEL=tlc_chan check-constraints
	$(MAKE) LEVEL=tlc_chan check-floorplan
	$(MAKE) LEVEL=tlc_chan equiv

# A picture of any stage comes from OpenROAD itself, which reads the DEF of that stage. The
# resolution is in microns per pixel. The pictures in doc/images come from make picture.
STAGE ?= 6_final
IMAGE_RESOLUTION ?= 0.1
image: $(BUILD_DIR)/$(STAGE).def
	STAGE=$(STAGE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/$(STAGE).image.log 2>&1

model:
	$(MAKE) -C model

# HAND-OFF DOCUMENTS
# Generated from the routed layouts, the sign-off runs of both levels and flat timing as they
# stand in build/. The commits name the layouts and runs that the documents describe.
LAYOUT_COMMIT  ?= $(shell git rev-parse --short HEAD)
SIGNOFF_COMMIT ?= $(LAYOUT_COMMIT)
.PHONY: pin-order timing-results cell-census
# The lists are compared with those of release 1.2, for what the chip must take again.
PINS_SINCE ?= 20a87d0
pin-order:
	python3 scripts/pin_order.py --def build/tlc_chan/6_final.def $(LAYOUT_COMMIT) \
	  --def build/tlc_cluster/6_final.def $(LAYOUT_COMMIT) --since $(PINS_SINCE) --out-dir doc/pins

FLAT_LABEL ?= final layout
timing-results:
	python3 scripts/timing_results.py --signoff build/signoff/tlc_chan $(SIGNOFF_COMMIT) \
	  --signoff build/signoff/tlc_cluster $(SIGNOFF_COMMIT) --flat build/flat_timing $(LAYOUT_COMMIT) "$(FLAT_LABEL)" \
	  --sram-cell fakeram7_64x256 --sram-cell fakeram_32x46 --out doc/timing.rst

cell-census:
	python3 scripts/cell_census.py --def $(BUILD_DIR)/6_final.def --netlist $(BUILD_DIR)/1_synth.v

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean-level:
	rm -rf $(BUILD_DIR)

LEVEL   ?= tlc_chan
MODE    ?= func
THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build/$(LEVEL)
SDC          ?= constraints/$(LEVEL).$(MODE).sdc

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
ifeq ($(LEVEL),tlc_cluster)
MACROS     :=
macro_libs  = $(PARTITION_DIR)/tlc_chan_$(1).lib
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

# Small and fractional drives are kept out for routability. DFFHQx4 has no scan twin,
# and scan flops come in by the swap after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*

export LEVEL MODE THREADS PLATFORM_DIR BUILD_DIR SDC RTL_FILES PARAMETERS VT_LIST MACROS BLACKBOXES LIB_FILES LEF_FILES DONT_USE
export TOP := $(LEVEL)
export OUT_DIR := $(BUILD_DIR)
export TMPDIR := /tmp

include tools/tools.mk

.PHONY: synth floorplan scan pdn place views equiv check-constraints check-floorplan ci-flow image model clean-level
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb
views: $(BUILD_DIR)/$(LEVEL)_slow.lib $(BUILD_DIR)/$(LEVEL)_fast.lib

# STAGES
STAGE_INPUTS := flow/common.tcl flow/$(LEVEL)/settings.tcl $(SDC) constraints/$(LEVEL).ports.sdc

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(wildcard constraints/$(LEVEL).*.sdc) tools/synth.tcl $(call macro_libs,slow)
	mkdir -p $(BUILD_DIR)
	$(synthesis_run) > $(BUILD_DIR)/1_synth.log 2>&1 || (tail -20 $(BUILD_DIR)/1_synth.log; exit 1)
	tail -1 $(BUILD_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/2_floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(STAGE_INPUTS)
	$(call layout_run,flow/2_floorplan.tcl) > $(BUILD_DIR)/2_floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1)
	tail -1 $(BUILD_DIR)/2_floorplan.log

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb flow/3_scan.tcl $(STAGE_INPUTS)
	$(call layout_run,flow/3_scan.tcl) > $(BUILD_DIR)/3_scan.log 2>&1 || (tail -20 $(BUILD_DIR)/3_scan.log; exit 1)
	tail -1 $(BUILD_DIR)/3_scan.log

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_scan.odb flow/4_pdn.tcl flow/$(LEVEL)/pdn.tcl $(STAGE_INPUTS)
	$(call layout_run,flow/4_pdn.tcl) > $(BUILD_DIR)/4_pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/4_pdn.log; exit 1)
	tail -1 $(BUILD_DIR)/4_pdn.log

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_pdn.odb flow/5_place.tcl $(STAGE_INPUTS)
	$(call layout_run,flow/5_place.tcl) > $(BUILD_DIR)/5_place.log 2>&1 || (tail -20 $(BUILD_DIR)/5_place.log; exit 1)
	tail -1 $(BUILD_DIR)/5_place.log

$(BUILD_DIR)/3_scan.chains: $(BUILD_DIR)/3_scan.odb ;
$(BUILD_DIR)/5_place.def $(BUILD_DIR)/5_place.v: $(BUILD_DIR)/5_place.odb ;

# VIEWS
$(BUILD_DIR)/$(LEVEL)_slow.lib: $(BUILD_DIR)/5_place.odb flow/6_views.tcl constraints/$(LEVEL).views.sdc
	CORNER=slow $(call layout_run,flow/6_views.tcl) > $(BUILD_DIR)/6_views_slow.log 2>&1 || (tail -20 $(BUILD_DIR)/6_views_slow.log; exit 1)

$(BUILD_DIR)/$(LEVEL)_fast.lib: $(BUILD_DIR)/5_place.odb flow/6_views.tcl constraints/$(LEVEL).views.sdc
	CORNER=fast LIB_FILES="$(call cell_libs,FF) $(call macro_libs,fast)" \
	  $(call layout_run,flow/6_views.tcl) > $(BUILD_DIR)/6_views_fast.log 2>&1 || (tail -20 $(BUILD_DIR)/6_views_fast.log; exit 1)

# CHECKS
EQUIV_NETLIST ?= $(BUILD_DIR)/5_place.v
EQUIV_DIR     ?= $(BUILD_DIR)/equiv
equiv: $(EQUIV_NETLIST)
	$(equivalence_run) $(EQUIV_NETLIST) $(BUILD_DIR)/stages $(EQUIV_DIR) || \
	  (tail -20 $(EQUIV_DIR)/equiv.log; exit 1)
	tail -3 $(EQUIV_DIR)/equiv.log

MODES := func mbist shift
check-constraints: $(BUILD_DIR)/5_place.odb
	for mode in $(MODES); do \
	  MODE=$$mode SDC=constraints/$(LEVEL).$$mode.sdc $(call layout_run,flow/check_constraints.tcl) \
	    > $(BUILD_DIR)/check_constraints.$$mode.log 2>&1 || { grep FINDING $(BUILD_DIR)/check_constraints.$$mode.log; \
	    tail -3 $(BUILD_DIR)/check_constraints.$$mode.log; exit 1; }; \
	  tail -2 $(BUILD_DIR)/check_constraints.$$mode.log | head -1; \
	done

check-floorplan: $(BUILD_DIR)/5_place.def $(BUILD_DIR)/3_scan.chains
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/5_place.def --settings flow/$(LEVEL)/settings.tcl \
	  --chains $(BUILD_DIR)/3_scan.chains --lef $(CELL_LEFS) $(MACRO_LEFS)

# The partition through global placement, with its constraint checks, then the equivalence proof.
ci-flow:
	$(MAKE) LEVEL=tlc_chan place
	$(MAKE) LEVEL=tlc_chan check-constraints
	$(MAKE) LEVEL=tlc_chan check-floorplan
	$(MAKE) LEVEL=tlc_chan equiv

# Pictures come from OpenROAD itself, which reads the DEF of a stage.
STAGE ?= 5_place
image: $(BUILD_DIR)/$(STAGE).def
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/$(STAGE).image.log 2>&1

model:
	$(MAKE) -C model

clean-level:
	rm -rf $(BUILD_DIR)

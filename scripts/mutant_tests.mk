# MUTANT TESTS
# Directed benches for mutants that the locked benches let survive. A bench passes here only
# if it passes on the RTL and reports a failure on a copy of the RTL that carries its mutant.
# The copy is made in build/ by a sed, and the sed must change exactly one line.
MUTANT_TESTS_DIR ?= build/mutant_tests
MUTANT_MODELS    := tb/models/tlc_sram_model.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_32x46.sv \
                    tb/models/ICGx1_ASAP7_75t_R.sv
MUTANT_CELLS     := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_AO_RVT_TT_201020.v)
MUTANT_TIMEOUT   ?= 600

# mutant_files: RTL files, bench file, list to write
define mutant_files
	@mkdir -p $(dir $(3))
	@{ printf '%s\n' $(1) $(MUTANT_MODELS); printf -- '-v %s\n' $(MUTANT_CELLS); echo $(2); } > $(3)
endef

# mutant_copy: RTL file, sed expression, copy to write
define mutant_copy
	@mkdir -p $(dir $(3))
	@sed '$(2)' $(1) > $(3)
	@changed=$$(diff $(1) $(3) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "$(3): $$changed lines changed, expected 1"; exit 1; fi
endef

# mutant_bench: top, folder, runs, bench name
# Each run must pass on the RTL list and fail on the mutant list. A run is a name and its
# plusargs, joined by colons.
define mutant_bench
	@failed=0; \
	for run in $(3); do \
	  name=$${run%%:*}; plusargs=$$(echo $$run | cut -s -d: -f2- | tr : ' '); \
	  for design in rtl mutant; do \
	    status=0; timeout $(MUTANT_TIMEOUT) \
	      $(call gate_simulation_run,$(2)/$$design.f,$(1),$$plusargs) \
	      > $(2)/$$design-$$name.log 2>&1 || status=$$?; \
	    result=$$(grep -h -m1 '^$(4): \(PASS\|FAIL\)' $(2)/$$design-$$name.log); \
	    case "$$design $$status $$result" in \
	      "rtl 0 $(4): PASS"*) verdict=pass ;; \
	      "mutant "[1-9]*" $(4): FAIL"*) verdict="killed" ;; \
	      *) failed=$$((failed + 1)); verdict="MISS, exit $$status"; result=$${result:-no result} ;; \
	    esac; \
	    echo "$$name, $$design: $$verdict ($$result)"; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(4): PASS"; \
	else echo "$(4): FAIL, $$failed of $$(( 2 * $(words $(3)) )) runs"; exit 1; fi
endef

# TAG UPDATE ADDRESS
# A tag update taken while the read bus still holds another line's address. The mutant loads
# the whole lookup stage from the read port whenever its clock gate opens. The first run holds
# the line in the buffer, the second lets it reach DRAM before the update.
TAG_UPDATE_DIR  = $(MUTANT_TESTS_DIR)/tag-update-address
TAG_UPDATE_RUNS ?= buffer drained:+drain_first

.PHONY: tag-update-address
tag-update-address:
	$(call mutant_copy,rtl/tlc_fab_in.sv,s/if (fab_rd_ready) begin/if (1'\''b1) begin/,$(TAG_UPDATE_DIR)/mutant/tlc_fab_in.sv)
	$(call mutant_files,$(RTL_FILES),tests/directed/tag_update_address_tb.sv,$(TAG_UPDATE_DIR)/rtl.f)
	$(call mutant_files,$(subst rtl/tlc_fab_in.sv,$(TAG_UPDATE_DIR)/mutant/tlc_fab_in.sv,$(RTL_FILES)),tests/directed/tag_update_address_tb.sv,$(TAG_UPDATE_DIR)/mutant.f)
	$(call mutant_bench,tag_update_address_tb,$(TAG_UPDATE_DIR),$(TAG_UPDATE_RUNS),tag_update_address)

# QUEUE WRAP
# One full turn of a pending bank, drained until the bank is empty with its head and tail back
# at entry 0, then one more line. The mutant leaves entry 0 done when it is freed, so the
# empty bank frees it a second time and stops taking writes.
QUEUE_WRAP_DIR  = $(MUTANT_TESTS_DIR)/queue-wrap
QUEUE_WRAP_RUNS ?= wrap

.PHONY: queue-wrap
queue-wrap:
	$(call mutant_copy,rtl/tlc_pend_bank.sv,s/set_empty = free && head/set_empty = free \&\& i != 0 \&\& head/,$(QUEUE_WRAP_DIR)/mutant/tlc_pend_bank.sv)
	$(call mutant_files,$(RTL_FILES),tests/directed/queue_wrap_tb.sv,$(QUEUE_WRAP_DIR)/rtl.f)
	$(call mutant_files,$(subst rtl/tlc_pend_bank.sv,$(QUEUE_WRAP_DIR)/mutant/tlc_pend_bank.sv,$(RTL_FILES)),tests/directed/queue_wrap_tb.sv,$(QUEUE_WRAP_DIR)/mutant.f)
	$(call mutant_bench,queue_wrap_tb,$(QUEUE_WRAP_DIR),$(QUEUE_WRAP_RUNS),queue_wrap)

# COPY SOURCE
# A tag update copies a line that the drain has picked, while back-to-back writes fill the
# bank and hold off the copy's second word. The channel takes the source line during the copy.
# The mutant holds entry 2 in place of entry 0, so the source is freed and taken by the 15th
# write before the copy reads it. The runs differ in when the channel becomes ready.
COPY_SOURCE_DIR  = $(MUTANT_TESTS_DIR)/copy-source
COPY_SOURCE_RUNS ?= early:+release_delay=2 late:+release_delay=12

.PHONY: copy-source
copy-source:
	$(call mutant_copy,rtl/tlc_rmw.sv,s/hold_entry = src\[copier\];/hold_entry = copier ? src[1] : (src[0] | 5'\''b00010);/,$(COPY_SOURCE_DIR)/mutant/tlc_rmw.sv)
	$(call mutant_files,$(RTL_FILES),tests/directed/copy_source_tb.sv,$(COPY_SOURCE_DIR)/rtl.f)
	$(call mutant_files,$(subst rtl/tlc_rmw.sv,$(COPY_SOURCE_DIR)/mutant/tlc_rmw.sv,$(RTL_FILES)),tests/directed/copy_source_tb.sv,$(COPY_SOURCE_DIR)/mutant.f)
	$(call mutant_bench,copy_source_tb,$(COPY_SOURCE_DIR),$(COPY_SOURCE_RUNS),copy_source)

.PHONY: mutant-tests
mutant-tests: tag-update-address queue-wrap copy-source

# equivalence: eqcheck proves each level's last netlist equal to its RTL
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_LEVELS ?= $(LEVELS)
EQCHECK_THREADS ?= $(THREADS)
EQCHECK_WALL_S ?= 3600

# the placed netlist until the flow writes a routed one; set EQCHECK_NETLIST_LEVEL to build/LEVEL/final.v then
# EQUIVALENCE_STAGE = final takes the routed netlist of every level.
EQUIVALENCE_STAGE ?= place
ifeq ($(EQUIVALENCE_STAGE),final)
$(foreach l,$(LEVELS),$(eval EQCHECK_NETLIST_$(l) ?= $(BUILD)/$(l)/final.v))
else
$(foreach l,$(LEVELS),$(eval EQCHECK_NETLIST_$(l) ?= $(EQCHECK_DIR)/$(l)/place.v))
endif

EQCHECK_CLOCKS_qrs_bank := clk
EQCHECK_CLOCKS_qrs_dispatch := clk
EQCHECK_CLOCKS_qrs_top := clk cfg_clk

.PHONY: eqcheck $(foreach l,$(LEVELS),$(l)_eqcheck $(l)_eqcheck_stages)
eqcheck: $(foreach l,$(EQCHECK_LEVELS),$(l)_eqcheck)

# The flow's files are read, never made from here, so that a check never starts the flow.
define eqcheck_rules
$(1)_eqcheck: $(1)_eqcheck_stages $(if $(filter $(EQCHECK_DIR)/$(1)/place.v,$(EQCHECK_NETLIST_$(1))),$(EQCHECK_DIR)/$(1)/place.v)
	@LEVEL=$(1) NETLIST=$(EQCHECK_NETLIST_$(1)) WORK_DIR=$(EQCHECK_DIR)/$(1) RTL_FILES="$(RTL_$(1))" \
	  BLACK_BOXES="$(BLACK_BOXES_$(1))" LIB_FILES="$(LIB_FILES_SS)" \
	  MACRO_LIB_FILES="$(foreach m,$(MEMORIES_$(1)),$(LIB_DIR)/$(m).lib)" CLOCKS="$(EQCHECK_CLOCKS_$(1))" \
	  STAGES=$(EQCHECK_DIR)/$(1)/stages THREADS=$(EQCHECK_THREADS) WALL_S=$(EQCHECK_WALL_S) tools/eqcheck

# synthesis again with its inner stages kept; it must give the flow's netlist byte for byte
$(1)_eqcheck_stages:
	@test -s $(BUILD)/$(1)/synth.v || { echo "eqcheck: $(BUILD)/$(1)/synth.v is missing"; exit 1; }
	@if ! cmp -s $(EQCHECK_DIR)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v || ! test -s $(EQCHECK_DIR)/$(1)/stages/ladder.txt; then \
	  rm -rf $(EQCHECK_DIR)/$(1)/synth $(EQCHECK_DIR)/$(1)/stages; \
	  mkdir -p $(EQCHECK_DIR)/$(1)/synth; \
	  DESIGN_TOP=$(1) SYNTH_DIR=$(EQCHECK_DIR)/$(1)/synth RTL_FILES="$(RTL_$(1))" BLACK_BOXES="$(BLACK_BOXES_$(1))" \
	    LIB_FILES="$(LIB_FILES_SS)" EQCHECK_STAGES=$(EQCHECK_DIR)/$(1)/stages $(call level_env,$(1)) \
	    gatesyn tools/eqcheck_synth.tcl > $(EQCHECK_DIR)/$(1)/synth.log 2>&1 || { tail -5 $(EQCHECK_DIR)/$(1)/synth.log; exit 1; }; \
	  cmp $(EQCHECK_DIR)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v || \
	    { echo "eqcheck: synthesis with stages differs from $(BUILD)/$(1)/synth.v"; exit 1; }; \
	fi

$(EQCHECK_DIR)/$(1)/place.v: FORCE
	@test -s $(BUILD)/$(1)/place.odb || { echo "eqcheck: $(BUILD)/$(1)/place.odb is missing"; exit 1; }
	@mkdir -p $$(@D)
	@EQCHECK_DB=$(BUILD)/$(1)/place.odb EQCHECK_NETLIST=$$@ $(LAYOUT_RUN) tools/eqcheck_netlist.tcl \
	  > $(EQCHECK_DIR)/$(1)/netlist.log 2>&1 || { cat $(EQCHECK_DIR)/$(1)/netlist.log; exit 1; }
endef
$(foreach l,$(LEVELS),$(eval $(call eqcheck_rules,$(l))))

# names that the Makefile's users and CI call, free of the tool's name
.PHONY: equivalence $(foreach l,$(LEVELS),$(l)_equivalence)
equivalence: eqcheck
$(foreach l,$(LEVELS),$(eval $(l)_equivalence: $(l)_eqcheck))

# the session registers of the dispatch as arrays, against their last packed form
REGS_FROZEN_REVISION ?= e40dba65ae4d7a0eb8a314703ba2336b52fd8984
REGS_CANDIDATE ?= rtl/qrs_dispatch_regs.sv

.PHONY: qrs_dispatch_regs_rtl_equivalence
qrs_dispatch_regs_rtl_equivalence:
	@MODULE=qrs_dispatch_regs GOLDEN_REVISION=$(REGS_FROZEN_REVISION) GOLDEN_FILE=rtl/qrs_dispatch_regs.sv \
	  CANDIDATE_FILE=$(REGS_CANDIDATE) PACKAGE_FILES=rtl/qrs_pkg.sv \
	  REGISTER_MAP="depth:session_depth:8 interval:session_interval:16" \
	  WORK_DIR=$(EQCHECK_DIR)/qrs_dispatch_regs_rtl LIB_FILES="$(LIB_FILES_SS)" THREADS=$(EQCHECK_THREADS) \
	  WALL_S=$(EQCHECK_WALL_S) tools/eqcheck_rtl

# Mutants of the sign-off draw, each a patch of the RTL, proved against the RTL from reset in both directions.
# A case names the patch, the top, and the context modules, such as one that stands for the interface rules at
# its pins or a stand-in for a source file of the same name.
# MUTANT_LEVEL_case names the level whose sources and memories the case reads, the bank unless set.
MUTANT_DIR := tests/cases/mutants
MUTANT_WALL_S ?= 900
MUTANT_CASES := bank_8_update bank_8_context bank_14_slice bank_90_bank bank_90_context bank_103_bank \
  bank_103_context bank_1_context bank_21_update update_rewrite \
  dispatch_16_lane dispatch_16_buckets dispatch_20_lane dispatch_101_lane dispatch_101_buckets \
  dispatch_109_window dispatch_109_dispatch top_98_slice top_99_backoff top_99_slice top_107_slice \
  dispatch_20_masked dispatch_90_lane dispatch_90_masked lane_rewrite_masked
MUTANT_bank_8_update := bank_8 qrs_slice_update
MUTANT_bank_8_context := bank_8 qrs_bank_context qrs_bank_context
MUTANT_bank_14_slice := bank_14 qrs_slice
MUTANT_bank_90_bank := bank_90 qrs_bank
MUTANT_bank_90_context := bank_90 qrs_bank_context qrs_bank_context
MUTANT_bank_103_bank := bank_103 qrs_bank
MUTANT_bank_103_context := bank_103 qrs_bank_context qrs_bank_context
# mutants that the testbench catches, which every proof must refuse
MUTANT_bank_1_context := bank_1 qrs_bank_context qrs_bank_context
MUTANT_bank_21_update := bank_21 qrs_slice_update
# a rewrite that keeps the function, which the proof must pass
MUTANT_update_rewrite := update_rewrite qrs_slice_update

# survivors of the dispatch's draw (run D5); each patch changes the module, so both lanes carry 16, 20 and 101
MUTANT_dispatch_16_lane := dispatch_16 qrs_dispatch_bucket_lane
MUTANT_dispatch_16_buckets := dispatch_16 qrs_dispatch_underlying_buckets
MUTANT_dispatch_20_lane := dispatch_20 qrs_dispatch_bucket_lane
MUTANT_dispatch_20_masked := dispatch_20 qrs_dispatch_bucket_lane qrs_regfile_128x64
MUTANT_dispatch_101_lane := dispatch_101 qrs_dispatch_bucket_lane
MUTANT_dispatch_101_buckets := dispatch_101 qrs_dispatch_underlying_buckets
MUTANT_dispatch_109_window := dispatch_109 qrs_dispatch_window
MUTANT_dispatch_109_dispatch := dispatch_109 qrs_dispatch
# caught by the buckets run in D5, which every proof must refuse
MUTANT_dispatch_90_lane := dispatch_90 qrs_dispatch_bucket_lane
MUTANT_dispatch_90_masked := dispatch_90 qrs_dispatch_bucket_lane qrs_regfile_128x64
# the write enable written with De Morgan's law, which the proof must pass with the masked file
MUTANT_lane_rewrite_masked := lane_rewrite qrs_dispatch_bucket_lane qrs_regfile_128x64
$(foreach c,$(filter dispatch_% lane_%,$(MUTANT_CASES)),$(eval MUTANT_LEVEL_$(c) := qrs_dispatch))

# survivors of the top's draw (run M7), in one slice of bank 2 there and in every slice of the copy
MUTANT_top_98_slice := top_98 qrs_slice
MUTANT_top_99_backoff := top_99 qrs_slice_backoff
MUTANT_top_99_slice := top_99 qrs_slice
MUTANT_top_107_slice := top_107 qrs_slice

mutant_level = $(or $(MUTANT_LEVEL_$(1)),qrs_bank)

.PHONY: $(foreach c,$(MUTANT_CASES),$(c)_mutant_eqcheck)
define mutant_rules
$(1)_mutant_eqcheck:
	@CASE=$(1) PATCH=$(MUTANT_DIR)/$(word 1,$(MUTANT_$(1))).patch TOP=$(word 2,$(MUTANT_$(1))) \
	  CONTEXT_FILES="$(foreach m,$(wordlist 3,9,$(MUTANT_$(1))),$(MUTANT_DIR)/$(m).sv)" \
	  WORK_DIR=$(EQCHECK_DIR)/mutants/$(1) RTL_FILES="$(RTL_$(call mutant_level,$(1)))" LIB_FILES="$(LIB_FILES_SS)" \
	  MACRO_LIB_FILES="$(foreach m,$(MEMORIES_$(call mutant_level,$(1))),$(LIB_DIR)/$(m).lib)" THREADS=$(EQCHECK_THREADS) \
	  WALL_S=$(MUTANT_WALL_S) RESET_CYCLES=3 tools/mutant_eqcheck
endef
$(foreach c,$(MUTANT_CASES),$(eval $(call mutant_rules,$(c))))

# the same, free of the tool's name
.PHONY: $(foreach c,$(MUTANT_CASES),$(c)_mutant_proof)
$(foreach c,$(MUTANT_CASES),$(eval $(c)_mutant_proof: $(c)_mutant_eqcheck))

include tools/tools.mk

LEVELS := qrs_bank qrs_dispatch qrs_top
PARTITIONS := qrs_bank qrs_dispatch
THREADS ?= 4
# The layout's results depend on its thread count, so each level runs at its own, whatever THREADS is.
LAYOUT_THREADS_qrs_bank := 8
LAYOUT_THREADS_qrs_dispatch := 6
LAYOUT_THREADS_qrs_top := 6
BUILD := build
SIGNOFF_MODE ?= func

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
FLAVOURS := L R SL
cell_libs = $(foreach vt,$(FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MEMORIES := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export PLATFORM_DIR
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_FILES_SS := $(call cell_libs,SS)
export LIB_FILES_FF := $(call cell_libs,FF)
export LIB_FILES_TT := $(call cell_libs,TT)
CELL_GDS := $(foreach vt,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
export THREADS SIGNOFF_MODE
export FLOW_DIR := flow
export SIGNOFF_SDC_DIR := /opt/signoff

# Flops without a scan twin are barred, so that every flop can become SDFH. The kit's own bar on the
# smallest drive strengths is kept, since their pins crowd M1.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# sources of each level; the top reads the partitions' sources only for their ports
RTL_SHARED := rtl/qrs_pkg.sv rtl/qrs_sram_256x64.sv rtl/qrs_sram_256x32.sv rtl/qrs_regfile_128x64.sv \
  rtl/qrs_clock_gate.sv rtl/qrs_sync_bit.sv rtl/qrs_reset_bypass.sv rtl/qrs_reset_sync.sv
RTL_qrs_bank = $(RTL_SHARED) $(sort $(wildcard rtl/qrs_slice*.sv)) rtl/qrs_bank.sv
RTL_qrs_dispatch = $(RTL_SHARED) $(sort $(filter-out rtl/qrs_dispatch.sv,$(wildcard rtl/qrs_dispatch*.sv))) rtl/qrs_dispatch.sv
RTL_qrs_top = $(RTL_qrs_bank) $(RTL_qrs_dispatch) $(sort $(wildcard rtl/qrs_ingress*.sv rtl/qrs_cfg_*.sv \
  rtl/qrs_egress*.sv)) rtl/qrs_empty_underlyings.sv rtl/qrs_top.sv
BLACK_BOXES_qrs_top := qrs_bank qrs_dispatch

SDC_qrs_bank ?= constraints/qrs_bank.sdc
SDC_qrs_dispatch ?= constraints/qrs_dispatch.sdc
SDC_qrs_top ?= constraints/qrs_top.sdc

# memories by level; the top takes the partitions as blocks
MEMORIES_qrs_bank := $(MEMORIES)
MEMORIES_qrs_dispatch := fakeregfile_128x64
MEMORIES_qrs_top :=
BLOCK_LEFS_qrs_top = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
BLOCK_LIBS_qrs_top = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_ss.lib)
BLOCK_LIBS_FF_qrs_top = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_ff.lib)
BLOCK_LIBS_TT_qrs_top = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_tt.lib)

# The memories have no layout in the kit, so the GDS keeps their LEF pins only.
GDS_ALLOW_EMPTY := fakeram* fakeregfile*

# GDS merge: KLayout's Python module
GDS_RUN = $(or $(PYTHON_EXE),python3)

FLOW_COMMON := flow/common.tcl flow/report.tcl
FLOORPLAN_SCRIPTS = $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/floorplan_$(1).tcl flow/$(1).tcl \
  $(wildcard flow/scan_swap.tcl)
PLACE_SCRIPTS = $(FLOW_COMMON) flow/place.tcl flow/$(1).tcl $(wildcard flow/scan_stitch.tcl)
CTS_SCRIPTS = $(FLOW_COMMON) flow/cts.tcl flow/$(1).tcl $(if $(filter qrs_top,$(1)),flow/htree.tcl flow/tap_report.tcl flow/removal.tcl,flow/cts_partition.tcl)
ROUTE_SCRIPTS = $(FLOW_COMMON) flow/route.tcl flow/$(1).tcl
ECO_SCRIPTS = $(FLOW_COMMON) flow/eco_extract.tcl flow/port_reference.tcl $(if $(filter qrs_top,$(1)),flow/shift_hold.tcl flow/hold_ease.tcl) flow/eco.tcl flow/$(1).tcl
FINAL_SCRIPTS = $(FLOW_COMMON) flow/final.tcl flow/gds.py flow/$(1).tcl $(if $(filter qrs_top,$(1)),flow/tap_report.tcl)

# A stage is redone when the hash of its inputs and settings changes. Each key file is rewritten
# only then, so its date moves with its content and make compares keys, not sources.
define update_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# one run at a time in a level's folder, whoever starts it
lock = flock $(BUILD)/$(1)/.lock

level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) THREADS=$(LAYOUT_THREADS_$(1)) \
  MACRO_LIB_FILES="$(foreach m,$(MEMORIES_$(1)),$(LIB_DIR)/$(m).lib)" \
  MACRO_LEFS="$(foreach m,$(MEMORIES_$(1)),$(LEF_DIR)/$(m).lef)" BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
  BLOCK_LIBS_SS="$(BLOCK_LIBS_$(1))" BLOCK_LIBS_FF="$(BLOCK_LIBS_FF_$(1))" BLOCK_LIBS_TT="$(BLOCK_LIBS_TT_$(1))"

.PHONY: all synth floorplan place cts route eco final views clean \
  $(foreach l,$(LEVELS),$(l)_synth $(l)_floorplan $(l)_place $(l)_cts $(l)_route $(l)_eco $(l)_final) \
  $(foreach p,$(PARTITIONS),$(p)_views)
all: place
synth: $(foreach l,$(LEVELS),$(l)_synth)
floorplan: $(foreach l,$(LEVELS),$(l)_floorplan)
place: $(foreach l,$(LEVELS),$(l)_place)
cts: $(foreach l,$(LEVELS),$(l)_cts)
route: $(foreach l,$(LEVELS),$(l)_route)
eco: $(foreach l,$(LEVELS),$(l)_eco)
final: $(foreach l,$(LEVELS),$(l)_final)
views: $(foreach p,$(PARTITIONS),$(p)_views)

define level_rules
$(1)_synth: $(BUILD)/$(1)/synth.v
$(1)_floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)_place: $(BUILD)/$(1)/place.odb
$(1)_cts: $(BUILD)/$(1)/cts.odb
$(1)_route: $(BUILD)/$(1)/route.odb
$(1)_eco: $(BUILD)/$(1)/eco.odb
$(1)_final: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/synth.key: FORCE
	$$(call update_key,$$@,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl,$(SYNTH_VERSION) $(LIB_FILES_SS) $(MEMORIES_$(1)) $(DONT_USE_CELLS) $(BLACK_BOXES_$(1)) $(SIGNOFF_MODE))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/synth
	@DESIGN_TOP=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth RTL_FILES="$(RTL_$(1))" BLACK_BOXES="$(BLACK_BOXES_$(1))" \
	  LIB_FILES="$(LIB_FILES_SS)" $(call level_env,$(1)) \
	  $(call lock,$(1)) $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1
	cp $(BUILD)/$(1)/synth/synth.v $$@

$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/synth.v $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_LIBS_FF_$(1)) FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(call FLOORPLAN_SCRIPTS,$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)),$(LAYOUT_VERSION) $(LAYOUT_THREADS_$(1)) $(SIGNOFF_MODE))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.key
	@NETLIST=$(BUILD)/$(1)/synth.v $(call level_env,$(1)) \
	  $(call lock,$(1)) $(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1
	@$(call level_env,$(1)) STAGE=floorplan $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/floorplan_picture.log 2>&1

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/floorplan.key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(call PLACE_SCRIPTS,$(1)),$(LAYOUT_VERSION) $(LAYOUT_THREADS_$(1)) $(SIGNOFF_MODE))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.key $(BUILD)/$(1)/floorplan.odb
	@$(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/place.tcl > $(BUILD)/$(1)/place.log 2>&1
	@$(call level_env,$(1)) STAGE=place $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/place_picture.log 2>&1
	@cat $(BUILD)/$(1)/reports/place_summary.txt

$(BUILD)/$(1)/cts.key: $(BUILD)/$(1)/place.key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(call CTS_SCRIPTS,$(1)),$(LAYOUT_VERSION) $(LAYOUT_THREADS_$(1)) $(SIGNOFF_MODE))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.key $(BUILD)/$(1)/place.odb
	@$(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1
	$(if $(filter qrs_top,$(1)),@SIGNOFF_MODE=shift $(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/removal.tcl \
	  > $(BUILD)/$(1)/removal.log 2>&1 || { tail -3 $(BUILD)/$(1)/removal.log; exit 1; }; grep '^removal:' $(BUILD)/$(1)/removal.log)
	@$(call level_env,$(1)) STAGE=cts $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/cts_picture.log 2>&1
	@cat $(BUILD)/$(1)/reports/cts_summary.txt

$(BUILD)/$(1)/route.key: $(BUILD)/$(1)/cts.key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(call ROUTE_SCRIPTS,$(1)),$(LAYOUT_VERSION) $(LAYOUT_THREADS_$(1)) $(SIGNOFF_MODE))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.key $(BUILD)/$(1)/cts.odb
	@$(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/route.tcl > $(BUILD)/$(1)/route.log 2>&1
	@$(call level_env,$(1)) STAGE=route $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/route_picture.log 2>&1
	@cat $(BUILD)/$(1)/reports/route_summary.txt

$(BUILD)/$(1)/eco.key: $(BUILD)/$(1)/route.key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(call ECO_SCRIPTS,$(1)),$(LAYOUT_VERSION) $(LAYOUT_THREADS_$(1)) $(SIGNOFF_MODE))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.key $(BUILD)/$(1)/route.odb
	@$(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/eco_extract.tcl > $(BUILD)/$(1)/eco_extract.log 2>&1
	@for corner in ss ff; do \
	  $(call level_env,$(1)) VIEW_CORNER=$$$$corner $(call lock,$(1)) $(LAYOUT_RUN) flow/port_reference.tcl \
	    > $(BUILD)/$(1)/port_reference_$$$$corner.log 2>&1 || { tail -3 $(BUILD)/$(1)/port_reference_$$$$corner.log; exit 1; }; \
	  grep '^port reference:' $(BUILD)/$(1)/port_reference_$$$$corner.log; \
	done
	@$(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1
	@grep '^eco:' $(BUILD)/$(1)/eco.log
	$(if $(filter qrs_top,$(1)),@for step in extract:func:ss ease:func:- protect:func:ss repair:shift:ff; do \
	  set -- $$$$(echo $$$$step | tr : ' '); \
	  if [ $$$$1 = ease ]; then \
	    SIGNOFF_MODE=$$$$2 $(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/hold_ease.tcl \
	      > $(BUILD)/$(1)/hold_ease.log 2>&1 || { tail -3 $(BUILD)/$(1)/hold_ease.log; exit 1; }; \
	    grep '^hold ease:' $(BUILD)/$(1)/hold_ease.log | tail -1; continue; \
	  fi; \
	  SHIFT_HOLD_STEP=$$$$1 SIGNOFF_MODE=$$$$2 VIEW_CORNER=$$$$3 $(call level_env,$(1)) $(call lock,$(1)) \
	    $(LAYOUT_RUN) flow/shift_hold.tcl > $(BUILD)/$(1)/shift_hold_$$$$1.log 2>&1 \
	    || { tail -3 $(BUILD)/$(1)/shift_hold_$$$$1.log; exit 1; }; \
	  grep '^shift hold:' $(BUILD)/$(1)/shift_hold_$$$$1.log | grep -v ' before$$$$\| after$$$$'; \
	done)
	@cat $(BUILD)/$(1)/reports/eco_summary.txt

$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/eco.key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(call FINAL_SCRIPTS,$(1)),$(LAYOUT_VERSION) $(LAYOUT_THREADS_$(1)) $(SIGNOFF_MODE) $(CELL_GDS) $(GDS_ALLOW_EMPTY))

# The DEF is streamed with every LEF named by its full path, since the layer map's own LEF paths count
# from the DEF's folder.
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.key $(BUILD)/$(1)/eco.odb
	@$(call level_env,$(1)) $(call lock,$(1)) $(LAYOUT_RUN) flow/final.tcl > $(BUILD)/$(1)/final.log 2>&1
	@$(GDS_RUN) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MEMORIES_$(1)),$(LEF_DIR)/$(m).lef) $(abspath $(BLOCK_LEFS_$(1))) \
	  --gds $(CELL_GDS) $(foreach p,$(BLACK_BOXES_$(1)),$(BUILD)/$(p)/final.gds) --allow-empty $(foreach g,$(GDS_ALLOW_EMPTY),'$(g)') \
	  --out $(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/gds.log 2>&1 || { tail -3 $(BUILD)/$(1)/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/$(1)/gds.log
	@cat $(BUILD)/$(1)/reports/final_summary.txt
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# Partitions as blocks of the top: an abstract and one timing view a corner, each corner in a session of its
# own, from the final database.
view_stage = final

define partition_rules
$(1)_views: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib

$(BUILD)/$(1)/views.key: $(BUILD)/$(1)/$(call view_stage,$(1)).key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) $(FLOW_COMMON) flow/views.tcl flow/$(1).tcl,$(LAYOUT_VERSION) $(call view_stage,$(1)) $(LIB_FILES_TT) $(SIGNOFF_MODE))

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib &: \
    $(BUILD)/$(1)/views.key $(BUILD)/$(1)/$(call view_stage,$(1)).odb
	@for corner in ss tt ff; do \
	  $(call level_env,$(1)) VIEW_STAGE=$(call view_stage,$(1)) VIEW_CORNER=$$$$corner \
	    $(call lock,$(1)) $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 || exit 1; \
	done
	@echo "views of $(1) from its $(call view_stage,$(1)) database"
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_rules,$(p))))

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

FORCE:

# equivalence of each level's last netlist, and the four-state reset check
include tools/eqcheck.mk tools/reset_xcheck.mk

include handoff.mk

# the throttle run's crowded retry rounds alone: tried series below others in one word of each local slice of bank 0
.PHONY: throttle_word
throttle_word:
	@RUN_DIR=$(BUILD)/throttle_word SOURCES="$(RTL_qrs_top) $(wildcard models/*.v) tb/qrs_tb_pkg.sv tb/qrs_tb.sv" \
	  INCLUDE=tb TEST=throttle_word PERIOD_NS=0.8 THREADS=$(THREADS) $(BENCH_RUN)

# the project's own target scripts, for every level; the top's first, since each partition's drop sum reads the
# top's own drop estimate
TARGET_LEVELS := qrs_top $(PARTITIONS)
.PHONY: targets
targets:
	@status=0; for level in $(TARGET_LEVELS); do THREADS=$(THREADS) scripts/targets $$level || status=1; done; exit $$status

# The scan shift simulation through every chain of the top's final netlist, the partitions' chains reached
# through the top's scan pins in the order of the top's scan ports (four of each bank, then the dispatch's).
SCAN_CHAIN_REPORTS = $(BUILD)/qrs_top/scan_chains.rpt \
  $(foreach offset,0 4 8 12,$(BUILD)/qrs_bank/scan_chains.rpt@$(offset)) $(BUILD)/qrs_dispatch/scan_chains.rpt@16
.PHONY: scan_shift
scan_shift: final
	@mkdir -p $(BUILD)/scan_shift
	@SCAN_SIM_RUN="$(SCAN_SIM_RUN)" THREADS=$(THREADS) tclsh scripts/scan_shift_sim -top qrs_top -out $(BUILD)/scan_shift/qrs_top \
	  $(foreach report,$(SCAN_CHAIN_REPORTS),-chains $(report)) $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.v) \
	  > $(BUILD)/scan_shift/qrs_top.log 2>&1 || { tail -3 $(BUILD)/scan_shift/qrs_top.log; exit 1; }
	@tail -1 $(BUILD)/scan_shift/qrs_top.log

# Every level from the checkout to GDS with its hand-off views, then the sign-off command on each, partitions
# first, the project's own target scripts, and the scan shift and four-state reset simulations of the final
# netlists. A failure of one level does not stop the others; the last line fails the target if any did.
.PHONY: signoff
signoff: final views handoff
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/failed
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(THREADS) || echo $$level >> $(BUILD)/signoff/failed; \
	done
	@for level in $(TARGET_LEVELS); do \
	  THREADS=$(THREADS) scripts/targets $$level || echo targets/$$level >> $(BUILD)/signoff/failed; \
	done
	@$(MAKE) --no-print-directory scan_shift || echo scan_shift >> $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory reset_xcheck_final || echo reset_xcheck_final >> $(BUILD)/signoff/failed
	@if [ -s $(BUILD)/signoff/failed ]; then echo "signoff: failed:" $$(cat $(BUILD)/signoff/failed); exit 1; fi

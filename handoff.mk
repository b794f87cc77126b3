HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

handoff_names = $(1).gds $(1).lef $(1).v $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib $(1)_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(1)_$(m).sdc)
HANDOFF_FILES := $(foreach l,$(LEVELS),$(addprefix $(HANDOFF)/,$(call handoff_names,$(l)))) \
  $(HANDOFF)/qrs_top_tap_arrivals.txt

.PHONY: handoff qrs_top_views
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest
	@scripts/handoff_manifest $(HANDOFF) $(notdir $(HANDOFF_FILES))

# The chip carries four copies of the top, so the top gets the partitions' views too, written by the same
# script one corner a session. The partitions' Liberty goes into every arc through them, so it is hashed.
qrs_top_views: $(BUILD)/qrs_top/qrs_top.lef $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/qrs_top/qrs_top_$(c).lib)

$(BUILD)/qrs_top/views.key: $(BUILD)/qrs_top/final.key $(BLOCK_LIBS_qrs_top) $(BLOCK_LIBS_TT_qrs_top) \
    $(BLOCK_LIBS_FF_qrs_top) FORCE
	$(call update_key,$@,$< $(SDC_qrs_top) $(FLOW_COMMON) flow/views.tcl flow/qrs_top.tcl $(BLOCK_LIBS_qrs_top) \
	  $(BLOCK_LIBS_TT_qrs_top) $(BLOCK_LIBS_FF_qrs_top),$(LAYOUT_VERSION) final $(LIB_FILES_TT) $(SIGNOFF_MODE))

$(BUILD)/qrs_top/qrs_top.lef $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/qrs_top/qrs_top_$(c).lib) &: \
    $(BUILD)/qrs_top/views.key $(BUILD)/qrs_top/final.odb
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call level_env,qrs_top) VIEW_STAGE=final VIEW_CORNER=$$corner \
	    $(call lock,qrs_top) $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/qrs_top/views_$$corner.log 2>&1 \
	    || { tail -3 $(BUILD)/qrs_top/views_$$corner.log; exit 1; }; \
	done
	@echo "views of qrs_top from its final database"

$(HANDOFF)/qrs_top_tap_arrivals.txt: $(BUILD)/qrs_top/final.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/qrs_top/reports/tap_arrivals.txt $@

# The constraints of each mode are written as the timer reads them on the final layout, so that every port
# budget names its reference register and needs neither the mode variable nor the sign-off command's procedures.
HANDOFF_SDC_SCRIPTS := $(FLOW_COMMON) scripts/handoff_sdc.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl

define handoff_level_rules
$(BUILD)/$(1)/handoff_sdc.key: $(BUILD)/$(1)/final.key FORCE
	$$(call update_key,$$@,$$< $(SDC_$(1)) flow/$(1).tcl $(HANDOFF_SDC_SCRIPTS),$(LAYOUT_VERSION) $(HANDOFF_MODES))

$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(m).sdc) &: $(BUILD)/$(1)/handoff_sdc.key $(BUILD)/$(1)/final.odb
	@mkdir -p $(HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$$$mode HANDOFF_SDC=$(HANDOFF)/$(1)_$$$$mode.sdc $(call level_env,$(1)) \
	    $(call lock,$(1)) $(LAYOUT_RUN) scripts/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_sdc_$$$$mode.log 2>&1 \
	    || { tail -3 $(BUILD)/$(1)/handoff_sdc_$$$$mode.log; exit 1; }; \
	done

$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(BUILD)/$(1)/final.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)_%.spef: $(BUILD)/$(1)/final.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/$(1)/$(1)_$$*.spef $$@

$(HANDOFF)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $(HANDOFF)
	cp $$< $$@
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_level_rules,$(l))))

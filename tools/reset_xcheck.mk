# four-state reset check of the top in Poppy: on the RTL, and on the synthesized or the final netlists of all levels
# together
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_THREADS ?= $(THREADS)
XCHECK_BENCH := tb/qrs_reset_xcheck.sv
XCHECK_RTL_FILES ?= $(RTL_qrs_top) $(wildcard models/*.v)
XCHECK_NETLISTS ?= $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
XCHECK_MEMORY_MODELS := $(foreach m,$(MEMORIES),models/$(m).v)

.PHONY: reset_xcheck reset_xcheck_rtl reset_xcheck_netlist reset_xcheck_final
reset_xcheck: reset_xcheck_rtl reset_xcheck_netlist

reset_xcheck_rtl:
	@RUN_DIR=$(XCHECK_DIR)/rtl SOURCES="$(XCHECK_RTL_FILES) $(XCHECK_BENCH)" SEED=$(XCHECK_SEED) \
	  THREADS=$(XCHECK_THREADS) tools/reset_xcheck

# the netlists read the kit's cell models, without their timing
reset_xcheck_netlist:
	@RUN_DIR=$(XCHECK_DIR)/netlist SOURCES="rtl/qrs_pkg.sv $(XCHECK_NETLISTS) $(XCHECK_MEMORY_MODELS) $(XCHECK_BENCH)" \
	  CELL_MODELS=$(PLATFORM_DIR)/verilog/stdcell FLAVOURS="$(FLAVOURS)" SEED=$(XCHECK_SEED) \
	  THREADS=$(XCHECK_THREADS) tools/reset_xcheck

# the same on each level's final netlist, as routed
reset_xcheck_final: final
	@$(MAKE) --no-print-directory reset_xcheck_netlist XCHECK_DIR=$(XCHECK_DIR)/final \
	  XCHECK_NETLISTS="$(foreach l,$(LEVELS),$(BUILD)/$(l)/final.v)"

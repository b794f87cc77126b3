# synthesis: gatesyn, driven by its own Tcl script
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_RUN = gatesyn tools/synth.tcl

# floorplan, placement, later clock tree and routing: laypnr, which runs OpenROAD Tcl
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)

# pictures: OpenROAD itself
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# the scan shift simulation of scripts/scan_shift_sim: Poppy
SCAN_SIM_RUN = $(abspath tools/scan_shift_run)

# single runs of the testbench: Verilator, where Poppy stopped at time 0 (tools/bench_run)
BENCH_RUN = $(abspath tools/bench_run)

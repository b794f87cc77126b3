Own Target Checks on the Placed Databases
=========================================

The sign-off command judges slack, slew and IR drop at each level alone, but not the targets that span levels or
count cells by kind. The scripts below measure those. Each prints one line a figure, ``pass`` or ``FAIL`` with the
figure and its limit, and exits non-zero on a miss or when an input is missing or can't be read.
``scripts/targets LEVEL`` runs those of one level and closes with a count of passed and failed scripts.

.. list-table::
   :header-rows: 1

   * - Target (requirements, section Targets)
     - Measured by
     - Reason
   * - Utilization 62% (bank), 64% (dispatch)
     - scripts/check_utilization.tcl
     - the command's utilisation_pct counts macros into the used area and is judged against no bound
   * - Channels at most 12 um
     - scripts/check_channels.tcl
     - not measured by the command
   * - Insertion delay at most 650 ps, skew at most 120 ps, over every register
     - scripts/check_clock.tcl, flat at the top
     - the command counts only a level's own registers ('signoff help levels')
   * - Tap arrivals within 25 ps
     - scripts/check_taps.tcl
     - not measured by the command
   * - Hold buffers under 7% of cell area, SLVT at most 28% of cells
     - scripts/check_cells.tcl
     - not measured by the command
   * - Static IR drop at most 3% per rail, both levels summed
     - scripts/check_ir_sum.py, with the top's share from scripts/estimate_top_ir.py
     - the command judges each level against its own share, 1% and 2% in the locked limits, and at the top
       puts each partition's whole current into one node of the grid
   * - Setup and hold across the partition boundaries
     - scripts/flat_timing.tcl
     - flat timing is not judged ('signoff help levels')

No constraint file sets ``set_max_transition -clock_path``, so clock slew is left to the command's clocks and electrical
checks and has no script of its own.

Utilization counts taps, end caps and tie cells as standard cells, because they take row sites. Fill and decap cells
(LEF class CORE SPACER) are left out. The free area is the core less the union of the macros grown by
``macro_halo`` from the level's settings file. The figure must lie within 2 points of the target.

Hold buffers are found by name. Hold repair names each buffer it inserts ``hold`` and a number, which was confirmed
by a repair with a 30 ps margin on a copy of the placed dispatch (807 buffers, all named so). Both cell shares leave
out taps, fill and decap, and each level is held to them alone.

Clock figures are the late arrivals of the rising-edge flops clocked by clk at one corner. Flops that drive a clock
(clock gates) and the scan lockup latches are left out. Skew is the spread of those arrivals. The flat read links the
top netlist with both partitions' netlists in the timer and reads each partition's parasitics under each instance
with ``read_spef -path``.

Inputs
------

The placed DEFs of the three levels were read as they stood when these runs were made. The bank and the top were
being rebuilt meanwhile, and a later placement will give other figures. No level has a clock tree or a routed
database yet, so the clock, flat timing and IR sums have no real input. To exercise them, each placed DEF was written
out as a netlist with parasitics estimated from placement, in build/targets/data (a scratch step, not part of the
flow). Those figures only show that the scripts read a flat design. They are not results.

Results
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Database
     - Output
   * - check_utilization
     - qrs_bank place.def
     - FAIL 67.1% against 62.0% +/- 2.0 (7,078 um2 of cells over 10,547 um2 outside 32 macros)
   * - check_utilization
     - qrs_dispatch place.def
     - FAIL 68.3% against 64.0% +/- 2.0 (2,537 um2 over 3,714 um2 outside 2 macros)
   * - check_channels
     - qrs_top place.def
     - pass, widest 11.99 um (u_dispatch to the east edge), 7 channels
   * - check_cells
     - qrs_bank place.def
     - pass, hold buffers 0.00%, SLVT 13.77% (6,351 of 46,109)
   * - check_cells
     - qrs_dispatch place.def
     - pass, hold buffers 0.00%, SLVT 8.97% (1,314 of 14,645)
   * - check_cells
     - qrs_top place.def
     - pass, hold buffers 0.00%, SLVT 11.51% (682 of 5,924)
   * - check_cells
     - qrs_dispatch after a trial hold repair
     - pass, hold buffers 2.32% (807 buffers, 59.3 of 2,560.6 um2), SLVT 8.50%
   * - check_taps
     - build/qrs_top/reports/tap_arrivals.txt
     - FAIL, the report does not exist yet
   * - check_ir_sum
     - build/signoff/qrs_bank/report.json
     - FAIL, the report does not exist yet
   * - check_clock, SS
     - qrs_dispatch, estimated parasitics
     - FAIL insertion 2,662.9 ps, skew 718.4 ps over 4,136 registers (no tree)
   * - check_clock, SS
     - flat qrs_top, estimated parasitics
     - FAIL insertion 22,876.4 ps, skew 3,733.3 ps over 39,816 registers (no tree)
   * - flat_timing, func, FF
     - flat qrs_top, estimated parasitics
     - FAIL setup -4,876.6 ps, hold -2,916.2 ps, worst crossing hold -2,644.1 ps from u_dispatch to u_bank3
       (18 region pairs with paths)
   * - scripts/targets qrs_dispatch
     - place.def, estimated parasitics
     - 1 passed (cells), 4 failed (utilization 68.5% after the dispatch was placed again, clock at SS and FF,
       and ir_sum, whose report does not exist)

The utilization misses are real. Both partitions are 4 to 5 points over their targets already at placement, before the
tree and hold repair add cells. The trial hold repair was made only to have a database with hold buffers in it.

Failures on bad inputs
----------------------

Every script was run once on an input made to fail. The doctored inputs are in build/targets/cases.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Output
   * - check_utilization
     - settings copy with a 3 um halo (TOLERANCE_PCT=6)
     - FAIL 96.1% against 62.0% +/- 6.0
   * - check_utilization
     - settings copy without macro_halo
     - FAIL no macro_halo in the settings file
   * - check_utilization
     - missing DEF, and the top (no target)
     - FAIL cannot read the DEF, and FAIL qrs_top has no utilization target
   * - check_channels
     - LIMIT_UM=10
     - FAIL, 7 channels over, from 10.04 um upward
   * - check_channels
     - dispatch DEF, which holds no partition
     - FAIL 0 partition instances
   * - check_cells
     - HOLD_LIMIT_PCT=1 on the repaired dispatch
     - FAIL hold buffers 2.32% against less than 1.0%
   * - check_cells
     - SLVT_LIMIT_PCT=10 on the bank
     - FAIL SLVT 13.77% against at most 10.0%
   * - check_cells
     - missing DEF
     - FAIL cannot read it
   * - check_taps
     - an SS spread of 33 ps, a garbled line, 7 taps, a missing file, LIMIT_PS=10
     - FAIL in each case
   * - check_ir_sum
     - top VDD at 2.45% with the bank at 0.62%
     - FAIL 3.070% on VDD against 3.0%
   * - check_ir_sum
     - an ir item without a figure, a report without the ir check (an early run's)
     - FAIL has no measured share, FAIL holds no result of the check ir
   * - check_clock
     - missing SPEF, and parasitics that name no level of the design
     - FAIL cannot read it, FAIL no parasitics for qrs_dispatch
   * - flat_timing
     - missing partition SPEF, and no top parasitics
     - FAIL cannot read it, FAIL no parasitics for qrs_top

The driver's first run could not start the tools (exit 127, because ``env`` can't run a shell function) and
reported every script as failed with no result line, which is what it must do. The commands are now arrays.

Each script also passed once, on real data where that passes and otherwise with a looser limit given on the command
line (check_clock on the dispatch at FF with 3,000 and 800 ps, check_taps and check_ir_sum on well-formed reports).

Not Checked
-----------

The flat sessions took 8 minutes (clock) and 15 minutes (timing) in 5 GB each, since every clock net is still
unbuffered. Flat timing ran only in func mode at FF, and the clock check flat only at SS.

Nothing here ran on a clock tree, a routed database or extracted parasitics, so insertion delay, skew, the tap
window, flat slack and the IR sum have no figure yet. The tap report format is taken as planned and has not been
seen from the H-tree script. The IR sum parses the items drop/NET of the command's ir check, whose text has not
yet been seen from a real ir run.

Routed Levels in CI
-------------------

The test command holds each routed level to its final stage summary: setup at SS and hold at FF not
negative, no router violation, no unrouted net and no unconnected supply pin, unless signoff/pending lists
the miss (flow-slack-LEVEL, flow-drc-LEVEL). On the databases of run R1 it passed all three levels with
their listed misses. It failed on the top with the row flow-drc-qrs_top taken out of a copy of the list
(1,390 router violations), and on a copy of the dispatch's final summary with three unconnected supply
pins written in.

Run R1
------

``scripts/targets`` read the flow's own netlists and extracted parasitics of run R1 (build/LEVEL/final.v
and build/LEVEL/LEVEL_ss.spef, one extraction for both corners) in place of the sign-off run's, since no
sign-off run of the dispatch or the top existed yet::

    FAIL  utilization  74.6% against 64.0% +/- 2.0 (cells 2769 um2 over 3714 um2 outside 2 macros)
    pass  hold_buffers  6.32% of cell area against less than 7.0% (1972 buffers)
    pass  slvt  21.61% of cells against at most 28.0% (3592 of 16621)
    pass  clock/qrs_dispatch/ss  insertion 333.3 ps against 650 ps, skew 29.6 ps against 120 ps, over 4136 registers
    pass  clock/qrs_dispatch/ff  insertion 205.1 ps against 650 ps, skew 18.7 ps against 120 ps
    pass  channels  widest 11.99 um (u_dispatch-east_edge) against 12.0 um, 7 channels, 0 over
    FAIL  hold_buffers  19.39% of cell area against less than 7.0% (top, 2749 buffers, 239.6 of 1235.7 um2)
    FAIL  slvt  32.75% of cells against at most 28.0% (top, 3193 of 9750)
    pass  tap_window  ss 10.4 ps, ff 9.1 ps against 25.0 ps over 8 taps
    FAIL  clock/qrs_top/ss  insertion 687.5 ps against 650 ps, skew 141.9 ps against 120 ps, over 39816 registers

The flat clock figures count the bank memories' clock pins, which hang behind buffers of their own and
arrive latest, and the top's ingress registers, which arrive earliest. The IR sum could not run, because
no sign-off report of the dispatch or the top existed.

Top Grid Estimate
-----------------

The sign-off command's static drop at the top read 34.6% on VDD (run R1), because its analysis injects each
hardened partition's whole current (about 120 mA a bank) at one node of the top grid, where the top's M8
straps carry it to a point. ``scripts/estimate_top_ir.py`` stands in for that figure. It counts, in the
top's final DEF, the via stacks that join the top grid to each partition's M5 straps and the M8 straps over
it, spreads the partition's current (the specification's power estimate) evenly over them, and adds the drop
in one stack (cut resistances from the platform's RC settings), along one M8 strap between two M9 sources and
in the M8 to M9 via. It is an estimate and not an analysis of the grid. On the top of run R6 it read 0.31% at
worst (u_bank0, 252 stacks of 16 cuts a net), and the IR sum with the bank's own sign-off drop came to 1.18%
on VSS against 3%.

It was seen to fail twice: with the bank's power set to 400 mW it read 2.43% against 2%, and on a copy of the
DEF without the M5 to M6 vias it stopped with "VDD reaches u_bank0 through no via stack". The IR sum failed
on an empty estimate file.

Runs R5 and R6
--------------

``scripts/targets`` read the sign-off runs' netlists and parasitics (the bank of R5, the dispatch of R6 from its
partial run, the top of R6) and the levels' final DEFs::

    pass  utilization  63.3% against 62.0% +/- 2.0 (bank)
    pass  utilization  64.1% against 64.0% +/- 2.0 (dispatch)
    pass  hold_buffers  5.20% (bank), 4.83% (dispatch)
    FAIL  hold_buffers  24.20% of the top's own cell area (4051 buffers, 336.3 of 1389.3 um2)
    pass  slvt  22.80% (bank), 17.74% (dispatch)
    FAIL  slvt  45.98% of the top's cells (5258 of 11436)
    pass  channels  widest 11.99 um (u_dispatch-east_edge) against 12.0 um
    pass  tap_window  ss 18.4 ps, ff 14.6 ps against 25.0 ps over 8 taps
    pass  top_ir  worst 0.31% against 2.0%
    pass  ir_sum  1.181% on VSS (bank), 0.860% on VSS (dispatch, its R5 sign-off drop) against 3.0%
    FAIL  clock/qrs_top/ss  insertion 689.1 ps against 650 ps, skew 100.9 ps against 120 ps, over 39816 registers
    pass  clock/qrs_top/ff  insertion 459.4 ps, skew 67.1 ps
    FAIL  flat_setup/func/ss  -32.1 ps (oe_credit into u_egress.credit)
    pass  flat_hold  func and shift, +23.5 ps at SS, +5.2 ps at FF
    pass  crossing_hold  +78.9 ps at SS, +21.2 ps at FF across the partition boundaries

The top's hold buffers and SLVT cells grew with the shift-mode hold repair of the register port's scan and port
paths, which the flow now makes. The dispatch's IR share in its sum comes from its whole run of R5, since its run
of R6 left out nothing but DRC and mutants yet its report was written to a folder of its own.

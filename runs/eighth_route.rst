Eighth Routed Pass
==================

This pass rebuilt the top from the routed database of R26 with one more stage after the routed repair, which mends
hold in shift mode on the paths from the reset ports (run R27, flow of commit b2f844e). The bank and the dispatch are
those of R26. The whole sign-off runs were made on R28, the same flow rebuilt from an empty build folder (section
Release Build and Sign-off Runs).

Shift-Mode Hold at the Reset Bypass
-----------------------------------

In R26 sign-off read hold in shift mode at FF 4.1 ps short at one end, the data pin of
u_cfg_port.u_bus.region_rst_n, on the path from rst_n through the test-mode reset bypass::

   0.3235 ^ u_ingress.gen_bank[0].quote[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.3515 v u_core_reset_sync.u_bypass.u_select/Y (AO22x2_ASAP7_75t_SL)
   0.3967 v u_cfg_port.u_bus.region_rst_n$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
   0.3881 ^ u_cfg_port.u_bus.region_rst_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
  -0.0041   slack (VIOLATED)

The routed repair times the functional mode, in which test_mode holds the bypass closed and the resets have no hold
check, and its repairs had put three buffers on the bypass's output net. Every other shift-mode path is
timed by the routed repair as well, since the flow leaves scan_en free. The flow's own extraction, read in shift mode
at FF with that corner alone, put the same end at +14.9 ps. Its clock arrived at 371.1 ps there against 388.1 ps in
sign-off, 17 ps apart on the register port's branch of the H-tree (5 ps at the root, growing along the branch), while
the port reference lay 3.3 ps apart (326.8 against 323.5 ps). A margin of 8 ps, as the routed repair keeps, would
not have found it.

The new stage (flow/shift_hold.tcl) runs after the routed repair, in three sessions of one corner each. The first
extracts the repaired database. The second lists, in functional mode at SS, every end with less than 160 ps of setup
slack, since a delay cell costs up to about 40 ps there. The third times shift mode at FF and puts an HB1xp67 delay
cell in front of every other pin that a path from rst_n or cfg_rst_n reaches with less than 25 ps of hold, the margin
of the removal stage at the clock tree, legalizes the new cells alone and routes their nets again. On R26 it padded
one pin::

   shift hold: 680 ends within 160 ps of functional setup at ss
   shift hold: u_cfg_port.u_bus.region_rst_n$_DFF_P_/D 14.9 ps before
   shift hold: 1 delay cells in 1 rounds, 0 ends under 25.0 ps, 0 of them short of hold
   shift hold: 2 nets of changed cells to route again
   shift hold: 0 router violations after routing

.. list-table:: The top before and after the stage
   :header-rows: 1

   * - Figure
     - R26
     - R27
   * - Sign-off hold in shift mode at FF, worst end
     - -4.1 ps (region_rst_n)
     - +3.9 ps
   * - Sign-off setup at SS and hold at FF, functional mode
     - +3.7 ps and +3.9 ps
     - +3.7 ps and +3.9 ps
   * - Flow's final setup at SS and hold at FF
     - +8.0 ps and +0.5 ps
     - +8.0 ps and +0.5 ps
   * - Cells, hold buffers (share of cell area), SLVT share
     - 8,053, 6.56%, 12.0%
     - 8,054, 6.56%, 12.0%
   * - Flat hold in shift mode at FF
     - -4.1 ps
     - +3.0 ps

A partial sign-off run of the slack, electrical and clocks checks on R27 met every item, and reported the pending row
of that end as no longer failing. The project's own checks (scripts/targets qrs_top) on that run's extraction, with the
bank's and the dispatch's extractions of their R26 runs, pass all but the flat insertion delay (651.0 ps at SS, as in
R26)::

   pass  flat_hold/shift/ff  3.0 ps against 0 ps (5 partition copies with parasitics)
   pass  port_window/func/ss  3.8 ps, oe setup at the late end (oe_credit to u_egress.credit$_DFF_P_/D), against 0 ps
   pass  port_window/func/ff  3.9 ps, oe hold at the early end (oe_credit to u_egress.credit$_DFF_P_/D), against 0 ps
   FAIL  clock/qrs_top/ss  insertion 651.0 ps against 650 ps, skew 111.3 ps against 120 ps, over 39816 registers

The GDS merge now names the partitions' abstracts by their full paths, as it does every other LEF. Before, it found
them from the top's build folder only when that was given as a full path, and otherwise placed the blocks from their
sizes. The merged top is the same either way (the same five block instances on the same transforms, the same shapes).

Static Drop at the Top
----------------------

The sign-off drop analysis was run again on the top of R26 (version 1.6d). It still puts each partition's whole
current into one node of the top grid and reads 65.7% on VDD and 59.3% on VSS at u_bank3, so the 'tool:' row stays
and scripts/estimate_top_ir.py (0.68% at worst) stands in.

Direct Branches to the West Banks (trials E50 and E51)
------------------------------------------------------

The flat insertion delay of R27 is 651.0 ps at SS against 650 ps, and its latest register is in u_bank1, whose tap
the H-tree reaches at 287.4 ps against 274.6 ps for u_bank3. The cause is in the tree's plan: the west banks' direct
routes from the root are 261.8 um against the common branch length of 276.5 um, and the spur that lengthens them
must end on a stage point, so its depth rounds to 23.5 um where 7.4 um was wanted. The tree buffers of R27's clock
tree stage stand at::

   htree_root       167.9 211.7
   htree_u_bank1_1   75.3 211.4   92.6 um from the root
   htree_u_bank1_2    7.5 235.2   spur tip, 91.6 um on
   htree_u_bank1_3   11.7 104.8   tap, 134.6 um on: 318.8 um in all
   htree_u_bank3_3  170.2 104.8   294.4 um in all

E48 (Sixth Routed Pass, section Clock Root) left such branches short on the flow of R24, and sign-off then missed hold
by up to 4.4 ps. The two trials here take that step again on the flow of R27, with its port references, its shift-mode
hold stage and the partitions of R26. Both were built in a build folder of their own: E51 from the flow of commit
f1ff210 on branch ``htree-direct``, and E50 from it without the change to the port buffers. In E50 a partition takes
the direct route where that misses the common length by less than the rounded spur would. In E51, in addition, the
routed repair counts a delay cell at an input port as the port's buffer: in E50 the repair's hold cell at oe_credit
(HB2xp67, 52 ps at SS) had been given a BUFx2 in front of it after the repair, which cost the path 28.6 ps of setup (a
probe of the repair read the path at +53.8 ps before hold repair, +0.4 ps after it and -28.2 ps after the port
buffer).

.. list-table:: Trials on the H-tree's plan (SS unless marked)
   :header-rows: 1

   * - Figure
     - R27
     - E50
     - E51
   * - Bank taps (tap-arrival report)
     - 274.6 to 287.4 ps
     - 273.4 to 278.1 ps
     - 269.2 to 275.9 ps
   * - Tap window, SS and FF
     - 22.8 and 20.0 ps
     - 23.1 ps at SS
     - 22.3 and 19.6 ps
   * - Flow's final setup and hold (FF)
     - +8.0 and +0.5 ps
     - -27.8 ps (oe_credit) and +8.9 ps
     - +1.4 ps (oe_credit) and +5.9 ps
   * - Hold buffers, share of cell area
     - 6.56%
     - 6.4%
     - 6.98%
   * - Sign-off setup and hold (slack check)
     - +3.7 and +3.9 ps
     - not run
     - -4.5 ps (oe_credit) and -2.4 ps (u_cfg_port.u_bus.answer_data[1], FF, both modes)
   * - Flat insertion and skew (scripts/check_clock.tcl)
     - 651.0 and 111.3 ps
     - not run
     - 636.5 and 109.7 ps

The direct branches meet the insertion target with 13.5 ps to spare, and the latest register moves to u_bank2. But
every change to the tree moves the routed repair's work on the one port path whose window is narrow, oe_credit into
u_egress.credit, which sign-off times at the late end of the window at SS and at the early end at FF. Before hold
repair in E50 that path had +53.8 ps of setup and -21.7 ps of hold; the 8 ps hold margin of the repair at FF costs
about 1.7 times as much setup at SS, which leaves only a few picoseconds, and sign-off read setup 5.9 ps worse than
the flow there in E51 (4.3 ps in R27). In R27 the two ends close with 3.7 and 3.9 ps; in E51 setup misses by 4.5 ps,
and one configuration-bus end misses hold by 2.4 ps where the flow read at least 5.9 ps, as in E48. The release keeps
the tree of R27, and the insertion row stays open with these figures. Not tried: a repair target on the port paths
that weighs hold at FF against setup at SS, or a wider window for oe_credit in the top's floorplan.

Release Build and Sign-off Runs (R28)
-------------------------------------

The build folder of R26 and R27 was lost with its machine, so the flow of commit b2f844e was run again from an empty
build folder on a new one (run R28: ``make final views``, then ``make handoff``), each level at its own thread count.
Every stage summary of R28 equals that of R26 for the bank and the dispatch and that of R27 for the top: the top's
final setup +8.0 ps and hold +0.5 ps, 8,054 cells, and the shift-hold stage padding the same one pin. The partitions'
release runs compare their figures with the record of their R26 whole runs, and pass. ``make handoff`` wrote 34 files
and their checksums to build/handoff/MANIFEST.

The sign-off runs came one at a time, the partitions first, so that the top's levels check read their verdicts. The
console output of each is in runs/signoff/ (qrs_bank_r28_release.txt, qrs_dispatch_r28_release.txt, qrs_top_r28.txt
and qrs_top_r28_release.txt).

.. list-table:: Sign-off runs of R28 (the command's version 1.6d)
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks
   * - qrs_bank
     - ``--release``
     - SIGNOFF PASS
     - 29 passed; setup +13.7 ps, hold +7.1 ps, mutants 28 of 30 and 18 of 20, DRC and LVS
   * - qrs_dispatch
     - ``--release``
     - SIGNOFF PASS
     - 29 passed; setup +20.8 ps, hold +3.6 ps, mutants 28 of 30 and 18 of 20
   * - qrs_top
     - ``--record``
     - SIGNOFF OPEN
     - 28 passed, ir open on its 'tool:' row; setup +3.7 ps, hold +3.9 ps (FF, both modes), mutants 30 of 30 and
       17 of 20, DRC on 326 of 1,628 windows, LVS traced to the pins
   * - qrs_top
     - ``--release``
     - SIGNOFF FAIL
     - 29 passed, the comparison with the record among them; ir failed on the same 'tool:' row, since the
       release bars fail every open item

The top's whole run reads::

   PASS  slack        45 of 45 items passed, 314 s
   OPEN  ir           0 of 2 items passed, 1001 s
           fail drop/VDD: 65.741 % (at most 2), 460 mV at u_bank3 (261.88, 107.962) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5166 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN qrs_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Own Checks of R28
-----------------

``scripts/targets`` read each level's placement DEF unless it was given another, so ``make targets`` had measured
utilization, channels, hold buffers and the SLVT share before the clock tree and routing (the top then read 0.00% of
hold buffers). It now reads the final DEF. On R28, with the netlists and parasitics of the sign-off runs above, every
script passes but the top's flat insertion at SS (runs/own_checks_r28.txt)::

   pass  utilization  61.4% against 62.0% +/- 2.0 (cells 7575 um2 over 12332 um2 outside 32 macros with 1.0 um halos)
   pass  ir_sum  1.540% on VSS against 3.0% (VDD 0.801 + 0.680 = 1.481%, VSS 0.860 + 0.680 = 1.540%)
   pass  utilization  64.8% against 64.0% +/- 2.0 (cells 2769 um2 over 4272 um2 outside 2 macros with 1.0 um halos)
   pass  hold_buffers  6.56% of cell area against less than 7.0% (829 buffers, 71.8 of 1094.8 um2)
   FAIL  clock/qrs_top/ss  insertion 651.0 ps against 650 ps, skew 111.3 ps against 120 ps, over 39816 registers
   pass  port_window/func/ss  3.8 ps, oe setup at the late end (oe_credit to u_egress.credit$_DFF_P_/D), against 0 ps
   pass  port_window/func/ff  3.9 ps, oe hold at the early end (oe_credit to u_egress.credit$_DFF_P_/D), against 0 ps
   pass  flat_hold/shift/ff  3.0 ps against 0 ps (5 partition copies with parasitics)

The scan shift simulation (``make scan_shift``) shifted a pattern through all 24 chains of the top's final netlist,
the partitions' chains through the top's scan pins, with the lengths and inversions of the chain reports (2,150 flops
in each bank chain, 1,033 and 1,034 in the dispatch's, 383, 383, 384 and 88 in the top's own) and no mismatch, first
in Verilator from a random start state and then in the simulator that the tool settings name, in four states from
unknown flops (2,406 cycles in about three seconds). Given the dispatch's chain report with chain 0 one flop too long,
it failed that chain (113 mismatches) and exited 1, in both simulators; with no simulator named it fails. The four-
state reset simulation of the three final netlists together (``make reset_xcheck_final``) passed: 1,426 clk and 112
cfg_clk samples with no control output unknown, and 2 quotes. ``make signoff`` now runs both.

Not checked in this pass: ``make signoff`` as one command (R28 ran its steps one by one: the flow, the hand-off
views, the sign-off runs, the target scripts and the two simulations); the shift-mode hold of paths from the reset
ports at SS in the flow (sign-off met it); and the flow's reading of the other shift-mode ends against sign-off's,
which the sign-off runs judge.

make signoff from a Fresh Checkout
----------------------------------

``make signoff THREADS=8`` was run in a fresh checkout of commit 8241829, with a build folder holding copies of R28's
level folders, so that no stage was redone (every stage key matched). It rebuilt the hand-off views and ran the
sign-off command on every level without --record: qrs_bank SIGNOFF PASS (28 checks), qrs_dispatch SIGNOFF PASS
(28 checks) and qrs_top SIGNOFF OPEN on the 'tool:' drop row alone (28 checks); the lock items read N/A there, since
no lock folder stands beside that checkout. The target scripts then ran in the order of LEVELS, so each partition's
drop sum looked for the top's drop estimate before the top's scripts had written it, and failed on the missing file.
Commit 6168e9a runs the top's scripts first. The run was still in the top's flat timing when this was written, and
its remaining steps (the top's target scripts, the scan shift and the reset simulations) are recorded above from
their runs on R28, not from this one.

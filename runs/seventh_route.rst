Seventh Routed Pass
===================

This pass rebuilt the dispatch with its session registers recoded and the top with one port reference and a
window for the outside registers (run R26). The bank is that of R24, byte for byte. The dispatch's whole sign-off run
of R26 ends SIGNOFF PASS. The top was built eleven times (R26a to R26k) and judged by partial sign-off runs of the
slack check, a few minutes each, before its whole run.

Dispatch
--------

The recoded module gives the same netlist as before but for the names of 192 flops, which the sign-off RTL check
pairs as it pairs the dispatch's other arrays. The flow met setup by 16.0 ps and hold by 5.8 ps with 1,502 hold
buffers (4.8% of the cell area), and routed with no violation. The whole run passed all 28 checks, the mutation
check among them with 28 of 30 and 18 of 20 (runs/signoff/qrs_dispatch_r26.txt)::

   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS qrs_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top's constraints now count every port delay from the top register nearest the mean arrival of the top's own
registers and time the pricing-engine, encoder and register-port paths over a window of 10 ps either side of it
(Sundial-QRS Specification, section Top Port Budgets). Flat timing of R24 had passed that window with 0.7 ps to
spare. Built again, the top missed hold at sign-off on the windowed ports, and two causes were found.

- The flow loads SS and FF together, and its pick of the reference register lay up to 7 ps from sign-off's, which
  picks at each corner alone. An input path then read better hold in the flow than in sign-off.
- Sign-off extracts the routed top with another extractor, which put the clock 5 to 18 ps later at FF on some
  branches and read hold up to 6.8 ps lower where the flow read under 15 ps (R24).

.. list-table:: Builds of the top (sign-off figures from partial runs of the slack check)
   :header-rows: 1

   * - Build
     - Change
     - Hold buffers (share of cell area)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - R26a
     - window 10 ps, hold margin 8 ps in the tree and routing stages
     - 8.2%
     - not run
     - not run
   * - R26c
     - the repair stage on sign-off's own extractor, margin 2 ps
     - 6.6%
     - +37.0
     - -15.1 (oe_credit, FF)
   * - R26d
     - the flow's extraction, margin 8 ps in the repair stage only
     - 6.8%
     - +18.6
     - -5.1 (pe1_valid, FF)
   * - R26e, R26f
     - the window 6 ps wider in the flow, at both ends or at the hold end
     - 6.4%, 9.6%
     - not run
     - not run
   * - R26g
     - every port delay of the repair from the register found at FF alone
     - 6.4%
     - +9.8
     - -3.8 (rst_n in shift, FF)
   * - R26h
     - only the windowed minimum delays from the register found at FF
     - 6.2%
     - +20.2
     - -5.7 (oe_credit, FF)
   * - R26j (R26)
     - as R26h, and the windowed maximum delays from the register found at SS
     - 6.6%
     - +3.7
     - -4.1 (rst_n in shift, FF), every other end met
   * - R26k
     - as R26j, with the reset bypass's data pins in the shift-mode removal stage
     - 6.2%
     - -21.6 (oe_credit)
     - -2.4

A 6 ps wider window in the flow (R26e, R26f) left the credit path no room: its setup at SS and hold at FF together
leave about 27 ps, of which the window takes 20. The repair on sign-off's extractor (R26c) still took the reference
from both corners and over-repaired setup. Finding the reference at each corner in sessions of their own, as
sign-off does, and taking it for the windowed ports' maximum and minimum delays (R26j) left one end.

That end is a data pin that the test-mode reset bypass feeds straight from rst_n in shift mode::

   rst_n (in)                                           0.3239
   input2762/Y (BUFx2_ASAP7_75t_R)                      0.3388
   u_core_reset_sync.u_bypass.u_select/Y (AO22x2_ASAP7_75t_SL)  0.3515
   rebuffer1162/Y (BUFx6f_ASAP7_75t_L)                  0.3626
   load_slew3063/Y (BUFx6f_ASAP7_75t_L)                 0.3797
   rebuffer2399/Y (BUFx6f_ASAP7_75t_L)                  0.3954
   u_cfg_port.u_bus.region_rst_n$_DFF_P_/D              0.3967
   slack (VIOLATED)                                    -0.0041

The routed repair, which times the functional mode alone, buffered the bypass's output net for functional setup,
and the shift-mode path through it became faster than its hold allows. Taking those data pins into the removal stage
at the clock tree (R26k) mended it but moved the rest of the layout, and oe_credit then missed setup, so R26j was
kept and the end stands in signoff/pending. A shift-mode hold check after the routed repair is the fix still to
build.

The flow's final report now takes the same references, and reads setup +8.0 ps and hold +0.5 ps for R26. It read
-10.3 and -9.9 ps with its own pick of the reference, on the same layout.

The top's drop estimate (``scripts/estimate_top_ir.py``) reads 0.68% at worst with the specification's partition
powers (84.3 mW a bank, 12.1 mW the dispatch) and 1.78% with sign-off's workload powers (219.3 mW and 29.4 mW), both
under the top's share of 2%::

   VSS u_dispatch: 42.0 mA over 40 stacks of 6 cuts, stacks 4.94 mV, M8 2.45 mV, V8 0.12 mV, 1.07%
   pass  top_ir  worst 1.78% against 2.0%

Flat timing of R26 (``scripts/targets qrs_top`` on the sign-off extractions of the three levels) meets every reading
but two: hold in shift mode at FF, -4.1 ps at the same end as sign-off's, and the insertion delay at SS, 651.0 ps over
39,816 registers against 650 ps (650.1 ps in R24). The port window is met at both ends (oe_credit setup +3.7 ps at
SS, its hold +3.9 ps at FF), and hold across the partition boundaries by 10.5 ps::

   pass  port_window/func/ss  3.7 ps, oe setup at the late end (oe_credit to u_egress.credit$_DFF_P_/D)
   pass  port_window/func/ff  3.9 ps, oe hold at the early end (oe_credit to u_egress.credit$_DFF_P_/D)
   FAIL  flat_hold/shift/ff  -4.1 ps against 0 ps (5 partition copies with parasitics)
   FAIL  clock/qrs_top/ss  insertion 651.0 ps against 650 ps, skew 111.3 ps against 120 ps, over 39816 registers

CI (``.ci/run`` with an empty HOME, commit ac684b2, a build folder of its own) passed all 21 steps in 72 minutes and
rebuilt the three levels with final DEF and GDS files byte for byte those of R26.

The top's whole run of R26 (runs/signoff/qrs_top_r26.txt) passed 26 checks and failed its levels check, since the
bank's whole run of R24 had read the dispatch's session registers before they were recoded. The bank's whole run was
made again on the same layout and ends SIGNOFF PASS with 28 checks, the die-area goal among them
(runs/signoff/qrs_bank_r26.txt); the top's whole run was not repeated in this pass.

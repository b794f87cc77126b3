Sign-off Runs of R7 and R13
===========================

The sign-off command (version 1.6d) was run whole on the bank of run R7 and on the dispatch of run R9 as built
again in R13, and in parts on the top of run R13, which holds those two partitions. The flow is that of the
commits in ``runs/third_route.rst``, the RTL that of a9105a1. The verdict lines are kept in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Failed or open (listed)
     - Since R5 and R6
   * - qrs_bank (R7, whole, then B5)
     - 20 in the whole run, among them slack, crossings, rtl, equivalence, IR (0.84% VDD, 0.77% VSS); bench,
       gatesim and mutants (26 of 30 and 18 of 20) in run B5
     - routing (3,656 rule violations and 634 shorts), DRC (431 markers in 68 sampled windows), LVS (288
       shorts), slew on four pins, record
     - setup and hold pass at every corner
   * - qrs_dispatch (R13, whole)
     - 24, among them DRC, LVS, routing, slack, electrical, bench, gatesim, coverage, rtl, IR
     - mutants ('tool:'; the stand-in passes, run D2), record
     - DRC, slack and the mutation stand-in pass
   * - qrs_top (R13, in parts)
     - routing, clocks, crossings, sdc, grid, macros, placement, structure, corners, parasitics, equivalence,
       rtl in the first part; bench, gatesim, coverage and power in the second
     - slack (setup on two scan inputs into the banks and on oe_credit, the bank view's minimum period,
       removal in shift mode), slew on six bank pins, IR and mutants (both 'tool:', tried again), DRC not
       finished, levels, record
     - routing, clocks and electrical's port buffers pass; the router leaves no violation

The bank's first two whole-run checks of bench, gatesim and mutants ran while the testbench was being changed,
and failed on a check that was still wrong. Run B5 repeated them with the testbench of commit 56272a0, and all
three passed.

Bank
----

Setup and hold now pass at every corner in both modes, including the input-port hold at SS that failed in R5
(-11.2 ps). The routing, DRC, LVS and slew failures lie in the two spots that the router did not finish. The
bank's view gives the top a minimum period of 803.7 ps, because it is written with the flow's own routed setup
(-3.7 ps), which the repair stage on the routed database does not mend while the router leaves more than 100
violations.

Dispatch
--------

Every check but mutants passes. The DRC markers of R6 at the register files' pins are gone, since the memories
without a layout are written as empty cells. The mutation check still fails with no mutant drawn ('tool:'), and
the stand-in configuration caught 26 of 30 and 18 of 20 after the new testbench checks (21 of 30 before, run
D1). Its survivors are listed in ``runs/mutants.rst``.

Top
---

The top routes clean and its clock checks pass: the taps arrive within 16.9 ps at SS and 13.1 ps at FF, and the
port registers within the 40 ps port skew. Setup misses by 26.6 ps on scan_in[15] into u_bank3 and by 16.2 ps
on scan_in[7] into u_bank1, which the flow's own extraction reads about 20 ps better (-4.8 and -1.1 ps), and
by 14.2 ps on oe_credit, whose path carries hold buffers for the fast corner. Removal in shift mode misses by
37.1 ps at the core reset synchronizer, whose register port region is clocked after the register that the port
budgets count from. The flow does not see that check, since it runs in functional mode and its hold repair does
not take removal. Six configuration bus pins of the west banks are over the slew limit (396 ps at worst), at the
end of a 200 um wire that runs mostly over the banks.

The top's DRC was started on copies of the R13 GDS files, so that the partitions could be built again beside it,
but the deck had read only 62 of its 327 windows after an hour on a loaded machine, and the run was stopped
before the end of the session. The top has no DRC verdict for R13; its last is that of R6 (2,985 markers). The M6 pads
of the M5 to M8 via stacks, which made the 669 M6.W.2 markers of R6, are now 0.44 um high in the database,
which is read from the layout and not from the deck.

Its static drop analysis still puts each partition's whole current into one node (28.8% on VDD and 34.4% on
VSS at u_dispatch), and its own mutation check still fails with no mutant drawn. Both 'tool:' rows were tried
again with version 1.6d. The project's estimate of the top's drop is 0.75% (0.31% in R6, before the via stacks
were cut to six rows and the bank's straps to four pairs a slice), and the sum with the bank's own drop is
1.59% against 3%.

Project Checks
--------------

``scripts/targets qrs_top`` ran on the sign-off extractions of the top (R13), the bank (R7) and the dispatch
(R13). The taps arrive within 16.9 ps, the channels are at most 11.99 um wide, and flat hold in functional mode
is met at SS (+19.8 ps) and FF (+5.5 ps), across partition boundaries by +29.5 ps at worst. Flat setup at SS
misses by 6.7 ps on the register port's request data into the configuration bus (-32.1 ps on oe_credit in R6),
flat hold in shift mode misses by 49.8 ps at SS and 31.5 ps at FF on the removal of rst_n at the core reset
synchronizer, and the flat insertion delay is 745.4 ps at SS against 650 ps (skew 109.1 ps, met); the
partitions' tap pads added about 50 ps to it. Hold buffers are 28.3% of the top's own cell area and SLVT 47.3%
of its cells.

.. list-table::
   :header-rows: 1

   * - Check
     - R6
     - R13
   * - Flat setup, functional, SS (ps)
     - -32.1
     - -6.7
   * - Flat hold, shift, SS (ps)
     - met
     - -49.8
   * - Insertion delay at SS (ps)
     - 689.1
     - 745.4
   * - Skew at SS (ps)
     - 100.9
     - 109.1
   * - Top drop, own estimate
     - 0.31%
     - 0.75%

Not Run
-------

The top's DRC did not finish, and the top had no whole run in this pass; its checks ran in three parts on the
same layout (``runs/signoff/qrs_top_r13_*.txt``). The bank's own target scripts were run, but their IR sum reads
the whole run of R5 by default, so the sum above was taken by hand from the run of R7. No run was recorded in
``runs/signoff.csv``, since no level passes.

Sign-off Runs of R5 and R6
==========================

The sign-off command was run whole on the bank of run R5, on the dispatch of run R5 and, for every check but DRC
and mutants, of run R6, and whole on the top of run R6, which holds the bank of R5 and the dispatch of R6 (bank flow of commit dff4f56, dispatch and top flow
of commit ecf2105, RTL of a9105a1). The verdict lines are kept in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Failed or open (listed)
     - Since R1
   * - qrs_bank (R5)
     - 20, among them setup, bench, gatesim, rtl, crossings, ir, clocks, sdc
     - routing, drc, lvs (the unfinished route), hold on its input ports, slew on seven pins, mutants (23 of
       30, since raised to 28 of 30 by run B3), record
     - gatesim and setup pass
   * - qrs_dispatch (R6, all but DRC and mutants)
     - 23, among them bench, gatesim, rtl, equivalence, LVS, routing, IR, electrical, placement
     - setup -1.5 ps on one offer input; design (the testbench then reached the banks' pins, since removed);
       DRC of R5 (124 M4 spacing markers at the register files' pins); mutants ('tool:')
     - gatesim, rtl, IR, placement and structure pass
   * - qrs_top (R6)
     - 19, among them bench, gatesim, crossings, coverage, equivalence, rtl, clocks, sdc, grid
     - routing (141 markers at the dispatch's north pins), LVS (2 shorts), DRC (2,985 markers), IR ('tool:'),
       setup -21.0 ps on oe_credit, removal -3.7 ps in shift mode, slew on 5 bank pins, levels, record,
       mutants ('tool:')
     - gatesim, crossings, the GDS's cell places and shift-mode hold pass

Bank
----

The bank's setup is met (+12.1 ps), and its netlist simulations from random starts pass, since the testbench
holds the design's assertions off until the power-up reset has reached every register. Its hold misses lie on
its input port registers (-11.2 ps at SS, -3.8 ps at FF), which the flow neither repairs nor reports at SS. The
routing, DRC and LVS failures all come from the 5,019 violations that the router left.

Dispatch
--------

Moving the register files to the south-east corner (R6) freed the dispatch's north edge for its pins; it routes
clean and misses setup by 1.5 ps on one offer input. The rtl check passes since the registers that its own reading
of the RTL takes apart from the proved netlist are listed under ``[[retimed]]``. Its design check failed only
because the testbench of that moment reached the banks' pins, which has since been taken out; the top's bench and
gatesim checks pass on the testbench without it. DRC and the mutation check were not run on R6.

Top
---

The reset bypass is now a fixed cell pair, and the top's crossings check passes. The GDS merge places the
mirrored banks where the database has them, and LVS finds only two shorts: VDD to VSS, which the bank's own
unfinished route joins inside its GDS, and one net pair at the dispatch's north pins, where the top's router
left its violations. The static drop reads 32.1% on VDD at u_bank1, because the analysis injects each
partition's whole current at one node of the top grid; the project's estimate with the current spread over the
via stacks reads 0.31% (``runs/own_checks.rst``). Hold is met in both modes at every corner now that the layout flow repairs the shift paths, but the top's hold
buffers grew to 24.2% of its own cell area. Setup misses by 21.0 ps on oe_credit into the egress register, whose
520 ps input budget the locked limits fix. DRC counts 2,985 markers in the merged GDS, most inside the banks'
unfinished routes; 669 wide-M6 markers at the die's west edge and 86 V7 enclosure markers of the top grid were
not analysed. The whole run took 7,091 s, nearly all in DRC.

Flat timing of the top on the sign-off extraction (``scripts/targets qrs_top``) read setup -32.1 ps at SS in
functional mode on the same oe_credit path, hold +23.5 ps, and hold across the partition boundaries +78.9 ps at
worst. The flat clock reached 689.1 ps of insertion (against 650 ps) and 100.9 ps of skew (against 120 ps) over
39,816 registers at SS.

Sign-off Runs of R1
===================

The sign-off command was run on the layouts of run R1 (flow of commit 16e01c7, RTL of 8bb9fb3): a whole
run of the bank and of the dispatch, and at the top first the groups slack, electrical, clocks and
placement, then a whole run, which was stopped during its DRC step after 2,262 s to end the session, so
its drc and record checks were not judged. The verdict lines and failures are kept in
``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Passed
     - Failed
     - Open (listed)
   * - qrs_bank
     - whole, 4,016 s
     - 20, among them bench, coverage, equiv, crossings, IR, clocks, sdc
     - gatesim, routing, drc, lvs, slack, electrical, record
     - mutants
   * - qrs_dispatch
     - whole, about 1,700 s
     - 19, among them bench, coverage, equiv, lvs, routing, electrical, clocks
     - gatesim, rtl, structure, placement, ir, drc, slack, record
     - mutants
   * - qrs_top
     - whole, stopped in drc
     - 17, among them bench (15 of 15), coverage, equiv, rtl, clocks, grid, sdc
     - crossings, lvs, routing, gatesim, ir
     - slack, electrical, mutants

The bank's routing, DRC and LVS failures all come from its unfinished route (see the record of the first
routed levels). Its slack misses are on the update input ports (-10.5 ps setup, -2.1 ps hold). The
dispatch routed clean and passed LVS and routing, but fails DRC on 150 M4 spacing violations at its
register files' pins, setup by 12.2 ps on its offer inputs, and IR by 0.13 points (1.13% against 1%).

The netlist simulations (gatesim) fail at both partitions on the start from random states. At the bank,
the dispatch's assertion no_offer_before_init fires in the first cycles, since its disable term is the
retimed reset register, which may start high. At the dispatch, a quote appears on oe_valid in the first
cycle, before the retimed reset has cleared the quote register. Neither is analysed further yet.

The shift-mode hold misses at the dispatch and the top (scan_en into scan flops, the register port's
inputs into cfg_clk flops) were never repaired: the flow repairs hold in functional mode only.

Every failure stands in signoff/pending with its figure. The flat timing of the top on the flow's own
extracted parasitics, by scripts/flat_timing.tcl, met setup and hold in functional mode at SS and FF and
missed hold in shift mode at SS by 115.5 ps on the same register-port inputs.

At the top, the whole run adds three findings. The GDS merge places the mirrored south-row banks off
their places in the database, so LVS fails on four cells. The static drop reads 34.6% on VDD and 35.9% on
VSS at those banks, against 2%, which was not analysed and may share that cause. The reset crossing fails
because cfg_rst_n reaches the register port's clock-gate enables and an acknowledge register whose first
stage feeds cfg_ack and nine more loads.

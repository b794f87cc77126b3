First Routed Levels
===================

Run R1 took every level from placement through the clock tree, routing, finishing and GDS with the flow
of commit 16e01c7: the bank and the dispatch first, then the top on their final views. The bank ran with
8 threads, the dispatch and the top with 6. Slack is read on the extracted final database at SS (setup)
and FF (hold) with propagated clocks. Insertion and skew are over a level's own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - qrs_bank
     - qrs_dispatch
     - qrs_top
   * - Outline (um)
     - 145.15 x 200.07
     - 21.44 x 203.04
     - 357.86 x 424.44
   * - Setup WNS / TNS at SS (ps)
     - -10.9 / -64.6
     - -9.0 / -62.6
     - +34.5 / 0
   * - Hold WNS at FF (ps)
     - +0.5
     - +2.0
     - +3.8
   * - Cells
     - 52,707
     - 16,621
     - 9,750
   * - Insertion mean / max at SS (ps)
     - 361.8 / 385.9
     - 312.8 / 319.8
     - see below
   * - Skew at SS (ps)
     - 39.0
     - 16.1
     - see below
   * - Hold buffers (share of cell area)
     - 5,207 (5.7%)
     - 1,972 (6.3%)
     - 2,749 (19.4%)
   * - SLVT share of cells
     - 28.5%
     - 21.6%
     - 32.7%
   * - Global route overflow (tracks)
     - 611
     - 225
     - 0
   * - Router violations
     - 102,065
     - 0
     - 1,390
   * - Unrouted nets, unconnected supply pins
     - 0, 0
     - 0, 0
     - 0, 0

The dispatch is routed clean. Its setup misses are all on input-port paths: the 5% derate applies to
the clock latency of both the launching and the capturing side of a port budget, about 30 ps at SS with
320 ps of insertion, and hold repair on the same ports leaves a window of about 10 ps between a hold miss
and a setup miss.

The bank is not routed. The router ended with 102,065 violations::

    56434 Short       19985 Lef58EolKeepOut   12373 Cut Spacing
     6990 Lef58SpacingEndOfLine                2591 Cut Short
    by layer: M5 39732, M4 17769, M2 17212, M3 12388, V4 11092

Global routing had already left 611 tracks of overflow after repair, all in the strips between the
memory columns, and most violations are shorts on M5, the only vertical layer above the memories' M4 pins
that the partition may use. The M5 straps of the power grid (5.4 um pitch, so that every memory gets a
pair) take part of that layer. Neither a coarser strap pitch over the strips nor wider strips was tried.

The top's H-tree put its eight taps within 10.4 ps at SS and 9.1 ps at FF on the extracted database::

    tap u_bank0 ss_ps 295.8 ff_ps 192.8       tap u_dispatch ss_ps 299.5 ff_ps 196.6
    tap u_bank1 ss_ps 295.7 ff_ps 193.0       tap ingress ss_ps 305.4 ff_ps 201.9
    tap u_bank2 ss_ps 306.1 ff_ps 201.9       tap register_port ss_ps 303.2 ff_ps 199.9
    tap u_bank3 ss_ps 300.1 ff_ps 196.3       tap egress ss_ps 297.0 ff_ps 194.9

The skew that the stage summary gives for the top (525 ps) spans its clk and cfg_clk registers together
and is not the figure of the target, which is counted over every register of the flat design by the
project's clock script. The top's 1,390 router violations lie mostly on M6 (1,003), the H-tree's layer,
and were not analysed. The top's share of hold buffers and SLVT cells is high because its own logic is
small (1,236 um2) and its port registers take most of the hold repair.

Not done in this run: flat timing, the project's clock and IR scripts on the routed design, and any ECO.

Tenth Routed Pass
=================

This pass lays out the bank again with its memory clock buffers under their strap pairs, which closes the bank's
static drop of R29. It also tries to close the limit of retry rounds within one word of 64 series, and adds the
testbench run that shows that limit. The bank's new clock tree moved the top's tree, and the top's hold cells on
setup-critical ends were changed so that a port path keeps both setup and hold. Run R30 is the result.

Static Drop in the Bank
-----------------------

In R29 two memory clock buffers (BUFx12f, each driving the clock pins of one memory) stood 3 to 4 um along the M1 and
M2 rails from the M5 strap pair of their strip, and the sign-off drop check read 1.408% on VDD and 1.226% on VSS
against 1%. The tree script placed each such buffer at its leaf buffer. It now moves the buffer's x to the centre of
the nearest strap pair within 6 um that no macro lies across (commit e2e6baf); the dispatch keeps its placement.

On the R29 RTL (trial T17) the 32 buffers stand within 0.77 um of a VDD strap's centre, against up to 4.58 um in R29.
The bank routed with no router violation and no unrouted net, and the flow's final timing read setup +5.1 ps and hold
+7.4 ps. The sign-off drop check alone passed at 0.976% (6.8 mV). The worst cells are now a clock leaf buffer on VSS
(clkbuf_leaf_92_clk at 63.94, 147.96 um) and a tree buffer on VDD (0.73% at 55.94, 77.49 um), so the margin is 2.4%
of the limit. T17 is the bank of R30.

Tried Series in One Word
------------------------

A retry round takes its word's lowest throttled series and moves to the next word once it meets one that it has tried.
A tried series comes back throttled five slots after its pick, so three or more series of a bucket that never refills
keep a higher series of another bucket in the same word from being tried. The testbench run ``throttle_word`` shows
it: in one word of each local slice of bank 0, ten series of a session of depth 0 lie below eight series of a session
that gains a token every 400 cycles, and the eight are updated only once, so every token after the first must reach
one of them through a retry round. A first form that updated the slow series again in every round passed on the RTL,
because the updates, not the rounds, used the tokens. The run as committed fails on the RTL (run B11)::

   slice 0 crowded retry rounds: session 1 sent 1 quotes for 9 tokens in 3624 cycles
   ERROR cycle 6841: slice 0 crowded retry rounds: session 1 sent 1 quotes in 3624 cycles, expected at least 8 of its 9 tokens

and likewise in slices 1 to 3. Three forms of a mend kept the series of the round's word that came back throttled in
a 64-bit parked word of the slice, out of the leaf word, so that the round never met them again, and wrote them back
when the word was empty. Each passed the whole bench with ``throttle_word`` in the throttle run (16 of 16 items, 8
quotes for 9 tokens in every slice, 1 quote a cycle, latency 25 cycles). None routed:

.. list-table:: Bank trials with a parked word, from synthesis (the route stage's global route)
   :header-rows: 1

   * - Trial
     - Write-back
     - Cells after synthesis
     - Cells after placement
     - Overflow (tracks)
   * - T17
     - none (the RTL as committed)
     - 38,825
     - 43,261
     - 63 at the end, no router violation
   * - T18
     - the whole word at once, with the parked word on the register files' data and mask pins
     - 40,428
     - 44,983
     - 4,382 at the end, 23,486 router violations
   * - T19
     - one series a slot, the lowest first
     - 40,720
     - 46,198
     - 33,022 in the fourth pass; stopped
   * - T20
     - the whole word at once, on the data pins only, with the write decoder shared
     - 41,390
     - 46,010
     - 6,004 in the sixth pass, against 2,214 for T17; stopped

Most of T18's overflow lay in the strips beside the slices' register files: 3,263 of its 4,399 congested edge units
fell 20 to 40 um up, at x = 10 to 30 um and 90 to 110 um. The limit stays listed
(backoff-word-qrs_bank) and ``throttle_word`` stays in as a failing run, outside the bench's twelve, since the
throttle run, the gate simulation and the mutation runs would fail with it. ``make throttle_word`` runs it with
Verilator, because Poppy stopped the bench at time 0 ("processes wake each other without end"). CI runs it and passes
its failure only while the row is listed. That step's decision was tried with a stand-in for make: a listed miss, an
unlisted miss, a build that stops and a pass gave 0, 1, 1 and 0.

The Top's Hold on oe_credit
---------------------------

The first top of R30, on the new bank's views with the flow of commit e2e6baf, read hold -6.4 ps at FF in the flow's
final timing, from oe_credit to u_egress.credit, and the sign-off timing groups alone read::

   fail hold/func/FF: -0.004398 ns (at least 0), oe_credit to u_egress.credit$_DFF_P_/D
   fail hold/shift/FF: -0.004398 ns (at least 0), oe_credit to u_egress.credit$_DFF_P_/D

with setup +2.8 ps at SS on the same path. The routed repair could not add hold delay there without breaking setup.
The path held an HB3xp67 RVT delay cell from the tree stage's hold repair, whose delay at FF is 0.39 of its delay at SS
(79.0 and 30.6 ps), against 0.49 for an SLVT BUFx2. In a scratch session on the routed top the flow read setup plus
hold on that path as 0.8 ps wide; swapping the cell to other delay cells or flavours widened it by 5 ps at most, and a
later clock at the register narrowed it. The top took delay cells only for ends more than 40 ps from setup at the tree
stage. Two settings were laid out from the floorplan:

.. list-table:: Top trials (flow's final timing; sign-off timing groups alone)
   :header-rows: 1

   * - Trial
     - Hold cells
     - Flow setup, hold (ps)
     - Hold buffers (share of cell area)
     - Sign-off setup, hold (ps)
   * - R30, first top
     - delay cells for ends more than 40 ps from setup
     - +4.4, -6.4
     - 878 (6.7%)
     - +2.8, -4.4
   * - T21
     - delay cells for ends more than 100 ps from setup
     - +6.8, +4.1
     - 1,023 (8.3%)
     - +2.8, +6.4
   * - T22
     - SLVT buffers only
     - +6.7, +6.5
     - 2,148 (16.3%)
     - not run

T21's setting went into R30 (commit 478a081). The top laid out again on the final bank then missed hold in sign-off
by 0.9 ps at FF from u_ingress.dropped_count[22] to u_cfg_port.u_bus.answer_data[22], a path that the flow read
+12.0 ps: sign-off's extraction put the capture clock, which comes through the register port's gated branch, 19 ps
later and the launch clock 6 ps later. A routed repair margin of 12 ps left the same miss (-0.9 ps), since the flow
already read 12.0 ps there; the margin was raised to 16 ps.

The Bank's Input Hold at SS
---------------------------

The first whole sign-off run of the bank of R30 failed one check::

   fail hold/func/SS: -0.001478 ns (at least 0), cb_wdata[21] to cb_wdata_q[21]$_DFF_P_/D; 10 of 18930 endpoints miss, by 0.007169 ns in all

with the same miss in shift mode, on ten cb_wdata and upd_quote inputs. Sign-off finds the port reference register at
each corner alone, and at SS its register's clock came 20 ps earlier against the inputs' capture registers than the
one that the flow's constraints took for both corners, so the routed repair read +18.9 ps there. The sessions that
find the port references at SS and FF, which ran for the top alone, now run for every level, and the bank's routed
repair also counts its inputs' 15 ps minimum delay from the register found at SS (commit d214fb3). In trial T23 the
repair read -0.3 ps at SS before it and mended it, and the sign-off timing groups alone passed (setup +16.3 ps, hold
+1.5 ps).

The Top's Drop Row
------------------

The sign-off drop check was run again on the top of R29 with the command's version 1.6d, since its 'tool:' row is to
be tried again. It read 65.405% on VDD and 58.782% on VSS at u_bank3 (265.0, 108.0 um), as before: the row stays.

Run R30
-------

R30 is the flow of commit 999ed44, built with ``make -j3 final views`` from the build of R29: the bank laid out again
from its floorplan with the flow of commit d214fb3 (which the later commits leave unchanged), the dispatch rebuilt from
its tree stage with a final GDS byte for byte that of R29, and the top laid out again from its floorplan. The whole
sign-off runs, one at a time with ``--record``, ended:

.. list-table:: Whole sign-off runs of R30 (signoff 1.6d)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Drop (VDD, VSS)
     - Mutants caught
   * - qrs_bank
     - SIGNOFF PASS, 28 checks
     - +16.3, +1.5
     - 0.73%, 0.98%
     - 28 of 30, 17 of 20
   * - qrs_dispatch
     - SIGNOFF PASS, 28 checks
     - +4.1, +8.0
     - 0.46%, 0.39%
     - 27 of 30, 18 of 20
   * - qrs_top
     - SIGNOFF OPEN, 28 checks passed, ir open on its 'tool:' row
     - +5.2, +2.5
     - 65.4%, 58.8% (tool)
     - 30 of 30, 18 of 20

The sign-off excerpts are ``runs/signoff/*_r30.txt``, and the project's own checks ``runs/own_checks_r30.txt``. Those
fail the bank's utilization (55.2%), the top's hold buffers (9.58% of its cell area, against 5.6% in R29, from the two
changes to its hold cells above), the flat insertion delay at SS (652.5 ps against 650 ps, 659.6 ps in R29) and the
drop from the bumps (32.1% on VDD and 38.6% on VSS). Flat timing meets setup by 4.1 ps and hold by 2.5 ps, and the
port windows by 7.6 ps at SS and 4.5 ps at FF. The scan shift simulation through all 24 chains, the four-state reset
simulation of the final netlists and ``make handoff`` (34 files) passed.

The top's run left two survivors. Survivor 106 inverts the output of bit 7 of one slice's init_count, so the counter
steps through 0x80, 0x01, 0x82, 0x03 and so on: by hand, its 256 values are the 256 addresses once each, and 0xFF
comes in the 256th cycle as before, so the initialization sweep writes every word and ends in the same cycle (traced,
not proved). Survivor 97 inverts the value that one slice's verdict_valid_q takes in turn 1; it was not analysed, and
no test was added for it. The bank's survivors are the kinds of R29 (7, 11, 90, 99 and 105). No release run
(--release) was made.

CI (``.ci/run`` with an empty HOME, a fresh clone of commit 21f95af and an empty build folder) passed all 22 steps in
50 minutes, its throttle-word step on the listed failure. The final GDS files of its flow step equal those of R30 byte
for byte (bank 607eced4..., dispatch 42c550f6..., top 471a1f99... by SHA-256).

Fifth Routed Pass
=================

Runs E25 to E27 tried the top's clock tree and repair stage in build folders of their own, on the partitions of
R15, runs E28 to E30 the bank's repair stage on the routed database of R15, and runs E31 to E39 the top again on
the bank of E30. R21 took the flow through every level at the pinned thread counts, and R22 the top again with the
chosen early clock. The RTL is that of the freeze (a9105a1) throughout.

Top: oe_credit Between Setup at SS and Hold at FF
--------------------------------------------------

Sign-off times oe_credit against the register nearest the mean clock arrival, chosen at each corner in a session
of its own. In R19 that register was an ingress register at SS and a neighbour of the capture register on the same
leaf buffer at FF (``u_egress.region_rst_n``). The path then had to meet::

    hold at FF:   data delay >= 55.1 ps (capture late minus reference early) + 8 ps + 3.2 ps  = 66.3 ps
    setup at SS:  data delay <= 800 - 24 - 520 - 26.1 ps - 93.7 ps (reference late minus capture early)

With three SLVT hold buffers the data delay was 66.5 ps at FF and 141.6 ps at SS, a ratio of 2.1, so hold was met
by 0.3 ps and setup missed by 5.4 ps. Lower hold margins only moved the miss to hold (runs E22 to E24).

An earlier capture clock moves both checks the other way: hold at FF gains the late delay of the skipped tree
buffers and setup at SS loses their early delay, 21.3 ps against 30.1 ps for the leaf buffer, a ratio of 1.4. Every
picosecond of hold delay that the path no longer needs at FF saves about 2.1 ps at SS, so the path gains about
0.7 ps at SS for each picosecond at FF. The H-tree script now moves the clock pin of each register that captures an
input in ``htree_early_inputs`` up ``htree_early_stages`` tree buffers, before the hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (from R19)
     - oe_credit setup at SS (ps)
     - oe_credit hold at FF (ps)
     - Pins over the slew limit
     - Flow setup / hold (ps)
   * - R19
     - (before)
     - -5.4
     - 0.3
     - 1 (321.6 ps)
     - -2.4 / -0.9
   * - E25
     - credit register one stage early
     - -0.4
     - -0.05
     - 0
     - -1.6 / 2.5
   * - E26
     - two stages early
     - 7.1
     - 1.7
     - 0
     - 6.5 / 2.9
   * - E27
     - block-input buffers from 200 ps of slew (250 before)
     - as R19
     - as R19
     - as R19
     - -2.4 / -0.9
   * - E31
     - two stages early, on the bank of E30
     - -3.0
     - 6.1
     - 0
     - -2.6 / 7.4
   * - E32, R21
     - three stages early, on the bank of E30
     - 3.5 (worst of all paths)
     - 6.9 (worst of all paths)
     - 0
     - 4.7 / 7.1
   * - E33
     - two stages early and a hold margin of 2 ps, on the bank of E30
     - 6.1 (worst of all paths)
     - 1.5 (worst of all paths)
     - 0
     - 5.0 / 2.9
   * - E34
     - one stage early and an SLVT port buffer (BUFx2), on the bank of E30
     - -6.3
     - met
     - 0
     - -4.2 / 5.7
   * - E35
     - E34 with a hold margin of 3 ps
     - -3.9
     - met
     - 0
     - -3.5 / 4.4
   * - E36
     - one stage early and a hold margin of 3 ps, on the bank of E30
     - -2.4
     - 5.6
     - 0
     - -0.9 / 5.3
   * - E37
     - one stage early and a hold margin of 0 ps
     - -1.1
     - 1.0
     - 0
     - -2.3 / 1.1
   * - E38
     - one stage early and a hold margin of 1 ps
     - -2.2
     - 3.7
     - 0
     - -0.9 / 4.8
   * - E39, R22
     - one stage early and a hold margin of 2 ps
     - 2.2 (worst of all paths)
     - 3.8 (worst of all paths)
     - 0
     - 1.9 / 4.0

The sign-off figures are from partial runs (slack and electrical, from E34 on clocks as well). In E25 the
reference register at FF had become an ingress register, so the hold check gained 15 ps rather than the leaf
buffer's 21 ps, while setup at SS lost 24.5 ps. E26 met both checks, but on the bank of E30 the same flow missed
setup by 3.0 ps (E31), where it had repaired hold at FF to 7.4 ps. Three stages (E32) met both with about 10 ps
more room, and R21 built them in the main folder. Its whole sign-off run then failed the clocks check, which holds
every port register within 40 ps of the mean arrival at each corner::

    fail port_skew/func/SS/clk: 0.086053 ns (at most 0.04), u_egress.credit$_DFF_P_/CLK at 0.5669, mean 0.653

One stage (about 30 ps at SS) is all the room there is. The SLVT port buffer did not help (E34, E35). The hold
margin moves the balance between the two checks by a few picoseconds that vary from build to build (E36 to E39),
and with 2 ps both are met. E39 is the chosen flow, and R22 its build in the main folder, whose final DEF is the
same byte for byte. The path has a few picoseconds at most either way, so a later change anywhere on the top can
bring the miss back.

The slew miss of R19 (cb_wdata[24] of u_bank0 at 321.6 ps) sits on a net that the repair stage's own slew repair
builds (``max_length8787``): its wires do not exist when the stage reads the slew of the block inputs, so the
estimate read under 200 ps, and E27 gave the same four buffers as R19. With the flow's final extraction the pin
reads 290.2 ps at SS in a session of one corner, and 321.6 ps with sign-off's extraction. E26 has no pin over the
limit, nor do E31 to E39, but nothing in the flow keeps such a net from coming back: this remains a weakness of the repair stage.

Hold buffers and SLVT cells vary from build to build by more than the early clock explains. R19 had 3,212 hold
buffers (21.8% of the top's cell area) and 35.8% SLVT cells, E26 3,620 (23.7%) and 39.8%, E31 4,022 (25.4%) and
41.3%, E32 3,446 (22.9%) and 37.2%, and E39 3,604 and 41.4%. The credit register itself drives one hold buffer. Most of the extra buffers
come at the tree stage's hold repair (2,426 in E26 against 2,008 in R19, for 658 and 665 failing endpoints), on the
port and scan paths, whose reference register the flow picks from all corners together.

Bank: the Last Router Violation
-------------------------------

R15 left one M4 spacing violation at (28.8, 20.2) um. Net2785 joins the pins wdata_in[59] of slice 0's two leaf
memories, on their west edges. The router ran it on M5 at x = 28.764 um, 26 nm inside the memory's edge
(x = 28.738 um), and came down to M4 at y = 20.22 um, where the via's M4 metal stood 51 nm from the memory's M4
obstruction. The router's own account asked for room at fixed shapes or pins there. Rerouting the net alone moved
the violation along the edge (R15).

.. list-table::
   :header-rows: 1

   * - Run
     - Repair-stage cleanup (from R15)
     - Violations after each round
   * - R15
     - the named net routed again
     - 1
   * - E28
     - the named nets and those of every cell and memory pin within 1.5 um of a marker, the window growing by
       1.5 um a round
     - 13 (29 nets), then stopped
   * - E29
     - the named nets, with M5 kept free over the memory's edge within 3 um of the marker, each round
     - 2, then 13
   * - E30
     - as E29 in the first round, later rounds going on from the wires as they are
     - 2, then 0

In E30 the first round cleared the spacing violation and left two shorts about 2 um to the west (M3 at (26.5, 29.6)
um and M5 at (27.0, 30.4) um), which the second call cleared. The M5 obstructions exist only during the first
round's routing, and the written database has the same 16 blockages as before. E30 is the chosen flow.

Sign-off of the Bank
--------------------

The bank of R21 is the routed database of R15 with the cleanup of E30; the flow rebuilt it from placement, since
the committed flow's keys had moved since R15 by comment edits, and its route stage came out byte for byte that
of R15. Its whole sign-off run with ``--record`` (``runs/signoff/qrs_bank_r21.txt``) ended SIGNOFF PASS with 27
checks passed, routing, DRC (68 sampled windows), LVS, slack, electrical, IR, bench, gatesim and mutants (26 of 30
and 18 of 20, with the testbench of that time) among them. Its figures in ``runs/signoff.csv`` differ from R15
only in wire length (539,292 um against 539,289 um). The dispatch of R21 is byte for byte that of R15, so its
sign-off runs of R15 stand.

Sign-off of the Dispatch and the Top
------------------------------------

The dispatch's whole run of R21 with ``--record`` (``runs/signoff/qrs_dispatch_r21.txt``) ended OPEN with 26 checks
passed and its figures unchanged; only the mutation check stays open on its 'tool:' row, whose failure with no
mutant on is the same as in R13.

The top's whole run of R22 with ``--record`` (``runs/signoff/qrs_top_r22.txt``) passed 25 checks, among them DRC on
326 sampled windows of the die's 1,628 (the first DRC verdict since R6), LVS, routing, slack (setup +2.2 ps, hold
+3.8 ps), electrical and clocks. It ended SIGNOFF FAIL only because the drc check found nothing under the pending
row that stood for it, which is gone now. Mutants and ir stay open on their 'tool:' rows. The levels check reads
each partition's verdict from the default output folder of its own runs (``build/signoff/LEVEL``), which held no
run of the current GDS at that time, so it read the dispatch as unjudged. With those folders pointing at the
partitions' runs of R21 (links in the build folder), a partial run of the levels check alone reads the bank as
passed and the dispatch as OPEN.

The project's target scripts on R22's sign-off extractions (``scripts/targets``) pass the channels, the tap window
(9.5 ps at SS, 6.9 ps at FF), the top's drop estimate (0.68%, 1.54% summed with the bank on VSS), flat hold in both
modes (+21.1 ps at SS, +6.4 ps at FF) and hold across partition boundaries (+25.3 ps). They fail the hold-buffer
share (23.8%), the SLVT share (41.4%), the flat insertion delay at SS (733.7 ps against 650 ps) and flat setup at
SS in functional mode, -11.9 ps on oe_credit, whose reference register the flat reading takes from every register
of the flat design (708.6 ps of latency, against 694.5 ps in sign-off's reading of the top alone).

CI (``.ci/run``, empty HOME) ran on a checkout of commit 09fe778 with a build folder of its own and passed all 21
steps in about 72 minutes. Its mutation steps caught 28 of 30 and 18 of 20 in the bank's draw with the new locks
case, and its flow step rebuilt the three levels with final DEFs byte for byte those of R21 and R22.

Twelfth Routed Pass
===================

Run R31 left the top open on one hold end (oe_credit to u_egress.credit, -0.19 ps at FF) and on its flat insertion
delay (678.0 ps at SS against 650 ps). This pass closes both at the top, mends a fault of the dispatch's underlying
marks that the trace of a surviving mutant showed, and lays out the dispatch and the top once more. Runs R32 and R33
are the results.

The Credit Register's Flavour
-----------------------------

The credit path's room between setup at SS and hold at FF is set by the port budget and by 5% OCV on the whole clock
latency of the reference register and the credit register. A what-if on R31's routed top, with sign-off's
extractions and the sign-off references (u_cfg_port.u_bus.rdata_seen[0] at FF, an ingress register at SS), swapped
each cell of the path and the register for every master of its family. The what-ifs of this pass were scratch
timing sessions on the routed databases, one corner loaded at a time, and are not kept in the tree:

.. list-table:: Credit path in sign-off timing of R31's layout (ps)
   :header-rows: 1

   * - Change
     - Hold at FF
     - Setup at SS
   * - none
     - -0.15
     - +0.39
   * - register SDFHx2 LVT to SLVT (same footprint)
     - +1.60
     - +4.01
   * - register SDFHx1 SLVT (smaller footprint)
     - +2.86
     - +4.87
   * - first hold buffer BUFx4 LVT to BUFx24 SLVT
     - +1.16
     - +1.41

The SLVT register has shorter setup and hold times, and it shortens the hold of the paths that it starts from 18.5
to 13.9 ps at FF. The flavour step of the top's routed repair now tries the end register's flavour twins first, on
ends short of hold and on register ends under its setup floor at SS, and keeps the twin whose lesser excess over the
hold target and the setup floor is largest (commits 0631412 and 06e7b4f). Rerun from R31's routed database, the
step took the SLVT twin, and sign-off's timing checks alone read setup +4.03 ps and hold +1.56 ps.

The SLVT H-Tree
---------------

R31's latest register was a register of u_bank0, 360.3 ps after the bank's clock pin, and the H-tree reached the
bank taps about 318 ps after the clk pin at SS. Swapping the 28 trunk, root and branch buffers of the H-tree
(BUFx16f) from LVT to SLVT in the same what-if moved every partition's clock pin alike:

.. list-table:: Clock pins at SS and FF, late arrival with OCV (ps)
   :header-rows: 1

   * - Pin
     - SS, LVT
     - SS, SLVT
     - FF, LVT
     - FF, SLVT
   * - u_bank0/clk
     - 320.9
     - 276.8
     - 220.3
     - 204.9
   * - u_bank3/clk
     - 311.4
     - 267.9
     - 210.5
     - 195.3
   * - u_dispatch/clk
     - 331.7
     - 289.1
     - 221.5
     - 207.0
   * - u_egress.credit/CLK
     - 619.7
     - 577.5
     - 389.8
     - 375.5

The pads and the regions' own trees stay LVT. The H-tree is built of SLVT stages from commit 8bee957. Rebuilt from
the tree stage, the top's flow ended at setup +1.3 ps, where sign-off's timing read -2.37 ps on the credit path
(hold +4.78 ps), and with the flavour step for setup ends the credit register took its SLVT twin (flow +4.8 ps and
+8.0 ps). That is run R32.

Run R32
-------

R32 is the flow of commit 06e7b4f at the top, on the partitions of R31, with the bench of commit 75b1c2b. Its whole
sign-off run (``runs/signoff/qrs_top_r32.txt``) ended::

   SIGNOFF OPEN qrs_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +1.19 ps and hold +4.78 ps, the drop analysis on its tool row (65.6% and 59.0%, the command's version
1.6d, tried again), and 910.5 mW. The project's own checks on it (``runs/own_checks_r32_top.txt``) read a flat
insertion delay of 623.0 ps at SS against 650 ps (skew 95.3 ps), flat setup +1.2 ps and flat hold +4.8 ps, the port
windows met at both corners and in both modes, hold buffers 5.34% of the cell area, and fail only the drop from the
bumps (33.5% and 40.4%).

The Bank's Channel
------------------

The bank's routed utilization is 53.4% of the rows against 62%, since the strips are held at 11.368 um to route. The
strips hold the slices' logic and the memories' pin buses, and the channel across the middle, 30 um high and the
whole width of the bank, holds about a third of the rows. With the rows at 62% the channel would be 20 um. R31's
global route used 53% of M3 and 29% of M5, and its tightest spots were on M3 in the strips.

.. list-table:: Bank trials on the RTL of R31 (the route stage)
   :header-rows: 1

   * - Trial
     - Change
     - Rows, utilization
     - Global overflow (tracks)
     - Router violations
     - Setup at SS (ps)
   * - R31
     - channel 30 um
     - 13,126 um2, 53.4%
     - 99
     - 0
     - +2.8
   * - T36
     - channel 20 um
     - 11,590 um2, 62.7%
     - 4,676 (3,833 on M3)
     - 83,743
     - -264.8
   * - T37
     - channel 21 um, M3 at 70% of its tracks in global routing
     - 60.9%
     - 21,475 against the cut capacity
     - 21,865
     - -61.1

The channel's cells moved into the strips, and cutting M3 for the global router did not move the strips' vertical
wires to M5 in numbers that the detailed router could finish. The bank keeps its 30 um channel, and its utilization
stays listed (utilization-qrs_bank, floorplan-qrs_bank/utilization).

The Dispatch's Marks
--------------------

The dispatch keeps the last four underlyings found empty, which cover the cycles before the top's flags hold a mark
(Sundial-QRS Specification, section Arbitration Window). Tracing the dispatch's surviving mutant 102 showed that the
RTL did not: after a clear the marks filled free entries 0 to 3 in order and then replaced the entry at a pointer
that the clear left where it was, so with the pointer at 3 a fifth mark one cycle after the fourth replaced the
newest one. New marks now take the entries in turn, free or not (commit 1479b7b), and the free-entry search goes.
All twelve bench runs pass with the change. The dispatch's flow from synthesis ended at setup +4.9 ps and hold
+5.4 ps (R31: -0.4 and +6.4), with no router violation.

The H-Tree's Region Pads
------------------------

With the new dispatch the top's flow ended at setup -36.4 ps on oe_data (trial T38a). The H-tree pads the register
port's region below its tap, where one BUFx4 drives the whole first stage of the region's tree and added 78 ps: the
region went from 300.8 to 379.2 ps against a target of 336.1 ps. The top's mean arrival then moved so far that the
egress registers launched early, and their outputs took hold buffers. Without that pad (T38b) the flags of empty
underlyings captured the banks' next underlyings 35 ps early (-2.2 ps). Region taps now take BUFx12f pads, and a
pad that leaves the insertion further from the target is taken out again (commit c04829c). The regions came to
342.1, 343.9 and 336.4 ps, and the top's flow ended at setup +5.8 ps and hold +6.9 ps, where sign-off's timing
checks alone read +5.79 ps and +2.38 ps. That top is R33's.

Run R33
-------

R33 is the flow of commits 9548568 (the dispatch) and c04829c (the top) on the RTL of commit 1479b7b, with the bank's
layout of R31, whose inputs did not change. The whole sign-off runs were made one at a time with ``--record``: the
dispatch's and the bank's on the bench of commit ac0aa14, and the top's on the bench of commit b0d2214, which adds
the check of the newest mark after a clear. The bank's and the dispatch's lock, design and bench checks passed
again on that bench in runs of their own.

.. list-table:: Sign-off of R33
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS, hold (ps)
     - Static drop (VDD, VSS)
     - Mutants
   * - qrs_bank
     - SIGNOFF PASS, 28 checks
     - +8.6, +5.5
     - 0.71%, 0.71%
     - 28 of 30, 17 of 20
   * - qrs_dispatch
     - SIGNOFF PASS, 28 checks
     - +5.0, +6.2
     - 0.37%, 0.54%
     - 28 of 30, 17 of 20
   * - qrs_top
     - SIGNOFF OPEN, 28 passed, open: ir
     - +5.8, +2.4
     - 65.6%, 59.0% (tool row)
     - 30 of 30, 18 of 20

The top's drop analysis was tried again in R32 and R33 with the command's version 1.6d and reads as before, so its
row stays a tool row. The top's power on the workload is 910.1 mW and its die 164,614 um2 against 166,000. The
bank's survivors are those of R31, traced in ``runs/mutants.rst``. In the dispatch 17, 21, 93 and 101 survive as
before, and 110, a new draw on the changed RTL (the reset value of the window's offer registers inverted), survived
the whole run and CI's mutants step on the bench of commit b0d2214. It was traced by reading and is not reachable
from the top, as mutant 109 of run D2: the set offer bits shift out within the window's ten cycles after a reset, well
before the dispatch's init_done lets it choose, so they only drive vrd_valid with a returned kind in those cycles,
and a slice applies a verdict only to a valid in-flight entry, which it cannot hold before its own initialization
sweep ends. No test. The top's survivors 97 and 106 are traced equivalent in ``runs/mutants.rst``.

Own Checks, CI and What Was Not Run
-----------------------------------

The project's own checks on R33 (``runs/own_checks_r33.txt``) pass the flat insertion delay (623.0 ps at SS against
650 ps, skew 97.6 ps; 417.9 ps and 60.6 ps at FF), flat setup (+5.8 ps) and hold (+3.2 ps at FF), the port windows
in both modes (the credit path +5.8 ps at SS and +3.2 ps at FF), the taps (14.2 ps at SS), the hold buffers (bank
3.4%, dispatch 4.3%, top 3.3%), the SLVT shares and the dispatch's utilization (63.5%). They fail the bank's
utilization (53.4%) and the drop from the bumps (33.5% on VDD and 40.4% on VSS). The scan shift simulation through
all 24 chains and the four-state reset simulation of the final netlists pass. The rows clock-flat-qrs_top,
port-window-qrs_top, qrs_top:slack, flow-slack-qrs_top and flow-slack-qrs_dispatch are gone.

.. list-table:: Targets that the layout of R29 to R31 lost, before and after
   :header-rows: 1

   * - Target
     - R30
     - R31
     - R33
   * - Bank utilization, routed (62%)
     - 55.2%
     - 53.4%
     - 53.4% (not met)
   * - Top hold buffers (under 7%)
     - 9.6%
     - 5.3%
     - 3.3%
   * - Flat insertion at SS (650 ps)
     - 652.5 ps
     - 678.0 ps
     - 623.0 ps

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit b0d2214 with an empty build folder) passed all 21 steps
in 44.5 minutes, and again on commit fdbe8f7 (the records, with the closed rows out of ``signoff/pending``) in 43.1
minutes. Its flow rebuilt every level from synthesis and ended at the figures of R33 (bank +2.8 and +5.7 ps,
dispatch +4.9 and +5.4 ps, top +5.8 and +6.9 ps, no router violation).

Not run: ``make signoff`` from a clean checkout, any ``--release`` run, and a whole sign-off run of the partitions on
the bench of commit b0d2214 (their lock, design and bench checks passed on it).

Second Routed Pass
==================

Runs R2 to R5 took the partitions through routing again after the sign-off runs of R1. They changed the
partitions' outlines, the memories' clocking, the bank's pin plan and the repair steps. The RTL changed only
in the reset bypass and the dispatch's assertion terms (commit a9105a1), neither of which adds logic to the
partitions.

Changes and Their Causes
------------------------

The routed partitions of R1 were 17% fuller than placed (73.4% in the bank, 74.6% in the dispatch, against
62% and 64%). The floorplans now size each core for 1.15 times the placed cell area with scan, so that the
routed utilization meets the target. The bank became 152.93 x 200.07 um (strips of 11.15 um) and the dispatch
22.73 x 216.00 um.

The memories were clocked up to 52 ps after the bank's registers, and their 50 ps input hold took 3,882 hold
buffers after the tree, at the pin edges where the router failed. Each memory's clock buffer now climbs the
register tree until the memory leads the registers' mean by at least 25 ps. In R2 the memories led by 12 to
51 ps and the bank had 1,389 hold buffers after the tree.

The layout flow now leaves scan_en free, so that hold repair covers the shift paths that sign-off found
short. Inputs between partitions take a 15 ps minimum delay outside, which stands for a top repeater and its
wire. In R2 the same 15 ps was also demanded of outputs, which put two hold buffers on each of the bank's
offer outputs and failed their setup by 8 ps, so outputs keep the hold check at 0 from R3 on.

Bank Routing
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair
     - Router violations
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - R1
     - narrower bank (145.15 um)
     - 611
     - 102,065
     - -10.9
     - 0.5
   * - R2
     - routed-area sizing, memories clocked early
     - 62
     - 12,229
     - -9.2
     - 7.7
   * - R3
     - clock, reset, phase and scan pins in the middle channel
     - 188
     - 12,598
     - -32.5
     - 6.8
   * - R4
     - configuration bus pins in the middle channel too
     - 12
     - 6,227
     - -15.3
     - -1.3
   * - R5
     - three more router calls with new seeds
     - 12
     - 5,019
     - -15.8
     - -1.6

In R2 and R3 most violations lay in the strip of slice 1 and in the middle channel west of the bank's centre.
The clock, reset and scan trees had entered at the south edge of that strip, and the configuration bus at the
south edge of the east strips, from where it reached the west slices only through the 3 um gaps of the memory
columns (violations around y 20 to 60 um at x 50 to 68 um). With every bus entering at the channel (R4), global
routing overflows by 12 tracks, and the router's first call ends at 6,227 violations, still concentrated in
the south half of the slice 1 strip and the channel between x 50 and 100 um. The router stops there because
the count falls too slowly, and three more calls with new seeds took it to 5,019 (R5). The cell area is even
over the four slices (about 600 um2 a slice in each half), so the crowding is in wiring rather than in cells.
The cause was not found in this session, and the bank is not routed clean.

Dispatch
--------

The dispatch routed with no router violation in every run. In R4 it met setup (+6.0 ps) and hold (+3.6 ps),
and its sign-off passed slack, electrical, sdc, lvs, routing, gatesim and ir. In R5 its west port regions were
cut below the north region, which they had overlapped, and 16 hold buffers then stood in two regions at once
no longer. The repair stage on the routed database ran one round in R5 (setup -1.6 ps on the route's own
extraction, 215 nets routed again, no router violation), but the final extraction and sign-off read
-5.7 ps and -6.4 ps on offer inputs, so one round is not enough where repair aims at the route's parasitics.

Not Done
--------

The bank's remaining router violations, the dispatch's residual setup miss and the M4 spacing at its
register files' pins are open and listed. The bank's intermediate databases in the build folder were later
partly rebuilt with another thread count by mistake and stopped; its routed and final databases, GDS and
views are those of R5.

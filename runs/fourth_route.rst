Fourth Routed Pass
==================

Runs E4 to E17 tried the bank's floorplan, placement, clock tree and global routing in build folders of their
own, from the synthesized netlist of R7, at three or four threads (the placement came out the same at four
threads as at eight; the router's wires do not). R15 took the chosen flow through every level at the pinned
thread counts. The RTL is that of the freeze (a9105a1) throughout.

Bank: Where the Router Ran Out of Tracks
----------------------------------------

In R7 the router left 3,054 violations, and its own account of the last call named the places: more nets than
tracks at (18.8, 24.4) um, in slice 0's strip between its last-sent quote memory's pins and its leaf memory's
pins, and at (96.6, 89.3) um, in slice 2's share of the channel. The global routes had no overflow there, since
they count every track as free, while the router's estimate of what detailed routing fills put the demand at
143% and 144% of that. Reading the placed database gave no single cause: slice 0's strip held about 50% more nets
in the worst spot than the same spot of slice 1 (784 against 525 crossing a 8 x 6 um box), the channel's cells
stood at up to 80% in 5 um bins against 61% in the strips, and hold buffers were not among them.

The router's first pass, as ``check_routability`` runs it on the clock tree's database, took about three minutes
and ranked the runs in the same order as their full routes did, so most tries were judged by it (first pass in
the table; the end is the count after the route stage's last call).

.. list-table::
   :header-rows: 1

   * - Run
     - Change (each from R7 unless named)
     - First pass
     - End
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - R7
     - (before)
     - 35,430
     - 3,054
     - -3.7
     - 6.6
   * - E4
     - the routability-driven placement sees the global router's capacity cut by 30% on M2 and M3 and 20% on
       M4 and M5
     - 30,001
     - 2,179
     - -137.0
     - 5.5
   * - E5
     - E4, and the global route itself cut by 15% on every layer
     -
     - 2,287
     - -4.7
     - 6.4
   * - E6
     - the detailed router allowed off its tracks
     -
     - stopped: the same counts as R7 through the eighth iteration
     -
     -
   * - E7
     - bands of 2 um along the memories' pin edges at most 40% full (partial placement blockages)
     - 60,402 (placed)
     - not routed
     -
     -
   * - E8
     - one site of room on the right of every cell
     -
     - stopped at 12,736 after the first call
     -
     -
   * - E9
     - E4, and a channel of 30 um for 24 (strips 10.02 um for 11.15)
     - 5,902
     - 157
     - 2.1
     - 4.3
   * - E10
     - E4, and halos of 1.5 um
     - 22,127
     - not routed
     -
     -
   * - E11
     - E9, and a gap of 12 um between the slices' regions in the channel for 6 um
     - 34,770
     - not routed
     -
     -
   * - E12
     - E9, and halos of 1.5 um
     - 5,531
     - 278
     - 6.6
     - 7.0
   * - E13
     - E4, and a channel of 34 um (strips 9.37 um)
     - 25,231
     - not routed
     -
     -
   * - E14
     - E9, and no non-default rule on any level of the clock tree
     -
     - 142
     - 1.3
     - 8.1
   * - E15
     - E9, with up to 64 router iterations a call for 20
     -
     - stopped: the same counts as E9, since each call ends once the count falls too slowly
     -
     -
   * - E16
     - E14, and bands of 3 um along the memories' pin edges that keep 50% of M4 and 30% of M3 from the global
       routes
     -
     - 1
     - 6.7
     - 8.2
   * - E17
     - E14, and bands of 4 um keeping 70% of M4, 50% of M3 and 30% of M2
     -
     - stopped at 18 in the second call, for the cores
     -
     -

The partial blockages of E7 made things worse: the legalizer kept cells out of the bands entirely, and the cells
so moved crowded the mouths of the 3 um gaps between stacked memories, which the bands did not cover. Room beside
every cell (E8) raised the strips' density instead of lowering the crowded spots'. A taller channel took most of
the first pass's violations away (E9), since it gave the slices' channel logic the room that it lacked, but
34 um (E13) left the strips too narrow, and a wider gap between the slices' regions (E11) undid the gain.

In E9 and E14 nearly all of the last violations were shorts on M4 at the memories' pins: a memory's pin is a
24 nm square on its edge, reachable only along M4 from outside, and where the tracks beside it were full the
router dropped onto it from M5, and the via's metal ran into the memory. The bands of E16 keep part of those
tracks from the global routes, and the same route closed to one spacing violation beside a leaf memory, which a
third router call and a reroute of its net from scratch in the repair stage left in place.

The bank's outline with the 30 um channel is 148.39 x 206.28 um, against 152.93 x 200.07 um, which makes the
die taller still against its 1.6:1 target.

R15: Every Level on the New Flow
--------------------------------

R15 built the bank with the settings of E16 at eight threads (its routed wires came out as E16's, as the
router's do at any thread count), the dispatch and the top. The bank ends with one router violation (M4
spacing beside the pin wdata_in[59] of slice 0's first leaf memory, which a reroute of its net from scratch in
the repair stage left in place), setup +6.7 ps and hold +8.2 ps in the flow, and no pin over its slew limit.
Its outline is 148.39 x 206.28 um and the die 365.63 x 436.86 um (0.84:1).

The scan chains of the dispatch and the top now begin on the flop nearest their scan input, since a partition's
view times the scan input in functional mode the whole way to its first flop (366 ps at SS inside the bank in
R13). In the bank the same change moved the placement enough that four routes ended with 800 to 1,600
violations (E18 to E21, with the settings of E16 and stronger bands), so the bank keeps the location order. The
dispatch, rebuilt with it, routes clean and passed 26 checks of its whole sign-off run (R15); its rebuild after
the later edits of the flow is byte-identical.

Top: Removal, Scan Inputs and the Configuration Bus
---------------------------------------------------

In R13 removal in shift mode missed by 37.1 ps at the core reset synchronizer, which the hold repair leaves alone.
A step after the top's clock tree (``flow/removal.tcl``) reads the shift-mode constraints with removal checks on
and puts kept buffers in front of the synchronizers' asynchronous pins until removal meets 25 ps at ss and ff.
In R15 it read -64.4 ps and put 7 buffers, to +27.5 ps; sign-off's removal at the core synchronizer is then
+136.5 ps at SS and +51.5 ps at FF. In functional mode these paths are bounded by one core cycle and keep
over 500 ps of slack.

The scan inputs into the banks' views (-26.6 ps in R13) meet setup at sign-off in R15, and the top's partial
sign-off run passed 11 checks; slack failed only on oe_credit (-5.2 ps) and electrical on three pins of one
net, cb_wdata[21] into u_bank0 and u_bank1 (361 ps at SS), which setup repair had built as a 629 um net from one
large buffer in the middle channel. A wire limit of 150 um on the top's repair before detailed routing (from
R15) left that net alone; applying the limit once more after setup repair (R16) cut none of the 302 long wires
that it found and put a fourth pin over, and was taken back. From R17 the repair stage on the routed top gives
each block input still over a slew limit of its own a buffer midway from its driver.

oe_credit has 280 ps between its budget and the egress credit register, and sign-off times it against a
different register in each corner, since it reads each corner alone: the register port's bus_addr[12] at SS,
whose clock comes late behind a clock gate, and an ingress register at FF. The flow, with both corners loaded,
takes one register for both, and its hold repair at FF put six hold buffers on the path, which cost the setup.
Three tries on the top in build folders of their own, judged by sign-off's slack and electrical checks, moved
the miss from one side to the other:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin (ps), slew limit for the block-input buffers (ps)
     - oe_credit setup at SS (ps)
     - oe_credit hold at FF (ps)
     - Pins over the slew limit
   * - R15
     - 5, none
     - -5.2
     - met
     - 3
   * - R17
     - 5, 280
     - -7.1
     - met
     - 1 (321.9 ps)
   * - E22
     - 0, 280
     - met
     - -1.8
     - 1 (322.7 ps)
   * - E23
     - 2, 250
     - met
     - -4.9
     - 0
   * - E24
     - 1, 250
     - -4.3
     - -0.9
     - 0

R18 keeps the hold margin of 5 ps and the slew limit of 250 ps, so that a miss, if any, stays on the setup side,
which a slower clock cures: oe_credit -5.0 ps at SS, hold met, and one pin over the slew limit, cb_wdata[24] of
u_bank0 at 321.9 ps, which the flow read under 250 ps and so left alone. R19, the top as committed, spreads the
block-input buffers one for every 100 um between the driver and the pin; in its partial sign-off run oe_credit
misses setup by 5.4 ps, hold is met in both modes, and the same pin stays at 321.6 ps.

Sign-off of the Partitions
--------------------------

The bank's whole sign-off run of R15 (``runs/signoff/qrs_bank_r15.txt``, with ``--record``) passed 23 checks, DRC
(68 sampled windows), LVS, slew, slack, IR, bench, gatesim and mutants (26 of 30 and 18 of 20) among them; routing is
open on the one M4 spacing violation. DRC, LVS, electrical and record failed only on the pending rows that they no
longer need, which are gone; a partial run after their removal passed LVS, electrical and record, with routing
open (``runs/signoff/qrs_bank_r15b.txt``). The dispatch's whole run of R15 passed 26 checks, a second one with
``--record`` wrote its figures, and a third ends OPEN with 27 checks passed, its mutation check open ('tool:')
(``runs/signoff/qrs_dispatch_r15b.txt``).

Sign-off of the Top
-------------------

The top of R19 was checked in two partial runs, every check but drc in one (``runs/signoff/qrs_top_r19_partial.txt``)
and drc alone in another. The first passed 23 checks, LVS, routing, clocks, crossings, sdc, bench, gatesim,
coverage and power among them, with hold met by 0.3 ps at its worst; slack stays open on oe_credit (-5.4 ps),
electrical on one pin (321.6 ps), ir and mutants on their 'tool:' rows (the lumped drop now reads 65.7% at u_bank3),
levels on the partitions' own open items, and record until a whole run records the top. The drc run had read 55 of
the die's 326 windows after 45 minutes on a machine shared with CI, and was stopped, since at that rate it
would have needed about 100 minutes more: the layout of R19 has no DRC verdict.

CI (``.ci/run``, empty HOME) ran on a checkout of commit cd67009 with a build folder of its own and passed all 21
steps. Its flow step rebuilt the three levels from the synthesized netlists, and their final DEFs are byte for byte
those of R15 (bank, dispatch) and R19 (top).

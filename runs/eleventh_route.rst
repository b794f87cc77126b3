Eleventh Routed Pass
====================

This pass mends three faults of the throttled-series handling and lays out every level once more with the mend. A
series above three or more tried series in its word was never retried, an offer of a fifth underlying found empty
could take the dispatch's choice whenever another bucket released a round, and an empty session or a marked
underlying delayed the first choice of every other offer by a cycle. The same run also lowers the top's hold buffers.
Run R31 is the result.

The Faults and the Tests
------------------------

The throttle run gained three directed sequences, written from the Sundial-QRS Specification and Interface (commit
077e094). Run on the RTL of commit 7272903 they failed with six errors (run B12)::

   ERROR cycle 46754: slice 6, series 2102 of session 5 above 3 tried series of session 2: not sent by cycle 46754, the second token of session 5 after its update at cycle 46114
   ERROR cycle 48154: slice 9, series 4745 of session 6 above 5 tried series of session 4: not sent by cycle 48154, the second token of session 6 after its update at cycle 47514
   ERROR cycle 49554: slice 14, series 7166 of session 1 above 10 tried series of session 6: not sent by cycle 49554, the second token of session 1 after its update at cycle 48920
   ERROR cycle 80700: 18 of 64 series beside 16 empty underlyings sent within 200 cycles of the last transfer at cycle 80400, 28 within 300
   ERROR cycle 111563: session 7 of depth 0: 8 of 32 single updates reached oe_valid after more than 25 cycles, the longest 26, first series 124
   ERROR cycle 113483: underlying 500 marked empty: 8 of 32 single updates reached oe_valid after more than 25 cycles, the longest 26, first series 4732

and throttle_word failed as before (1 of 8 quotes for 9 tokens in each local slice of bank 0).

The causes and mends (commits f9a87fc and 741462e):

- A retry pick took its word's lowest series, and a tried series came back throttled five slots after its pick, so the
  round met it again before it reached a higher one. A retry slot in the pointer's word now searches above the pointer
  only. The word search runs in eight groups of eight bits, and the mask is three registered vectors of eight, so that
  no 64-bit mask reaches the late leaf data, which had left 2,115 to 10,895 tracks of overflow in trials T2 to T9. A
  round also takes every pick turn that no other queued series of the slice needs.
- The dispatch marked four underlyings found empty, replaced in turn. Every refill of a session releases every slice,
  and a retried offer of a fifth underlying won the window and was throttled at stage Z. The top now keeps one flag
  for each of the 512 underlyings, set from the dispatch's mark register and cleared with its marks. Each bank gives
  the underlying of its next offer a cycle ahead (off_next_underlying), and the top registers its flag onto the
  dispatch's off_blocked pin with the offer. The four marks cover the cycles until a mark reaches the flags, and the
  release leaves 20 cycles after its event instead of 16.
- An offer in age 0 was eligible only while no session was empty and no underlying marked. It is now blocked by its
  own session, marks and flag, and is otherwise eligible at once.

With the mend the thirteen bench runs pass (run B13), throttle_word among them, which now joins the bench. The series
above 3, 5 and 10 tried series go out 74, 82 and 104 cycles after the register write that set their session's refill
(the bench counts from the write's request on the register port, a few cycles before the refill), the 64 series
beside 16 empty underlyings by 98 cycles after their last transfer, every single update within 25 cycles, and the
workload at 1.0000 quotes a cycle.

Where the Flags Live
--------------------

The flags were first kept in every bank. The bank's netlist grew by about 1,100 cells, its global route at strips of
10.5 um left 619 tracks of overflow, and detailed routing stopped at 1,398 violations (trial T28), against no
violation for the grouped search alone (trial T27). With the flags the bank also missed the router at strips of 11.0
and 11.5 um. The dispatch has no room (its die-area goal is 5,100 um2, and it stands at 5,073 um2), so the flags went
to the top, where the bank only adds nine output registers.

.. list-table:: Bank trials (the route stage)
   :header-rows: 1

   * - Trial
     - RTL and strips
     - Overflow (tracks, first and repaired global route)
     - Router violations at the end
   * - T24
     - grouped search and flags in the bank, 10.5 um
     - 705, 669
     - 723
   * - T27
     - grouped search only, 10.5 um
     - 360, 705
     - 0
   * - T28
     - flags in the bank only, 10.5 um
     - 644, 619
     - 1,398
   * - T29
     - grouped search and flags in the bank, 11.0 um
     - 42, 74
     - 126
   * - T30
     - the same, 11.5 um
     - 54, 66
     - 990
   * - R31, first try
     - grouped search, nine output registers, 10.5 um
     - 2,891, 3,308
     - 10,242
   * - T31a, T31b, T31c
     - the same, 11.0, 11.5 and 12.0 um
     - 9, 8; 86, 110; 717, 733
     - 7 (6 after the routed repair); 1,273; 1,029
   * - R31, second try
     - the same, 10.936 um on the column grid
     - 644, 115
     - 27
   * - T32
     - the same, 11.368 um on the column grid
     - 1,344, 99
     - 0

The violations of T31a lay on M4 at the pins of slice 0's leaf files, and those of T30 beside slice 0's east memory
column. At strips of 10.5 um the slice pitch (37.584 um) is a whole number of sites, M3 tracks and M5 tracks, so the
memories of every slice stand alike on the tracks. At 11.0 um it is not: slice 0's leaf files stood 4 nm off the M5
grid, and slices 1 to 3 at other offsets. The slice pitch is now rounded up to 0.432 um, a whole number of all three
(commit 9548568), and the strips held at 11.368 um (commit 2664436).

The Top's Hold Buffers
----------------------

In R30 hold buffers took 9.58% of the top's cell area. Traced on R30's final layout, the tree stage gave 117 outputs
oe_data three SLVT buffers each (33 um2) and 127 paths from the dispatch into the egress a delay cell each (11 um2),
and all of them ended 31 to 60 ps above hold after routing: the placement estimates read the H-tree's wires about
three times slower than extraction. The routed repair's 16 ps margin put a small delay cell on about 250 scan inputs
(18 um2). On the ends that the flow read within 20 ps of hold, sign-off read at most 3.8 ps less, except the register
port's 32 answer data registers, at 12.3 to 17.5 ps less. On R30's partitions:

.. list-table:: Top trials on R30's partitions (the flow's final timing, sign-off timing groups alone)
   :header-rows: 1

   * - Trial
     - Change against R30
     - Hold buffers
     - Flow setup, hold (ps)
     - Sign-off setup at SS, hold at FF (ps)
   * - R30
     - none
     - 1,277 (9.58%)
     - +10.5, +1.5
     - +5.2, +2.5
   * - T25a
     - routed repair margin 8 ps, answer data 16 ps more
     - 1,030 (8.41%)
     - +11.7, +1.4
     - +6.7, +3.5
   * - T25b
     - T25a, and the tree stage leaves ends within 10 ps of hold to the routed repair
     - 564 (4.39%)
     - +6.2, +2.7
     - +3.6, +5.4
   * - T25c
     - the tree stage's change alone
     - 927 (6.30%)
     - +6.1, +2.8
     - +2.6, +0.3
   * - T25d
     - T25b with 20 ps left to the routed repair
     - 868 (6.01%)
     - +11.6, +1.6
     - +5.8, +6.1

T25b's settings went in (commit 2476e4e).

The Top of R31
--------------

On R31's partitions the first top routed with 88 shorts at the dispatch's north pins, which the routed repair's
cleanup took to 2,447 (trial T32). With the dispatch one row taller than in R30, the nearest M6 track stood 22 nm
below its north edge, where it stood 40 nm below in R30, and the router's access vias to the 84 nm M5 pins reached 5
nm beyond them into the dispatch's blockage. The floorplan now moves the dispatch north by M5 pitches until that
gap is 32 to 48 nm (38 nm here), and the top routed with no violation (commit 9e40bba).

The routed repair then left oe_credit to u_egress.credit at -1.5 ps of hold at FF with 11.9 ps of setup at SS, where
its smallest SLVT buffer would have cost about 16 ps at SS. A new step after the repair's extraction gives the cells
on such a path their next slower flavour while the setup through the cell stays above 5 ps (flow/hold_ease.tcl). It
swapped one buffer to LVT and left -0.4 ps; each further swap would have cost about 3.5 ps of setup for 1 ps of hold.

The cause is the flags of empty underlyings. Their 516 registers, spread along the middle channel, joined the
register port's tree and the egress tree, the top's latest register became an answer data register at 630 ps
(605 ps in R30), and the port reference that sign-off takes at SS, at the mean arrival, moved to 637.0 ps against
606.6 ps in R30, while the credit register's clock came 12 ps later. The same path held 5.2 ps of setup and 2.5 ps of
hold in R30; it now holds 0.4 ps and -0.2 ps in sign-off. Regions of their own for those registers made it worse:

.. list-table:: Top trials on R31's partitions (the flow's final timing)
   :header-rows: 1

   * - Trial
     - Flag registers
     - Setup, hold (ps)
     - Latest register (ps at SS)
   * - T32, R31
     - spread in the middle channel, on the nearest taps
     - +6.6, -0.4
     - 630
   * - T32, first region
     - in the channel west of the dispatch, with a tap of their own
     - +2.9, -6.1
     - 680
   * - T32, second region
     - north of the dispatch, with a tap of their own
     - -34.6, +7.4
     - 751
   * - T33
     - beside the configuration bus, on the register port's tap
     - -2.1, +7.7
     - 710
   * - T34
     - in the middle channel between the east banks, with a tap of their own
     - +0.5, -10.8
     - 759

The H-tree pads every tap to the largest insertion below any of them, and a region whose tap the H-tree reaches far
from its registers raised that insertion for all. R31 keeps the flags without a region, and the hold miss stands
listed (qrs_top:slack, flow-slack-qrs_top). Keeping the flags in every bank instead, with the bank's strips on the
column grid at 11.368 um, left 19 router violations after three calls of the router (trial T35).

Run R31
-------

R31 is the flow of commits 2664436 (the bank), 9548568 (the dispatch) and 9e40bba (the top) on the RTL of commit
741462e, built with ``make`` from the builds of the trials, and the whole sign-off runs of each level, one at a time,
with ``--record``. The first whole run of the bank failed one check, the bench's run count::

   fail bench/runs: 13 runs (at most 12)

because throttle_word had joined the bench as a thirteenth run. Its crowded retry rounds now run inside the throttle
run (commit f437058), and the bank's and the dispatch's runs were made again.

.. list-table:: Sign-off of R31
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
     - +0.6, +6.0
     - 0.47%, 0.48%
     - 27 of 30, 17 of 20
   * - qrs_top
     - SIGNOFF OPEN, 27 passed, open: ir, slack
     - +0.4, -0.19 (oe_credit, FF)
     - 65.6%, 59.0% (tool row)
     - 28 of 30, 18 of 20

The top's power on the workload is 910.3 mW, its die 164,610 um2 against 166,000, and its levels check reads the
partitions' PASS verdicts. The slack check is open on its listed row (qrs_top:slack)::

   fail hold/func/FF: -0.000192 ns (at least 0), oe_credit to u_egress.credit$_SDFF_PP0_/D; 1 of 4409 endpoints miss, by 0.000192 ns in all

The whole runs read the bench of commit f437058. Commit 75b1c2b then adds a check to the throttle run for the
dispatch's surviving mutant 24 (bit 4 of the marked underlying stuck at 1 where the marks are written): on the RTL the
throttle run passes, and with that mutant made by hand it fails. No sign-off run has read that commit's bench.

Surviving mutants not yet analysed: in the bank 3 (chosen_valid stuck at 1 in the leaf, a new line of this round), 7,
90, 99 and 104, which are of the kinds that earlier rounds traced (clock gate enables and verdict qualifiers); in the
dispatch 17, 21, 93 and 101 (bucket lane and session reset terms, as before) and 102 (the marks' replacement counter
advancing on a mark already present). Mutant 102 was traced by hand as equivalent at the block's ports: a mark is
needed only for offers that reach the window within three cycles of it, before the top's flags hold it, and in three
cycles the counter advances at most three times, so a mark of the last three cycles is never the one replaced. In the
top, 3 (the marks' first-free search) and 9 (the top's flags cleared in every cycle) survived. Made by hand, mutant 9
fails the throttle run with two errors (the oldest of five empty underlyings takes a choice, and 30 of the 64 series
beside 16 empty underlyings go out within 200 cycles); why sign-off's mutation run counted it alive was not found.

Own Checks and What Was Not Run
-------------------------------

The project's own checks on R31 (``runs/own_checks_r31.txt``) pass the dispatch's utilization (64.5%), every level's
hold buffers (bank 3.4%, dispatch 4.4%, top 5.3%) and SLVT share, the taps (16.9 ps at SS), the channels, the
partitions' clocks and the top's flat setup. They fail the bank's utilization (53.4%, since the strips are held at
11.368 um), the flat insertion delay at SS (678.0 ps against 650 ps; 652.5 ps in R30), flat hold at FF on oe_credit
(-0.2 ps in both modes) and the drop from the bumps (33.5% on VDD and 40.4% on VSS). The scan shift simulation through
all 24 chains and the four-state reset simulation of the final netlists pass.

CI (``.ci/run``, empty HOME, fresh clone of commit eaa793c, empty build folder) was started at the end of the round and
had not ended when it closed: the function steps of the three levels and the mutant steps of the bank and the dispatch
passed, and the top's mutant step, the reset check, the flow, early sign-off, the floorplan check and equivalence had
not run. Not run this round: a whole CI run, ``make signoff`` from a clean checkout, a sign-off run on
the bench of commit 75b1c2b, and any ``--release`` run. The throttle run's figures for the series above tried ones
count from the register write's request, a few cycles before the refill.

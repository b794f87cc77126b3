Sixth Routed Pass
=================

This pass took the top's hold repair, its clock root and the repair stage's block inputs in hand (runs E40 to E49,
built on the partitions of R21 and R15), and made the GDS files reproducible. The main build of the chosen flow is
R24.

Hold Cells
----------

In run R22 the top's hold buffers took 23.8% of its own cell area (3,604 buffers) and SLVT cells 41.4% of its
cells, against the specification's 7% and 28%. Nearly all SLVT cells were hold buffers, since the flow took hold
buffers from SLVT alone. On the sign-off extractions of R22 the ends of the hold chains met hold with far more than
the margin of 2 ps, in both modes and at both corners:

.. list-table:: Hold slack at the ends of R22's hold chains (worst of both modes, SS and FF)
   :header-rows: 1

   * - Ends
     - Count
     - Least (ps)
     - Median (ps)
   * - ingress lane registers (D)
     - 157
     - 32.7
     - 41.0
   * - egress quote registers (D)
     - 128
     - 59.6
     - 76.1
   * - register port read data (D)
     - 83
     - 67.0
     - 79.6
   * - quote outputs (oe_data)
     - 89
     - 67.0
     - 75.7

The repair after the clock tree met hold there by 12 to 58 ps in its own view (for example 20.5 ps at
lane_update[5] of lane 0 at FF), so most of the excess was padding that the repair adds to ends that already meet
the margin, repeated after global routing (952 buffers) and in the repair stage (287 buffers, "315 endpoints meet
hold too narrowly for coupling and variation. They are padded").

Hold repair now runs from a list of cell sets (flow/common.tcl, set per level). At the top, delay cells HB1xp67
to HB4xp67 in RVT come first, with about three times the hold delay of an SLVT buffer for the same area, and SLVT
buffers second. Ends that already meet the margin get no padding. Ends within 40 ps of setup at SS wait for the
SLVT set, and the cells on their hold paths take their SLVT twins before it, since an SLVT cell has the least delay
at SS for a given delay at FF. The partitions keep SLVT buffers alone and are rebuilt unchanged.

Run E41 also brought back the repair stage's weakness on block inputs. Its repair had split a net of the
configuration bus, and the new net, which had no extracted wires yet, read a low slew, so it got no buffer of its
own::

    fail slew/func/SS: 1 pins over; worst u_bank0/cb_wdata[24] 0.4006 ns (at most 0.3199)

The stage now gives such nets estimates from the placement, and every other net its extracted wires again, before
it looks for block inputs over 250 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Hold buffers
     - SLVT
     - Sign-off (slack, electrical, clocks)
   * - R22
     - SLVT buffers with padding
     - +1.9
     - +4.0
     - 3,604, 23.8%
     - 41.4%
     - setup +2.2, hold +3.8, all passed
   * - E40
     - delay cells, then SLVT buffers, no padding
     - +9.7
     - -7.0 (oe_credit)
     - 754, 5.8%
     - 6.3%
     - not run
   * - E41
     - E40 with ends within 40 ps of setup left to SLVT buffers
     - -2.1
     - +2.2
     - 761, 5.9%
     - 8.7%
     - setup -1.2 ps on oe_credit, hold +1.1; slew of u_bank0/cb_wdata[24] 400.6 ps
   * - E42
     - E41 with the fewest H-tree stages that keep branches within 40 um
     - -5.0
     - -27.0
     - not read
     - 11.6%
     - not run
   * - E43
     - E41 with estimates for new nets before the block-input step
     - -3.6
     - +2.0
     - 761, 5.9%
     - 8.8%
     - setup -3.1 ps on oe_credit; electrical passed
   * - E44
     - E43 with SLVT twins on the hold paths of setup-critical ends
     - +5.7
     - +2.1
     - 757, 5.8%
     - 7.5%
     - setup +5.7, hold +0.7, all passed

The top's cells fell from 11,169 to 8,292 and its cell area from 1,369 to 1,115 um2. The egress credit register
(oe_credit) needs about 54 ps of data delay at FF for hold and may have at most about 110 ps at SS for setup, and
in E41 its path held an LVT AND gate and an RVT buffer (108 ps at SS for 56 ps at FF). In E44 the same path is SLVT
throughout and meets setup by 5.7 ps. The least hold slack of E44 at sign-off, 0.7 ps, is on the register port's
read data (cfg_rdata[0] at FF), where the flow read 2.2 ps.

E42 took four H-tree segments of 88.2 um in place of seven of 50.4 um. The taps came only 10 ps earlier at SS
(429 ps against 439 ps), because the wire, not the buffers, sets most of the delay, and the tap arrivals spread by
50.2 ps against 25 ps. It was dropped.

Clock Root
----------

The flat insertion delay of R22 was 733.7 ps at SS against 650 ps. Every H-tree branch is made as long as the
longest, and the root stood at the centre of the four bank taps (89.4, 211.1), which left the dispatch's and the
egress strip's taps 352.6 um away. The specification puts the root at the crossing of the channels. The H-tree
script now takes, among the crossings of the vertical channels with the bank taps' middle line, the one whose longest
branch is shortest: (167.5, 211.4), with branches of 277.4 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Taps at SS, extracted (ps)
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Top registers' latest clock at SS (ps)
     - Sign-off (slack, electrical, clocks)
   * - E44
     - root at the centre of the bank taps
     - about 440 (R22)
     - +5.7
     - +2.1
     - 705.7
     - all passed
   * - E45
     - root at the crossing of the channels, credit register one stage early
     - 262.8 to 285.0
     - +2.5
     - +0.1 (oe_credit)
     - 598.2
     - hold -2.9 ps on oe_credit at FF
   * - E46
     - E45 without the early credit clock
     - 263.3 to 286.8
     - +14.3
     - +2.1
     - 598.7
     - setup +16.5, hold +1.8, all passed
   * - E47
     - E46 with the clk pin above the channel between the bank columns
     - 254.2 to 276.5
     - +24.5
     - +2.6
     - 622.9
     - not run
   * - E48
     - E46 with short partition branches left without a spur
     - 264.7 to 288.3
     - +1.5
     - +2.0
     - 605.3
     - hold -4.4 ps on oe_credit at FF, 7 ends miss
   * - E49
     - E48 with a hold margin of 6 ps
     - 264.0 to 286.7
     - +8.1
     - +3.3
     - 603.6
     - hold -3.1 ps at cb_wdata[17] (scan input) at FF

With the lower latency the 5% OCV on the credit register's path shrinks, so one stage of early clock now costs
more hold than it gains setup, and E46 drops it. E47 placed the clk pin above the vertical channel, as the
specification first said, and the taps came 9 to 14 ps earlier, but the ingress region's balance then took 51 pad
buffers and its registers ended 35 ps over the insertion target, so the latest register came later than in E46. The
pin stays where the pin placer puts it among the north pins, and the specification now says so.

On the sign-off extractions of E46 the flat insertion delay came to 650.1 ps at SS over 39,816 registers, 0.1 ps over
its limit, with the latest register in u_bank0, whose tap is the latest of the banks (286.8 ps). Its branch is 16 um
shorter than the longest, and the spur that lengthens it is rounded to a stage point, which overshoots. E48 left such
branches short and let the pad buffers take up the difference, and the bank taps came 3 to 14 ps earlier, but sign-off
then read hold 6 ps worse than the flow at a few registers of the egress and the configuration bus, and missed by up
to 4.4 ps. A hold margin of 6 ps (E49) still left a scan input of the configuration bus 3.1 ps short, where the flow
read +4.7 ps. Both were dropped, and E46 is the flow of R24. Why sign-off reads these ends several picoseconds worse
than the flow was not found.

GDS Files
---------

The GDS writer put the time of writing into every file, so a rebuild of an unchanged partition gave a new hash.
Sign-off records its inputs' hashes, and the top's run on the rebuilt partitions (started on R23, stopped in its DRC
check) counted no partition power in its IR check, which then passed at 4.25 mW in place of 882 mW. The writer now
leaves the time stamps out, and two writes of the dispatch's GDS gave the same file.

Sign-off Runs of R24
--------------------

R24 is the main build of commit f1dc9fd: the bank and the dispatch are byte for byte those of R21 and R15 (their GDS
files now without time stamps), and the top is byte for byte E46. The partitions' whole runs came first, so that the
top's levels check read their verdicts for these GDS files. Excerpts are in runs/signoff/.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Open
     - Setup, hold (ps)
   * - qrs_bank
     - SIGNOFF PASS
     - 27
     - none
     - +13.7, +7.1
   * - qrs_dispatch
     - OPEN
     - 26
     - mutants ('tool:')
     - +15.5, +0.8
   * - qrs_top
     - OPEN
     - 26
     - mutants, ir ('tool:'), levels (the dispatch)
     - +16.5, +1.8

The top's run is the first to end OPEN rather than FAIL: DRC passed on 326 sampled windows of 1,628, and its IR
check, now with the partitions' power (910 mW in all), read 65.7% on VDD at u_bank3 as before, the 'tool:' row. The
project's target scripts on the same extractions::

    pass  hold_buffers  5.45% of cell area against less than 7.0% (666 buffers, 60.1 of 1101.0 um2)
    pass  slvt  10.56% of cells against at most 28.0% (854 of 8084)
    pass  tap_window  ss 23.5 ps, ff 19.5 ps against 25.0 ps over 8 taps
    FAIL  clock/qrs_top/ss  insertion 650.1 ps against 650 ps, skew 117.6 ps against 120 ps, over 39816 registers
    FAIL  flat_setup/func/ss  -5.3 ps against 0 ps (5 partition copies with parasitics)
    pass  flat_hold/func/ff  1.8 ps against 0 ps (5 partition copies with parasitics)
    pass  crossing_hold/func/ff  6.3 ps from u_dispatch to top against 0 ps (18 region pairs)

The flat setup miss is oe_credit, timed against the register nearest the mean arrival of every register of the flat
design (614.0 ps at SS), where sign-off takes the top's own registers.

CI (.ci/run with an empty HOME, in a checkout of f1dc9fd with its own build folder) passed all 21 steps in 74
minutes, and its flow rebuilt all three levels with final DEF and GDS files byte for byte those of R24.

Not Checked
-----------

E40 to E49 were built in a separate folder on the partitions of R21 and R15, and only the slack, electrical and
clocks checks were run on E41, E43, E44, E45, E46, E48 and E49. The whole sign-off runs of R24 cover the rest.

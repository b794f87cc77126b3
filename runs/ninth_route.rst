Ninth Routed Pass
=================

This pass changes the RTL after the freeze, for one report: throttled series could keep every other series of their
slice, or of the whole block, from being sent. The mend, its tests, the layout trials that shaped it and run R29,
which lays out every level once with every change of the round, are recorded here. The same round adds the static
drop analysis from the bumps (run IR1), the dispatch's rtl check without [[retimed]] entries, and the CI floorplan
step that exempts only the listed item.

Throttled Series Crowding Out Others
------------------------------------

A throttled series came back exactly 64 cycles after its verdict, ahead of its slice's structure, whatever its bucket
held, and the dispatch chose by level and age and found the bucket empty only at stage Z, with the cycle's one choice
spent. With 19 or more throttled series in a slice every offer turn of the slice went to them, and with about 76 at
the top levels every choice of the dispatch did.

The testbench run ``+test=throttle`` was written from the report before the RTL changed, and run on the RTL of
commit 7c5a436 (run B9)::

   ERROR cycle 2171: slice 5 beside 40 series of session 3 of depth 0: 0 of 6 series sent within 56 cycles of the first transfer at cycle 1115, 0 by cycle 2171
   ERROR cycle 4368: slice 10 beside 24 series of session 5 with a token every 2,000 cycles: 0 of 6 series sent within 56 cycles of the first transfer at cycle 3312, 0 by cycle 4368
   ERROR cycle 9426: slice 12 beside 26 series of underlying 500 of depth 1 at shift 15: 0 of 6 series sent within 56 cycles of the first transfer at cycle 8370, 0 by cycle 9426
   ERROR cycle 15393: every slice beside 96 series of session 2 of depth 0: 0 of 64 series sent within 164 cycles of the first transfer at cycle 14229, 0 by cycle 15393
   ERROR cycle 15492: session 2 of depth 0: register 2011 rose by 2049 in 2325 cycles, expected at most 0

The mend has two parts, described in the Sundial-QRS Specification, sections Arbitration Window, Decision and
Verdicts, and Verdicts and Back-Off:

- The dispatch looks up each offer's session bucket and underlying as it enters the window. An offer of an empty
  session, or of one of the last four underlyings found empty since the last tick, takes no choice and gets the
  throttled verdict. When a bucket gains a token, vrd_release tells every bank 16 cycles later.
- A throttled series waits at level 1 of its slice's structure, which no score gives and the ordinary pick leaves
  out, and is offered again only in a retry round that a release opens, in at most every other pick turn.

On the mended RTL the throttle run passes (run B10)::

   slice 5 beside 40 series of session 3 of depth 0: 6 series sent 24 to 44 cycles after the first transfer
   slice 10 beside 24 series of session 5 with a token every 2,000 cycles: 6 series sent 24 to 44 cycles after the first transfer
   slice 12 beside 26 series of underlying 500 of depth 1 at shift 15: 6 series sent 24 to 44 cycles after the first transfer
   every slice beside 96 series of session 2 of depth 0: 64 series sent 23 to 95 cycles after the first transfer
   session 2 of depth 0: register 2011 rose by 0 in 1250 cycles
   every slice beside 96 series of session 4 with a token every 1,000 cycles: 64 series sent 26 to 111 cycles after the first transfer
   session 4 with a token every 1,000 cycles: register 2011 rose by 11 in 1263 cycles
   slice 1 retry rounds: session 1 sent 9 quotes for 9 tokens in 3592 cycles

The whole bench passes (16 of 16 items), with the bench figures unchanged: 1 quote a cycle and an uncontended latency
of 25 cycles. The runs of ``locks`` and ``registers`` that had expected a throttled series exactly 64 cycles after its
verdict now expect it after a release.

Mutants
~~~~~~~

Partial mutation runs of the sign-off command on the mended RTL, each with the bench of its time, left survivors in
the new logic. Each was applied by hand in a copy of the repository and the bench run on it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it breaks
     - Outcome
   * - a retry read never marked (retry_select stuck at 0 in read_retry_q)
     - every pick turn a retry, the pointer stuck at the lowest series
     - killed by the retry-round variant of the throttle run
   * - fresh_open stuck at 1 in the dispatch
     - offers chosen at age 0 before their lookup
     - killed by the block case's bound on 0x2011 and by the spaced underlying check
   * - a stored mark with bit 4 set
     - the wrong underlying blocked
     - killed by the spaced underlying check and the buckets run
   * - the mark entries' replace pointer moved on a repeated mark
     - a marked underlying replaced too early
     - killed by the five-underlying check
   * - release_again stuck at 1
     - releases every 16 cycles once one has come
     - killed by the slice case's 56-cycle bound after an earlier release
   * - chosen_valid held high outside turn 0
     - reloads an invalid flight entry in slots with no pick
     - not killable: the entry's data reaches the ports only while it is valid (traced, not proved)
   * - cfg_rdata loaded when turn 3 with an access is false
     - cfg_rdata loaded in the other turns from the same stage-2 registers
     - not killable: it equals the original in every cfg_ack cycle, and the bank gates it with the acknowledge
       (traced, not proved)

The whole sign-off runs of R29 draw their own mutants; their survivors are in the sign-off excerpts.

Cost and Layout Trials
----------------------

The first mend kept one bit a series in each slice for the throttled set, with a walk after each release, and a
512-bit mark vector in the dispatch. Placed (trial T0), it missed both partitions' area goals: the bank came to
163.30 x 206.28 um (33,685 um2 against 31,800) with 59,794 cells, and the dispatch to 24.73 x 235.17 um (5,816 um2
against 5,100). Throttled series were then moved into the structure at level 1, and the dispatch's marks into four
entries: at placement the bank had 44,681 cells (46,000 before the mend) and the dispatch 15,100 (14,499), 23.11 x
219.51 um (5,073 um2).

The bank then failed to route. Its outline follows from the cell area, and with the ring gone the strips between
the memory columns came to 9.48 um. From there each trial changed one thing:

.. list-table:: Bank trials: overflow of the route stage's first global route pass (tracks) and router violations at the end of the route stage
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Violations
   * - R28
     - the RTL before the mend
     - 413
     - 1
   * - T1
     - level-1 back-off with a masked pointer search, strips 9.48 um
     - not kept
     - 4,537
   * - T2
     - strips at least 10.0 um (R28's width)
     - 2,076
     - 2,823
   * - T3
     - mask decoded without registers
     - 5,055
     - 9,189
   * - T4
     - words left to the round registered, pointer without an increment
     - 8,347
     - 95,019
   * - T5
     - one count on the masked word
     - 2,323
     - 1,819
   * - T6
     - T5 with strips of 11.4 um
     - 2,185
     - not routed
   * - T7
     - pointer set in turn 1 from the chosen index
     - 5,352
     - not routed
   * - T8, T9
     - T7 with a lower placement capacity on M2 and M3 (0.4), or a density of 0.56
     - 5,044, 10,895
     - not routed
   * - T10
     - T7 without the mask
     - 600
     - 203
   * - T11, T12
     - T7 and T10 with the two leaf files 20 um apart
     - 5,509, 4,742
     - not routed
   * - T13
     - the RTL as committed (no mask, the round moves on when it meets a tried series), strips 10.0 um
     - 720
     - 1,732
   * - T14
     - T13 with strips of at least 10.5 um
     - 76
     - 0
   * - T15, T16
     - T13 with a 32 um channel, alone and with 10.5 um strips
     - 786, 95
     - not routed

Nearly all of the overflow lay on M3, in the strips beside the leaf files and in the channel. In T2 to T5 the pick's
repair buffers and complex cells heaped beside the leaf files' pins: in slice 0's strip beside its leaf files (0 to
70 um up) T3 held 410 more cells than R28, and 10 to 50 um up 170 more timing repair buffers. The masked search was dropped (commit 7a7ff48), and its limit
is listed (backoff-word-qrs_bank). The strips were given at least 10.5 um (commit dfa3799). The trials T6 to T16
used the dispatch of T1.

Run R29
-------

R29 is the flow of commit dfa3799, built with ``make -j3 final views`` from the build of R28, so every stage whose
inputs changed was redone: all three levels from synthesis.

The Dispatch's Retimed List
---------------------------

The dispatch's sign-off configuration listed 14 register groups under [[retimed]], which took them out of the rtl
check's register-by-register proof. In a copy of the R28 layout, with the list removed, the check failed on 162 of
4,106 next states and 16 memory inputs, from u_window.held_file[1] on through everything that the arbitration feeds.
held_file was declared with two unpacked dimensions, one bit a bank and age, and the check's reader and synthesis
number those bits in opposite orders, so the check paired bank b of the netlist with bank 3-b of the RTL. With only
held_file listed the check proved all 4,116 registers and 292 memory inputs; with the bank as a packed dimension
(commit b943b07) and no list, after synthesis and layout of that copy, it proved all 4,116 registers, 175 outputs and
292 memory inputs. The R29 runs have no [[retimed]] entry.

CI's Floorplan Step
-------------------

The step now passes a failed item of the floorplan check only when signoff/pending has a row for that item
(floorplan-LEVEL/ITEM), and fails when the check's count of failures differs from its FAIL lines or the check did not
finish. On hand-made check outputs the step's decision function gave::

   qrs_top: outline failed, listed in signoff/pending                  (pass)
   qrs_top: outline failed, listed in signoff/pending
   qrs_top: channels failed, not listed                                (fail)
   qrs_top: the floorplan check did not finish                         (fail)
   qrs_top: 2 failed but the FAIL lines differ                         (fail)
   qrs_bank: outline failed, not listed                                (fail)

Static Drop from the Bumps (Run IR1)
------------------------------------

``scripts/check_ir_path.py`` was run on the final layout of R28 at the sign-off powers of R28 (219.32 mW a bank, 29.41
mW for the dispatch, 910.52 mW for the die) and the partitions' sign-off drops (bank 0.801% and 0.860%, dispatch
0.468% and 0.511%). Both rails miss 3% by far: 33.2% on VDD (u_bank2: 162.3 mV from the bumps to M8, 18.3 mV in the
stack, 46.1 mV along the M5 strap, 5.6 mV inside) and 40.4% on VSS (u_bank1). At the specification's power estimate
the same layout reads 11.8% and 13.7%. Trial grids on the top alone, built to floorplan and measured there:

.. list-table::
   :header-rows: 1

   * - Grid on M8 and M9
     - VDD
     - VSS
   * - as built: 1.6 um straps at 21.6 um pitch on both
     - 33.2%
     - 40.4%
   * - 2.0 um straps 1.0 um apart at 6.0 um pitch on both (the densest the deck allows)
     - 8.4%
     - 9.3%
   * - M8 1.6 um at 5.4 um, M9 2.0 um at 6.0 um
     - 8.0%
     - 9.2%
   * - M8 2.0 um at 21.6 um, M9 2.0 um at 6.0 um
     - 19.6%
     - 22.5%
   * - dense M8 only over the partitions
     - 16.1%
     - 15.5%

The densest grid, laid out to the end, routed clean but lost 10 ps of setup and added 49 ps of clock latency at the
top, and even there the path inside u_bank1 alone takes 3.8% on VDD, so no grid change went into R29. The drop
analysis assumes the bump arrays centred on the die (the specification gives no origin), ties the 15 of 25 bumps of
each net that lie over no strap of their net to the nearest one, and splits each cell's current between the nearest
straps by area. DRC and LVS of the trial grids were not run.

.. list-table:: Flow figures of R29 at the final stage, against R28
   :header-rows: 1

   * - Figure
     - qrs_bank R28
     - qrs_bank R29
     - qrs_dispatch R28
     - qrs_dispatch R29
     - qrs_top R28
     - qrs_top R29
   * - Outline (um)
     - 148.39 x 206.28
     - 150.34 x 206.28
     - 22.73 x 216.00
     - 23.11 x 219.24
     - 365.63 x 436.86
     - 369.90 x 436.86
   * - Setup at SS, hold at FF (ps)
     - +6.7, +8.2
     - +7.5, +7.6
     - +16.0, +5.8
     - -1.5, +8.6
     - +8.0, +0.5
     - +6.4, -0.3
   * - Cells, cell area (um2)
     - 49,771, 7,406
     - 45,343, 6,851
     - 16,541, 2,722
     - 17,016, 2,807
     - 8,054, 1,095
     - 7,934, 1,093
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The dispatch's flow figure misses setup by 1.5 ps on offer inputs from bank 2 to their window registers, which its
sign-off timing meets (below). The top's H-tree taps spread 17.2 ps at SS and 14.9 ps at FF (limit 25 ps).

Sign-off Runs of R29
~~~~~~~~~~~~~~~~~~~~

The whole runs were made one at a time with ``--record``, which writes their figures into ``runs/signoff.csv``.

- qrs_dispatch: **SIGNOFF PASS**, 28 checks passed (``runs/signoff/qrs_dispatch_r29.txt``). Its rtl check proves all
  registers with no [[retimed]] entry. Mutants: 27 of 30 and 18 of 20. Survivors 17, 21 and 101 are the kinds of R28's
  16, 20 and 101 (traced in the record of the mutation runs). Survivor 93 leaves the session buckets' nonzero flags
  out of the reset for the one cycle before they are computed again from the reset token counts, when no offer can
  be chosen (traced, not proved). Survivor 25 stores bit 4 of a marked underlying as 1; the same fault written into
  the RTL by hand is caught by the throttle run's spaced underlying check, and why the command's netlist mutant
  survives it was not found.
- qrs_bank, first run: SIGNOFF FAIL, 27 checks passed, on its static drop (``runs/signoff/qrs_bank_r29_first.txt``).
  Its bench did not yet include the throttle run, so two mutants of the retry round survived (a retry read never
  marked, and a retry slot in every turn). The drop inside the bank is 1.408% on VDD and 1.226% on VSS against 1%, at two
  memory clock buffers and the 24 and 34 cells beside them, 3 to 4 um along the rails from their strip's M5 strap,
  every other cell lying under 1%; it is listed (qrs_bank:ir). Moving the two buffers needs a new layout of the bank
  and then of the top, for which this round had no time.
- qrs_bank, second run, with the throttle run in its bench and the drop listed: **SIGNOFF OPEN**, 27 checks passed,
  open on ir alone (``runs/signoff/qrs_bank_r29.txt``): setup +13.1 ps, hold +7.3 ps, line and branch coverage 100%,
  mutants 28 of 30 and 16 of 20. Survivor 107 (a retry slot in every pick turn, in local slice 3) was left because
  the retry-round variant ran in slice 1 only, and its rounds over one crowded word ended before the other series
  came. The variant now runs in every local slice of bank 0 with its blocked series over six words (commit 7949892);
  applied by hand in every slice the mutant fails it in each, and a mutants-only run with that bench caught 28 of 30
  and 17 of 20, the remaining survivors being 7, 11, 90, 99 and 105 (``runs/signoff/qrs_bank_r29_mutants.txt``).
  Survivors 7, 90 and 105 are the kinds of R28's 8, 90 and 103, traced in the record of the mutation runs, and 11 and
  99 are traced above.
- qrs_top: **SIGNOFF OPEN**, 27 checks passed, open on its static drop analysis (the 'tool:' row: 65.4% on VDD and
  58.8% on VSS with each partition's current at one node) and on the levels check, which reads the bank's OPEN
  verdict (``runs/signoff/qrs_top_r29.txt``). Setup +4.8 ps at SS and hold +2.1 ps at FF in both modes, DRC on 326
  sampled windows of 1,628, LVS, goals (die 161,595 um2 against 166,000), power 904.8 mW, and mutants 30 of 30 and 18
  of 20. Survivors 97 (the value loaded into verdict_valid_q in turn 1 inverted, in u_bank2's slice 3) and 106 (bit
  7 of the initialization counter inverted, in u_bank2's slice 1) were not analysed.

Own Checks
~~~~~~~~~~

``scripts/targets`` on R29 (``runs/own_checks_r29.txt``): the dispatch passes all four checks; the bank fails its
routed utilization (55.1% against 62% +/- 2, listed as utilization-qrs_bank) and passes the rest; the top passes its
channels (widest 11.99 um against 12), hold buffers (5.57%), SLVT share (10.7%), tap window (17.2 ps and 14.9 ps),
the top grid's own estimate (0.68%), flat setup and hold in both modes at SS and FF (hold +0.6 ps at FF), the
crossings, and the port windows (func +4.8 ps at SS and +0.6 ps at FF; shift +24.5 ps and +0.6 ps), and fails the
flat insertion at SS (659.6 ps against 650 ps, skew 110.3 ps; 426.3 ps and 70.0 ps at FF) and the drop from the
bumps (32.7% on VDD and 38.8% on VSS (run R29)). The scan shift simulation through all 24 chains (``make scan_shift``) and the four-state reset
simulation of the final netlists (``make reset_xcheck_final``) pass.

Mutation Runs of the Testbench
==============================

The sign-off mutation check draws 30 mutants over every module of a design and 20 more in control logic,
simulates each in every testbench run, and counts a mutant as caught when a run fails or hangs. The bars are
85% of the first draw and 70% of the control draw. The runs below were made on 2026-12-24 on the RTL of commit
cfaf9c7, with the testbench of the working tree at the time of each run, and each used three jobs.

Reading the RTL for Mutation
----------------------------

The first run of the top (M1) stopped before any mutant. With no mutant on, the registers, buckets,
reset_cfg and both random runs failed on the RTL as the mutation tool reads it::

    ERROR cycle 12017: register 2001 reads 00000000, expected 00089f86 (mask ffffffff)

The session registers are written through variable part-selects (``session_depth[8*offset[2:0] +: 8]`` in
qrs_dispatch_regs). Yosys writes each one back as a part-select of the 8-bit data at a negative index, and
Verilator returns that data unshifted, so every session but session 0 is written with 0. The RTL is correct,
and the testbench passes on it in both simulators. The later runs of the top therefore used a copy of
signoff/qrs_top.toml with a ``[[mutants.keep]]`` entry for qrs_dispatch_regs, which takes its mutants out of
the draw. The dispatch's own configuration has the same problem and was not run. The bank's runs simulate
the dispatch from its source and are not affected.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Testbench
     - Time (s)
     - First draw caught
     - Control draw caught
   * - M1
     - qrs_top
     - as committed
     - 253
     - not run
     - not run
   * - M2
     - qrs_top, qrs_dispatch_regs kept
     - as committed
     - 2,027
     - 25 of 30
     - 14 of 20
   * - B1
     - qrs_bank
     - as committed
     - 803
     - 22 of 30
     - 18 of 20
   * - M3
     - qrs_top, qrs_dispatch_regs kept
     - first additions
     - 1,890
     - 27 of 30
     - 15 of 20
   * - M4
     - qrs_top, qrs_dispatch_regs kept
     - final
     - 1,676
     - 29 of 30
     - 15 of 20
   * - B2
     - qrs_bank, layout of run R5
     - as of M4
     - 1,567 (whole run)
     - 23 of 30
     - not reported
   * - B3
     - qrs_bank
     - bank-pin monitor, fixed slot cycle, level checks
     - 522
     - 28 of 30
     - 18 of 20
   * - B4
     - qrs_bank
     - as B3 without the bank-pin monitor
     - 1,016
     - 26 of 30
     - 18 of 20

Most of the time goes to survivors, which run all eleven runs (about 60 s in the mutated build) and then a proof
of up to a minute each. A mutant that is caught usually ends in its first run.

Survivors of the Top
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant (M2)
     - Change
     - Why the testbench missed it
     - Fate
   * - 1
     - back-off search of one entry of slice 1 reads the index of the neighbouring entry
     - no access ever met a series in the back-off table
     - new registers case: updates, reads and enable writes to throttled series in full back-off tables.
       Killed in M4: ``series 6257 lost: quote 091103970eb10000 waits``
   * - 7
     - write-back of register file 1 goes to the word of the access before
     - only even underlyings were held at one token, and no later quote of a drained bucket was checked
     - killed in M3 by the new late quote in buckets:
       ``series 5304 of underlying 331 sent after the bucket's only token was taken``
   * - 17
     - the sweep word of the underlying buckets is not reset
     - the start of the sweep after a core reset shows only in which bucket a lowered depth clamps first
     - open, no test
   * - 18
     - first stage of the register port's reset synchronizer stuck at 1
     - no check on when an access held across the reset is answered
     - killed in M3 by the new held read in reset_cfg:
       ``read held across the register port reset answered 6 cfg_clk edges after the release, expected 7``
   * - 32
     - scores of 65,536 and more give level 15 in slice 13
     - no stimulus scored above 49,152
     - new large scores in latency, in every slice. Killed in M4 through the model's level check:
       ``series 7021: level 15, the score gives 31 31``
   * - 92
     - the back-off pointer of slice 0 wraps to 4, so the table is 11 entries long
     - no check on the back-off delay
     - killed in M3 by the new back-off delay check in locks:
       ``throttled series 7216 of slice 0 sent 64 cycles after series 7200, expected 80``
   * - 95, 107
     - one lock entry's compare inverted for the configuration access in slices 5 and 7
     - no write met a series in flight
     - open. The new registers case (enable cleared and set on series in flight) meets an in-flight series in
       the one mutated entry only by chance, and missed both in M3 and M4
   * - 99
     - the verdict's valid bit inverted when it is loaded in slice 11
     - equivalent
     - the register toggles in the next turn, so it holds the right value in turn 3, the only turn that reads it
   * - 100
     - the back-off search result stuck at 0 in slice 11
     - equivalent
     - the series is then cleared once more at its old level, in a word that holds exactly the series filed in
       it, so the clear writes a bit that is already 0 and the summaries do not change
   * - 108
     - bit 7 of the initialization count inverted in slice 9
     - equivalent
     - the sweep writes the same 256 words in another order and ends in the same cycle

Survivors of the Bank
---------------------

Run B1 was made with the testbench as committed. Run B3 has checks for mutants 1, 10, 16, 24 and 25, each
derived from the specification: the slot cycle in which a slice's series leave (section Slot Schedule), the level
that equals the scored level and the levels that a sent series keeps (sections Attribute Word and Verdicts), and a
monitor of each bank's offer, verdict and configuration pins, which fails an offer of a series whose
configuration access waits and an answer to an access in flight sooner than ten cycles after its verdict
(section Locks and Slot Order). The catches of 24 and 25 each rest on one hit with the draw's seed. The
sign-off command's design check then failed the testbench for reaching inside the design to the banks' pins, so
the monitor was taken out again. Run B4, without it, catches 26 of 30, the bar: mutants 16 and 25 survive again.

.. list-table::
   :header-rows: 1

   * - Mutant (B1)
     - Change
     - Fate
   * - 1
     - phase input bit 0 stuck at 1
     - new check in latency: every uncontended quote leaves in the same cycle of the slot, less its local slice,
       in every bank
   * - 8
     - clock gate of the configuration holding register always enabled
     - equivalent: the bus holds still from the request until the next access, and only one is outstanding
   * - 10
     - bit 31 (scored_level) of one in-flight entry stuck at 1
     - caught in B3: every read of a series checks that its level equals its scored level
   * - 14
     - the back-off result ignored in the structure decision
     - equivalent, as mutant 100 of the top
   * - 16
     - the pick's wait lock never hits
     - caught in B3 by the bank-pin monitor, open again in B4
   * - 20
     - every configuration answer carries the attribute word
     - new check: a write must be answered with cfg_rdata 0
   * - 24
     - one bit of a lock compare stuck at 1
     - caught in B3: an access to a series in flight is answered no sooner than ten cycles after its verdict
   * - 25
     - the configuration wait lock of the pick held at 0
     - caught in B3 by the bank-pin monitor, open again in B4: only the bank's pins show the offer
   * - 90, 103
     - the verdict's valid bit stuck at 1
     - not reachable from the top: the dispatch drives kind 0 in every cycle without a verdict

Checks Seen to Fail
-------------------

Every check below was run against a broken copy of the RTL outside the repository, in the simulator, with the
fault selected by a plusarg. The copy with a random start ran the design in two states from a random start, as
the mutation runs do. The first four groups are the checks added in commit 3074475.

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Fault
     - Message
   * - write acknowledged within 600 cycles of a stream's last update (locks)
     - grant of a configuration access held until 700 cycles after the slice's last pop
     - ``write of series 7263 acknowledged at cycle 3467, 864 cycles after its last update was accepted``
   * - update and write waiting together: state and first quote (locks)
     - the head update dropped when the configuration access takes the turn
     - ``series 1300 reads scored level 20, expected 26`` and
       ``series 1300: first quote after the update is 0400000000000000, the update was 2000000000000000``
   * - update and write waiting together: fields (locks)
     - an update not locked by the access ahead of it in the pipeline
     - ``series 612 reads d6b11026, expected fields 00111c77``
   * - one session token, winners 1 to 4 cycles apart (buckets)
     - the session take seen 4 cycles late
     - ``session 1 with one token, winners 1 cycles apart: quotes at cycles 1045 and 1046, expected the first
       only``, and the same for sessions 2, 3 and 4 at 2, 3 and 4 cycles
   * - one underlying token, winners 1 to 4 cycles apart (buckets)
     - forwarding from the access 1, 2, 3 or 4 cycles ahead turned off, one fault each
     - ``underlying 330 with one token, winners 1 cycles apart``, ``underlying 332 ... 2 cycles apart``,
       ``underlying 334 ... 3 cycles apart``, ``underlying 336 ... 4 cycles apart``
   * - even stretch: no odd underlying (buckets)
     - underlying bit 0 flipped in three quotes after cycle 15,000
     - ``3 quotes to odd underlyings during the even stretch``
   * - even stretch: at most 31 quotes in a row (buckets)
     - sweep keep-out after 31 idle cycles instead of 30
     - ``32 quotes in a row on one register file, its sweep did not advance for 32 cycles``
   * - even stretch: cycles without a quote (buckets)
     - sweep keep-out after 2 idle cycles
     - ``2500 cycles without a quote in 10087 with both lanes full``
   * - even stretch: no throttle with full buckets (buckets)
     - a count forwarded from two to four accesses back taken as empty
     - ``259 offers throttled during the even stretch with full buckets``
   * - held read answered at the seventh edge (reset_cfg)
     - first stage of the register port's reset synchronizer stuck at 1
     - ``read held across the register port reset answered 6 cfg_clk edges after the release, expected 7``
   * - back-off delay of 80 cycles between the two quotes (locks)
     - back-off pointer wraps to 4
     - ``throttled series 7216 of slice 0 sent 64 cycles after series 7200, expected 80``
   * - late quote of an empty bucket (buckets)
     - write-back to the word of the access before
     - ``series 5288 of underlying 330 sent after the bucket's only token was taken``
   * - large scores (latency, checked by the model's level check)
     - clamp gives level 15
     - ``series 8048: level 15, the score gives 31``
   * - quotes in the same cycle of the slot in every bank (latency)
     - phase bit 0 of bank 2 stuck at 1
     - ``series 6344 of bank 2 left in slot cycle 3 for its slice, the first quote in 2``
   * - write answered with cfg_rdata 0 (every run)
     - every answer carries the attribute word
     - ``write of 1fff answered with cfg_rdata 00111fff``
   * - back-off table accesses (registers, random start)
     - search of entry 3 or 14 of slice 1 reads the neighbouring entry
     - ``series 6209 lost: quote 0251008e01370b2a waits ...`` (entry 3),
       ``series 6337 sent twice without a new update`` (entry 14); entries 0, 9 and 12 were not caught
   * - enable cleared on series in flight (registers)
     - one lock compare inverted in every slice
     - ``series 5775 sent while disabled`` (entries 2 and 4), ``no cfg_ack within 400 cycles`` (the chosen
       offer). Entry 0 was caught by the back-off table case and entry 1 by the older queued case, and entry 3
       was not caught

Two changes relax the testbench, and both were needed on the correct RTL. At power-up the register port is
judged from the second cfg_clk edge, because from a random start the reset synchronizer takes its reset only at
the first edge and cfg_ack read 1 there. The model now matches a quote to the latest equal update, because the
back-off table case sends the same quote to a disabled series in each round and the first match flagged the
later updates as obsolete.

Testbench After the Changes
---------------------------

The sign-off run of lock, design and bench on the repository's configuration passed, with all eleven runs in
167 s including the build::

    PASS  bench        15 of 15 items passed, 167 s
    figures: bench_quotes_per_cycle=1 bench_uncontended_latency_cycles=25

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Simulation time of all runs (s)
     - 29.1 (local build)
     - 32.9
   * - buckets run (s)
     - 13.6 (local build)
     - 14.1
   * - quotes per cycle, workload
     - 1.0
     - 1.0
   * - uncontended latency (cycles)
     - 25
     - 25

The number of runs stays at eleven. The new cases added about 4 s, most of it in registers.

Not Checked
-----------

The dispatch's own draw (signoff/qrs_dispatch.toml) was not run, and the top's draw was not run again on the
testbench of run B3. Mutant 17 of the top has no test. The lock compare of mutants 95 and 107 is
reached only by chance. A broken copy that was caught with the fault in every slice says little about one
slice, so the back-off table and in-flight cases were also run with the fault in one slice. The equivalence
arguments above were not proved by the tool, which gave up after its time limit, and the RTL's own assertions
caught the fault of mutant 100 in the simulator but are not part of the mutation runs.

The configuration copy with the kept module lies outside the repository. Until signoff/qrs_top.toml and
signoff/qrs_dispatch.toml carry the same entry, or the session register writes use constant indices, the
mutation check of the top and the dispatch stops at its run without a mutant.

Dispatch Runs D1 and D2
-----------------------

The dispatch's draw runs through ``signoff/qrs_dispatch_mutants.toml``, a copy of its configuration that keeps
the session register module out of the draw, as the top's copy does. Run D1 caught 21 of 30 (70% against 85%)
and 18 of 20. The survivors broke the session buckets' reload and token count, the underlying buckets'
prescaler, refill depth, tick history and initialization sweep, the bank order of the arbiter and the
window's reset. New checks, each resting on the specification's token bucket and arbitration window sections,
went into the credit and buckets runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - First caught
   * - With every bank offering and credits four cycles apart, each quote comes from the bank after the last one
     - credit
     - 27 (last_bank inverted)
   * - Sessions of depth 2 with no refill send exactly two of five series
     - credit
     - 91 (tokens stuck after a take)
   * - Each session alone sends 1280 / interval quotes in 1,280 cycles, within the depth and 2
     - credit
     - 26 (interval bit stuck in the reload)
   * - Underlyings 448 and 449 (one in each register file) send 100 quotes in 1,600 cycles at shift 4
     - buckets
     - 22 (prescaler compare)
   * - One-token winners one to four cycles apart, on both halves of a word and in both files
     - buckets
     - 104 (nonzero inverted)
   * - At depth 3 a winner on the other half of the word leaves exactly two tokens, then two more are sent
     - buckets
     - 25 (refill depth bit stuck)
   * - At shift 2 and depth 1, winners four cycles apart are one tick apart and both are sent
     - buckets
     - 17 (a constant bit of the tick history)

Run D2 caught 26 of 30 and 18 of 20, and the bench's eleven runs took about 26 s in the sign-off command's
build at every level. The survivors were traced by reading the RTL against the ports, not proved:

- 15 (refill_valid stuck at 1) and 101 (a lane's initialization write enable stuck at 1) differ only in
  phantom pipeline entries in the first cycles after init_done, which write word 0 before the sweep's own write
  of word 0 replaces them (101), or leave word 0 of one file below full, which refills to 255 before the first
  choice can reach it (15).
- 19 (a history register's reset inverted) and 109 (one window offer bit's reset inverted) lose a reset that
  the next edge repairs: 19 feeds only read forwarding, whose reads start 128 cycles later, and 109's stale bit
  leaves as one returned verdict during the slices' sweep, which the slices ignore.
- 31 (session 1's reset write goes to session 3) leaves session 1's count unreset, and an interval of 1 refills
  it before any choice.
- 23 (the initialization sweep skips half the words) shows only when the tick was just past a wrap with the
  bucket empty before the reset, and shift 15 is written first after it. No short run reaches it, so it is
  listed as reached by no test, not as equivalent.

The rate checks allow the depth plus two quotes either way, so an interval off by one cycle, or a high interval
bit stuck at 0, would pass them. Nothing checks that the first choice after reset goes to bank 0.

Bank Run B5
-----------

With the testbench of these checks, the bank's own draw caught 26 of 30 and 18 of 20, as in B4, and left the
same survivors: 8, 14, 16 and 25 in the 'all' draw, 90 and 103 in the control draw. They have no better test
yet.

Top Run M5
----------

CI ran the top's stand-in configuration with the same testbench: 29 of 30 and 16 of 20 caught (15 of 20 in M4).
Mutant 17 of the 'all' draw (the underlying sweep's word reset stuck) survives as before, and in the control draw
99, 100, 107 and 108 survive (a slice's verdict turn, the back-off search, the lock compare with a
configuration index, one bit of the initialization count). They have no better test yet.

Bank Run B6 and Dispatch Run D3
-------------------------------

A new case in the locks run, from the specification's locks and slot order sections, sends a write that clears
enable into each slice while an update of the same series is in the pipeline. The write must wait for the update,
the pick in between must leave the series alone, and the write then dequeues it, so the series is never sent. The
case finds the cycle in which an update is granted and the slot in which a write is loaded from the quotes of an
update alone and of a write that sets enable on another series, and then times the update one slot ahead of the
write. Three checks of its own fail it when it is mistimed: the planned request cycle, the planned accept cycle of
the update, and a read-back of the update's level (24), which shows that the update went first. A hand-made copy
of mutant 25 and one of mutant 16 failed it in the simulator, and so did the unmutated RTL with the update pushed
8 cycles late (``reads level 12 after the write, expected 24``). The locks run now takes 2.7 s (1.7 s before) and
the eleven runs 26.8 s on an idle machine. Under load up to 40.0 s was seen once, so the 40 s limit has little
margin there.

Run B6 (``signoff/qrs_bank.toml``, the bench and mutants checks) caught 28 of 30 in the 'all' draw and 18 of 20
in the control draw; 16 and 25 are now caught by the locks run. It ran on the testbench before its last edits,
which changed only messages, comments and the form of one condition. The four survivors were traced by reading
the RTL against the ports, not proved by a tool; copies of 8 and 14 also passed all eleven runs in the simulator:

- 8 (slice 2's holding-register clock gate held open) lets the holding registers load from the bank's bus
  registers every cycle. They are read only while a configuration access is pending or in the cycle after its
  grant, the bus registers change only when the bus starts an access from idle, and the bus leaves its wait state
  only on the slice's answer, which comes after the grant.
- 14 (the structure's clear issued for a series found in the back-off table) clears a bit that is already 0,
  since the pick cleared it and nothing sets it while the series is in flight or backed off, and rewrites the
  summary word with the same value.
- 90 and 103 (slice 0's verdict-valid register stuck at 1) differ only in a verdict turn in which the verdict is
  not valid but its kind is sent or throttled. The dispatch's window drives kind 0 whenever the verdict is not
  valid, from the same reset, and the bank's copy differs only at an edge where the slices also clear their
  in-flight tables, so the case needs a bench on the bank's own pins.

Run D3 (``signoff/qrs_dispatch_mutants.toml``, the final testbench) caught 26 of 30 and 18 of 20, with the
survivors of D2 (15, 19, 23, 31, 101 and 109) and the reasoning given there. The dispatch's own configuration was
tried again with the command's version 1.6d on 2026-12-25 and stopped as before, with no mutant on, on
``register 2001 reads 00000000, expected 00089f86`` in the registers run.

Sweep After a Reset and Answer Times (Run D4)
---------------------------------------------

Two new checks take on the survivors that change state rather than stay equivalent. Both rest on the
specification's sections on the underlying buckets, resets, and locks and slot order.

- reset_core now resets the core while the underlying buckets' sweep is near word 64. After the reset the dispatch
  writes word w in cycle w and sweeps it in cycle 128 + w, so with the tick stopped, depth 1 written and then depth 3,
  the buckets swept between the two writes keep one token and the others three (a raised depth refills nothing).
  One bucket of each register file is probed in the middle of each part. The cycles from cfg_req to the write
  reaching the buckets (26) were measured in the simulator, not derived, and the probes stand at least ten words
  from the ends of the swept words.
- locks now times reads of series that nothing holds, in every slice and in each of the eight cfg_clk phases of the
  common period of the two clocks (8 cfg_clk periods are 100 clk cycles, 25 slots), first idle and then with the
  encoder blocked and every slice offering in every slot. A free series takes the first update turn of its slice, so
  the answer time must not change. The check needs that common period and fails at any other clock ratio.

Hand-made copies with exactly each mutant's change failed them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Message
   * - top 17 (sweep word not reset)
     - reset_core
     - ``underlying 340 (word 85) sent 3 of 3 quotes, expected 1 with words 35 to 6 swept at depth 1 after the core
       reset``, and three more probes, from zero, all-ones and random starts
   * - dispatch 23 (initialization skips half the words)
     - reset_core
     - the same four messages, since the shortened initialization also starts the sweep 64 words late
   * - top 107 (lock compare with the configuration index inverted, u_bank1 slice 3)
     - locks
     - ``read of series 4807 in slice 7 answered after 7 cfg_clk edges while the slice offers, 6 when idle (phase
       6)``; the same change in lock entries 0 to 4 and in slices 0 and 10 failed too

The dispatch's stand-in draw (signoff/qrs_dispatch_mutants.toml) with this testbench caught 27 of 30 (one of them
by a hang) and 18 of 20 (two by hangs) in 514 s, against 26 and 18 in D3, with 23 now caught. The survivors are
15, 19 and 31 in the first draw and 101 and 109 in the control draw, traced before (run D2). For 15 no test was
found: after initialization every lane has an access in every cycle, so refill_valid is 1 there anyway, and the
phantom entries of the 128 initialization cycles leave word 0 of file 0 at about 126 tokens, which an access from
about cycle 257 refills to the depth, before any offer can reach the dispatch. That argument is not proved. The RTL's
own init_without_access assertion fires on this mutant, but the mutation runs carry no assertions.

The eleven runs took 27.5 s at the top, 28.4 s at the bank and 30.5 s at the dispatch (sign-off bench checks, with
other runs on the machine), about 1.6 s more than before. Mutant 95 (slice 5, lock entry unknown) was not built by
hand, and lock entry 5, the pick's own lock, was caught only by an RTL assertion in the hand-made copies.

CI on commit f1dc9fd then ran every draw with this testbench. The top's stand-in draw caught 30 of 30 and 17 of 20
(run M6): 17 and 107 are caught, and 99, 100 and 108 survive, each traced above as equivalent. The bank caught 28
of 30 and 18 of 20 (8, 14, 90 and 103 survive, as in B6), and so did its whole sign-off run of R24.

Recoded Session Registers (Runs D5 and M7)
------------------------------------------

The session depths and intervals of qrs_dispatch_regs are now arrays of words indexed by the session number, so the
mutation flow no longer meets a variable part-select. The module was proved equal to the frozen one by the
equivalence tool, register by register (``make qrs_dispatch_regs_rtl_equivalence``; copies with a wrong reset value
or a wrong read-back index fail it). The levels' own configurations then drew and ran their mutants, and the stand-in
configurations that kept the module out of the draw were removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Caught, first draw
     - Caught, control draw
     - Survivors
   * - D5
     - ``signoff/qrs_dispatch.toml``
     - 28 of 30
     - 18 of 20
     - 16 and 20; 101 and 109
   * - M7
     - ``signoff/qrs_top.toml``
     - 30 of 30
     - 17 of 20
     - 98, 99 and 107

A mutant inside qrs_dispatch_regs is now drawn and caught at both levels. The draws are new, so their survivors carry
new numbers:

- dispatch 16: the refill-valid flag of underlying lane 0 stuck at 1
- dispatch 20: the reset of the lane's second history-valid bit inverted
- dispatch 101: the initialization write of underlying lane 1 stuck at 1
- dispatch 109: the clear of the window's offered flags inverted
- top 98: slice 3 of bank 2 loads its verdict-valid register inverted in turn 1
- top 99: the back-off search of that slice stuck at 0
- top 107: bit 7 of the initialization count of slice 1 of bank 2 inverted

The top's three are the same kinds of fault as its survivors 99, 100 and 108 of run M6, in other slices, and the
dispatch's 16 is of the kind of its 15 in run D4. None of the seven is proved equivalent yet, and no test catches
them. The runs' reports are ``runs/signoff/qrs_dispatch_d5_mutants.txt`` and
``runs/signoff/qrs_top_m7_mutants.txt``.

Proofs of the Bank's Survivors (Run B7)
---------------------------------------

The four survivors of the bank's draw in run R24, 8 and 14 of the first draw and 90 and 103 of the control draw,
were each written as a patch of the RTL in ``tests/cases/mutants/`` and compared with the RTL by the equivalence
checker (``make CASE_mutant_proof``, described in tools/README.rst). A proof runs from three cycles of reset in both
directions, with the memories compared at their pins and scan_en at 0, and passes only when both directions are
proved. A patch changes the module, so every slice of the copy carries the change, where the draw changed one
instance.

The module alone can differ from the RTL where the bank's surroundings never let it. The context cases therefore
drive the bank through ``qrs_bank_context``, which keeps the configuration fields still from cb_req to cb_ack, starts
one access at a time, and raises vrd_valid exactly for the valid offers of twelve cycles before, with any kind
(Sundial-QRS Interface, section Partition Interfaces). Every other input is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Compared at
     - Result, each direction
     - Time, forward and backward (s)
   * - bank_8_update
     - 8
     - qrs_slice_update alone
     - different: wait_index[11] in frame 7
     - 8, 6
   * - bank_8_context
     - 8
     - bank in context
     - undecided: no relation between the registers found
     - 738, 740
   * - bank_14_slice
     - 14
     - qrs_slice alone
     - different: ren_in of leaf file 0 in frame 644
     - 38, 35
   * - bank_90_bank
     - 90
     - bank alone
     - undecided at the 300 s budget, no difference found
     - 300, 300
   * - bank_90_context
     - 90
     - bank in context
     - undecided at the 300 s budget
     - 300, 300
   * - bank_103_context
     - 103
     - bank in context
     - undecided at the 300 s budget: no relation between the registers found
     - 284, 299
   * - bank_1_context
     - 1, caught by latency
     - bank in context
     - different: a leaf file's pins in frame 4
     - 90, 81
   * - bank_21_update
     - 21, caught by reset_cfg
     - qrs_slice_update alone
     - different: access_write in frame 10
     - 4, 1
   * - update_rewrite
     - none (the parked test written with De Morgan's law)
     - qrs_slice_update alone
     - equivalent, certificate accepted
     - 1, 1

The two caught mutants fail and the rewrite passes, so the proof can both fail and pass. The context cases of 90
and 103 ran with ``MUTANT_WALL_S=300``, the others with the default of 900 s. None of the four survivors is proved
equivalent:

- 8 differs on the module alone because wait_index carries the holding register in every cycle, and the mutant
  loads it from the bus while no access is pending. The pick reads that index only under wait_valid, and in
  context the bus is still while the access is pending, so the difference should not reach a pin. That needs a
  relation that holds only while an access is pending, and the checker found none.
- 14 differs at the pins of the leaf files. For a series that an access finds in the back-off table, the mutant
  reads the series' word in turn 0 and writes its bit, already 0, in turn 1. The summary is then rewritten with the
  value it holds. Because the memories are compared at their pins, this proof cannot pass. The RTL's own
  clear_present assertion names the same event.
- 90 and 103 need a valid offer without a valid verdict, which the context rules out. A proof in context needs
  the relation between each offer and its verdict twelve cycles later, and none was found within 300 s. On the
  bank alone a difference needs the 258-cycle initialization and an offer first, and none was found in that time
  either.

No test was written, since the testbench drives only the top's ports and none of the four can be seen there:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What would show it
     - Why the testbench cannot
   * - 8
     - cb_index or cb_wdata changing at a bank's pins while its access is pending
     - the top holds the bus still until the next access, and starts one access at a time
   * - 14
     - an extra read and a masked write of a 0 bit in a leaf file
     - no port of the bank or the top changes
   * - 90, 103
     - a valid offer whose verdict comes with vrd_valid 0 and kind sent or throttled
     - the dispatch returns a verdict with vrd_valid 1 for every valid offer

The four therefore stay open, with these reasons, and the testbench is unchanged. For that reason the sign-off bench
and mutants checks were not run again.

Not checked. The context module was not compared with the top's bus or the dispatch's window, and was seen to
fail only with mutant 1, whose difference shows four cycles after reset. A proof of the copies with the change in
one slice was not tried. Mode ``reset`` of the checker was tried first and left even the RTL against its own
netlist undecided. Case bank_103_bank was not run, because 103 needs the same long run to differ as 90. Whether
the testbench reaches the event of mutant 14 was not checked with the RTL's assertions on the copy, because the
local build with the clock gate model did not settle at time zero.

Survivors of the Dispatch and the Top (Run B8)
----------------------------------------------

The seven survivors of runs D5 and M7 were each written as a patch of the RTL in ``tests/cases/mutants/`` and
compared with the RTL by the equivalence checker, as in run B7 (``make CASE_mutant_proof``, described in
tools/README.rst). The dispatch's cases read the dispatch's sources and its register file. A patch changes the
module, so the copy carries mutants 16, 20 and 101 in both bucket lanes and mutants 98, 99 and 107 in every slice
of every bank, where the draw changed one instance. Every job ran with three threads. The budget was 300 s a
direction, and 600 s for dispatch_20_masked and top_98_slice.

On a module alone the checker compares the register file at its pins, so a value on the data pins of an idle
write port counts as a difference. The ``_masked`` cases therefore take a stand-in of ``qrs_regfile_128x64`` that
holds the address and data pins at 0 while their enable is low, in both designs. Mutant 90 of the dispatch's
draw, which the buckets run catches, fails with the stand-in as it does without it, and a rewrite of the lane's
write enable by De Morgan's law passes.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Compared at
     - Result, each direction
     - Time, forward and backward (s)
   * - dispatch_20_lane
     - dispatch 20
     - bucket lane alone
     - different: write data pin of the register file in frame 11, with the write enable low
     - 2, 3
   * - dispatch_20_masked
     - dispatch 20
     - bucket lane, idle pins held at 0
     - undecided at the 600 s budget: no relation between the registers found
     - 536, 536
   * - dispatch_16_lane
     - dispatch 16
     - bucket lane alone
     - different: quote_ready in frame 8
     - 2, 1
   * - dispatch_16_buckets
     - dispatch 16
     - underlying buckets alone
     - different: ready in frame 8
     - 5, 3
   * - dispatch_101_lane
     - dispatch 101
     - bucket lane alone
     - different: write enable of the register file in frames 2 and 1
     - 2, 2
   * - dispatch_101_buckets
     - dispatch 101
     - underlying buckets alone
     - different: write enable of a register file in frames 262 and 1
     - 11, 3
   * - dispatch_109_window
     - dispatch 109
     - offer window alone
     - different: eligible[10] in frames 7 and 14
     - 2, 3
   * - dispatch_109_dispatch
     - dispatch 109
     - dispatch alone
     - different: vrd_kind in frames 26 and 34
     - 12, 13
   * - top_98_slice
     - top 98
     - qrs_slice alone
     - undecided at the 600 s budget: no relation between the registers found
     - 445, 448
   * - top_99_backoff
     - top 99
     - qrs_slice_backoff alone
     - different: found in frame 9
     - 1, 1
   * - top_99_slice
     - top 99
     - qrs_slice alone
     - different: read enable of leaf file 0 in frame 644
     - 34, 33
   * - top_107_slice
     - top 107
     - qrs_slice alone
     - different: address bit 7 of an attribute memory in frame 2
     - 26, 18
   * - dispatch_90_lane
     - dispatch 90, caught by buckets
     - bucket lane alone
     - different: write data pin of the register file in frames 11 and 22
     - 2, 3
   * - dispatch_90_masked
     - dispatch 90, caught by buckets
     - bucket lane, idle pins held at 0
     - different: write data pin of the register file in frames 14 and 22
     - 2, 3
   * - lane_rewrite_masked
     - none (the lane's write enable by De Morgan's law)
     - bucket lane, idle pins held at 0
     - equivalent, certificate accepted
     - 1, 1

None of the seven survivors is proved equivalent. The reasons, read from the RTL and the checker's traces:

- Dispatch 20 (the reset of the second history-valid bit of lane 0 inverted) leaves that bit at its old value
  while the reset is applied, so it can be 1 only then and in the first cycle after it. In those cycles no access
  is in the read stage, and the forwarding that the bit selects serves an entry that is never written back or
  forwarded, because its own valid bits are 0. The difference on the module alone is the data of that entry on
  the idle write port. With idle pins held at 0 the checker found no difference and no proof.
- Dispatch 16 (refill_valid of lane 0 stuck at 1) fills the lane's pipeline with entries of word 0 during the
  reset and the 128 initialization cycles. Four of them are written to word 0 of file 0 in the cycles after
  init_done, and the sweep's first access to word 0 takes its count from them rather than from the file. That
  count is the count of the lane's last access before the reset if that access was to word 0, and otherwise the
  value of an idle read, raised by one for every tick since the release and limited to the depth. It is not
  equivalent: word 0 of file 0 (underlyings 0 and 2) can start with fewer tokens than the depth. With the default
  shift of 0 the count is at least the number of cycles since the release, up to the depth, and the next sweep
  of word 0, 128 cycles later, fills the bucket. On the modules alone the inputs that carry a quote are free
  during initialization, which the dispatch rules out, so the checker's differences come from there first.
  A simulator harness of the underlying buckets outside the repository showed the case, from three random
  starts. With the tick stopped, underlying 0 drained at depth 3 and offered in every cycle up to a reset, and
  depth 255 after it, the copy sent 0 of 20 quotes of underlying 0 and 3 of 20 of underlying 2, where the RTL
  sent all 40. The copy's own init_without_access assertion failed in that run, as in run D4.
- Dispatch 101 (the write enable of lane 1 held at 1) writes word 0 of file 1 in the four cycles after
  init_done with the data of entries that are not valid. The sweep read word 0 in the cycle of init_done and
  writes its result in the fifth cycle, and a quote that reads word 0 in between takes its count from the sweep's
  access by forwarding. The register file then holds what the RTL holds, and nothing that reaches a port
  changes. The proof cannot pass, because the write enable pin itself differs.
- Dispatch 109 (the reset of offered[2] in the window inverted) keeps that flag through the reset. After the
  release the stale flag makes one entry eligible for two cycles, while the arbiter accepts nothing before
  init_done, and nine cycles later it leaves as a verdict with vrd_valid 1 and kind returned. At the dispatch's
  pins this is a real difference: a verdict without an offer. At the top the verdict reaches a bank whose slices
  have just cleared their in-flight tables on the same core reset, so no series is returned and nothing changes
  at the top's ports. A proof at the top would need the four banks with their memories, and was not tried.
- Top 98 (the verdict-valid register of slice 3 of bank 2 loaded inverted) toggles in every cycle outside turn 1,
  so it holds the loaded value again in turn 3, which is the only turn that reads it. It equals the RTL's
  register in turns 1 and 3 and its complement in turns 0 and 2, a relation that the checker did not find.
- Top 99 (the back-off search of that slice stuck at 0) is the fault of bank mutant 14 in another place. The
  series is cleared once more at its old level, which reads the leaf word and writes a bit that is already 0.
  Because the memories are compared at their pins, this proof cannot pass.
- Top 107 (bit 7 of the initialization count of slice 1 of bank 2 inverted) makes the sweep write the same 256
  words in another order (128, 1, 130, 3 and so on), and it ends in the same cycle. It differs at the memories'
  address pins from the second frame, so this proof cannot pass either.

No test was written, and the testbench is unchanged. For that reason the sign-off bench checks were not run
again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What would show it
     - Why the testbench does not
   * - dispatch 20
     - nothing, as traced above
     - no port changes
   * - dispatch 16
     - fewer than depth quotes from underlying 0 or 2 after a core reset, with the tick stopped
     - it needs the lane's last access before the reset to fall on word 0 of a nearly empty bucket, a shift
       written right after the release (the reset sets it to 0), and more quotes than the leftover count. The
       slices cannot offer underlying 0 in every cycle, so the last access falls on word 0 only by chance, and
       after any other last access the count is the depth
   * - dispatch 101
     - nothing, as traced above
     - no port changes
   * - dispatch 109
     - a verdict on a bank's pins without an offer
     - the slices ignore it, and the testbench drives only the top's ports
   * - top 98
     - nothing, as traced above
     - no port changes
   * - top 99
     - an extra read and a masked write of a 0 bit in a leaf file
     - no port of the bank or the top changes
   * - top 107
     - the order of the initialization writes
     - every word is written before init_done, in the same cycles as before

The bank's cases update_rewrite (equivalent) and bank_21_update (different) gave their earlier results after
the changes to the proof script.

Not checked. The traces for 20, 101, 109 and the three top mutants were read from the RTL and the checker's
waves, and were not run in the simulator on hand-made copies beyond the draw's own runs. The stand-in of the
register file was seen to fail only with mutant 90. No context module was written for the dispatch: 16 and 109
differ also where the interface allows it, 101 differs at the write enable in any context, and 20 was undecided
on the lane alone, where a context would only narrow a search that found no relation. A proof of the copies
with the change in one lane or one slice was not tried. Mutant 16 stays open as reached by no test, and 20, 98,
99, 101, 107 and 109 stay open as equivalent by reading, with no proof.

The RTL of Run R29
------------------

The patches in ``tests/cases/mutants/`` were written against the RTL of release 1.0 (commit 7c5a436), and the proofs
above were run there. The RTL of R29 changes the slices and the dispatch for throttled series, and on it the patches
bank_14, bank_90, bank_103, top_98, top_99 and update_rewrite no longer apply (top_99 names the back-off table's
module, which is gone); the others apply but were not run again. Their make targets (``CASE_mutant_eqcheck``) run
on a checkout of commit 7c5a436. The survivors of R29's whole sign-off runs, and the checks that were added for the
survivors of the new logic, are in the record of the ninth routed pass.

Sundial-QRS Interface
=====================

Sundial-QRS takes theoretical-price updates from the pricing engine on two lanes, sends quotes to the order-entry
encoder under credit flow control, and is configured through a register port on its own clock. This document gives
what is seen at the top ports, at the registers and at the partition ports. The formats of an update and a quote, the
score, and the behaviour behind the ports are defined in the Sundial-QRS Specification.

Top Ports
---------

Every top port except the clocks and resets is registered in the top region next to its pin. pe0_ready, pe1_ready and
cfg_ack pass one AND gate with their domain's reset after the register, and every other output comes straight from
its register. Budgets are counted from
the mean clock arrival at the block's registers (Sundial-QRS Specification, section Timing). In mode shift every port
but the register port has 2 ns in and out instead.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Meaning
   * - clk
     - 1
     - in
     - north
     - core clock, 1.25 GHz (100 MHz in shift)
   * - cfg_clk
     - 1
     - in
     - north
     - register port clock, 100 MHz, asynchronous to clk
   * - rst_n
     - 1
     - in
     - north
     - core reset, active low, asserted asynchronously
   * - cfg_rst_n
     - 1
     - in
     - north
     - register port reset, active low, asserted asynchronously

.. list-table:: Pricing-engine lanes (west edge, clk, 320 ps in and out)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - pe0_valid
     - 1
     - in
     - lane 0 holds an update
   * - pe0_ready
     - 1
     - out
     - lane 0 can take an update
   * - pe0_data
     - 80
     - in
     - update
   * - pe1_valid
     - 1
     - in
     - lane 1 holds an update
   * - pe1_ready
     - 1
     - out
     - lane 1 can take an update
   * - pe1_data
     - 80
     - in
     - update

.. list-table:: Order-entry encoder (east edge, clk, 520 ps in and out)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - oe_valid
     - 1
     - out
     - oe_data holds a quote in this cycle
   * - oe_data
     - 128
     - out
     - quote
   * - oe_credit
     - 1
     - in
     - one credit returned in this cycle

.. list-table:: Register port (north edge, cfg_clk, 5 ns in and out)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - cfg_req
     - 1
     - in
     - request
   * - cfg_we
     - 1
     - in
     - 1 for a write, 0 for a read
   * - cfg_addr
     - 16
     - in
     - register address
   * - cfg_wdata
     - 32
     - in
     - write data
   * - cfg_ack
     - 1
     - out
     - acknowledge
   * - cfg_rdata
     - 32
     - out
     - read data, valid while cfg_ack is high after a read

.. list-table:: Test (north edge)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - scan_en
     - 1
     - in
     - clk, cfg_clk
     - shift enable, 0 in func
   * - test_mode
     - 1
     - in
     -
     - 1 in shift and 0 in func, selects the reset pins in place of the reset synchronizers
   * - scan_in
     - 24
     - in
     - clk (bits 22:0), cfg_clk (bit 23)
     - chain inputs
   * - scan_out
     - 24
     - out
     - clk (bits 22:0), cfg_clk (bit 23)
     - chain outputs

Pricing-Engine Lanes
--------------------

Each lane is a valid and ready handshake on clk. A transfer happens at every rising edge at which pe_valid and
pe_ready are both high, and pe_data then holds one update (Sundial-QRS Specification, section Formats). The block
samples pe_data only at a transfer. pe_valid may rise, fall or stay high at any time, and it need not wait for
pe_ready.

pe_ready comes from a register, gated with the core reset. It is high in a cycle when the lane can take an update in
that cycle. With no stall a
lane takes one update a cycle. A lane stalls when the slice of its oldest update has no free entry in its input
queue, when both lanes' oldest updates go to one bank, or when an older update to the same slice waits in the other
lane. pe_ready then falls, and it can stay low for one cycle after the stall has ended even though the lane is not
full. pe_ready falls as soon as rst_n is asserted, so no transfer is taken during a core reset, and it stays low until
initialization is done.

An update whose id is at or above 8,192 (id[15:13] not zero) is taken, dropped, and counted in register 0x2100.

Updates to one series, and to one slice, are applied in the order of their transfer cycles, and lane 0 before lane 1
within a cycle. Updates to different slices are applied in no fixed order relative to each other.

Order-Entry Encoder
-------------------

oe_valid is high for one cycle with each quote, and oe_data then holds the quote (Sundial-QRS Specification, section
Formats). The block sends at most one quote a cycle. oe_data keeps the last quote while oe_valid is low, and it is not
reset. oe_valid can still be high at the first and second clk edges after rst_n is asserted, or after clk starts with
rst_n low, and the encoder, which is reset with rst_n, must take no quote at those edges.

The block holds credits for the encoder's buffer, which is 16 quotes deep (OE_CREDITS). After a core reset it holds 16
credits. Each quote spends one credit, and no quote is sent while no credit is held. The encoder returns one credit by
holding oe_credit high for one cycle when it frees one entry of its buffer, so the number of quotes sent minus the
number of credits returned never exceeds 16. A credit on oe_credit can be spent on a quote that leaves on oe_valid nine
cycles later at the earliest. A credit that would raise the credits held above 16 is dropped and counted in register
0x2012. Credits sampled on oe_credit before the fourth clk edge after rst_n rises are dropped and not counted in
0x2012. Because the count restarts at 16, the encoder must be reset with rst_n and must return no credit for a quote
sent before the reset.

Register Port
-------------

The register port is a four-phase request and acknowledge handshake on cfg_clk. The host raises cfg_req with cfg_we,
cfg_addr and cfg_wdata valid at the same edge, and holds all four until it sees cfg_ack high. The block then raises
cfg_ack, with cfg_rdata valid for a read, and holds both until cfg_req is low. It then lowers cfg_ack. The host may
raise cfg_req for the next access once it has seen cfg_ack low.

.. list-table:: Access sequence (edges of cfg_clk, counted from the first edge that sees cfg_req high)
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - cfg_req and the request fields are registered
   * - 2
     - the request level is raised toward clk
   * - 2 plus about 3 clk cycles
     - the clk side sees the request and starts the access
   * - then 1 clk cycle
     - the owner gets cb_req, or the top answers its own page
   * - then the owner's time
     - the answer is registered on the clk side
   * - then 2 cfg_clk edges
     - the answer crosses to cfg_clk
   * - next edge
     - cfg_ack rises with cfg_rdata
   * - 2 edges after cfg_req falls
     - cfg_ack falls

With test_mode at 0, edge 1 after cfg_rst_n is at the earliest the third cfg_clk edge after the pin rises.

With the nominal clocks cfg_ack rises at edge 5 for an access to the top's page, to an unmapped address or to the
dispatch, at edge 6 for a bank access to a series that is not locked, and at edge 8 at the latest for any bank access.
The host sees an answer of edge 5 at the sixth edge after it raised cfg_req. A write answers with cfg_rdata 0.
cfg_rdata is 0 after cfg_rst_n and otherwise keeps the last answer.

No access is started before every partition has finished its initialization after a core reset. An access started
in that time waits and is then performed.

Register Map
------------

Addresses are 16 bits and data 32 bits. Bits not listed read 0 and are ignored on a write. A write to a read-only
register or field is acknowledged and ignored. Every address not listed is acknowledged, reads 0, and ignores
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset value
   * - 0x0000 + id (id below 8,192)
     - attribute word of series id
     - RW (state fields RO)
     - see below
   * - 0x2000 + s (s = 0 to 7)
     - session s bucket
     - RW
     - 0x0000_01FF
   * - 0x2008
     - underlying buckets
     - RW
     - 0x0000_00FF
   * - 0x2010
     - quotes sent
     - RO
     - 0
   * - 0x2011
     - throttled choices
     - RO
     - 0
   * - 0x2012
     - credit errors
     - RO
     - 0
   * - 0x2013
     - credits held now
     - RO
     - 16
   * - 0x2100
     - dropped ids
     - RO
     - 0

Every reset value is set by a core reset. The counters are 32 bits and wrap.

.. list-table:: Attribute word (0x0000 + id)
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset value
   * - 31:27
     - scored_level
     - RO
     - 0
   * - 26:22
     - level
     - RO
     - 0
   * - 21
     - queued
     - RO
     - 0
   * - 20
     - enable
     - RW
     - 1
   * - 19:16
     - size_weight
     - RW
     - 1
   * - 15:12
     - price_weight
     - RW
     - 1
   * - 11:9
     - session
     - RW
     - index[8:6]
   * - 8:0
     - underlying
     - RW
     - index

Here index is the series index inside its slice (id[12:4]). The reset value of the word is therefore
0x0011_1000 + (index[8:6] x 0x200) + index. The meaning of the fields and the effect of a write are given in the
Sundial-QRS Specification, section Attribute Word.

.. list-table:: Session bucket (0x2000 + s)
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset value
   * - 23:8
     - interval (cycles a token, 0 acts as 1)
     - RW
     - 1
   * - 7:0
     - depth (tokens)
     - RW
     - 255

.. list-table:: Underlying buckets (0x2008)
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset value
   * - 19:16
     - shift (a token every 2\ :sup:`shift` cycles)
     - RW
     - 0
   * - 15:0
     - depth (tokens)
     - RW
     - 255

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counts
   * - 0x2010
     - every quote, in the cycle it leaves the dispatch
   * - 0x2011
     - every chosen offer that is not sent, one cycle after its decision (a blocked offer is throttled without a
       choice and is not counted)
   * - 0x2012
     - every credit dropped because it would raise the credits held above 16
   * - 0x2013
     - credits held, from 0 to 16, with reserved credits counted as held and a returned credit counted from the cycle
       in which a choice can first use it
   * - 0x2100
     - every update dropped for an id at or above 8,192

A counter read returns its value in the cycle after cb_req reaches the owner, without the events of that cycle.
No register reports whether initialization is done, because no access is answered before it is.

Partition Interfaces
--------------------

Every partition input is registered at the pin and every output comes from a register. Both partitions share clk,
rst_n (synchronous, active low, from the top's synchronizer, retimed once inside), scan_en, and four scan chains each.
The RTL ties scan_out to 0 and leaves scan_in unread, and the flow stitches the chains. init_done is 1 once the
partition's initialization is done. The port budgets are in the Sundial-QRS Specification, section Timing.

.. list-table:: qrs_bank
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - phase
     - 2
     - in
     - tied at the top to (b x SLICES_PER_BANK) mod 4 for bank b, static
   * - upd_valid, upd_slice, upd_index, upd_quote
     - 1, 2, 9, 64
     - in
     - one update a cycle at most, only to a slice with a credit
   * - upd_credit
     - 4
     - out
     - one-cycle pulse for each update that leaves slice k's queue (8 credits a slice)
   * - off_valid, off_slice, off_index, off_level, off_session, off_underlying, off_quote
     - 1, 2, 9, 5, 3, 9, 64
     - out
     - offer of local slice k in the cycles whose slot phase is (phase + k) mod 4
   * - off_next_underlying
     - 9
     - out
     - the underlying of the offer on the off\_ pins in the next cycle
   * - vrd_valid, vrd_kind
     - 1, 2
     - in
     - verdict for the offer on the off\_ pins exactly 12 cycles earlier, with vrd_valid 1 exactly when that offer
       was valid
   * - vrd_release
     - 1
     - in
     - one-cycle pulse when a bucket can give a token again, which opens a retry round in each slice
   * - cb_req, cb_we, cb_slice, cb_index, cb_wdata
     - 1, 1, 2, 9, 32
     - in
     - one-cycle configuration request, one outstanding at a time
   * - cb_ack, cb_rdata
     - 1, 32
     - out
     - one-cycle acknowledge, with the attribute word for a read and 0 for a write
   * - init_done
     - 1
     - out
     - from the 258th cycle after rst_n is first high at the pin
   * - scan_in, scan_out
     - 4, 4
     - in, out
     - BANK_CHAINS = 4

.. list-table:: qrs_dispatch
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - off_valid, off_slice, off_index, off_level, off_session, off_underlying, off_quote
     - 4, 8, 36, 20, 12, 36, 256
     - in
     - the four banks' offers, bank b in slice b of each packed vector
   * - off_blocked
     - 4
     - in
     - for each bank, the top's flag of an offer whose underlying was found empty, with the offer
   * - vrd_valid, vrd_kind
     - 4, 8
     - out
     - the four banks' verdicts, 12 cycles after the offers on the same pins
   * - vrd_release
     - 4
     - out
     - one pulse for all four banks, 20 cycles after a bucket can give a token again
   * - vrd_empty, vrd_empty_underlying, vrd_empty_clear
     - 1, 9, 1
     - out
     - to the top's flags: an underlying found empty at stage Z, and the clear of every mark
   * - qt_valid, qt_data
     - 1, 128
     - out
     - quote, registered again by the egress onto oe_valid and oe_data
   * - credit
     - 1
     - in
     - one credit returned, from the egress register of oe_credit
   * - cb_req, cb_we, cb_addr, cb_wdata
     - 1, 1, 8, 32
     - in
     - one-cycle request, cb_addr is the offset inside the page at 0x2000
   * - cb_ack, cb_rdata
     - 1, 32
     - out
     - one-cycle acknowledge two cycles after cb_req, read data or 0
   * - init_done
     - 1
     - out
     - from the 129th cycle after rst_n is first high at the pin
   * - scan_in, scan_out
     - 4, 4
     - in, out
     - DISPATCH_CHAINS = 4

The offer and verdict buses run from bank to dispatch without a top register, so the bank and the dispatch see each
offer and its verdict in the same cycles. The top drives cb_we, cb_slice, cb_index, cb_addr and cb_wdata as one shared
bus to all five partitions and holds it still until the next access. Only the owner of the address gets cb_req.

Concurrent Requests
-------------------

Both lanes to one slice in one cycle
   Both transfers are taken while both pe_ready are high. A bank takes one update a cycle, so lane 0's update goes to
   the bank first and lane 1's at least one cycle later. Both are applied, lane 0's first.

Both lanes to one series
   The updates are applied in transfer order, lane 0 first within a cycle. The second waits while the first is in the
   update pipeline, and if the series is offered in between it also waits for that offer's verdict, so that offer
   carries the first update's quote. After both, the series is scored on the second update's quote against the quote
   last sent.

An update and a configuration write to one series
   Each is applied in the slice's update turn, whichever comes first. A configuration access that is not locked takes
   the turn ahead of a queued update in the same slot. While either waits, the series is not offered from the
   structure, so a stream of updates to one series cannot hold the configuration access off. Because the two arrive
   on separate paths and clocks, their order is otherwise free. A write applied first changes the weights or enable that the update is scored with. An
   update applied first is scored with the old attributes, and the write then takes effect as the attribute rules state.

A configuration access during a reset or the initialization sweep
   The access waits with cfg_ack low and is performed once every partition's initialization is done. A core reset
   during an access is described in the Sundial-QRS Specification, section Resets.

A write that clears enable
   A queued series that is not in flight, throttled or not, is dequeued before cfg_ack. A series in flight is locked, so the
   write waits for its verdict and then dequeues it. After a sent verdict the quote has gone out and the series is no
   longer queued. A series in the update pipeline is dequeued after that access.

A write that sets enable
   The series is scored on its stored theoretical quote against its last-sent quote with the new weights, as an update
   would be, and is queued at the resulting level unless the score is 0. A series with no update since the last core
   reset stays unqueued. A write that keeps enable at 1 leaves a queued series at its level. A write or an update to a
   throttled series puts it back at its level, so it can be offered before the next release. A read leaves it
   throttled.

A credit beyond the encoder's depth
   A credit that would raise the credits held above 16 is dropped and counted in register 0x2012. The credits held
   stay at 16.

An id at or above 8,192
   The update is taken, dropped and counted in register 0x2100, and does not hold up the lane.

Two winners on one bucket in consecutive cycles
   The second decision sees the first's token use, and a sweep access between them changes neither. With one token
   left, the first is sent and the second throttled. This holds for a session bucket and an underlying bucket, and for
   winners one to four cycles apart.

A bucket with no token
   Series of an empty session bucket, or of an underlying whose bucket was found empty, are throttled without taking
   a choice, at any number of such buckets, and are not offered again until a bucket gains a token (for an
   underlying, the next tick). The first offer that finds an underlying empty takes its choice. Every other series is
   sent as if they were not there, at up to one quote a cycle and with the latency of an idle block. Each slice offers
   its throttled series again in a retry round that opens 22 cycles after the event and tries each of them once, in
   every offer turn that no other queued series of the slice needs and in every other one at most otherwise.

A bucket register written while quotes use it
   A session register write takes effect two cycles after the dispatch gets cb_req and restarts that session's
   countdown. An underlying register write applies to the accesses whose stage R follows it, and a bucket above a
   lowered depth is clamped at its next access or sweep.

A reset of one domain during a register transfer
   After cfg_rst_n alone, cfg_ack falls as soon as the reset is asserted, and an access already started completes with
   its answer dropped, so a write may have taken effect. After rst_n alone, the access is performed again after
   initialization. An answer that was already crossing still reaches the host, and a write it acknowledges is undone by
   the core reset. The host must repeat, after a core reset, every write that it needs.


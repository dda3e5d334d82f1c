====================
Thiers-DFU interface
====================

Thiers-DFU meets the traversal units at a query port and a result port on its
north edge, L2 at a request link and a fill link on its south edge, and
software at APB registers on its east edge. Everything except APB runs on
``clk`` and is sampled at its rising edge, and a cycle below is a ``clk``
cycle. A valid/ready transfer happens at an edge where both signals are high.
How the unit works inside is given in *Thiers-DFU descriptor fetch unit*, and
this document gives what can be seen and checked at its ports.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     -
     - APB reset, active low, asynchronous at the pin
   * - ``query_valid``
     - in
     - 1
     - clk
     - a query is offered
   * - ``query_data``
     - in
     - 96
     - clk
     - ``ray_id`` 23:0, ``heap_index`` 55:24, ``instance_index`` 87:56,
       ``ray_mask`` 95:88
   * - ``query_ready``
     - out
     - 1
     - clk
     - a query offered in this cycle is accepted
   * - ``result_valid``
     - out
     - 1
     - clk
     - a result is offered
   * - ``result_data``
     - out
     - 544
     - clk
     - record 511:0, ``ray_id`` 535:512, status 543:536 (bit 0 visible, bit 1
       fault)
   * - ``result_ready``
     - in
     - 1
     - clk
     - the result is taken
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - one request in this cycle
   * - ``l2_req_data``
     - out
     - 48
     - clk
     - tag in 47:42, line address in 41:0
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     - each cycle high returns one request credit
   * - ``l2_link_up``
     - out
     - 1
     - clk
     - the link is up and both credit counts are live
   * - ``l2_fill_valid``
     - in
     - 1
     - clk
     - one 256-bit fill beat in this cycle
   * - ``l2_fill_data``
     - in
     - 256
     - clk
     - record bits 255:0 on the first beat, 511:256 on the second
   * - ``l2_fill_tag``
     - in
     - 6
     - clk
     - tag of the request that the fill answers
   * - ``l2_fill_last``
     - in
     - 1
     - clk
     - high on the second beat
   * - ``l2_fill_error``
     - in
     - 1
     - clk
     - the fill has an error if this is high on either beat
   * - ``l2_fill_credit``
     - out
     - 1
     - clk
     - each cycle high returns one beat credit
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access is to an address that does not exist
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, low in ``func`` mode
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs: 0 and 1 ``u_fe``, 2 to 5 ``u_bank0`` to ``u_bank3``,
       6 top on ``clk``, 7 top on ``pclk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs in the same order, tied low in the RTL and connected when
       the flow stitches the chains

Query and result ports
----------------------

A query is accepted at an edge where ``query_valid`` and ``query_ready`` are
both high. ``query_ready`` comes straight from a register and does not depend
on ``query_valid``. It may fall without a transfer, and a query that has not
been accepted may be withdrawn or changed. Every accepted query gives exactly
one result, and results come out in acceptance order. With hits and
``result_ready`` held high, one query is accepted every cycle. Latency is not
specified.

Once ``result_valid`` is high it stays high, with ``result_data`` unchanged,
until the result is taken. ``result_ready`` may be low in any cycle and for any
length of time without loss. ``result_data`` has no meaning while
``result_valid`` is low.

A good result carries the record and status ``{6'b0, 1'b0, visible}``, where
visible is set when ``record.mask & ray_mask`` is not zero. A fault result
carries an all-zero record and status 0x02. A query gets a fault result when
its ``instance_index`` is at or above the descriptor's count, when its
descriptor fill or its instance fill came back with an error, or when its
instance line failed after a refetch.

L2 request link
---------------

Each cycle with ``l2_req_valid`` high carries one request ``{tag, line}``.
There is no ready. The unit sends a request only while ``l2_link_up`` is high
and it holds a request credit. It holds 8 credits in the first cycle that
``l2_link_up`` is high, gains one for each later cycle with ``l2_req_credit``
high, and spends one per request. So L2 must be able to take 8 requests at
link-up, and the number of requests sent does not exceed 8 plus the credits
returned so far. The cycle in which a returned credit is first used is free.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Tag
     - Request
   * - 0 to ``TRACKER_ENTRIES-1``
     - instance line for that tracker entry
   * - 56 to 63
     - descriptor line ``HEAP_BASE + heap_index[31:3]``, where tag 56 + ``w``
       asks for word ``w = heap_index[2:0]``

At most one request per tag is outstanding, and a tag is sent again only after
its fill has completed. The descriptor tags are used one at a time.

L2 fill link
------------

A fill is two beats with the same ``l2_fill_tag``. The first beat carries
record bits 255:0 with ``l2_fill_last`` low, and the second carries bits
511:256 with it high. ``l2_fill_error`` on either beat makes the whole fill an
error fill. The beats of one fill must not be interleaved with those of
another, and a gap between them is allowed. L2 may return fills in any order.
A fill whose tag has no outstanding request is an L2 protocol error with no
defined outcome.

L2 may send a beat only while it holds a beat credit. It holds 8 in the first
cycle that ``l2_link_up`` is high, spends one per beat, and gains one for each
cycle with ``l2_fill_credit`` high. The unit returns two credits for each fill
that it has finished with, as two cycles of ``l2_fill_credit``. An instance
fill without an error is finished when the record has been passed to its bank,
and any other fill when the front end has been told of it. The delay before
the credits return is not specified.

Link up and down
----------------

``l2_link_up`` is low while the core is in reset and rises 16 cycles after the
core leaves reset. The core leaves reset at the fourth ``clk`` edge after
``rst_n`` rises (the fifth if ``rst_n`` changes inside the synchronizer's
capture window), so ``l2_link_up`` is high after the 20th edge. It falls
within six cycles of ``rst_n`` falling and at no other time.

While ``l2_link_up`` is low, ``l2_req_valid`` and ``l2_fill_credit`` are low,
and ``l2_fill_*`` and ``l2_req_credit`` are ignored. When it falls, L2 must
cancel every request that it has accepted, including reads in progress, and
must not deliver their data later. Both credit counts start again at 8 in the
first cycle that it is high, and inputs in that cycle are taken.

APB
---

The APB port has no wait states. ``apb_pready`` is high in each ``pclk``
cycle while the APB side is out of reset, so each access ends in its first
access cycle, and low during the APB reset, so an access then waits. The APB
side leaves reset once it holds a first counter snapshot, at the seventh
``pclk`` edge after ``preset_n`` rises. After a reset of under three ``pclk``
cycles it can be the eighth, and either is one edge later if ``preset_n``
changes inside the synchronizer's capture window. This needs ``clk``
running. A write takes effect at the end of its access cycle. A read returns
the value in the access cycle.

An access to an address outside the table below, including one that is not a
multiple of 4, has ``apb_pslverr`` high in its access cycle, reads 0 and writes
nothing. A write to a read-only register is ignored without an error. Bits not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 14 49

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4446_5501 (revision 1), 0x4446_5502 (revision 2)
     - bits 31:8 the unit's identifier (0x444655), bits 7:0 the revision.
       Software compares bits 31:8 only
   * - 0x004
     - ``CONTROL``
     - RW1S
     - 0
     - bit 0 ``COMMIT``: writing 1 starts a commit, and the bit reads 1 until
       the core has loaded ``HEAP_BASE``. Writing 0 does nothing
   * - 0x008
     - ``HEAP_BASE_LO``
     - RW
     - 0
     - line address bits 31:0
   * - 0x00C
     - ``HEAP_BASE_HI``
     - RW
     - 0
     - bits 9:0 are line address bits 41:32
   * - 0x010
     - ``STATUS``
     - RO
     - see below
     - bit 0 ``READY`` (the core accepts queries), bit 1 ``LINK_UP``, bit 2
       ``COMMIT`` (a commit is in progress, as ``CONTROL.COMMIT``), bit 3
       ``FILL_ERROR`` (revision 2: a fill beat with ``l2_fill_error`` has
       been taken since the last core reset)
   * - 0x020
     - ``QUERY_COUNT``
     - RO
     - 0
     - queries accepted
   * - 0x024
     - ``RESULT_COUNT``
     - RO
     - 0
     - results taken at the result port
   * - 0x028
     - ``HIT_COUNT``
     - RO
     - 0
     - HIT responses from the banks, replays included
   * - 0x02C
     - ``MISS_COUNT``
     - RO
     - 0
     - instance line requests sent, refetches included, counted when the
       front end passes the request to the top's 8-entry L2 request queue,
       so the count can lead ``l2_req_valid`` while requests wait for credits
   * - 0x030
     - ``DESC_MISS_COUNT``
     - RO
     - 0
     - descriptor line requests sent, counted as ``MISS_COUNT``
   * - 0x034
     - ``FAULT_COUNT``
     - RO
     - 0
     - results taken with the fault bit set

``READY`` and ``LINK_UP`` follow ``query_ready`` and ``l2_link_up`` through a
synchronizer, so they lag by up to three ``pclk`` cycles.

Bits 0, 1 and 3 of ``STATUS`` follow the core, so an APB reset alone does
not clear them, and bit 2 reads 0 after it. ``FILL_ERROR`` reports data
errors that L2 returns. A tag word that fails its check in the front end's
or a bank's SRAM still shows only as fault results, so a fault with
``FILL_ERROR`` clear is not always software's own.

``FILL_ERROR`` is a sticky flag of the core. It is set at the ``clk`` edge
that takes a fill beat with ``l2_fill_error`` high, on either beat of a fill.
A beat is taken only while ``l2_link_up`` is high, so ``l2_fill_error`` in a
cycle without ``l2_fill_valid`` or with the link down sets nothing. Only a
core reset clears the flag, within six cycles of ``rst_n`` falling, and an
error beat taken while the reset travels in does not outlast it. The flag
reaches ``STATUS`` through a synchronizer like ``READY`` and ``LINK_UP``. A
read's data is registered at the ``pclk`` edge that ends its setup phase,
or, when it waits through an APB reset, at the edge that raises
``apb_pready``. The table gives which value a read returns, with T the time
of the ``clk`` edge that sets or clears the flag.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Setup phase of the read ends
     - ``FILL_ERROR`` reads
   * - at or before T + 2 ``pclk`` cycles
     - the value before the change
   * - after T + 2 and at or before T + 3 ``pclk`` cycles
     - either value
   * - after T + 3 ``pclk`` cycles
     - the new value

At the nominal clocks an error beat is therefore seen by every read whose
setup phase ends more than 1 ``clk`` cycle and 3 ``pclk`` cycles (31 ns)
after the start of the beat's cycle, and the clear by every read whose
setup phase ends more than 6 ``clk`` cycles and 3 ``pclk`` cycles (36 ns)
after ``rst_n`` fell.

The counters are 32 bits wide, wrap, count in the ``clk`` domain and are
cleared by a core reset only. The APB side reads a snapshot of all six that is
taken in one ``clk`` cycle and refreshed continuously, so a read returns a
value at most 1 us old. An APB reset does not clear them.

``HEAP_BASE`` written alone changes nothing in the core. The core loads it at
a commit and after each core reset (see *Thiers-DFU descriptor fetch unit*,
section "Configuration and COMMIT"). Software writes both halves and then
``CONTROL.COMMIT``, and polls until ``COMMIT`` reads 0. A commit stops new
queries and completes only when all accepted queries have been delivered, so
the result port must keep taking results.

Resets
------

Each reset may come alone, and no port accepts a transfer while the logic
behind it is in reset. A reset must be held low for at least two cycles of its
own clock. Outputs reach their reset values within six cycles of the pin
falling. Transfers in those cycles may or may not take effect and are then
lost with the rest of the traffic.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Output
     - In reset
     - After reset
   * - ``query_ready``
     - 0
     - rises once ``HEAP_BASE`` is loaded and the INIT sweep is done, at least
       260 cycles after the core leaves reset (the fourth ``clk`` edge after
       ``rst_n`` rises)
   * - ``result_valid``
     - 0
     - rises with the first result
   * - ``l2_req_valid``, ``l2_fill_credit``
     - 0
     - live once ``l2_link_up`` is high
   * - ``l2_link_up``
     - 0
     - rises 16 cycles after the core leaves reset, high after the 20th
       ``clk`` edge after ``rst_n`` rises
   * - ``result_data``, ``l2_req_data``
     - no meaning
     - meaningful with their valid
   * - ``apb_pready``
     - 0 (APB reset)
     - 1 once the APB side leaves reset (section APB)
   * - ``apb_pslverr``, ``apb_prdata``
     - 0 (APB reset)
     - per access

A core reset alone drops all queries and results in flight, clears the
counters and ``FILL_ERROR`` and takes the link down. The APB registers keep
their values. After it the core loads ``HEAP_BASE`` as the registers hold
it, committed or not, then runs the INIT sweep and raises ``query_ready``. The load needs an answer
from the APB side, so ``query_ready`` also waits while the APB side is in
reset. A query offered from the first cycle after the reset is accepted in the
first cycle that ``query_ready`` is high.

An APB reset alone returns the registers to their defaults and leaves the core
running with its copy of ``HEAP_BASE``. ``FILL_ERROR`` belongs to the core
and keeps its value, as the counters do. An access started in the first
``pclk`` cycle after ``preset_n`` rises waits with ``apb_pready`` low until
the APB side leaves reset, and then completes normally.

Scan
----

In ``scan`` mode both clocks shift at 10 ns with ``scan_en`` high. The eight
chains are those listed for ``scan_in``. ``scan_en`` must be low in ``func``
mode. The flops of a chain follow the layout, not the RTL, so a pattern
set must be built from the trace of the delivered netlist, which gives each
chain's order, length and polarity.

Partition ports
===============

Every partition port is registered inside its partition, except
``u_fe.query_ready_next`` and ``u_fe.result_ready``. Outputs are 0 in reset.
Data outputs have no meaning while their valid is low, except at the bank's
``rsp_`` outputs, which are all zero whenever ``rsp_valid`` is low, so the top
can OR the four banks together.

Front end
---------

``dfu_fe`` has one parameter, ``TRACKER_ENTRIES`` (default 48, 16 to 48).

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, core reset from the top's distribution register, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chains 0 and 1, ``scan_out`` tied low in the RTL
   * - ``query_valid``, ``query_data``
     - in
     - 1, 96
     - from the top pins, taken into the boundary register
   * - ``query_ready_next``
     - out
     - 1
     - D of the top's ``query_ready`` register, straight from a flop
   * - ``result_valid``, ``result_data``
     - out
     - 1, 544
     - to the top pins
   * - ``result_ready``
     - in
     - 1
     - from the top pin, used in the same cycle
   * - ``req_valid``
     - out
     - 1
     - one bank request in this cycle
   * - ``req_op``
     - out
     - 2
     - 0 READ, 1 INSTALL, 2 CLEAR
   * - ``req_bank``
     - out
     - 2
     - line bits 1:0, ignored for CLEAR, which goes to all banks
   * - ``req_set``, ``req_tag``
     - out
     - 8, 32
     - line bits 9:2 and 41:10 (READ, INSTALL)
   * - ``req_mask``, ``req_slot``
     - out
     - 8, 6
     - ray mask and reorder slot (READ)
   * - ``req_fill_index``
     - out
     - 2
     - fill buffer entry that holds the record (INSTALL)
   * - ``rsp_valid``, ``rsp_hit``, ``rsp_visible``
     - in
     - 1 each
     - one READ response in this cycle, its hit and visible bits
   * - ``rsp_slot``, ``rsp_record``
     - in
     - 6, 512
     - slot of the READ, record (zero on a MISS)
   * - ``fetch_valid``
     - out
     - 1
     - one L2 fetch in this cycle
   * - ``fetch_line``, ``fetch_tag``
     - out
     - 42, 6
     - line address and tag of the fetch
   * - ``fetch_ready``
     - in
     - 1
     - top register, high while the L2 request queue has at least 2 free
       entries, low while the link is down
   * - ``filled_valid``
     - in
     - 1
     - one fill completed, a one-cycle pulse
   * - ``filled_tag``, ``filled_error``
     - in
     - 6, 1
     - its tag and error flag
   * - ``filled_index``
     - in
     - 2
     - fill buffer entry (instance fill without error)
   * - ``filled_desc``
     - in
     - 64
     - descriptor word ``w`` of the line (descriptor fill, tag 56 + ``w``)
   * - ``cfg_heap_base``
     - in
     - 42
     - the core's copy of ``HEAP_BASE``
   * - ``cfg_load``
     - in
     - 1
     - one-cycle pulse: ``cfg_heap_base`` is new, run the INIT sweep
   * - ``cfg_commit``
     - in
     - 1
     - level: a commit has been requested and its load has not yet happened.
       0 in reset and until the first ``cfg_load`` after it, which answers a
       commit left pending across the reset
   * - ``evt_query``, ``evt_result``, ``evt_hit``
     - out
     - 1 each
     - one-cycle pulses for the query, result and hit counters
   * - ``evt_miss``, ``evt_desc_miss``, ``evt_fault``
     - out
     - 1 each
     - one-cycle pulses for the miss, descriptor miss and fault counters
   * - ``evt_drained``
     - out
     - 1
     - level: in a commit, and drained

The front end takes a query in a cycle where ``query_valid`` and its copy
of the ready register are both high, and its boundary register holds
``query_valid`` qualified by that copy, with ``query_data``. A READ that
leaves ``req_`` in cycle T returns at ``rsp_`` in cycle T+6. INSTALL and CLEAR
get no response. The front end issues no request for 256 cycles after a
CLEAR.

The top pushes each ``fetch_valid`` cycle into its request queue, and the
queue must not overflow. The front end registers ``fetch_ready`` once more
and has ``fetch_valid`` high in at most every other cycle. The queue's count
reaches the send decision through two registers and the fetch reaches the
queue through a third, so at most two fetches are sent that the count has not
yet seen, and the two free entries take them. ``filled_valid`` comes once per fill, after its last
beat, and fills complete in the order of their last beats. ``cfg_heap_base``
is stable from its ``cfg_load`` pulse to the next. ``cfg_commit`` falls in the
cycle of the ``cfg_load`` pulse that answers it. ``evt_drained`` is low from
the second cycle after that ``cfg_load``, and a top counts a new drain only
once it has seen it low.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, core reset from the top's distribution register, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - one chain, ``scan_out`` tied low in the RTL
   * - ``req_valid``
     - in
     - 1
     - one request for this bank, decoded by the top (a CLEAR reaches all four)
   * - ``req_op``, ``req_set``, ``req_tag``
     - in
     - 2, 8, 32
     - operation, set and tag
   * - ``req_mask``, ``req_slot``
     - in
     - 8, 6
     - ray mask and slot (READ)
   * - ``fill_data``
     - in
     - 512
     - record to install, valid in the cycle that an INSTALL is presented
   * - ``rsp_valid``
     - out
     - 1
     - one READ response in this cycle
   * - ``rsp_hit``, ``rsp_visible``
     - out
     - 1 each
     - hit, and ``|(record.mask & req_mask)`` on a hit
   * - ``rsp_slot``
     - out
     - 6
     - ``req_slot`` of the READ
   * - ``rsp_record``
     - out
     - 512
     - record on a hit, zero on a miss

A request at the bank's pins in cycle T is answered at ``rsp_`` in cycle T+4
for a READ. The bank serves requests in order, so a READ presented after an
INSTALL to the same set reads the new tag and record. A CLEAR writes all tag
words to zero over the next 256 cycles, and no request may reach the bank until
256 cycles after the CLEAR. A READ hits when the tag word is valid, its parity
checks and its tag equals ``req_tag``. A parity error reads as a miss.

Requests that meet
==================

The outcome of each case where two requests meet on one address or resource
is given below. Where the order is free, every listed outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - two queries for the same instance line, back to back
     - The second joins the first's tracker entry. If the line is in the bank,
       both READs hit and both results carry the record, each with its own
       visible bit. If not, exactly one request goes to L2, and both results
       follow its fill.
   * - a query for a line whose fetch is outstanding
     - It sends no READ and completes after the install, by replay.
   * - two lines with the same bank and set but different tags
     - The second query holds, with the queries behind it, until the first
       line's entry is freed. It then misses and its install evicts the first
       line. Results stay in acceptance order.
   * - a READ and an INSTALL of the same line
     - They never overlap. The INSTALL is issued only when no READ of the line
       is outstanding, and READs issued after it see the new record.
   * - a descriptor write and lookups behind it
     - The held query and the queries that read the descriptor SRAMs before
       the write read them again, in order. A query with the same heap index
       uses the new entry, so one request serves both. A query with another
       index on the same line makes its own request (tag 56 + its word).
   * - a descriptor fill with an error
     - The held query completes with a fault, and the next query goes on
       normally. A later query with the same heap index misses and requests
       the line again.
   * - a descriptor tag word that still misses after its own fill
     - The held query completes with a fault, and no second request is sent
       for it. A later query with the same heap index misses and requests the
       line again.
   * - an instance fill with an error
     - The waiting queries of that line, a query that joins in the cycle the
       error reaches the front end, a query whose READ misses in that cycle,
       and any query that joins before the entry is freed, complete with a
       fault. A query after that requests the line again. The entry is freed
       once its READs are answered and its slots complete, so a query of the
       line accepted after every earlier query of that line has been
       delivered no longer faults from it.
   * - a tag parity error on a line with a live entry
     - The miss sends one more request for the same line with the same tag,
       and the waiting queries complete after its install. If a READ misses
       again after that install, the waiting queries and later joiners
       complete with a fault until the entry is freed (see an instance fill
       with an error).
   * - fills and credits around a core reset
     - Beats and credits in a cycle with ``l2_link_up`` low are ignored, and
       no fill is installed for a request from before the reset. From the
       first cycle with ``l2_link_up`` high both counts stand at 8.
   * - a credit returned in the cycle of a request
     - Both count. Whether the returned credit is used in that cycle or later
       is free.
   * - a ``HEAP_BASE`` write while ``COMMIT`` reads 1
     - The commit loads both registers as they stood in one ``pclk`` cycle
       between its ``COMMIT`` write and ``COMMIT`` reading 0, so the write may
       or may not be taken. Writes not taken apply at the next commit or core
       reset.
   * - a write of 1 to ``COMMIT`` while it reads 1
     - No effect, and no second commit.
   * - a core reset during a commit
     - The commit completes with the load after the reset, and ``COMMIT``
       reads 0 only after that load. The INIT sweep may run twice.
   * - an APB reset during a commit
     - Either the commit is dropped and the core keeps its copy, or it
       completes with the registers as they are at the load. The core returns
       to accepting queries in both cases.
   * - a counter event in the cycle of a snapshot
     - It appears in that snapshot or in the next one.
   * - ``result_ready`` held low
     - The reorder buffer fills, then F1 and the skid queue hold and
       ``query_ready`` falls. No query or result is lost. At most 69
       accepted queries wait for their results to be taken.

Revisions
=========

Revision 2 differs from revision 1 only in the two APB registers below.
The ports, the partitions and every other register are the same, and
software tells the two apart by the low byte of ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Register
     - Revision 1
     - Revision 2
   * - ``ID``
     - 0x4446_5501
     - 0x4446_5502
   * - ``STATUS``
     - bits 2:0, bit 3 reads 0
     - bits 2:0 as in revision 1, bit 3 ``FILL_ERROR``

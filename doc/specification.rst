=================================
Thiers-DFU descriptor fetch unit
=================================

Thiers-DFU is the descriptor fetch unit of one graphics cluster. It accepts one
ray query per cycle, resolves the query's heap index to the root of a top-level
acceleration structure through a descriptor cache, forms the line address of
the instance record, and returns that 64-byte record to the traversal units in
the order the queries were accepted. Records are cached in four banks. Rays that
ask for the same instance while it is in flight share one tracker entry and, on
a miss, one L2 fetch. The unit runs at 1.0 GHz in ASAP7 and is built as three
hardened levels.

.. list-table::
   :header-rows: 1
   :widths: 12 16 44 28

   * - Level
     - Instances
     - Contents
     - Macros
   * - ``dfu_fe``
     - ``u_fe``
     - query input, descriptor cache, address adder, tracker, request
       scheduler, reorder buffer, result output
     - 1 fakeram_256x64, 1 fakeram7_256x32, 8 fakeregfile_64x64
   * - ``dfu_bank``
     - ``u_bank0`` to ``u_bank3``
     - request input, tag and record read, mask test, install, response output
     - 4 fakeram_256x128, 1 fakeram7_256x34
   * - ``dfu_top``
     -
     - request and response stations, L2 link with fill buffer and credits,
       APB registers and counters, reset synchronizers, query ready register
     - none

That is 30 macros and about 54,000 cells at synthesis with 48 tracker
entries, against the 113,000 of the plan (see `Partition areas`_). The four
banks are identical and take no parameter override.
Ports, registers and the outcome of requests that meet on one address are
specified in the companion document *Thiers-DFU interface*.

Formats
=======

A query carries four fields.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - ``query_data`` bits
     - Use
   * - ``ray_id``
     - 23:0
     - returned with the result
   * - ``heap_index``
     - 55:24
     - bits 7:0 index the descriptor cache, bits 31:8 are its tag
   * - ``instance_index``
     - 87:56
     - added to the descriptor's base line
   * - ``ray_mask``
     - 95:88
     - ANDed with the record's mask

Memory is addressed in 64-byte lines by a 42-bit line address. Line bits 1:0
select the bank, bits 9:2 the set within the bank, and bits 41:10 are the
bank's tag. ``HEAP_BASE`` is also a line address. The descriptor for heap index
``h`` is 64-bit word ``h[2:0]`` of line ``HEAP_BASE + h[31:3]``, a 42-bit add
that wraps, where word ``w`` is line bits ``64w+63:64w``. A descriptor holds
``base_line`` in bits 41:0 and ``count`` in bits 63:42.

The instance line is ``base_line + instance_index``, a 42-bit add that wraps.
A query whose ``instance_index`` is at or above ``count`` (unsigned, with
``count`` zero-extended) is a fault and makes no bank lookup. For example,
with ``base_line`` 0x4000 and ``count`` 100, instance index 7 gives line
0x4007, which is bank 3, set 0x01, tag 0x10.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Record field
     - Bits
     - Content
   * - transform
     - 383:0
     - 3x4 matrix of FP32
   * - ``blas_root``
     - 447:384
     - bottom-level root
   * - ``instance_id``
     - 479:448
     -
   * - mask
     - 487:480
     - instance mask
   * - reserved
     - 511:488
     - zero

A result is the record in bits 511:0, ``ray_id`` in 535:512 and a status byte
in 543:536. Status bit 0 is visible, set when ``record.mask & ray_mask`` is not
zero, and bit 1 is fault. A fault result has an all-zero record and status
0x02.

Both caches keep a valid bit and an even parity bit beside each tag. A lookup
hits when the word is valid, its parity checks and the tags are equal. An
all-zero word is invalid with correct parity, which is what the INIT sweep
writes.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Tag word
     - Width
     - Layout
   * - bank tag
     - 34
     - ``{parity, valid, tag[31:0]}``, parity = ``^{valid, tag}``
   * - descriptor tag
     - 32
     - ``{6'b0, parity, valid, tag[23:0]}``, parity = ``^{valid, tag}``

An L2 fetch carries a 6-bit tag. Tags 0 to ``TRACKER_ENTRIES-1`` name a
tracker entry and fetch an instance line. Tags 56 to 63 fetch a descriptor
line, and 56 + ``w`` asks for word ``w`` of it. ``TRACKER_ENTRIES`` may go up
to 48, so the two ranges stay apart.

Operation
=========

Front-end pipeline
------------------

A query is accepted in a cycle in which ``query_valid`` and ``query_ready`` are
both high. Queries take the reorder-buffer slots in turn as they enter F1,
from 0 after a core reset, so results leave in acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Front end, for one query
   * - input
     - boundary register of ``query_valid`` and ``query_data``
   * - skid
     - three-entry skid queue ahead of F1, empty and bypassed in steady flow
   * - F1
     - query register, reorder slot allocated
   * - F2
     - descriptor tag and data SRAMs read at the F1 address
   * - F3
     - SRAM data registered, tag compare, descriptor selected
   * - F4
     - instance line added, bounds checked
   * - F5
     - tracker match against all entries, then allocate or join, in this one
       cycle

``query_ready`` is a register in the top whose D input, ``query_ready_next``,
comes straight from a flop in the front end. That flop is set when the front
end is accepting (configuration loaded, sweep done, no commit) and the skid
queue will be empty in the next cycle. The front end keeps its own copy of
the top's register, and its boundary register takes ``query_valid`` qualified
by that copy, together with ``query_data``. An accepted query moves on in the
next cycle, straight into F1 when the queue is empty and F1 is free, and into
the queue otherwise. F1 also holds while all 64 reorder slots are busy.

The queue needs three entries because ready reaches the pins two registers
after it is decided, and an accepted query then waits a cycle in the boundary
register. If F1 stops just after ready was decided with the queue empty, the
queries accepted in that cycle and in the two after it all arrive before the
low ready takes effect, and the queue holds them. A hold decided at F3 or F5
therefore never reaches ``query_ready_next`` in the cycle it is made.

Between F4 and F5 sits a two-entry elastic buffer with a registered ready. A
hold at F5 therefore reaches F4 only a cycle later, and cannot reach the
descriptor SRAM address pins in the cycle it is decided. F5 holds when no
tracker entry is free, when the set is taken (see `Tracker`_), and in every
cycle in which the request port is kept for a CLEAR, an INSTALL or a replay
(see `Request scheduling`_).

Descriptor cache
----------------

The descriptor cache has 256 direct-mapped entries indexed by
``heap_index[7:0]``, in one 256x64 data SRAM and one 256x32 tag SRAM, both
single-port. A stalled F2 reads its address again in each cycle.

A descriptor miss blocks the pipeline. F3 holds, and the front end sends a
fetch for line ``HEAP_BASE + heap_index[31:3]`` with tag 56 +
``heap_index[2:0]``. The line is summed as the query enters F3, so the 42-bit
add stays off the path into the fetch register. This is safe because
``HEAP_BASE`` changes only at a ``cfg_load``, when the front end is empty.
When the completion with that tag arrives, it writes tag and descriptor in one
cycle. The F3 query then reads again (one cycle), and after it the F2 query,
in order, so that no query uses a row read before the write.

A descriptor fill with an error writes nothing, and the held query completes
with the fault status. A word that still misses on the read after its own
fill has a broken tag cell. The held query then completes with the fault
status too, and no second fetch is sent, because a refetch would only write
the same broken cell again and the pipeline would loop on it.

For example, take heap indices 0x10 and 0x11 in consecutive cycles, both
absent. The first misses at F3 while the second reads at F2. After the write
of entry 0x10, the first reads again and hits. The second reads entry 0x11,
which is still invalid, and fetches the same line again with tag 57. Had the
second query also used index 0x10, its second read would hit and one fetch
would have served both.

Bank lookup
-----------

All requests to the banks come from one scheduler in the front end, at most one
per cycle. A bank serves its requests in issue order with a fixed latency, and
the four banks share that latency, so responses reach the front end in issue
order and never collide. The crossbars need no arbitration and no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Bank lookup, from the front end's request register
   * - L0
     - front end ``req_`` register
   * - L1
     - top request station, in the channel above bank 0. For INSTALL the top's
       fill register loads fill buffer entry ``req_fill_index``, which is then
       freed
   * - L2
     - bank input register (request, and ``fill_data`` for INSTALL)
   * - L3
     - tag and four data SRAMs clocked: READ reads, INSTALL writes the tag
       word ``{parity, 1, tag}`` and the record, CLEAR writes tag words to zero
   * - L4
     - bank data register
   * - L5
     - tag compare, mask test, bank ``rsp_`` register (READ only)
   * - L6
     - top response station, the OR of the four banks' ``rsp_`` buses
   * - L7
     - front-end response register
   * - L8
     - reorder buffer written

A hit therefore takes 8 cycles from the request register to the reorder
buffer, against the limit of 11, so layout can add up to three stations before
the architecture changes. A READ issued in cycle T is seen by the tracker in
cycle T+7. INSTALL and CLEAR give no response. A CLEAR occupies all four banks for
256 cycles, one tag word a cycle, and no other request is issued meanwhile.

Tracker
-------

The tracker holds each distinct instance line in flight, hit or miss.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Entry field
     - Meaning
   * - ``valid``
     - entry in use
   * - ``state``
     - LOOKUP, FETCHING, INSTALLED or FAILED
   * - ``line``
     - instance line, 42 bits
   * - ``reads``
     - READs issued and not yet answered
   * - ``slots``
     - reorder slots attached and not yet complete
   * - ``filled``, ``fill_index``
     - fill arrived, and the fill buffer entry that holds it
   * - ``refetched``
     - one refetch already made since allocation
   * - ``fetch_pending``
     - a fetch waits for the fetch port

At F5 the query's line is compared with all valid entries in one cycle, and
the first of these rules that applies is taken:

1. A fault query takes no entry and completes with the fault status.
2. The same line is in a valid entry: the query joins it.
3. A valid entry holds another line with the same bank and set (line bits
   9:0): the query holds at F5.
4. A free entry exists: it is allocated in LOOKUP with ``refetched`` clear, and
   the query leads it.
5. No entry is free: the query holds at F5.

Rule 3 exists because each bank is direct mapped. An install evicts whatever
the set held, and the hold keeps an install from evicting a record that a live
entry still reads.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - LOOKUP
     - allocated, READs in flight, no miss seen yet
   * - FETCHING
     - a miss was seen, and the fetch is pending or outstanding
   * - INSTALLED
     - the fill has been written into the bank, and READs issued since then
       see it
   * - FAILED
     - the fill came back with an error, or a refetch did not cure a miss

The events on an entry and their outcomes are listed below. "Waits" means the
slot stays attached until a replay or a fault completes it. Each READ adds one
to ``reads`` and each response takes one off.

.. list-table::
   :header-rows: 1
   :widths: 24 22 38 16

   * - Event
     - State before
     - Action
     - State after
   * - query allocates
     - free
     - send READ, ``slots`` = 1
     - LOOKUP
   * - query joins
     - LOOKUP or INSTALLED
     - send READ, ``slots`` + 1
     - unchanged
   * - query joins
     - FETCHING
     - no READ, ``slots`` + 1, slot waits
     - FETCHING
   * - query joins
     - FAILED
     - slot completes with fault
     - FAILED
   * - HIT
     - any
     - slot completes with the record, ``slots`` - 1
     - unchanged
   * - MISS
     - LOOKUP
     - slot waits, set ``fetch_pending``
     - FETCHING
   * - MISS
     - FETCHING
     - slot waits
     - FETCHING
   * - MISS
     - INSTALLED, ``refetched`` clear
     - slot waits, set ``refetched`` and ``fetch_pending``
     - FETCHING
   * - MISS
     - INSTALLED, ``refetched`` set
     - this slot and all waiting slots complete with fault
     - FAILED
   * - MISS
     - FAILED
     - slot completes with fault
     - FAILED
   * - fill without error
     - FETCHING
     - set ``filled``, keep ``fill_index``
     - FETCHING
   * - INSTALL sent (``filled`` and ``reads`` = 0)
     - FETCHING
     - all waiting slots are marked for replay
     - INSTALLED
   * - replay
     - INSTALLED
     - send READ for one marked slot
     - INSTALLED
   * - fill with error
     - FETCHING
     - all waiting slots are marked, and each completes with fault at its
       replay, without a request
     - FAILED
   * - ``reads`` = 0 and ``slots`` = 0
     - any
     - entry freed (counts include changes in the same cycle)
     - free

The INSTALL waits until no READ of the entry is outstanding, so no READ can
cross it in the bank, and READs issued afterwards see the new record.
That is why the waiting slots replay one READ a cycle after the install rather
than waiting for anything else.

A MISS on an INSTALLED entry can then only mean that the bank lost the tag word
that the INSTALL wrote, most likely through a parity error. We fetch the line
once more. If the refetch's install also misses, the entry fails and its slots
complete with fault. A bad tag word thus costs one refetch and some fault
results, where a plain replay would loop for ever. The next allocation of the
line starts again with ``refetched`` clear.

A slot marked for replay keeps its mark if its entry goes back to FETCHING
after a refetch MISS, or to FAILED. Its replay then sends a READ that is
counted like any other, or, on a FAILED entry, completes the slot with fault
without a request.

Same-cycle rules
~~~~~~~~~~~~~~~~

Several events can reach one entry in the same cycle, and the protocol models
(see `Protocol models`_) fixed how they combine. The front end follows these
rules:

1. F5 decides on the registered tracker state. A response at L7 is not
   bypassed into the match, so a joiner that sees LOOKUP or INSTALLED sends
   its READ even if the entry turns FETCHING in that cycle. The READ is
   counted in ``reads``, so the INSTALL waits for its response.
2. The INSTALL is eligible on the registered ``reads`` = 0. A response that
   brings ``reads`` to zero lets the INSTALL go in the next cycle.
3. An entry freed in a cycle is seen as free from the next cycle, by the
   match, the set check and the allocation alike. A query held by it waits one
   more cycle.
4. The slots that an INSTALL marks for replay, and the slots that an error
   fill completes with fault, include the slot that F5 joins to the entry in
   that cycle and the slot whose MISS for the entry is at L7 in that cycle.
   Otherwise that slot would wait for a release that has already passed, and
   the result port would stop at it.

The front end meets rule 4 without looking at the slot table's next state.
F5 holds in every cycle in which an INSTALL is ready or a replay is pending,
so no query joins in the cycle of an INSTALL, and an entry ready to install
has no READ at L7. A join or a MISS that meets an error fill for its entry
in the same cycle is treated as if the entry were already FAILED, so the slot
completes with fault at once. An error fill also holds every INSTALL back for
that cycle, so at most one entry releases its waiting slots in a cycle.

Request scheduling
------------------

The front end issues at most one bank request a cycle, in this priority:

1. CLEAR, during the INIT sweep
2. INSTALL
3. replay READ, one marked slot a cycle
4. the READ of the query at F5

F5 holds in any cycle in which one of the first three is ready, whether or not
its own query needs a READ. When several entries could install, or several
slots replay, the lowest index goes first, though the order is free.

Fetches go to the top's L2 request queue. The top raises ``fetch_ready`` while
the queue has 2 or more free entries, and the front end registers it once
more and sends at most one fetch every other cycle. A fetch decision thus
reaches the queue's count only after a loop of three registers, and sending
every other cycle keeps the fetches that the count has not yet seen within the
two free entries. The rate costs nothing, because the fill link carries at
most half a line a cycle. The descriptor fetch goes first, then the pending
instance fetches, among which the order is free.

Reorder buffer and results
--------------------------

The reorder buffer has 64 slots. Their state (busy, complete, waiting, replay,
entry, ``ray_id``, ``ray_mask``, status) is kept in flops, and the records in
eight 64x64 two-port register files written at L8 with the response's record.
A result leaves when the oldest slot is complete, and a fault slot's record is
forced to zero at the output. ``result_ready`` can stall the output in any
cycle without losing a result.

L2 link
-------

Fetches from the front end go into an 8-entry queue of 48-bit requests in the
top, and from there to ``l2_req_data`` as ``{tag, line}``. The top sends a
request only while it holds a request credit. Its count starts at 8 on each
rise of ``l2_link_up``, gains one for each cycle with ``l2_req_credit`` high
and loses one for each request sent.

A fill is two 256-bit beats, record bits 255:0 first and bits 511:256 second
with ``l2_fill_last`` high. An error on either beat makes the whole fill an
error fill. The beats of one fill are not interleaved with those of another,
though a gap between them is allowed.

The top keeps fills in a 4-entry fill buffer of 512-bit records. One fill
credit stands for one 256-bit beat. L2 starts with 8 credits (two per entry) on
each rise of ``l2_link_up`` and spends one per beat. The top returns two
credits, as two cycles with ``l2_fill_credit`` high, for each entry it
releases.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fill
     - Entry released
   * - instance line, no error
     - at its INSTALL, when the top's fill register loads the entry (L1)
   * - instance line, error
     - when the completion is reported to the front end
   * - descriptor line
     - when the completion, with the selected word, is reported to the front
       end

For each completed fill the top pulses ``filled_valid`` to the front end with
the tag, the error flag, and either the fill buffer entry (instance fills
without error) or the descriptor word.

Link start and link down
------------------------

The top drives ``l2_link_up`` low during a core reset and for 16 cycles after
its reset ends, and then high. While it is low the top sends no request,
ignores ``l2_fill_*`` and ``l2_req_credit``, and drops its queued requests and
both credit counts. L2 must cancel every request it has accepted when the link
goes down, including reads already in progress, and must never deliver their
data later.

The rule matters most for a short core reset. Fetch tags are tracker entry
numbers, and the tracker starts again from entry 0, so a late fill for a
request from before the reset would be installed under whatever line the entry
now holds. The 16 cycles of link down after reset give L2 a clear window to
drop such requests.

Configuration and COMMIT
------------------------

``HEAP_BASE`` lives in two APB registers, and the core works from a copy.
The copy changes only when the top loads it over the handshake from the APB
side, which happens after each core reset and at each COMMIT. Writing the
registers alone does not change it, for two reasons. The 42-bit base takes two
APB writes, so a copy that followed each write could use a mixed base for a
while. And the descriptor cache would keep descriptors read from the old heap,
with no other way to drop them. COMMIT is also the only invalidate of both
caches, for example after software rewrites instance records in memory.

A commit runs in this order:

1. Software writes ``HEAP_BASE_LO`` and ``HEAP_BASE_HI``, then writes 1 to
   ``CONTROL.COMMIT``.
2. ``cfg_commit`` rises at the front end, and ``query_ready`` falls.
3. The front end drains until no accepted query is left anywhere, the tracker
   is empty and no fetch is outstanding, and then raises ``evt_drained``.
   Results must still be taken at the result port for the drain to finish.
4. The top loads the copy and pulses ``cfg_load``.
5. The front end runs the INIT sweep and then accepts queries again.

``CONTROL.COMMIT`` reads 1 from the write until the top has loaded the copy in
step 4.

INIT sweep
----------

SRAMs power up with random contents, and a word with valid set and correct
parity would give a false hit, so the tag words must be cleared before the
first lookup. The INIT sweep runs after each core reset and each COMMIT, as
soon as the copy is loaded. The front end writes its 256 descriptor tag words
to zero, one a cycle, and issues one CLEAR that reaches all four banks, each of
which writes its 256 tag words to zero. The front end counts 260 cycles: 256
writes, three cycles for the CLEAR to reach the bank SRAMs (L0 to L3), and one
spare. ``query_ready_next`` stays low until the copy is loaded and the sweep is
done.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 46

   * - Clock
     - Pin
     - Period
     - Domain
   * - ``clk``
     - ``clk``, south centre
     - 1.0 ns
     - everything except the APB registers
   * - ``pclk``
     - ``pclk``, east
     - 10 ns
     - APB registers, asynchronous to ``clk``

The modes are ``func`` and ``scan``. In ``scan`` both clocks shift at 10 ns
with ``scan_en`` high. The flow stitches eight chains, and the RTL ties
``scan_out`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Registers
   * - 0, 1
     - ``u_fe``
   * - 2 to 5
     - ``u_bank0`` to ``u_bank3``
   * - 6
     - top, ``clk`` domain
   * - 7
     - top, ``pclk`` domain

The partitions' chains are stitched by location after a first placement,
in a serpentine over bands of rows. The top's own chains are stitched again
once its clock tree is built, in the order of that tree. The flops of one
leaf buffer follow each other, nearest first, and sibling branches follow
each other latest first at FF, so a link between branches runs from a later
clock to an earlier one and needs little hold padding. A chain never ends
on the first stage of a synchronizer. The order and length of every chain,
and whether its output is true or complemented, come from the trace of the
routed netlists (*Thiers-DFU integration*, section Scan), and the tester
must take them from there, because they change with each layout.

From release 2.0 the sticky ``STATUS.FILL_ERROR`` flag
(``u_fill_buffer.fill_error_flag``, chain 6, ``clk``) and its synchronizer
``u_apb_regs.u_fill_error_sync`` (chain 7, ``pclk``) are scanned like every
other flop. The flag holds pattern data after a test, and only a core reset
clears it, so a core reset must come between scan test and functional use.

A capture must pulse one clock (``clk`` or ``pclk``) at a time, because
eleven registers of the top capture from the other clock, and a capture
that pulses both would give them values that depend on the skew. On
``pclk`` they are ``u_apb_regs.counter_copy`` and the first stages of six
synchronizers, and on ``clk`` ``u_cfg_core.cfg_heap_base`` and the first
stages of three.

Resets
------

``rst_n`` resets the core and ``preset_n`` the APB side. Both are active low
and asynchronous at the pins. Each is synchronized in the top by a two-flop
synchronizer without reset. The core reset then passes through one
distribution register per consumer (``u_fe``, each bank and the top
logic), and each partition registers it once more at its boundary. The top's
logic uses a copy delayed by the same extra stage, so all levels leave reset
in the same cycle. All flops have synchronous resets, because the ASAP7 scan
flops have no asynchronous one. The core reset therefore takes effect about
five cycles after its pin changes, and the APB reset about three ``pclk``
cycles after. Each must be held for at least two cycles of its clock. The
APB side leaves reset with its first counter snapshot, with ``clk`` running,
and ``apb_pready`` rises then. The first round after the reset starts only
once the acknowledge of a round that the reset cut short has fallen, which
after a reset seen at only two ``pclk`` edges can take one edge more.
*Thiers-DFU interface*, section APB, gives the ``pclk`` edge.

No port accepts a transfer while the logic behind it is in reset. Either reset
can come alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - Queries and results in flight are lost, the counters clear and the link
       goes down. After the reset the top loads the copy from the APB
       registers as they stand, committed or not, and the front end sweeps
       before it accepts a query.
     - Registers keep their values. ``STATUS.READY`` and ``STATUS.LINK_UP``
       fall, and in revision 2 ``STATUS.FILL_ERROR`` clears. A commit that
       was pending completes with the load after the reset.
   * - ``preset_n`` alone
     - Keeps running with its copy of ``HEAP_BASE``. The counters keep
       counting.
     - Registers return to their defaults. An access waits with
       ``apb_pready`` low until the APB side leaves reset. In revision 2
       ``STATUS.FILL_ERROR``, which the core holds, keeps its value.

The load after a core reset needs an answer from the APB side, so
``query_ready`` also stays low while ``preset_n`` holds the APB side in reset.
An APB reset during a commit may end it either way. The commit is dropped and
the core keeps its copy, or it completes with whatever the registers hold when
the core loads, which is the default unless software has written them since.
Software repeats a commit after an APB reset.

Clock-domain crossings
----------------------

Each crossing between ``clk`` and ``pclk`` is a four-phase level handshake,
with request and acknowledge each passing a ``dfu_sync``. The data is held in
a register of the sending domain for the whole handshake. Single status levels
pass through ``dfu_sync`` alone.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Crossing
     - Scheme
     - Content
   * - configuration load
     - ``clk`` asks, ``pclk`` answers
     - ``HEAP_BASE``, 42 bits
   * - commit
     - ``pclk`` asks, ``clk`` answers after the load
     - none
   * - counter snapshot
     - ``pclk`` asks again as soon as each round ends, ``clk`` answers
     - six 32-bit counters
   * - status
     - ``dfu_sync``
     - READY, LINK_UP, and FILL_ERROR in revision 2
   * - resets
     - ``dfu_sync`` without reset
     - ``rst_n``, ``preset_n``

The answering side of each handshake has no reset. Its acknowledge follows
the synchronized request, and its data is loaded at the edge where the
acknowledge rises, so a reset of either domain never withdraws an
acknowledge or changes data that the other side may still sample. The
configuration load is answered only while the APB side is out of reset. The
counter snapshot is answered through a core reset too, so reads show the
cleared counts within a round. The APB side's counter copy keeps its value
through an APB reset, and the APB side leaves reset once its first round
after the reset has filled the copy.

All crossing paths are bounded at 1.0 ns without clock latency.

Sizes
=====

Partition areas
---------------

We size each partition for 52% utilization at synthesis, counting the
synthesized cells and the macros, and fit its outline on the 0.27 um row
grid. The macro outlines below come from the kit's LEF files. Synthesis
counts the macros at their Liberty areas, which are about 2% smaller, and
the outlines follow that count. Against the LEF outlines a bank therefore
starts at 53.0% and the front end at 52.4%, as section `Partition outlines`_
shows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Macro
     - Outline (um)
     - Area (um\ :sup:`2`)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
   * - fakeram7_256x34
     - 8.93 x 42.0
     - 375.1
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1

The plan sized the partitions from estimated cell counts at
0.15 um\ :sup:`2` a cell and a 200 um width. The first synthesis of each
level replaced those estimates (runs/flow_first_synthesis.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 22 22

   * - Level
     - Planned cells
     - Synthesized cells
     - Planned outline (um)
     - Outline (um)
   * - ``dfu_bank``
     - 20,000
     - 3,591
     - 200 x 86.4
     - 94.554 x 132.3
   * - ``dfu_fe``
     - 22,000
     - 28,885
     - 200 x 60.48
     - 199.962 x 70.74
   * - ``dfu_top``
     - 11,000
     - 10,348
     - 210 x 455
     - 210.006 x 391.5
   * - total
     - 113,000
     - 53,597
     -
     -

The estimates were off mostly in the bank. Its logic is almost only its
1,740 registers, most of them on the record path (fill, read data and
response), each with an AND gate or an inverter, so it came out at a fifth
of its estimate. No logic was added to any level to reach a planned size.
The bank keeps its 84 um SRAMs upright in one row and about its area, at a
width that lets two banks and a gap span the front end (94.554 x 132.3 um).
The front end with 48
tracker entries is 30% over its estimate, so it keeps the planned width and
grows from 224 to 262 rows. The top is close to its estimate. The arithmetic
of each outline is given with the floorplan below.

Die outline
-----------

The front end stands across the north of the die and the four banks under
it in two columns of two, as the floorplan below shows. From the north, the
die is a 20-row strip, the front end's 262 rows, a 44-row channel for the
stations, a row of two banks of 490 rows, a 44-row channel, the second bank
row and a 100-row south strip. That is 1,450 rows, or 391.5 um. The width is
210.006 um, which is the front end's 199.962 um, a 6 um strip on its east
side for APB and scan wiring, and margins of about 2 um. Each bank row is
two banks of 94.554 um and a gap of 10.854 um, exactly the front end's
width. The die is therefore 210.006 x 391.5 um (82,217 um\ :sup:`2`), an
aspect ratio of 1.86, where the plan had 210 x 455 um, and it meets the
top's goal of at most 85,000 um\ :sup:`2`. Both channels are 11.88 um,
within the 12 um limit. Release 1.0 stacked all five partitions in one
column, 210.006 x 489.24 um, and section `Outline`_ gives the outlines that
were weighed (runs flow_outline and flow_two_columns).

No top cell stands beside a bank, so the top's logic, such as the fill
buffer and the L2 request queue, stands in the south strip and the channels
beside the buses it drives.

Tracker size
------------

``TRACKER_ENTRIES`` (16 to 48) sets how many distinct lines can be in flight.
It was to be chosen after the first synthesis to bring the total nearest the
planned 113,000 cells, and fixed only once the one-cycle F5 match had been
timed in a placed front end at that size. The whole unit is about 54,000 cells
at synthesis, so the largest size comes nearest, and 48 is the default of
``dfu_fe``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells at each size
     - 16 entries
     - 32 entries
     - 48 entries
   * - ``dfu_fe``, synthesized alone, no layout
     - 18,179
     - 24,064
     - 30,110
   * - ``dfu_fe``, first synthesis of the flow
     - not run
     - 22,401
     - 28,885
   * - whole unit, first synthesis of the flow
     - not run
     - 47,113
     - 53,597

The second and third rows come from runs/flow_first_synthesis.rst, and the
whole unit adds four banks of 3,591 cells and the top's 10,348. The first row
is from a synthesis of the front end alone at each size, for which no run
record is kept. The two front-end rows differ by 1,200 to 1,700 cells at the
same size, and the choice does not depend on that difference. The range moves
the front end by about 11,900 cells, where the plan expected about 2,800.

At 48 entries the F5 match (the 42-bit compare against every entry, the join
or allocate decision and the slot count update, 26 cells deep) was timed at
placement with +64.0 ps of slack at the slow corner (run flow_placement),
before the query input gained its boundary register and before the
descriptor line moved into F3. The front end has since been routed and
signed off at 48 entries, and all of its paths, the match included, meet
setup at SS with at least +50.2 ps (run targets_partitions). The match's own
slack in the routed front end is not recorded.

Floorplan
=========

Over the partitions the top owns only M7, which runs vertically, so its wide
buses travel north and south, and they cross between partitions side by side
only in the channels and strips. The levels are laid out along the path from
the query and result ports on the north edge to the L2 link on the south
edge: the front end under the north ports, the banks in the middle, and the
L2 link logic in the south strip. This follows the section
"Path-Constrained Floorplanning" in *Path-Constrained and Incremental
Floorplanning Using Sequence Pairs* (C. Yu, M.S. thesis, University of
Tennessee, Knoxville, 2000), which places the modules of a critical path in
a line from an input pin to an output pin. When sizes change after
synthesis, the macros keep their relative places, as in the section
"Incremental Floorplanning" of the same work.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Content
   * - north strip
     - ``query_ready`` register, port buffers
   * - ``u_fe``
     - query and result pins north, ``req_``, ``rsp_``, ``fetch_`` and
       ``filled_`` pins south
   * - channel
     - request and response stations, the joins of record bits 255:0
   * - ``u_bank0``, ``u_bank1``
     - first bank row, west and east (mirrored); ``req_`` and ``rsp_`` pins
       north, ``fill_`` pins south
   * - channel
     - the crossing of record bits 511:256
   * - ``u_bank2``, ``u_bank3``
     - second bank row, as the first
   * - south strip
     - L2 request queue, fill buffer, credits, reset synchronizers, APB block
       at the east end
   * - east strip
     - APB and scan wiring

All four banks share one abstract, so in each column their ``rsp_`` pins
line up and the response crossbar is an OR of buses that are zero when idle.
Every bit of it has inputs in both columns, so each bit crosses the gap
between the columns once, in one of the two channels. At the 0.064 um M7
pitch the top has 1,477 tracks over each bank, about 1,306 of them clear of
the straps. Section `Crossings`_ gives the plan and the counts of the routed
top.

In a bank the four data SRAMs, 84 um tall in one row, form two facing pairs,
each pair's pins turned toward a channel between them, because
fakeram_256x128 has all its signal pins on one edge. The tag SRAM stands in
the band above them. In the front end the reorder buffer lies between the
south response pins and the north result pins.

Partitions route M1 to M6, with their supply pins on M6. The top routes to M7,
and M8 and M9 carry power.

.. include:: floorplan.rst

Clock tree
==========

The top's tree runs north from the clock pin, which stands on the south edge
under the gap between the bank columns, along that gap, with its buffers in
the south strip and the two channels. The tree builder balances the top's
registers and counts each partition's own insertion from its timing view,
but it neither gives the front end, whose own tree is deeper, an earlier
pin nor waits for the long trunk north. A balancing step after the tree
therefore delays the banks' pins and the top's register tree until every
register group, the top's own and those of the five partition instances,
sees the clock at one arrival, and the ECO trims that step on the routed
layout. The top delivers the front end's pin at about 190 ps and the
banks' at about 220 ps, and every group's registers see the clock at about
400 ps at SS (*Thiers-DFU descriptor fetch unit*, section Latency and port
budgets, Clock latency). The clock-tree note (*Thiers-DFU clock tree*)
gives the routed figures.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Segment, at SS
     - Budget
     - Limit
   * - top, clock pin to partition clock pins
     - 220 ps
     -
   * - partition, clock pin to flop
     - 200 ps
     -
   * - total to any flop or SRAM clock pin
     - 420 ps
     - 595 ps
   * - skew across core-clock flops, flat
     - under 60 ps
     - 100 ps
   * - SRAM clock pins, relative to their partition's flops
     - about 40 ps early
     -
   * - ``query_ready`` branch, clock root to register
     - 120 to 170 ps
     - 350 ps path sum

The table keeps the plan's split. The built one is given above and leaves
about 145 ps of insertion margin and 60 ps of skew margin.

The SRAM clock pins come about 40 ps early because the macros need about 50 ps
of input hold. With late SRAM clocks, hold at FF would need about 57 ps of
padding on each SRAM input, roughly five BUFx2 a pin. These are the
estimates of DR7 in *Thiers-DFU design review*. The flow asks for a lead of
45 ps at every SRAM and register-file clock pin, and the routed partitions
show 31 to 46 ps at SS (the clock-tree note). The lead costs as much on
flop-to-SRAM setup paths, which still meet setup within each partition's
slack at SS (run targets_partitions).

The ``query_ready`` output has 650 ps outside, so 350 ps remain from the clock
pin, and that includes insertion and uncertainty. The balanced arrival alone
would exceed it, so the register, in the north strip, takes a separate
branch from the clock root and is listed as an offset sink outside the skew
group. Its path is budgeted as a sum at SS: a branch of at most 170 ps, 30 ps
of uncertainty, and 150 ps for the register's clock-to-output, the wire and
the port buffer. The branch must not come before 120 ps, since the front
end's ``query_ready_next`` output is budgeted for a capture that far ahead.
It runs about 390 um, from the clock pin up the gap and over the front end
to the register at the north edge, through three SLVT buffers, one beside
the pin and one in each channel. The first review estimated about 215 ps for
450 um with LVT buffers (DR12), so the branch buffers, the register and the
port buffer are SLVT.

Both top stations are clocked from the top's tree. The hops from the bank
rows into the response station, and from the request station into the
banks, then cross between trees. The banks' pins are delivered at 220 ps,
which brings the banks' registers level with the top's at FF, so only some
response bits need a hold buffer. The fill buffer's entry registers stand
behind SLVT ICGx3 clock gates, so that their gated branches speed up from
SS to FF as the SLVT tree does and add no skew of their own behind the L2
pins. The L2 link counts from a virtual clock at the registers' mean
arrival, taken at each corner once the tree is built, and not from a
reference register, whose early arrival the timer would take as the L2
side's launch. The fill buffer holds most of the top's registers, so the
tree cannot clock its entries ahead of that mean. The fill data need about
one delay cell a bit (section Hold budget of the top).

Spare cells
===========

Every level carries groups of spare cells, so that a small logic fix after
tape-out can be made by changing metal and vias alone. The plan is written
for fixes that are not known yet. A typical one is a sticky flag with its
reset, an enable, a decode term or a synchronizer, so each group holds the
cells of such a fix and a little more.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Kind
     - Cell
     - Count
     - Serves
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a flag or one synchronizer, the level's own scan flop
   * - nand2, nor2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - enables, synchronous resets, decode terms
   * - nand3, nor3
     - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - wider decode terms
   * - aoi21, oai21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - set and hold of a flag in one cell
   * - aoi22
     - ``AOI22x1``
     - 1
     - a two-way select, inverted
   * - mux
     - ``AO22x1``
     - 1
     - a two-way select, with a spare inverter on the select
   * - xor2
     - ``XOR2x1``
     - 1
     - an inverted bit, an edge detect, a compare
   * - inv
     - ``INVx1``
     - 3
     - polarity, and delay pairs for hold
   * - buf
     - ``BUFx2``
     - 1
     - a repeater for a fix wire longer than the reach
   * - tiehi
     - ``TIEHIx1``
     - 1
     - a constant 1 (the group's own tie gives 0)

All cells are LVT, as the levels' logic. The kit has no multiplexer, so the
AO22 stands in. The flops are the scan flop that the levels use, because
every flop of the design is one. Its scan pins stay tied, so a used spare
flop is a plain register with the design's synchronous reset made from a
gate ahead of its D pin, as the RTL writes every reset. A reset must win
over a set, so a sticky flag takes an AOI21 from the flop's ``QN``, the
inverted set term and the inverted reset. A group has 18 spares and one
``TIELOx1`` whose net ties the group's 42 inputs, clock pins included, and
takes 2.38 um2.

The reach of a fix sets the spread of the groups. A fix runs from an
existing register or net to a group and back to the register that it
changes, so its wire is at most twice the distance from that register to
the nearest group. At SS a scan flop, three x1 gates of a group and two legs
of 60 um on M2 and M3 (0.17 fF and about 41 ohm a micron) take about 250 ps:
222 ps of cells loaded by the wires, from the timer, and 25 ps of wire
resistance. That is a quarter of the 1.0 ns period, which a fix can afford
ahead of any register whose own path is not longer than 700 ps. We therefore
take a reach of 60 um, measured along the axes from a register's centre to
the nearest unused spare of each kind. Placement works to 50 um, because
legalisation and the clock tree move cells by a few microns afterwards.

The groups are placed after the timing-driven global placement, before
repair and legalisation. Each level is cut into tiles of 40 um. A tile
with registers gets one group for every 250 of them, each at the register
nearest to the middle of an equal share of the tile's registers, taken
along the tile's longer spread. A register that is still farther than
50 um from every group gets a group of its own. The groups so follow the
register density, and none lands over a macro or a partition. The tie net
and every gate carry ``dont_touch``, so that repair and hold fixing leave
them alone. The spare flops do not, because the tree builder stops on a
``dont_touch`` register, and a flop whose clock pin is tied is not a sink
of any tree anyway. Spares stand outside the scan chains, because the
chains are stitched before they are placed. The floorplan check and the
scan trace count spare flops apart and require their SE pins on a tie
cell.

No group stands in a pin strip, the band along an edge that carries pins,
because that band belongs to the port buffers and their wires. Each port
buffer is placed at the row site nearest its pin before global placement,
legalised with two free sites on its right, so that the next two sizes up
still fit in place, and held there through placement and its repair. The
net between pin and buffer is kept from repair, so no step removes the
buffer or puts a cell ahead of it. At the end of placement the buffers are
released with every other cell that the stage holds, because the tree
builder's and the repairs' legalisation must be free to place a sized cell.
From then on a buffer can be sized past its padding, and the legaliser
then moves it or its neighbours. In the bank and the front end of release
2.0, 5 of 1,093 and 12 of 1,406 buffers moved between ``place.def`` and
``final.def``, by 0.22 and 0.81 um at most, and three grew from BUFx3 to
BUFx6f, two sites past their padding. The pin strip check on the final
layout is therefore what holds a buffer to its pin.

A strip is as deep as the level's densest group of port buffers needs,
with the row inset and one row more. A group's site keeps another 2 um from
the strip, since legalisation spreads a group by about that much.

.. list-table::
   :header-rows: 1
   :widths: 16 52 14 18

   * - Level
     - Densest group of port buffers
     - Rows
     - Strip
   * - ``dfu_bank``
     - ``fill_data`` of one channel, 256 buffers in rows 9.8 um long
     - 12 at best, 15 placed
     - 4.59 um
   * - ``dfu_fe``
     - the 196 request, fetch and completion pins in 20 um
     - 5
     - 1.89 um
   * - ``dfu_top``
     - the result bits over one register-file pair of the front end, and
       the ``query_ready`` register 2.7 um inside the north edge
     - 5
     - 2.7 um

A buffer takes eight sites with its padding (0.432 um). The bank's fill
group packs 15 rows deep (4.05 um) across its 9.8 um channel, so a buffer can
stand about the group's depth plus half the channel's width from the site
nearest its pin. We therefore hold every port buffer to within 9 um of that
site, measured along the axes between the centres. The pin itself may lie
farther from the rows. The bank's outer fill pins lie under the SRAMs, up
to 8.5 um from the channel, a few front-end pins on the east edge lie
beside the register files (10.9 um), and four of the top's scan pins lie
beside the banks, where the top has no rows (45.6 um).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Level
     - Registers
     - Groups
     - Area share
     - Regions
   * - ``dfu_bank``
     - 1,740
     - 12
     - 3.2%
     - logic rows around the SRAMs
   * - ``dfu_fe``
     - 8,219
     - 38
     - 1.6%
     - every logic column
   * - ``dfu_top``
     - 4,463
     - 27
     - 2.3%
     - south strip next to the L2 pins, APB block at its east end, the
       channels between the front end and the banks and between the bank
       rows, the north strip

The shares are of each level's standard-cell area at placement (run record
"Port buffers at their pins"). The partitions' share is large because their
own logic is small beside their SRAMs. Every spare input is tied, so spares draw only
leakage, 18 nW a group at TT from the timer, about 2.0 uW for the whole
unit with its four banks (113 groups) against 207 mW.

A used spare flop takes its clock from the nearest ungated leaf net of
its domain's tree, found by tracing each leaf back through buffers and
inverters to the clock pin, never through a clock gate. The new wire runs
from the leaf's net to the flop. One more sink at up to 60 um adds about
10 fF to that leaf (0.17 fF a micron), and the flop sees the leaf's
arrival plus its own wire, about 12 ps later on M2 and M3. Both stay
inside the skew plan above (under 60 ps) and the port budgets, which count
from the leaves' arrivals, so a fix changes no budget. A new path that is
short at FF is padded with spare inverter pairs or the spare buffer, never
with a new cell. A used spare flop stays outside the scan chains, since
joining a chain changes the delivered chain order. The flop is then not
observable in shift, which is listed with each fix.

``make spare-check`` gives each level's groups, its count of each kind, the
spares' area share and the largest distance from a register to the nearest
unused spare of each kind. It fails on a spare whose input is not on a tie
net or whose output is connected, unless a fix lists it as used, and on a
register beyond the reach. It also runs the pin strip check, which fails
on a spare cell inside a pin strip, on a port without a buffer of its own
(the clocks and ``scan_en``, which the constraints hold by case analysis,
have none), on a port buffer beyond the bound above and on a port buffer
that overlaps another cell. It also lists how far each port buffer moved
since ``place.def`` and which ones grew past their padding.

Latency and port budgets
========================

.. include:: budgets.rst

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Budget
   * - setup
     - 30 ps uncertainty and 5% OCV at SS, 0.63 V, 100 C. SRAM timing that is
       typical only gets a 10% derate
   * - hold
     - 8 ps uncertainty and 5% OCV at SS and FF. Hold buffers under 10% of
       the routed cell area at each level
   * - IR drop
     - 1.0% in each partition and 2.0% in the top, 3% in total
   * - macro power
     - 3 mW per 256x128 or 256x64 SRAM, 1.5 mW per other macro, at full access
       rate
   * - threshold voltage
     - LVT base, SLVT on at most 28% of cells
   * - crossings
     - at most 1.0 ns

At the synthesized cell areas of 626, 4,483 and 1,812 um\ :sup:`2`
(runs/flow_first_synthesis.rst), hold buffers may take about
63 um\ :sup:`2` in a bank, 448 um\ :sup:`2` in the front end and
181 um\ :sup:`2` in the top. The station hops need about 580 BUFx2 at
0.073 um\ :sup:`2`, or 42 um\ :sup:`2` of the top's share. The bank's share
is small because its logic is, so its SRAM inputs must meet hold through
their early clocks rather than through padding. The 10% rule itself is
checked on the routed cell area, which repair and buffering have grown well
past the synthesized one, and the target checks give each level's share.

IR drop adds across the levels, so the 3% limit is split as 1.0% for a
partition and 2.0% for the top's grid, that is 7 mV and 14 mV at the 0.7 V
typical supply. Each bank's macros draw 4 x 3 + 1.5 = 13.5 mW and the front
end's 3 + 1.5 + 8 x 1.5 = 16.5 mW, 70.5 mW for the whole unit.

Protocol models
===============

.. include:: protocol_model.rst

Verification
============

A reference model and this specification come before the RTL. One
self-checking testbench at ``dfu_top`` covers all levels. It checks every
result against the reference model, and its L2 model enforces both credit
counts and the cancellation at link-down in every run. A run is selected with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - sustained hits at one query a cycle, which gives the hit rate and the
       activity for power
   * - ``joins``
     - joins back to back, the fill swept over a stream of joiners with good
       and error fills, set conflicts
   * - ``descriptors``
     - descriptor misses with queries behind them, error descriptor fills,
       bounds, ``HEAP_BASE`` written alone and then committed
   * - ``holds``
     - holds at F3 and F5 at every position of a stream, tracker and reorder
       buffer full, stall patterns on ``result_ready``
   * - ``core_reset``
     - core reset alone in mid-traffic, a short one while L2 holds a read,
       stale beats and credits while the link is down
   * - ``apb``
     - registers, unmapped addresses, a commit, counters, an APB reset alone
       in mid-traffic
   * - ``sram_random``
     - power-up with random SRAM contents and tag words poisoned valid, then
       a line of the poisoned tag in every set of every bank, after power-up
       and after two core resets with new records
       (``+sram_random +sram_poison=00001234``)
   * - ``tag_flip``
     - bank tag parity bit flipped at chosen installs
       (``+tag_flip_writes=ffffff000fff +tag_flip_bit=33``)
   * - ``random``
     - random mix with error lines and L2 timing, and a commit in mid-traffic
       on even seeds (``+seed=1`` and ``+seed=2``)
   * - ``fill_error``
     - ``STATUS.FILL_ERROR`` and ``ID`` of revision 2 (section Revision 2)
   * - ``counter_resets``
     - counter reads in each of the first ``pclk`` cycles after an APB
       reset, through core resets held for 2 to 4 us, and after a core
       reset at each ``clk`` cycle of a counter round

The project's own runs of the testbench also check, in each kit clock
gate, that the gated clock rises only at a rising edge of ``clk``, since a
gate on the wrong clock phase changes no result in a simulation without
delays. For the same reason they check each crossing handshake of the top:
an acknowledge never falls while its request is high, and the data changes
only where the acknowledge rises. Sign-off's runs leave this check out, because sign-off refuses a
bench that binds inside the design. The runs that cover each hazard are
listed in *Thiers-DFU design review*, and so are the surviving mutants,
with the proofs that they change no output.
Sign-off runs at each level in both modes, and the project's scripts cover
flat timing, insertion and skew, utilization and channels, hold buffer area,
SLVT share, scan shift and the four-state reset check.

Every level has been built to GDS from an empty build folder and run
through the whole sign-off in both modes, first at release 1.0 in one
column and then at release 1.1 in two bank columns, whose record is the
run record "Release 1.1". The run records in
the runs folder give the figures, and what is not met is kept in a single
open-items list with the sign-off configurations, a row for each miss with
its figure and cause. The sign-off
command accepts only one such list, so the testbench's misses go into it as
well. Coverage of lines and branches is checked on every landing, together
with the testbench and the mutants, against 90% of each.

RTL freeze
==========

The RTL is frozen at commit 8f480b0, the last change to the ``rtl`` folder,
after the first full pass had taken every level to GDS and through sign-off.
None of the runs of that pass called for an RTL change. From here on an RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the reason is entered in *Thiers-DFU design review* with the run
that covers it.

Release 2.0's sources take in revision 2, released before as a change on
spares (section Revision 2), and the revision straps that give ``ID`` its
low byte (section Revision straps). Its crossing handshakes are answered
by a side without reset (section Clock-domain crossings), after a failing
test listed in *Thiers-DFU design review*, section Resets across the
crossings. These are the only RTL changes since the freeze, and the freeze
holds again from them.

Engineering changes
===================

A functional change after release is made as an engineering change on the
released routed top. The RTL, model, testbench and flow scripts of the base
stay as they are, so that ``make`` still rebuilds the base database. A
change ``NAME`` lives in ``eco/NAME/`` as patches to the RTL, the model and
the testbench, which ``make eco-src ECO=NAME`` applies to a copy and ``make
eco-bench ECO=NAME`` tests, and as a gate-level patch ``spares.tcl`` for a
flow stage that runs on the released database (``make spare-change
ECO=NAME``). The stage maps the changed registers' logic onto
spare cells, connects them and reroutes only the changed nets, so no cell
is added, moved or removed and the base layers stay as released. The
partitions keep their released views. The change has a sign-off
configuration of its own, with the top's limits and a frozen table against
the released database, and its own targets: spares used, no cell added or
moved, the nets rerouted, the metal layers that changed, and flat setup of
at least +30 ps at SS. The base and each revision are released separately,
and ``ID`` names the revision that a release carries. The change's flow
stage is called the spare change, to keep it apart from the flow's ECO
stage, which repairs timing with new cells and runs in every base build.
The next base takes a released revision into its sources, and its patch
set is then removed, as release 2.0 did with revision 2.

Revision 2
----------

Revision 2 adds a sticky error bit to ``STATUS`` and the revision number to
``ID``. Nothing else changes.

In revision 1 an error fill shows only as fault results, and
``FAULT_COUNT`` counts those together with queries whose ``instance_index``
is out of range, which are software's own errors. Bit 3 of ``STATUS``,
``FILL_ERROR``, tells the driver that L2 returned a data error without
reading results. Any fill beat
taken with ``l2_fill_error`` high sets it, on either beat of a fill, and
beats are taken only while the link is up. It stays set until a core reset,
as the counters do, and an APB reset alone leaves it. ``ID`` reads
0x4446_5502, whose bits 7:0 give the revision (0x01 for revision 1, 0x02 for
revision 2), so the driver knows which of the two it runs on.

Revision 2 was first made on the routed top as a metal-only change, with
spare cells near the fill port on the south edge and near the APB registers
on the east edge, so the logic is kept to the items below. The partitions
do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Instance
     - Logic
   * - ``fill_error_flag``
     - ``u_fill_buffer``
     - one flop with the synchronous core reset, set by the fill buffer's
       ``beat`` (``l2_fill_valid`` and the link up) with ``l2_fill_error``
   * - ``u_fill_error_sync``
     - ``u_apb_regs``
     - a ``dfu_sync`` on ``pclk``, whose output ``fill_error_sync`` is bit 3
       of the ``STATUS`` read
   * - ``REVISION``
     - ``u_apb_regs``
     - ``ID`` read as ``{DFU_ID[31:8], 8'h02}``, the low byte from the
       revision straps since release 2.0

``DFU_ID`` in ``dfu_pkg`` keeps revision 1's value, because the partitions
are built from that package and their views must stay as they are. The flag
crosses to ``pclk`` as ``READY`` and ``LINK_UP`` do, so it lags by up to
three ``pclk`` cycles. *Thiers-DFU interface* gives the bound for a set and
for a clear.

The testbench checks bit 3 of every ``STATUS`` read against its reference,
in every run, and adds the run ``fill_error``. That run covers error beats
on the first beat only and the second only, error beats in every cycle that
the link is down and one in the first cycle that it is up, an APB reset and
a core reset alone in mid-traffic with an access right after each, and the
lag of a set and of a clear against back-to-back reads, swept over the
``pclk`` period. Sign-off's mutant draw takes none of the new logic, so ten
mutants of it stand in ``tests/cases/rev2_mutant_*`` (the flag, its
synchronizer, ``STATUS`` bit 3, the revision and the straps), and the
``fill_error`` run catches every one in the simulator (``make
fill-error-mutants-sim``). ``make fill-error-sim`` shows it refusing a flag
that also takes beats while the link is down and a ``FILL_ERROR`` read
without its synchronizer.

Release 1.5 made the change on the spares of release 1.4's top by a
gate-level patch, held to the patched RTL by sign-off's equivalence (run
record "Revision 2 on spares"), and kept the RTL, model and testbench
changes as patches against the frozen sources. Release 2.0's sources carry
them, applied as they stood, so the flag and its synchronizer are ordinary
registers of the top and stand in chains 6 and 7 with the others.

Revision straps
---------------

From release 2.0 the low byte of ``ID`` comes from strap cells, so that the
next metal-only change can give its revision a number without spare logic.
``dfu_revision_straps`` (instance ``u_apb_regs.u_revision``) holds a
``TIEHIx1_ASAP7_75t_L`` (``g_bit[N].u_high``) and a ``TIELOx1_ASAP7_75t_L``
(``g_bit[N].u_low``) for every bit ``N``, and the bit's net reaches the one
that ``REVISION`` names. The other cell of the pair drives a net with no
load. Both cells carry the ``keep`` attribute, so synthesis keeps the idle
one and does not fold the other's constant into the read logic.

The top's floorplan places the sixteen cells in one row at the east end of
the APB block, beside the ``apb_prdata`` registers and their read logic,
high cell then low cell for bits 0 to 7, 0.162 um each and 2.592 um in all.
The row starts 2.7 um above the south pin strip, so the pairs keep clear
of the L2 and APB port buffers, and the group starts at the site 16 um from
the east edge. They are fixed there, and the cells and their nets are
``dont_touch`` from the floorplan on, ahead of any repair, so that no later
step merges, copies, moves or removes them.

The tie outputs (``H`` and ``L``) are on M1 alone, and signal routing
starts at M2, so every strap reaches its cell through a V1 via from an M2
wire. The via is listed by its cut. Its M1 pad lies on the cell's pin
where the cut lands on the pin's straight bar. On the routed top of this
release each bit reaches its cell as below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 50

   * - Bit
     - ``REVISION``
     - Strapped to
     - Layers over the cell
   * - 0, 3, 4, 6, 7
     - 0
     - ``u_low``
     - V1, M2
   * - 1
     - 1
     - ``u_high``
     - V1, M2
   * - 2, 5
     - 0
     - ``u_low``
     - V1, M2, V2, M3

A flip moves the bit's V1 via and its M2 stub from one pin of the pair to
the other, 0.162 um away, so V1 and M2 are the least that any flip
changes. The router's stub may run on an M2 track that only one pin of the
pair reaches, and the stub then moves to another track with a short M3 jog
and its V2 via. The spare change draws a flip when its patch sets
``patch_revision`` to the new byte. Set ``patch_layers M2-M3`` too, so that
the stage, which routes the bit's whole net again, keeps its wires on M2
and M3 (``patch_layers`` names routing layers, and the V1 and V2 cuts come
with them). On an earlier routed top, revision 3 moved bit 0 that way: one
net routed again on V1, M2, V2 and M3, no cell changed, and no rule broken
around the change. A flip therefore takes the masks of V1 and M2 at least
and of V2 and M3 at most, and leaves the cells alone. Where the new cut
lands near an end of the pin's bar, the via's M1 pad can reach past the
pin and change M1 as well. The strap check does not measure that.

The tie cells are kit cells in the RTL, so the equivalence checker finds
them on both sides and compares them by their Liberty function.
``make equivalence-dfu_top`` proves the placed top equal to its RTL with the
straps in place, and refuses a copy whose bit 1 sits on the wrong cell. A
flipped layout must be held to the patched RTL, whose ``REVISION`` gives the
new byte. The straps hold no state and stand in no chain. A stuck-at fault
at a strap net's own value cannot be tested by scan, as on any tie, and the
other value shows in an ``ID`` read in capture.

``make revision-straps`` reads the top's routed DEF when every stage from
placement on is current (each stage sum matches its inputs and is no newer
than its output), and the placed DEF otherwise, and names the one it took.
It fails unless every pair is present, fixed, side by side in one row and
where the floorplan put it, and each bit's net reaches exactly one cell of
its pair, the one that ``REVISION`` in ``rtl/top/dfu_apb_regs.sv`` names.
The DEF does not carry ``dont_touch``, so the check holds the cells to
their fixed places instead. For every bit it lists the layers of the
strap's wires and via cuts over the cell, as in the table above.
``make revision-straps-rejects`` shows it refusing a bit on the wrong cell,
a pair split apart and a cell that is not fixed, and ``make
layout-stage-rejects`` shows the placed DEF taken after a placement that
ran again.

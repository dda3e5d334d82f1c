The tracker protocol was model-checked with two small Murphi models before
the front end's RTL was written. ``model/dfu_messages.m`` follows the messages
between the tracker, one bank and L2 in every order that the channels allow.
``model/dfu_pipeline.m`` follows the front end cycle by cycle, with the
tracker, the slot table, the request scheduler and the fixed bank latency, so
it sees the races between events that land in the same cycle. Both run at the
smallest size at which requests collide: two tracker entries, three reorder
slots and one bank with two sets, and three lines, of which A and B share a set
(same ``line[9:0]``, different bank tag) and C has a set of its own.

Both models check the same four things:

- Ownership: one valid entry per line, and an INSTALL never evicts a line that
  a valid entry still depends on.
- Data: every completed slot carries its own line's record or the fault
  status, never another line's record.
- Order: a response or completion only reaches a slot that expects it, and a
  slot completes once. Results leave in acceptance order.
- Deadlock: from every reachable state each busy slot can still complete, and
  no state is left without a successor other than itself.

A message that a state does not expect stops the check as an error, for
example a fill for an entry that is not FETCHING, or a fetch on a tag whose
last fetch is still outstanding. The entry's ``reads`` and ``slots`` counts are
also checked against the READs actually in the bank and the slots actually
attached.

Running the models
------------------

``make model`` builds each model with Rumur (Debian package ``rumur``) under
``build/model/``, compiles the generated C with ``-O2 -mcx16`` and runs it on
one thread. A run that takes more than 300 s fails. Every model is also run
with seeded faults, chosen by the constant ``FAULT`` at the top of the model,
and each of these runs must stop on its own error message. The target is not
part of CI. Idle fields (a free entry, a free slot, an empty channel or
pipeline stage) are undefined, so that they do not multiply the states.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Model
     - States
     - Time
     - Result
   * - dfu_messages
     - 2,992,518
     - 99 s
     - no error, covers hit
   * - dfu_pipeline
     - 1,567,566
     - 95 s
     - no error, covers hit

The times include Rumur's proof of the liveness properties, which takes
between a quarter and a half of each run. The whole target, with the seeded
faults and the C compiles, took 4 min 17 s. Entries are a symmetric type in the message model, which halves its
states.

Message model
-------------

Requests to the bank and responses from it travel in two FIFO channels, so the
bank answers in issue order as the fixed latency guarantees, but any number of
other events can happen while a request is in flight. Fetches and fills are
held per fetch tag, and L2 returns them in any order, with or without
``l2_fill_error``. The front end's actions (F5 join or allocate, fetch,
INSTALL, replay, result) fire in any order, which covers every priority the
scheduler could have. The bank's tag word can lose its parity twice, which
reaches both the refetch and the fault after a failed refetch. One core reset
may happen at any point: it empties the tracker, the slots and the channels,
clears the bank's tags as the INIT sweep does, and makes L2 cancel every
outstanding fetch, as link-down requires.

Pipeline model
--------------

One rule firing is one clock cycle. Its inputs are a new query at F5 (line A,
B or C, or none), at most one ``filled_`` pulse for an entry with a fetch
outstanding (with or without error), and at most one tag-word corruption.
Every decision in the cycle reads the registered tracker and slot state, and
the effects are merged at the clock edge:

- The result port retires the oldest slot if it is complete.
- F5 matches its query against the registered tracker and decides to join,
  allocate or hold.
- The scheduler grants ``req_`` to an INSTALL (``filled`` and ``reads`` = 0), else
  to a replay READ, else to the F5 READ. F5 holds when its READ loses.
- The response in the FE response register (L7) is applied, then the F5 join,
  the replay, the INSTALL and the fill.
- An entry is freed when its counts, including this cycle's changes, are both
  zero.
- One pending fetch goes out, the bank SRAMs are accessed by the request that
  enters L3, and the stations L0 to L7 shift.

A request therefore reaches the FE response register exactly 7 cycles after
it was in ``req_``, and a READ issued after an INSTALL sees the new record. Covers
in the model require each same-cycle race to be reached: a MISS in the cycle
F5 joins the entry, counts that would reach zero in the cycle F5 joins, a fill
or an error fill in the cycle of a MISS, and an INSTALL or an error fill in
the cycle F5 joins the entry.

What the models leave out
-------------------------

- Only one bank, because the banks share no state and meet only in the
  scheduler, which the pipeline model has.
- The descriptor cache, F1 to F4 and fault queries. A query simply arrives at
  F5 with its slot, in any cycle.
- CLEAR requests, COMMIT and its drain. The message model's reset clears the
  bank's tags at once.
- The top's fill buffer and both credit counts. ``fetch_ready`` and
  ``result_ready`` are always high in the pipeline model, and L2 answers at
  any latency of one cycle or more.
- Ray masks and visibility.
- In the pipeline model, core reset and link-down, and a second tag-word
  corruption. With two corruptions it took 252 s and 3,730,591 states, too
  close to the limit, so the fault after a failed refetch is checked by the
  message model only.
- Sizes above two entries, three slots and three lines.

The deadlock check is Rumur's liveness property (from every state a state with
the slot free is reachable) together with its deadlock detection. It finds a
slot that waits for good, but not a livelock that only an unfair schedule
would avoid.

Decisions taken in the models
-----------------------------

These had to be settled to write the models, and the RTL must follow them.

1. In the cycle that an entry's INSTALL is issued, the waiting slots marked for
   replay include the slot that F5 joins to the entry in that same cycle.
   Likewise, in the cycle that an entry's error fill arrives, the waiting slots
   that complete with fault include the slot joined at F5 in that cycle and the
   slot whose MISS for the entry is in the FE response register in that cycle.
   The marking thus uses the slot table's next state, not its registered
   state. Without it the model deadlocks (counterexamples 1 to 3 below).
2. F5 decides on the registered tracker state. A response in the FE response
   register is not bypassed into the F5 match, so a joiner that saw LOOKUP or
   INSTALLED sends its READ even if the entry turns FETCHING in that cycle.
   The READ is counted in ``reads``, so the INSTALL waits for it.
3. An entry freed in a cycle is neither matched, nor allocated, nor seen by the
   set check until the next cycle. A query held by it waits one more cycle.
4. The INSTALL is eligible on the registered ``reads`` = 0. A response that
   brings ``reads`` to zero lets the INSTALL go in the next cycle.
5. A slot already marked for replay keeps its mark when its entry returns to
   FETCHING after a refetch MISS or goes to FAILED, and still sends its READ.
   That READ is counted, and its response is handled like any other.
6. A MISS on an INSTALLED entry is legal only while the bank's tag word for
   that line is no longer intact. The models assert this. With the refetch
   rule in place, a READ that crosses an INSTALL no longer hangs the unit. It
   shows up only as a needless refetch, and as a false fault on the second
   occurrence, so this assertion is what catches it.
7. A joiner of a FETCHING entry sends no READ. The pipeline model also passes
   when such joiners do send a READ (1,766,554 states), so the rule saves bank
   bandwidth and keeps a stream of joiners from holding ``reads`` above zero
   and delaying the INSTALL. It is not needed for correctness.
8. When several entries could INSTALL, or several slots replay, in one cycle,
   the lowest index goes first. The order is free.

Seeded faults
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 42 32

   * - Model
     - FAULT
     - Change
     - Stops on
   * - dfu_messages
     - 1
     - INSTALL while a READ of the entry is outstanding
     - MISS on an installed line whose tag is intact
   * - dfu_messages
     - 2
     - no set-conflict hold at F5
     - install evicts a line that a live entry depends on
   * - dfu_messages
     - 3
     - L2 keeps its fetches across link-down
     - fill for a free entry
   * - dfu_pipeline
     - 1
     - INSTALL while a READ of the entry is outstanding
     - MISS on an installed line whose tag is intact
   * - dfu_pipeline
     - 2
     - INSTALL marks only the registered waiting slots
     - deadlock
   * - dfu_pipeline
     - 3
     - entry freed without counting the F5 join of the same cycle
     - counts match the slots and the bank
   * - dfu_pipeline
     - 4
     - error fill completes only the registered waiting slots
     - deadlock

Counterexamples and their tests
-------------------------------

Each counterexample below is a case for the top-level testbench. Lines A and B
have the same bank and set and different bank tags, and C lies in another
set. Every case checks that every result comes out, in order, with its own
line's record or the fault status.

1. INSTALL in the cycle F5 joins (pipeline, FAULT 2). Q0 on A misses, and
   its fetch is answered without error. Q1 on A reaches F5 in the cycle the
   INSTALL of A is issued. Q1 joins a FETCHING entry and waits, and the
   INSTALL marks the other waiting slots only, so Q1 waits for good and the
   result port stops at Q1. Test: repeat the case with Q1's acceptance moved
   one cycle at a time, from 8 cycles before the last beat of A's fill is
   driven to 16 cycles after it. Q1 must return A's record.
2. Error fill in the cycle F5 joins (pipeline, FAULT 4). As case 1, but the
   fill comes back with ``l2_fill_error`` and Q1 reaches F5 in the cycle the
   ``filled_`` pulse for A is applied. Test: the same sweep with an error
   fill. Q0 and Q1 must both complete with fault.
3. Error fill in the cycle of a MISS (pipeline, FAULT 4). Q0 and Q1 on A are
   accepted in consecutive cycles, so Q1 joins in LOOKUP and sends its own
   READ. Q0 misses and the fetch goes out. L2 answers with an error fill whose
   ``filled_`` pulse is applied in the cycle Q1's MISS is in the FE response
   register. Q1's slot starts waiting in that cycle, the error fill completes
   only the registered waiting slots, and Q1 waits for good. Test: L2 answers
   at its shortest latency, and the gap between Q0 and Q1 is swept from 1 to 7
   cycles. Q0 and Q1 must complete with fault. The fill must reach the front
   end within about 7 cycles of the fetch leaving it, which the top's L2 path
   may not allow. If the cover on a MISS and a ``filled_`` pulse for one entry
   in the same cycle is not hit, the case is unreachable at the top and must
   be written down as such.
4. Counts reaching zero in the cycle F5 joins (pipeline, FAULT 3). Q0 on C
   hits after an earlier miss installed C. Q1 on C reaches F5 in the cycle
   Q0's HIT is in the FE response register, so the entry's counts would reach
   zero without the join. Freeing the entry there leaves Q1's READ attached
   to a free entry. Test: Q1 accepted 1 to 12 cycles after Q0, and Q2 on a
   line D with C's bank and set and another tag right behind Q1. Q1 must
   return C's record, and Q2 must hold at F5 until Q1 completes.
5. A READ across an INSTALL (both models, FAULT 1). Q0 and Q1 on A are
   accepted back to back, and Q2 on A reaches F5 in the last cycle before
   Q0's MISS is applied, so it joins in LOOKUP and sends a READ. If the INSTALL
   went out with Q2's READ still in the bank, Q2 would miss on an INSTALLED
   entry with an intact tag and refetch. Test: Q2's acceptance swept over the
   7 cycles before the INSTALL of A is issued. Q2 must return A's record,
   ``MISS_COUNT`` must rise by exactly one, and no refetch may be sent.
6. Set conflict (messages, FAULT 2). Q0 on A misses. Q1 on B is accepted while
   A's entry is valid and must hold at F5 until A's entry is freed. Test: A
   and B alternate for 32 queries with L2 latencies of 1 to 20 cycles. Every
   result must carry its own line's record.
7. Fetch across link-down (messages, FAULT 3). Q0 on A misses and its fetch
   is outstanding when ``rst_n`` pulses. After ``l2_link_up`` rises, Q1 on B
   takes the same tracker entry, so its fetch carries the same tag. The L2
   model must cancel A's fetch at link-down, and the testbench flags any fill
   for a tag with no fetch outstanding. Q1 must return B's record.
8. Refetch and its failure (messages, cover "MISS after the refetch"). A is
   installed, then the parity bit of A's bank tag word is flipped through the
   tag SRAM model, and queries on A follow one a cycle so that A's entry
   stays valid. The first MISS must refetch A once, and the queries must
   return A's record after the install. The parity bit is then flipped again
   while the stream goes on. The next MISS must fail the entry, and every
   query on A must complete with fault until the entry is freed. A query on A
   after that must fetch A again and return its record.

========================
Thiers-DFU design review
========================

The architecture of Thiers-DFU was reviewed before any design work by readers
who had only the requirements and the architecture. They worked concrete cases
through it, recomputed its budgets, and reported only faults that they could
show with a failing case. The architecture was then fixed, and the fixes are
part of *Thiers-DFU descriptor fetch unit*. A second reading of the fixed
architecture found five more cases, listed as DR14 to DR18.

A fault is serious when it can give a wrong result, lose a query or hang the
unit, and minor when it costs margin, area or layout quality. A test named
``+test=NAME`` is a run of the top-level testbench.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The leader misses, the fill returns, and the INSTALL issues in cycle T
       and writes in T+3. A joiner's READ issued in T-2 reads the SRAMs in
       T+1, misses, and its MISS reaches the front end in T+5, after the
       waiting slots were replayed. Nothing replays it and the result port
       stops. If the entry was freed at the replay, the MISS lands on a
       reallocated entry and returns another line's record. Error fills have
       the same hole.
     - serious
     - Entry states LOOKUP, FETCHING, INSTALLED and FAILED with counts of
       outstanding READs and incomplete slots. A joiner of a FETCHING entry
       sends no READ, the INSTALL waits until no READ is outstanding, and an
       entry is freed only when both counts are zero.
     - protocol models of the tracker, ``+test=joins`` (the fill swept over a
       stream of joiners, with good and error fills)
   * - DR2
     - Q0 misses at F3 while Q1 has read the descriptor SRAMs at F2. The row
       held for Q1 is lost or is Q0's. With heap indices 0x10 and 0x11, which
       share a tag, Q1 hits on Q0's descriptor and returns the wrong record. A
       same-index Q1 behind a registered F2 misses again and fetches the line
       twice.
     - serious
     - After the descriptor write, the held query and every query that read
       before the write read again, in order.
     - ``+test=descriptors`` (a miss followed by a same-index query and by a
       neighbouring-index query)
   * - DR3
     - A descriptor fetch returns ``l2_fill_error``. If nothing is installed
       and the lookup is repeated, it misses and fetches again without end,
       and ``query_ready`` never rises.
     - serious
     - An error descriptor fill writes nothing, and the held query completes
       with the fault status. A word that still misses after its own fill,
       from a broken tag cell, ends the held query with the fault status in
       the same way and sends no second fetch.
     - ``+test=descriptors`` (an error descriptor fill, then a normal query in
       the next cycle). The broken tag cell has no directed case yet, and one
       is to be added
   * - DR4
     - Q0 misses at F3 in cycle 3 and F1 to F3 hold, but ``query_ready`` in
       cycle 3 was computed in cycle 2. Q3 is accepted with F1 full and is
       dropped or overwrites Q2.
     - serious
     - A skid queue ahead of F1, with ``query_ready_next`` taken straight
       from a flop. The query input has a boundary register, so the queue has
       three entries. This also keeps the F5 compare out of the path to the
       early ready register.
     - ``+test=holds`` (a hold at F3 and at F5 at every position of a stream
       with ``query_valid`` held high, checking that no query is lost or
       doubled)
   * - DR5
     - ``rst_n`` pulses alone with fetches out. Fill beats arrive at logic in
       reset and are lost, unused request credits are lost for good, L2 keeps
       stale fill credits and can overrun the fill buffer, and an old fill
       with a reused tag installs the wrong record.
     - serious
     - A new output ``l2_link_up``, low in core reset. While it is low the
       unit ignores fills and credits, and on its rise both credit counts
       restart from fixed values.
     - ``+test=core_reset`` (``rst_n`` pulsed with fills and credits in
       flight, stale beats and credits while the link is down)
   * - DR6
     - With ``HEAP_BASE`` = H, ``rst_n`` pulses alone. The core's copy resets
       to 0 while APB still reads H, and the next descriptor miss fetches from
       the wrong base.
     - serious
     - The core loads its copy from the registers after every core reset, and
       ``query_ready`` stays low until the load is done. An APB reset alone
       leaves the core's copy in use.
     - ``+test=core_reset`` (a descriptor miss on the first query after the
       reset), ``+test=apb`` (an APB reset in mid-traffic)
   * - DR7
     - With SRAM clocks 40 ps late, FF hold at each SRAM input needs about
       57 ps of padding, five BUFx2 a pin. That is about 217 um\ :sup:`2` in a
       bank and 270 um\ :sup:`2` in the front end, most of the 10% hold-buffer
       budget before any boundary hop.
     - serious
     - SRAM clock pins about 40 ps before their partition's flops.
     - flat hold at SS and FF, hold-buffer area script at each level
   * - DR8
     - The rule that a station is clocked from the branch of the sending
       partition names four branches for the response station, and either
       choice leaves a short hop between different trees.
     - minor
     - Both stations are clocked from the front end's branch, and the hop from
       bank 0 is budgeted one hold buffer a bit.
     - flat hold report on the station hops
   * - DR9
     - The allowed tracker sizes, 16 to 48, move the total by about 2,800
       cells, so cell count alone would pick the size.
     - minor
     - None to the rule, which keeps the size within the allowed range. The
       one-cycle match is timed at the chosen size before it is fixed, and the
       reason is recorded. The size is 48.
     - placed timing of the F5 match at 48 entries, +64.0 ps
       (runs/flow_placement.rst)
   * - DR10
     - fakeram_256x128 has all its signal pins on one edge, so two side by side
       at a partition edge leave the outer one's pins against the inner one's
       obstruction.
     - minor
     - Two facing pairs, each with a logic column between them.
     - floorplan check (macro orientation and pin sides), pin access report
   * - DR11
     - The sign-off limits give 40,000, 44,000 and 22,000 cells against
       estimates of 20,000, 22,000 and 11,000.
     - minor
     - None. The limit is a ceiling at twice each estimate, because synthesis
       settings alone move the count by half. The project's own script holds
       synthesized cells and utilization to the specification. The first
       synthesis gave 3,591, 28,885 and 10,348 cells.
     - cell count and utilization script
   * - DR12
     - A 200 ps branch at a 1.05 derate, SDFHx1 clock-to-output, the port
       buffer and 30 ps uncertainty reach 344 to 354 ps against 350 ps, and a
       450 um branch takes about 215 ps in LVT.
     - minor
     - The path is budgeted as a sum, with the branch at most 170 ps at SS
       and SLVT on the branch buffers, the register and the port buffer.
     - ``query_ready`` output slack at SS in flat timing
   * - DR13
     - A front end 60.5 um tall is 224.07 rows, so the north strip loses a
       row.
     - minor
     - Every height is a whole number of rows. The plan's front end became
       60.48 um (224 rows), and the synthesized one is 70.74 um (262 rows).
     - floorplan check

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR14
     - Nothing clears the valid bits of either cache after power-up. A tag
       word that powers up valid with correct parity gives a false hit and a
       random record. An all-ones start does this for every word, with bank
       tag 0xFFFF_FFFF and descriptor tag 0xFF_FFFF.
     - serious
     - An INIT sweep after every core reset writes every tag word in both
       caches to zero, and ``query_ready`` stays low until it is done.
     - ``+test=core_reset``, ``+test=sram_random`` (random SRAM contents at
       power-up, and tag words poisoned valid with one tag and good parity),
       and the four-state reset check
   * - DR15
     - Software moves the heap by writing ``HEAP_BASE``. Descriptors cached
       from the old heap stay valid and there is no invalidate, so queries
       keep resolving through the old table. The 42-bit base also takes two
       APB writes, and a core that followed each write could use a mixed base.
     - serious
     - A COMMIT command applies ``HEAP_BASE``. The core drains, loads its copy
       and runs the INIT sweep, and a register write alone changes nothing
       in the core.
     - ``+test=descriptors`` (``HEAP_BASE`` written alone, then a commit in
       mid-traffic), ``+test=apb``, ``+test=random +seed=2`` (a commit in
       mid-traffic). A ``HEAP_BASE`` write and a second ``COMMIT`` write
       during a commit have no directed case yet, and one is to be added
   * - DR16
     - A short core reset while entry 3's fetch is outstanding. After the
       reset entry 3 is allocated to a new line, and the old fill with tag 3
       arrives and is installed under the new address.
     - serious
     - Link-down cancels every request that L2 has accepted, including reads
       in progress, whose data is never delivered. The unit holds
       ``l2_link_up`` low for the reset and 16 cycles after it.
     - ``+test=core_reset`` (a reset of a few cycles while L2 holds an
       accepted read)
   * - DR17
     - The fill credit had no unit. If L2 counted beats and the unit returned
       one credit per line, the link would stall after a few fills. If L2
       counted lines against a count meant as beats, eight fills could meet a
       4-entry fill buffer.
     - serious
     - One credit is one 256-bit beat. L2 starts with 8 on each rise of
       ``l2_link_up``, and the unit returns two for every released fill buffer
       entry, descriptor and error fills included.
     - the L2 model's credit checks in every run, ``+test=holds`` (a full
       tracker, whose fills come back to back), ``+test=random`` (descriptor
       and error fills among them)
   * - DR18
     - A bank tag word takes a parity error after its INSTALL. Every READ of
       the INSTALLED entry misses, each MISS is replayed at once, and the
       oldest slot never completes, so the unit hangs.
     - serious
     - The first MISS from any reader moves LOOKUP or INSTALLED to FETCHING
       and fetches the line again. A second MISS after the refetch's install
       moves the entry to FAILED, and its slots complete with a fault.
     - ``+test=tag_flip +tag_flip_writes=ffffff000fff +tag_flip_bit=33`` (a single
       error, and an error that stays after the refetch)

Protocol models
===============

The protocol models of the tracker and of the front-end pipeline found the
cases below, each from a seeded fault or a cover, and each became a case for
the testbench. Lines A and B share a bank and set with different tags, and C
and D share another set. The models and their seeded faults are described in
*Thiers-DFU descriptor fetch unit*, section "Protocol models".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PM1
     - Q0 on A misses and its fill returns. Q1 on A reaches F5 in the cycle
       the INSTALL of A is issued, joins the FETCHING entry and waits. The
       INSTALL marks only the slots that were already waiting, so Q1 waits for
       good and the result port stops (pipeline model, FAULT 2).
     - serious
     - The INSTALL's marking must include the slot joined in its cycle. The
       front end holds F5 in every cycle in which an INSTALL is ready or a
       replay is pending, so no slot joins in that cycle.
     - ``+test=joins`` (the fill swept over a stream of 20 joiners at gaps of
       0 to 2 cycles, L2 latency 0 to 13)
   * - PM2
     - As PM1, but the fill has an error and Q1 reaches F5 in the cycle its
       completion reaches the front end. The error fill completes only the
       registered waiting slots, and Q1 waits for good (pipeline model,
       FAULT 4).
     - serious
     - A join that meets an error fill for its entry in the same cycle is
       treated as a join of a FAILED entry, and the slot completes with fault
       at once.
     - ``+test=joins`` (the same sweep with error fills)
   * - PM3
     - Q0 and Q1 on A are accepted close together, so Q1 joins in LOOKUP and
       sends a READ. Q0 misses and the fetch goes out. The error fill reaches
       the front end in the cycle Q1's MISS is at L7, Q1's slot starts to wait
       in that cycle, and the error fill does not complete it (pipeline model,
       FAULT 4).
     - serious
     - A MISS that meets an error fill for its entry in the same cycle
       completes its slot with fault.
     - ``+test=joins`` at L2 latency 0 comes nearest. The fill must reach the
       front end within about 7 cycles of the fetch, and whether the top's
       L2 path allows that is not yet known. A directed case with a cover is
       to be added
   * - PM4
     - Q0 on C hits on an installed entry. Q1 on C reaches F5 in the cycle
       Q0's HIT is at L7, when the entry's counts would reach zero without the
       join. Freeing the entry then leaves Q1's READ on a free entry, and a
       later query on D can take it (pipeline model, FAULT 3).
     - serious
     - An entry is freed only when its counts are zero after this cycle's
       changes, the F5 join included.
     - directed case to be added (Q1 accepted 1 to 12 cycles after Q0, and
       a query on D right behind Q1)
   * - PM5
     - Q0, Q1 and Q2 on A, with Q2 reaching F5 in the last cycle before Q0's
       MISS is applied, so it joins in LOOKUP and sends a READ. An INSTALL
       that goes while that READ is in the bank makes Q2 miss on an
       INSTALLED entry whose tag is intact, and the line is fetched again
       (both models, FAULT 1).
     - serious
     - F5 decides on the registered tracker state, the joiner's READ is
       counted in ``reads``, and the INSTALL waits for the registered
       ``reads`` = 0.
     - ``+test=joins`` (the same sweep, every result checked). A check that
       the line is fetched exactly once is to be added
   * - PM6
     - Q0 on A misses. Q1 on B is accepted while A's entry is valid, and its
       install evicts A under a live entry (message model, FAULT 2).
     - serious
     - Q1 holds at F5 while a valid entry holds another line of the same bank
       and set.
     - ``+test=joins`` (set conflicts with L2 latencies of 30 to 50 cycles),
       ``+test=holds`` (a set conflict at each position of a stream)
   * - PM7
     - Q0 on A misses, and its fetch is outstanding when ``rst_n`` pulses.
       After the link comes up, Q1 on B takes the same entry and tag, and A's
       late fill is installed as B (message model, FAULT 3).
     - serious
     - L2 cancels every accepted request at link-down, as DR16 requires.
     - ``+test=core_reset`` (a short reset while L2 holds a read, then a
       query on another line). The L2 model cancels the read and flags a tag
       sent again while a read with it is outstanding
   * - PM8
     - A is installed and the parity bit of its bank tag word is flipped. The
       first MISS must refetch A once, and a second flip after the refetch
       must fail the entry (message model, cover of a MISS after the
       refetch).
     - serious
     - The refetch rule of DR18.
     - ``+test=tag_flip +tag_flip_writes=ffffff000fff +tag_flip_bit=33``

Floorplan and clock plan reading
================================

A later reading worked through the floorplan and the clock plan of release
1.0, the single column, with only the specification and the floorplan at
hand. The two-column floorplan of release 1.1 was read anew (TC1 to TC10
below). The 21 cases of the first reading are listed below as FP1 to FP21, each checked against the run records, the flow and sign-off
settings, the constraints and the kit's LEF files. Besides serious and
minor, a case is marked "text" when the fault lies only in the documents,
whose text has been corrected, and "none" when it does not hold, with the
figure that shows it. A case that stays open names what would settle it. A
run is named by its record or by the run column of the target and sign-off
tables.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FP1
     - The partitions are sized with 5,869 um\ :sup:`2` of macros in a bank
       and 2,867 um\ :sup:`2` in the front end, while the macro outlines
       give 5,993 and 2,926 um\ :sup:`2`, so neither starts at 52.0%.
     - text
     - The kit's LEF SIZE values agree with the specification's outline
       table. The smaller figures are the macros' Liberty areas, which
       synthesis counts. Against the outlines the bank starts at 53.0% and
       the front end at 52.4% (52.97% and 52.98% on the current netlists).
       The outlines stay, because the target is 52% within a point on the
       Liberty count. Both documents now give both figures, and the placed
       figures are those of run flow_placement (54.6% and 58.3%, not 56% and
       60%). The case's reading through the tag SRAM's height does not apply.
     - ``make targets-partitions`` (51.98% and 52.56%, run
       targets_partitions), which also prints the figure against the
       outlines
   * - FP2
     - The die is 102,743 um\ :sup:`2` at 2.33 to 1 against a goal of
       85,000 um\ :sup:`2` whose source neither document gives. Both say
       102,745 um\ :sup:`2`, and the floorplan says the die stays about 2 to
       1.
     - minor
     - The goal and the rule of one partition width come from the top's
       locked sign-off limits. The specification now names the goal, both
       documents give 102,743 um\ :sup:`2` and 2.33 to 1, and the
       specification sets no aspect-ratio limit. Run flow_outline gives the
       outlines weighed (about 155 x 519 um at 3.35 to 1, 210 x 482 um at
       2.30 to 1 with banks at 38%, 310 x 274 um at 0.88 to 1). The
       open-items list and that record now read 102,743 um\ :sup:`2` too.
       Open: it closes only with an SRAM view whose pins can be reached when
       turned, or with a change of the goal that the integrator accepts.
     - open-items list (goal ``die_area_um2``, run flow_outline), sign-off's
       goals group
   * - FP3
     - The blocked column beside the banks is about a fifth of the die and
       holds no cells, while the south strip is 36% dense. The fill buffer or
       the L2 request queue could move into it, and its density, its
       unbuffered wires and the channel ends are not checked.
     - none
     - The keep-out is 57.4 um west and 8.0 um east of the banks
       (22,600 um\ :sup:`2`, 22.0% of the die), and the floorplan's widths
       are corrected. Logic west of the banks was tried. In run
       flow_top_clock_tree the placer put all of the L2 request queue and
       44% of the fill buffer there, and global routing failed with 92,987
       tracks of overflow, because every wire to a bank crossed the column
       sideways. The kit has no fill or density rules. The southern
       channel's overflow went when it was widened to 10.8 um (run
       flow_closure).
     - sign-off's electrical group (slew, capacitance and fanout of every
       net), routing and drc groups on the routed top (run flow_closure)
   * - FP4
     - The ``query_ready`` branch reaches its register at 171.7 ps against
       170 ps, and the floorplan gives 46 ps of slack against a "650 ps
       budget from the clock pin". The branch is at least 484 um, not
       450 um.
     - text
     - 171.7 ps and 46 ps are from run flow_top_routing. With its wires at
       three times the spacing the branch measures 164.1 ps at SS and
       114.6 ps at FF (run flow_closure), and the floorplan now gives these.
       It also states that 650 ps is the output delay, which leaves 350 ps
       from the pin. The port meets it within the flat setup WNS of +38.6 ps
       at SS, with the constraints' 30 ps uncertainty and 5% derates. The
       specification now gives the branch as about 490 um. The three parts
       of the 350 ps are not reported apart, and a report of the port's path
       in the flat run would give them.
     - ``make targets-flat`` (setup, run targets_flat), whose clock check
       prints the register's arrival (run flow_closure)
   * - FP5
     - The ready register is clocked about 250 ps ahead of the balanced
       flops, so the scan link out of it and any top logic that reads it
       need that much extra delay for hold, and no FF hold report is shown.
     - none
     - Hold is met flat in both modes at SS and FF with every partition
       read, +1.83 ps at FF in the scan mode, and sign-off's own extraction
       gives +8.1 ps at the top. The register's only other load is the READY
       synchronizer into ``pclk``, where hold between the clocks is not
       checked by design. A link within one clock that meets hold needs no
       lockup latch.
     - ``make targets-flat`` (scan FF hold WNS, run targets_flat), sign-off
       slack group (run flow_closure)
   * - FP6
     - The floorplan keeps room for five hold buffers on every bank SRAM
       input, about 417 um\ :sup:`2` a bank with per-bit write masks,
       against a bank share of 63 um\ :sup:`2`.
     - text
     - The floorplan's sentence dated from before the early SRAM clocks
       (DR7) and has been replaced. fakeram_256x128 has no write mask (8
       address, 2 enable and 128 data inputs), so a bank has 596 SRAM
       inputs, not 1,142. The routed bank's hold buffers are 5.98% of its
       cell area, and its hold is met at FF by +1.85 ps with the lead in
       place.
     - ``make targets-partitions`` (hold buffer area and FF hold, run
       targets_partitions)
   * - FP7
     - Hops between trees other than those of bank 0 (front end to the
       request station, response station to the front end, fill register to
       bank 3) also need hold buffers, which at two a bit would break the
       top's 181 um\ :sup:`2`. The hold budget gives no derate.
     - text
     - The constraints apply the 5% early and late derates to hold as to
       setup, as sign-off requires, and the Budgets table now says so. Every
       boundary hop is in the flat hold check, met by +1.83 ps at FF. The
       top's hold buffers are 7.88% of its routed cell area, within the 10%
       rule but above the 181 um\ :sup:`2` drawn from the synthesized area,
       which the Budgets section now explains. Counts for each boundary group
       are not recorded.
     - ``make targets-flat`` (FF hold and the top's hold buffer area, run
       targets_flat)
   * - FP8
     - At the planning rate the front end's clock pin takes 215 to 225 ps of
       wire, so the 220 ps budget has no margin, the other pins and the top's
       flops must be padded, and a balance set at SS may not hold at FF.
     - minor
     - The top's tree is SLVT, and the builder balances registers across
       the levels rather than partition pins, so the specification's
       sentence that every pin comes at the same time was wrong and is
       corrected. The flat figures hold at both corners: latest clock pin
       436.0 ps at SS and 293.1 ps at FF, register spread 47.0 and 45.5 ps.
       The budgets were then re-derived from the routed trees (run
       flow_budgets): the front end's own insertion is budgeted at 230 ps,
       the bank's at 180 ps, and each partition's constraints carry the top's
       mean delivery to its pin. The clock budget table of the timing
       budgets document gives the arrival at each partition pin and at its
       registers at SS and FF, and the clock-tree note gives the tree's
       cells by level.
     - ``make clock-budgets`` (run flow_budgets), ``make targets-flat``,
       ``make clock-tree-note``
   * - FP9
     - How the SRAM clock lead is made and what it reaches is not stated.
       If SRAM pins count in the skew limit the lead takes the whole 40 ps
       margin, and the 600 ps of flop-to-SRAM setup slack has no source.
     - text
     - The flow asks for a 45 ps lead at every SRAM and register-file clock
       pin (``clk``, ``wclk``, ``rclk``), so the front end's register files
       have it too. The routed partitions showed 31 to 38 ps at SS and 17 to
       23 ps at FF (run flow_partition_routing). SRAM pins count in
       insertion but not in the register spread. The 600 ps is replaced in
       the specification by the partitions' setup slack at SS, +97.3 ps in
       the bank and +50.2 ps in the front end. Open: the lead of each macro
       after closure is not recorded, and a listing from the flat clock
       arrivals at SS and FF would settle it.
     - ``make targets-partitions`` (setup and hold at SS and FF, run
       targets_partitions)
   * - FP10
     - The specification says the F5 match was timed only at placement and
       that no clock tree or routing was run at 48 entries, while it also
       says every level was built to GDS. The tracker may spill around the
       macros and lengthen the 26-cell path.
     - text
     - The Tracker size text was stale and now says that the 48-entry front
       end was routed and signed off. Every front-end path, the match
       included, meets setup at SS by at least +50.2 ps, and its global
       routing ends with no overflow and no router violation. The match's
       own routed slack and a density map are not recorded.
     - ``make targets-partitions`` (SS setup, run targets_partitions),
       sign-off of ``dfu_fe`` (run flow_closure)
   * - FP11
     - The documents count the wires over the middle banks differently
       (1,242 on 2,259 tracks against about 1,100 on 2,004), the measured
       table has no class for the fetch and completion wires, and the front
       end's south pin group cannot all stand over the bank column.
     - text
     - The group spans x = 50.0 to 70.0 um in the top and the bank column
       starts at 57.4 um, so its west third stands over the blocked column,
       as the floorplan now says. The specification now points to the
       floorplan's count, with the 2,260 tracks that ``checks/m7_tracks.py``
       finds, and the floorplan names the 124 fetch and completion wires as
       left out of its sum. Open: a count of the routed top with ``fetch_``
       and ``filled_`` as classes of their own, and with the west and east
       columns counted, would show where those wires run.
     - ``checks/m7_tracks.py`` (the middle of each bank only)
   * - FP12
     - No final overflow or violation count is given for the routed top,
       and three long single-cycle paths (L5 to L6 from bank 3,
       ``req_fill_index`` to the fill register, fill to bank 0) show no
       slack.
     - none
     - After the southern channel was widened, global routing of the top
       ends with no overflow, and sign-off counts no router or DRC violation
       (run flow_closure). All three paths are in the flat setup check,
       whose worst slack is +38.6 ps at SS.
     - ``make targets-flat`` (run targets_flat), sign-off routing and drc
       groups
   * - FP13
     - No partition drop is given, the 1.60% is not said to be static or
       which limit it meets, and the source of the M8 and M9 resistances and
       the DRC of the custom via arrays are missing.
     - text
     - The drops are static at the workload's power: 0.31% in the bank and
       0.61% in the front end against 1.0%, and 1.60% (11.2 mV) at the top
       with every partition's power against 2.0%. Added to the front end's,
       the top's comes to 2.21%, within 3%. The floorplan now says so. The
       M8 and M9 values are the kit's extraction rules' and are per micron
       of wire, not per square. Only the flow's timing uses them, since
       sign-off's drop analysis reads the kit's own resistances. Open:
       sign-off's DRC ran on a sample of windows (216 of the top's 1,078),
       so the via arrays are not checked everywhere, and a DRC run of the
       whole top would settle it. No dynamic drop was run.
     - sign-off ir and drc groups (run flow_closure)
   * - FP14
     - 256 pins at every second M5 track need 24.6 um, more than the
       24 um column. About half the record bits jog about 30 um between a
       bank and the front end. The east-edge M4 pins of both partitions
       stand within 0.3 um of an SRAM obstruction.
     - text
     - The bank's pin region is the logic column and 8 um on each side,
       40.0 um, which the floorplan now states. The jog is real. A bank's
       bits 255:0 leave over x = 66.1 to 106.1 um, while the front end takes
       bits 255:128 over 105.3 to 133.5 um. The floorplan now says so, and
       the jog falls in the channel where the response station registers
       every bit. The east SRAM stands 0.31 um from the bank's east edge and
       the last register file 0.35 um from the front end's. Both levels route
       with no violation, and every chain shifts through its scan pins.
     - sign-off routing and drc groups, ``make scan-shift`` (run
       flow_closure)
   * - FP15
     - The picture of the routed top shows markers along the whole west and
       east edges at 10.8 um, which neither the pin table nor the Power grid
       section explains, and it has no scale.
     - minor
     - The caption now names run flow_closure and the scale (0.4 um a
       pixel), and says that supply wiring is left out. The flow makes the
       M9 straps the supply pins, and M9 runs north and south in the kit,
       while the markers stand at the pitch of the east-west M8 straps, so
       the picture alone does not tell what they are. Open: a pin report of
       the routed top by edge, layer and net type would settle it.
     - open
   * - FP16
     - The top routes signals on M2 to M7 and its mesh on M8 and M9, which
       leaves the chip no layer across a 489 um block, and what the block
       offers to integration is not stated.
     - minor
     - The layers follow the top's locked limits (signals up to M7, supply
       pins on M9). The blockage on each layer and the supply pin pattern are
       not written down, and no acceptance by the integrator is recorded.
       Open: an integration note with those items, and its acceptance.
     - open
   * - FP17
     - The longest chain is 4,137 flops (41.4 us a load at 10 ns) while the
       bank chains hold 1,740, the bank's flops read both "mostly" and "all"
       of the record path, and no shift timing is given.
     - text
     - The eight chains are the specification's, and it sets no test time. A
       bank has 1,740 registers, all on its chain and most on the record
       path, which both documents now say. The front end's routed chains
       hold 4,110 and 4,109 flops, not the placed 3,992 and 3,991, and the
       floorplan's table is corrected. Shift timing is met flat in the scan
       mode (setup +677.5 ps at SS, hold +1.83 ps at FF).
     - ``make scan-shift`` (eight chains in 4,649 cycles, run flow_closure),
       ``make targets-flat`` (scan mode, run targets_flat)
   * - FP18
     - Figures differ between the documents: the top's cells and area, the
       die area, the M7 tracks over a bank, the space beside the bank
       SRAMs, the branch length, utilization "against the core", and "the
       halved pitch" used for two grids.
     - text
     - Each now has one value: 10,348 top cells and 1,812 um\ :sup:`2` (run
       flow_first_synthesis, whose own table lists 10,325 cells), a die of
       102,743 um\ :sup:`2`, 2,260 M7 tracks as counted, 1.08 um below and
       1.32 um above the SRAMs, a branch of about 490 um, utilization
       against the whole outline as the target check counts it, and the
       top's M7 to M9 straps at 10.8 um. The 262 and 320 rows are outline
       heights, and the core holds two rows fewer, as the flow settings
       state.
     -
   * - FP19
     - The specification includes the floorplan inside its own Floorplan
       section, which gives two Floorplan and two Sizes sections, duplicate
       targets and an ambiguous reference.
     - text
     - The floorplan's title was dropped and its Sizes section renamed
       Partition outlines, so its sections nest under the specification's
       Floorplan and the references name them as sections. The
       specification still summarizes the floorplan ahead of it, and the
       figures of both now agree (FP18).
     - the specification builds with docutils without a message
   * - FP20
     - Several figures name no run: the ready branch, the 6.6% and 1.60%
       drops, the south strip's 80% density, the 600 ps setup slack, the
       SRAM hold and padding, the LVT branch rate, the M8 and M9 values,
       the front-end counts at each size, and the M7 table's commits against
       the RTL freeze.
     - text
     - The documents now name runs for the branch (flow_closure), the 6.6%
       (flow_top_routing) and the 1.60% (flow_closure), give the M8 and M9
       values as the kit's extraction rules', drop the 600 ps, and mark the
       SRAM hold, the padding and the LVT rate as estimates of DR7 and DR12.
       The front-end counts at each size already say that no record is kept
       for the first row. The 80% density of a 21.6 um south strip is in no
       run record and stays without a source. The RTL has not changed since
       8f480b0, so the layouts of commits 6996c11 and c21fcf0 are of the
       frozen RTL.
     -
   * - FP21
     - The specification says every level was signed off, yet neither
       document gives the sign-off figures, and the floorplan check leaves
       out channel width, aspect ratio and pin alignment across partitions.
     - text
     - The figures are in the sign-off and target tables and the run
       records, which the specification names. It now says that the top's
       last run ended open and that no run of the top against its present
       limits (the die-area goal and the scan-mode budget of
       ``query_ready``) is recorded. Channel width is a target check
       (10.8 um), the specification sets no aspect limit, and pin alignment
       across partitions has no check of its own. Open: a sign-off run of
       the top against its present limits, which will stay open on the
       die-area goal.
     - ``make targets-partitions``, ``make targets-flat``, sign-off of each
       level (run flow_closure), ``make scan-shift``

Two-column floorplan reading
============================

The floorplan of two bank columns (section Outline of the floorplan) was
read before its layout by a reader who had taken no part in it and had only
the specification and the revised floorplan. Its ten cases are listed as
TC1 to TC10, with the same severities as above. Each was checked against the
runs of the record "Outline in two bank columns".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - TC1
     - The crossing table gave 321 wires under the front end as 87% of the
       raw M4 and M6 tracks, while global routing keeps 10% of them back,
       and it counted only at the gap. With the record bits in their first
       order the west column's bits 511:256 ran from x = 54 to 81 um to the
       front end's pins at 136 to 202 um, so cuts at x = 90 and 140 carried
       about 370 wires.
     - minor
     - The bank's record pins were reordered so that bits 255:0, which join
       under the front end, stand at the east end of the bank, beside the
       gap in both columns, and bits 511:256 stand in the mirror image of
       their front-end pins in the east column. The station registers are
       held under their front-end pins. Both channels were widened to
       11.88 um after global routing overflowed at 10.8 um (524 tracks
       under the front end, then 1,200 in the middle channel). The
       crossing check counts every cut band by band.
     - Global routing of the runs in the record, ``make m7-tracks``
   * - TC2
     - Every figure of the bank and the top in the documents came from the
       single column, and only the overflows of rejected variants were
       recorded for the new plan. The far first-row bank's bits run about
       450 um with two stretches of 132 um of M7 that cannot be buffered.
     - text
     - The bank and the top were rebuilt, and every figure in the
       documents now names its run. The bits that take the long way are
       bits 511:256 of ``u_bank0``. Each of them, and each second-row bit
       that joins under the front end, gets a repeater beside its bank pin.
       The released top meets setup at SS flat with +6.1 ps and in
       sign-off with +39.6 ps.
     - Sign-off of each level, the record
   * - TC3
     - The area goal reads "partitions of one width", and the floorplan has
       partitions 199.962 and 94.554 um wide.
     - none
     - Each bank row (two banks and the 10.854 um gap) spans exactly the
       front end's 199.962 um, so every row of partitions has one width,
       and sign-off's goal is the die area alone. The floorplan says so.
     - Sign-off of the top (goal ``die_area_um2``)
   * - TC4
     - The counts left out the fetch and completion wires between the front
       end and the south strip, which run over ``u_bank0`` and ``u_bank2``,
       the configuration and event wires down the east margin, reset, scan,
       the clock trunk and the ``query_ready`` branch.
     - text
     - The crossing check counts every routed wire by bus, these included,
       and the floorplan's tables come from it.
     - ``make m7-tracks``
   * - TC5
     - The hold budget counted only the hop from one bank to the stations.
       Now two banks face the stations and the fill register stands beside
       the second row's fill pins, against a top that was at 7.88% of its
       10% hold-buffer limit.
     - minor
     - The hold-buffer share is a target check of every run, and the record
       gives it with the ends that take the buffers. With the kit's LVT
       ICGx1 gates the top reached 11.83%, two thirds of it behind the L2
       pins, and SLVT ICGx3 gates brought it to 7.06%; the released top
       stands at 8.68%.
     - ``make targets-partitions``, the record
   * - TC6
     - The partitions' source latencies and the ``query_ready`` branch were
       not re-derived for the new trees, and at about 390 um with three
       buffers the branch might come in under 120 ps.
     - minor
     - The latencies are re-derived from the routed top (section Clock
       latency of the budgets) and held by ``make clock-budgets``; the bank
       layout and views were rebuilt unchanged at 250 and 223 ps. The
       branch is a target check within 120 to 170 ps.
     - ``make clock-budgets``, ``make targets-flat``
   * - TC7
     - ``query_ready`` on chain 6 is clocked about 270 ps before its
       neighbours, a shift hold miss unless the chain is padded there.
     - none
     - Scan mode is signed off with shift timed, and the flow repairs shift
       hold in the top's own chains.
     - Sign-off of the top (scan mode), ``make scan-shift``
   * - TC8
     - The bank's scan pins could land beside the data SRAMs, which stand
       flush with its east edge, and the mirrored banks' M5 pins may fall
       off the top's tracks.
     - minor
     - The scan pins are held to the east edge above the SRAM row. The
       bank's M5 pins lie on its own tracks, which fall 12 nm off the top's
       in the west column and 6 nm off them in the mirrored east column,
       as the front end's pins do. The router reached them with no
       violation, and sign-off's LVS and routing groups pass the top.
     - Detailed routing of the top, sign-off DRC and LVS
   * - TC9
     - Both documents still described the single column in their outline,
       area, floorplan, clock and budget sections.
     - text
     - Those sections were rewritten for the two columns, and the single
       column remains only as release 1.0 and in its run records.
     - Reading of both documents
   * - TC10
     - Smaller inconsistencies: the front end's request pins span 47.6 to
       67.6 um in the top (its own 45.6 to 65.6 um), the band is 47.22 um
       and not 46, the bank's clock pin was given in two places, and the
       ``clk`` and ``query_ready`` positions differ by 3 um.
     - text
     - The figures were corrected. ``clk`` stands under the gap (x = 102.0
       um) and the ready register and port at the die's middle (105.0 um),
       both on the branch's path up the gap.
     - Reading of both documents

Clock balance reading
=====================

The clock plan of release 1.2 (*Thiers-DFU descriptor fetch unit*, section
Latency and port budgets, Clock latency) was read before its clock runs by
a reader who had taken no part in it and had only the specification, the
budgets and the clock-tree note of release 1.1. Its ten cases are listed as
CB1 to CB10. Runs C1 to C4 are those of the record "Clock balance".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CB1
     - The plan did not say which mean the top's port budgets count from.
       If it were the mean over all registers, or a fixed figure, the
       top's registers would move 13 to 38 ps against it and hold on
       ``l2_fill_data`` into the 2,048 fill entries would cost 600 to 1,200
       more BUFx2, past the 10% limit.
     - serious
     - The top's ports count from the mean of the top's own registers,
       resolved after the tree, so they follow the registers. The budgets
       say so, and that the interface is clocked about 35 ps later at SS
       than in release 1.1. The delivered constraints carry the resolved
       reference (*Thiers-DFU integration*).
     - Flat run of C2 (fill data hold, hold buffers 8.82%), ``make handoff``
   * - CB2
     - Hold changes sides on the short hops between the partitions and the
       stations (the front end's requests into the request station go from
       32 ps early to 7 ps late capture at SS), and the plan did not say
       against which clock model the hold repair runs.
     - serious
     - Hold is repaired after each balancing step, through the partitions'
       views, which give the insertion at the top. The hold buffers are
       reported by crossing before and after (``make hold-buffers``).
       Buffers on the top's inputs into the front end fell from 176 to 45.
     - C2, flat run and ``make hold-buffers``
   * - CB3
     - The delivery check compared deliveries with the one source latency
       at SS and at FF, so it could never pass at FF.
     - minor
     - Deliveries are checked at SS only, which the budgets state. The
       balance is checked at both corners.
     - ``make clock-budgets``
   * - CB4
     - The FF column gave one figure for both bank rows, where the rows'
       existing branches scale differently and end about 9 ps apart. The
       cause of the different scaling of the two partition trees was
       stated the wrong way round.
     - text
     - FF figures are given a row each, and the cause is the front end's
       26 mm of clock wire, which does not speed up at FF, against the
       bank's short LVT tree.
     - C2, flat run at FF
   * - CB5
     - The conversion from placement estimates to routed figures had no
       measured error and no correction after routing.
     - serious
     - The estimates proved off by up to 14 ps between branches (C1). The
       ECO measures every group again on extracted wires and takes off or
       adds a balance buffer for each step that it lies off. Every balance
       buffer goes ahead of the leaf buffer, so a BUFx12f still drives each
       partition pin.
     - C1 against C2
   * - CB6
     - The ``query_ready`` window is checked on the midpoint of the branch,
       and the register's inputs from the top's reset copy and its scan
       link are not budgeted.
     - minor
     - The branch is left as it was (134.9 ps at SS in C2, inside 120 to
       170 with its early and late arrivals). Its reset input and scan link
       are ordinary timed paths of the flat run and of sign-off, which pass.
       No separate budget is kept.
     - Flat run of C2, sign-off of the top
   * - CB7
     - The front end's delivery is not the earliest the top can give. A
       branch of its own could bring it about 10 ps earlier and move every
       other group as much.
     - minor
     - Not tried in this release. The balance is met without it, and the
       budgets list it as the next way to shorten the tree.
     - none
   * - CB8
     - The balance ignores derates and common-path pessimism, and weights
       the four banks as four of six groups, while no two partitions
       exchange data.
     - minor
     - The balance compares midpoints, and the derated paths are judged by
       the flat run and sign-off with pessimism removal. A pairwise table of
       crossings was not added.
     - Flat run, sign-off
   * - CB9
     - The plan did not say whether hold between ``clk`` and ``pclk`` is
       timed.
     - text
     - It is not (the constraints make it false, since every crossing is a
       synchronizer or held data), which the budgets now say.
     - Constraints of the top
   * - CB10
     - Figures in the plan, the note and the checks used different runs and
       definitions, and the specification still gave the banks' delivery as
       about 180 ps.
     - text
     - Every figure is now the midpoint from one release run, and the
       specification gives the new deliveries.
     - Release 1.2 run

Mutant survivors
================

Sign-off draws mutants from the RTL and counts those that no testbench run
catches. The whole runs left three survivors, listed below as MS1 to MS3
with the numbers of sign-off's mutant list. Revision 2's configuration
draws a different set and left one more, MS4. A survivor that no legal test
can catch is settled only by a proof that closes, and ``make
mutant-proofs`` fails on any proof that is left undecided. The shortest
legal reset is taken as ``rst_n`` sampled low on two rising edges of
``clk`` in a row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Mutant
     - Why no run caught it
     - Settled by
   * - MS1
     - Top 11. ``clk`` inverted at the clock pin of the gate of reorder slot
       32 (``u_fe.u_reorder.g_slot[32].u_query_gate``).
     - Without delays the slot's ray id and mask load at the falling edge,
       half a cycle early, with the values that they would take at the next
       rising edge, so every result is the same.
     - A check bound to every kit clock gate that its gated clock rises
       only at a rising edge of ``clk``. A copy of the RTL with the mutant
       fails every run on it in Verilator, and the ``holds`` run in the
       simulator. Sign-off refuses a bench that binds inside the design,
       so the check runs only in the project's own bench runs, and sign-off
       still counts the mutant as a survivor.
   * - MS2
     - Front end 102. The hold value of ``f3_refilled`` inverted, so the flag
       toggles while a query waits in F3, and REREAD clears it instead of
       setting it.
     - The flag is read only at COMPARE on a miss without fault. That cycle
       is either the first after F2 advances, where both designs have just
       cleared the flag, or the one after CAPTURE, where both hold it set.
       With ``scan_en`` high the F3 registers load every cycle, the tag
       compare can change while a query waits, and the mutant shows.
     - An equivalence proof with ``scan_en`` held low, of the mutated
       descriptor stage, synthesized alone, against the unmutated RTL from
       a reset. Without the ``scan_en`` constant the same check finds a
       difference at ``desc_request`` in seconds.
   * - MS3
     - Top 110. ``u_rsp_station.rsp_valid`` without its reset.
     - Its one reader is ``u_fe.u_reorder.rsp_valid_q``, which its own reset
       holds at zero. Each bank clears its ``rsp_valid`` one cycle after the
       reset reaches it, so the mutant differs only in the first cycle of a
       core reset, and only if a bank had a response then. A reset of two
       cycles or more still holds the reader in that cycle. A one-cycle
       pulse at the pin would show the mutant, but the specification does
       not allow it.
     - A proof by k-induction on the unmutated top with the mutant's
       register beside it. Under the legal reset the two registers differ
       only while the reader's reset is low, so the reader and everything
       after it see the same values. Without the reset rule the induction
       step fails.
   * - MS4
     - Revision 2, top 104. The chip enable of the descriptor tag SRAM
       (``u_fe.u_descriptor.u_tag_sram.enable``) stuck at 1, so the SRAM
       reads in every cycle in which it does not write.
     - The extra reads write nothing, and F3 never takes their data. F3
       loads the tag word only in the cycle after a read asked for by a
       query entering F2, a stalled F2 or REREAD, and both designs read the
       same word then. A fill write is followed by REREAD, which loads
       nothing, and the INIT sweep writes only while F1 to F3 are empty. A
       query reading during a sweep write, or ``scan_en`` high, would show
       the mutant, and the specification allows neither.
     - A proof by k-induction on two copies of revision 2's descriptor
       stage, unmutated and mutated, with ``scan_en`` held low and SRAMs
       that share one set of contents. The same proof fails on the enable
       stuck at 0 and on the stalled F2's read taken off the enable.
       Without the sweep rule it fails at step 2.

The proof of MS2 starts from a reset of three cycles, after which registers
without reset may hold any value that serves. The proof of MS3 starts from
zeros, as sign-off's own proofs do, and rests on one step taken from the
RTL, that ``rsp_valid`` has no reader other than ``rsp_valid_q``. The rule
of two samples holds at the pin only with some margin. A pulse of exactly
two cycles whose ends both meet a clock edge can be sampled low once, so a
reset should be held a little longer than two cycles.

The proof of MS4 starts from zeros, holds for any SRAM contents and any
sequence of fills, and rests on the sweep rule (*Thiers-DFU descriptor
fetch unit*, sections Configuration and COMMIT, and INIT sweep). That rule
is taken from the specification and from the front end's control by
reading, and is not proved on the front end. The sweep starts only after a
reset or after a commit has drained the unit, and ``query_ready`` stays low
until it ends. The reference copy writes the shared SRAM contents, and the
proof asserts that the mutated copy's write pins agree with it in every
cycle, so sharing them hides no difference.

Hold plan reading
=================

The hold plan of release 1.3 (*Thiers-DFU descriptor fetch unit*, section
Latency and port budgets, Hold budget of the top) was read after runs H1
and H2 and before H3 to H5 and the release run, by a reader who had taken
no part in it and had only the specification and the budgets. Its seventeen cases are listed as HP1 to HP17. Runs H1 to H5
are those of the record "Hold recovery", and the release run is that of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - HP1
     - A link on one leaf buffer has 31 - 6.5 - 8 - 2 = 14.5 ps, not 15 to
       17 ps, which is under the ECO's 15 ps margin, and about 3,990 links
       now share a leaf. Nearest first inside a leaf may also run a link
       from an earlier flop to a later one.
     - moderate
     - The budget now gives the measured figure. The scan-link class,
       same-leaf links included, is counted after every run and holds
       97 to 103 buffers (H2, H4, H5), so the leaf order was kept.
     - ``make hold-buffers`` on H2, H4, H5 and the release run
   * - HP2
     - The link counts did not add up to one chain: 2,968 links between
       clock nets were counted on chain 6, the 1,379 on one leaf over all
       of the top's scan flops.
     - minor
     - The budget names both counts with their scope.
     - The scan-order report of H2
   * - HP3
     - Latest first holds only between adjacent siblings. Leaving a
       subtree, its earliest leaf feeds the latest leaf of the next, with a
       high common point, and placement estimates and the ECO's steps move
       branches after the order is fixed.
     - moderate
     - The order is kept, and every link is timed after the ECO with the
       rest of the design, so a link that comes out early is padded there.
       The links between clock nets fell from 2,968 to 149 to 151, and the
       class costs about 100 buffers, so no reordering on extracted timing
       was added.
     - ``make hold-buffers`` and flat hold at SS and FF, H2, H4, H5 and
       the release run
   * - HP4
     - The plan spoke of hold at FF only, and the order is chosen at FF.
     - moderate
     - Hold is repaired at SS and FF in every stage and checked at both
       corners by the flat run and sign-off. The budget says so.
     - Flat hold at SS and FF, release run
   * - HP5
     - The ``query_ready`` register lies on an early branch about 150 ps
       before the rest at FF. A link out of it into a later flop would need
       about seven delay cells.
     - serious
     - Its branch is the earliest, so the tree order puts it last in chain
       6, where it drives ``scan_out[6]`` through the side buffer of its
       output path, as before. No link leaves it into a flop.
     - Chain trace of ``make scan-shift``, flat hold at SS and FF
   * - HP6
     - The links at ``scan_in`` and ``scan_out`` are port checks without a
       common path, and the plan did not budget them or keep the chain ends
       near the ports.
     - moderate
     - The ports keep their budgets of section Scan ports (the shift
       reference follows the mean arrival as in the functional mode). The
       class "scan links at the ports and partitions" stays at 6 buffers.
       The rule that a chain never ends on the first stage of a
       synchronizer is kept by the new stitch.
     - ``make hold-buffers``, release run
   * - HP7
     - Every flop changes its place in the chain, and the tester's view
       must come from the final layout.
     - moderate
     - The specification and the interface say that order, length and
       polarity come from the trace of the routed netlists, which ``make
       scan-shift`` and the integration guide's scan table take from the
       final netlists of every run.
     - ``make scan-shift``, release run
   * - HP8
     - Lockup latches were not considered.
     - minor
     - Not needed. Links between gated branches are few after the new
       order, and the class holds about 100 delay cells. A latch would add
       a half-cycle path in the functional mode, where the links are
       timed.
     - ``make hold-buffers``
   * - HP9
     - The plan's bank launch figure (pin at 130 ps at FF) disagrees with
       the clock table's expected 148 ps.
     - moderate
     - Measured again in the flat run of H2: the banks' registers came 17 ps
       before the top's at FF (255.7 to 258.3 against 274.8 ps), which is
       what the station's padding answered. The banks' delivery moved to
       220 ps (H4).
     - ``make clock-budgets``, H2, H4 and H5
   * - HP10
     - The balancing step brings every register subtree to the common
       arrival, so it would undo a lead on the station, and a lead made by
       delaying the rest would push the front end's delivery off its view.
     - serious
     - Confirmed by H3, where the lead given to the tree builder moved the
       whole tree 37 ps later. H3 was dropped, and H4 moves the banks'
       delivery instead, which the balancing step reaches.
     - H3 (clock stage), H4
   * - HP11
     - A station lead would move padding onto the station's hop into the
       front end, whose inputs were closed against 0 ps.
     - serious
     - No lead was kept. With the banks later instead, the station and the
       front end keep their clocks.
     - Flat hold at FF, release run
   * - HP12
     - The lead would also touch the request station, the station's scan
       links and the station's setup.
     - moderate
     - No lead was kept. The banks' later delivery shortens hold on the
       request station's hops into the banks, which keep 75 ps or more at
       FF (release 1.2 layout).
     - Flat hold at FF, release run
   * - HP13
     - Two ``HB3xp67`` give 50 ps, under the 52 ps that the plan derives,
       and 859 is no multiple of the bus.
     - minor
     - The repair pads each end to the margin with whatever cells it needs,
       some ahead of the fan-out to the four entries and some behind it, so
       the count is no multiple of the bus. The budget gives the
       requirement, not the cells.
     - ``make hold-buffers``
   * - HP14
     - The reference register read 6.8% early against its midpoint and the
       capture 5% late, so the 35 ps is not two 5% derates.
     - minor
     - The budget gives the measured early and late arrivals and calls the
       difference derate and early-late spread, which includes the clock
       port's transition on the early edge.
     - Flat hold report at FF
   * - HP15
     - The entries do not drive the banks' ``fill_data`` pins. They feed the
       fill register through the entry select, so the rejected lead would
       move padding onto that hop. The specification still says that the
       SLVT gates need no hold padding behind the L2 pins.
     - moderate
     - The budget names the right hop. The specification's clock-gate
       sentence was corrected. The derate against the port reference is
       the constraints' choice of a minimum of 0 ps from the mean arrival.
       A minimum output delay from the L2 side would recover it, and the
       integration guide lists that as an open point for the chip.
     - Review of the documents
   * - HP16
     - The margins (14 ps on global routes, 15 ps in the ECO) are not
       derived, and pads sized early are never taken back when the ECO
       moves a group.
     - moderate
     - The margins come from earlier runs against sign-off (the flow's
       comments give the misses they answered). The ECO's second pass
       repairs hold again after its balance, but pads are not removed,
       which stays a weakness.
     - Release run, sign-off hold
   * - HP17
     - The aim of 2,129 buffers is not derived by class, and the +30 ps
       setup at SS was not checked on ``l2_fill_data``, ``query_ready`` and
       the scan links.
     - moderate
     - The aim is half of release 1.2's count. The result is given by
       class with area in ``make hold-buffers``, and the flat run checks
       setup on every path, ``query_ready`` on its own.
     - ``make hold-buffers``, flat setup, release run

Spare plan and revision 2 reading
=================================

The spare plan and the rules for engineering changes (*Thiers-DFU
descriptor fetch unit*, sections Spare cells and Engineering changes) were
read together with revision 2 as it is to be made on the routed top of
release 1.4 (``STATUS`` bit 3 ``FILL_ERROR`` and ``ID`` 0x4446_5502), by a
reader who had no part in the plan, while the first placements with spares
ran and before any of their results or the change itself was made. Its twenty-four cases are listed as SR1 to SR24, where
major means a wrong value or a change that cannot pass sign-off as
planned, moderate a failed check or a rerun, and minor a figure or a text.
The figures come from the plan, the kit's Liberty and LEF files and the
flow's layer resistances and capacitances, since no run was made for this
reading. The fix and covering columns give what was done afterwards, with
the runs of the records "Spare cells" and "Revision 2 on spares".
The ``rev2-*`` and ``spare-check-rev2`` targets named below are those of
release 1.5 (commit 519e6e8). Release 2.0 builds revision 2 from its
sources and no longer has them (run record "Release 2.0 sources").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR1
     - An error beat in the last cycle with ``l2_link_up`` high, when
       ``core_reset_n`` is already low, is taken by the beat decode, since
       the link register falls one cycle after the reset. Beats in the 16
       cycles after a core reset ends are ignored, and the first cycle with
       the link up takes them again. An error on the second beat only, or
       on the first beat with a gap before the second, must set the bit as
       well.
     - minor
     - None needed in the logic: the flag's AOI21 takes the reset as its
       controlling input, so the bit is clear after every core reset whatever
       the beats of its first cycles. The interface now says when a set and a
       clear are seen.
     - Revision 2 bench ``fill_error``: error beats in every cycle from
       ``rst_n`` falling to the last cycle with the link down, one in the first
       cycle with the link up, the first beat only and the second beat only
       (``make rev2-bench``)
   * - SR2
     - The spare table offers AOI21 and OAI21 for the set and hold of a
       flag, and one OAI21 gives the set over the reset as readily as one
       AOI21 gives the reset over the set. The two forms differ after a
       core reset that reaches the top as a single cycle, which a two-cycle
       pulse at ``rst_n`` can give through its synchronizer. The reset nets
       nearest the fill buffer also include ``bank_rst_n[2]``,
       ``bank_rst_n[3]`` and ``top_rst_n``, which lead ``core_reset_n`` by
       a cycle.
     - moderate
     - As proposed. The flag's D is one AOI21 of its ``QN``, the inverted set
       term and ``u_reset_ctrl.core_reset_n``'s ``QN``, so the reset wins, and
       the flag clears with the counters.
     - Sign-off's equivalence of the revision 2 layout with the patched RTL
       (revision 2 run). Revision 2 bench: core resets in mid-traffic and over
       the ``pclk`` sweep
   * - SR3
     - After an APB reset alone, ``STATUS`` reads ``FILL_ERROR`` as the
       core holds it, as ``READY`` and ``LINK_UP`` already do, while the
       register table gives ``STATUS`` a reset value of 0. The bench
       compares the whole of ``STATUS`` with 0x3 in three places, which
       fails in any run with an earlier error fill.
     - minor
     - The register table gives ``STATUS`` bits 0, 1 and 3 as following the
       core across an APB reset, and the patched bench predicts bit 3 in every
       ``STATUS`` compare.
     - Revision 2 bench ``fill_error``: an APB reset alone in mid-traffic with
       the bit kept, and an access in the first cycle after it
   * - SR4
     - From the error beat the bit passes the flag (one ``clk`` cycle, two
       if it is set from the completion of SR12), up to 1 ns of crossing
       wire, stage 1 (one ``pclk`` cycle, two if it resolves late), stage
       2, and the read register, which takes ``STATUS`` in the setup cycle.
       The bit is therefore certain only in an access cycle that starts
       four ``pclk`` cycles and 2 ns after the beat. The interface's three
       cycles for ``READY`` hold only when stage 1 resolves at its first
       sample. A fault result can leave the result port within about 10 ns
       of the last beat, so a driver that reads ``STATUS`` as soon as it
       sees the fault may find the bit clear.
     - minor
     - The interface gives the bound by ``pclk`` edges from the setting or
       clearing ``clk`` edge (T + 2 and T + 3 cycles, 31 ns from the beat's
       cycle and 36 ns from ``rst_n`` at the nominal clocks).
     - Revision 2 bench: twenty error fills and resets swept over the ``pclk``
       period, every read held to both edges of the bound
   * - SR5
     - The reason takes ``FAULT_COUNT`` as error fills plus out-of-range
       queries. Two more hardware causes give fault results without an
       error fill: an instance line that still misses after its refetch
       (a lost bank tag word) and a descriptor tag word that still misses
       after its own fill. With ``FILL_ERROR`` clear, a fault is therefore
       not necessarily software's own.
     - minor
     - As proposed: the interface says that ``FILL_ERROR`` reports L2 data
       errors only.
     - Reading of the interface
   * - SR6
     - ``ID`` going from 0x4446_5501 to 0x4446_5502 takes the ``ID`` term
       out of read bit 0 and puts it into bit 1. Synthesis folds the
       constant into the read decode, and ``ID`` (0x000) and ``CONTROL``
       (0x004) differ only in ``paddr[2]``, so bit 0's ``ID`` term is
       likely shared with the ``COMMIT`` term and perhaps with the
       unmapped-address decode of ``apb_pslverr``. Taking it out then needs
       a new gate on bit 0's path with its own decode of address 0x000,
       and an input pin of the read register moved to that gate.
     - moderate
     - The change patches the D pins of ``apb_prdata`` bits 0, 1 and 3 behind
       their existing logic: an AO22 or AOI21 of the old D net with a decode of
       address 0x000 or 0x010 in the setup cycle, built from the address pins
       on spares (seventeen gates and a tie-high in the APB block). Every
       moved pin is in the change's mapping report. Revision bits on protected ties
       are left for the next base, since release 1.4's RTL is frozen.
     - Sign-off's equivalence and ``rtl`` check of the revision 2 layout.
       Revision 2 bench: ``ID`` and every register read
   * - SR7
     - A revision 1 driver that compares the whole of ``ID`` refuses
       revision 2, and the interface describes ``ID`` only as an
       identifier.
     - minor
     - As proposed, in the interface's register table.
     - Reading of the interface. Revision 2 bench: ``ID`` read
   * - SR8
     - The reach assumes a fix that leaves one register for a group and
       comes back, two legs of 60 um. Revision 2 sets its flag where the
       beats are decoded, in the south strip west of x = 160 um, and
       synchronizes it in the APB block in the east 50 um. The flag's output
       can then run more than 100 um from an x1 ``QN`` (17 fF and 4.1 kOhm
       for 100 um of M2 and M3), close to the 320 ps slew limit, on a
       crossing bounded at 1.0 ns.
     - moderate
     - The flag took group 11 (x = 96 um), its synchronizer group 12 (x = 106
       um) beside it, so the crossing wire is about 10 um. The long run is the
       synchronizer's output on ``pclk`` to the read term in the APB block.
     - Mapping report and sign-off's slew and crossing checks on the revision 2
       layout
   * - SR9
     - The set side needs one flop, a NAND3, an AOI21 and an inverter,
       which one group holds. The ``pclk`` side needs two flops, the
       ``STATUS`` read term and the two ``ID`` changes. If the release 1.4
       netlist has no net for ``paddr`` equal to 0x010 or 0x000, the two
       decodes of 12 address bits and the read terms take about 17 gates,
       among them seven NOR2 and three NAND3, where a group holds two NOR2
       and one NAND3. The APB block's two tiles give it about four groups.
     - moderate
     - The netlist was not searched for decode nets. The change builds both
       decodes from the address pins, and the APB side took 17 gates and a
       tie-high from four groups (19, 22, 23, 25) within the reach. No group
       density was changed.
     - Mapping report of the revision 2 run. ``make spare-check-rev2``: every
       register of the top still within 43.9 um of an unused spare of each kind
   * - SR10
     - About 3,000 of the south strip's registers stand behind the top's
       18 clock gates (2,048 fill entry bits, the 512-bit fill register,
       the 64-bit descriptor word and 384 request queue bits), and the
       trunk and the first buffer of the ``query_ready`` branch pass
       through the strip. The nearest leaf net of the ``clk`` tree is then
       most likely a gated one, which clocks the flag only when its entry
       loads, so the flag misses most beats and its reset.
     - major
     - As proposed. The change traces each leaf net back through buffers and
       inverters to its clock pin and takes only ungated leaves of the register
       tree (44 of ``clk``, 11 of ``pclk``).
     - Sign-off's equivalence and clock checks of the revision 2 layout. ``make
       rev2-flat``: clock pins off the tree 0
   * - SR11
     - One more sink at 60 um is 60 x 0.17 = 10 fF of wire and 0.5 fF of
       pin on any of M2 to M6 (0.15 to 0.19 fF a micron), not 6 fF. On M2
       and M3 at 41 ohm a micron the wire alone delays the new flop's
       clock by about 0.5 x 2.46 kOhm x 10 fF = 12 ps, and on M5 by about
       6 ps, so "within 5 ps of the leaf's other sinks" does not follow,
       nor does a leaf move of under 2 ps. The plan names neither the
       layer nor the wire rule, which the clock-structure check reads.
     - moderate
     - The plan's figures are corrected: about 10 fF for 60 um and about 12 ps
       on M2 and M3. The new clock wires are routed on M2 to M4 (SR16).
     - ``make rev2-flat``: register spread and insertion of the revision 2
       layout at SS and FF
   * - SR12
     - The set term reads ``l2_fill_valid`` and ``l2_fill_error`` from the
       pins, which share no clock path with the flag, just as
       ``l2_fill_data`` shares none with the entries (section Hold budget
       of the top). Each needs about 52 ps of delay beyond its input
       buffer, margin included. At FF the NAND3 and AOI21 give 16 to
       25 ps (the kit's LVT Liberty at 2 fF), which leaves 27 to 36 ps
       against about 30 ps from the group's BUFx2 and its one free
       inverter pair, before the flag's late clock (SR11) adds to it.
     - moderate
     - The flag keeps the beat-level set term, because a completion-based set
       would miss an error on a first beat whose second beat never comes when
       the link goes down. Its D path is padded with spares instead: a BUFx2
       and three inverter pairs. The first try without padding missed FF hold
       by 22.7 ps, the second with two pairs left +9.4 ps, and the third gives
       +14.6 ps, the base's margin.
     - Flow timing of the revision 2 layout and sign-off's hold at FF (revision
       2 run)
   * - SR13
     - Stage 1 to stage 2 has 31 - 6.5 - 8 = 16.5 ps at FF less the skew
       between the two flops (section Hold budget of the top). With each
       flop on a new clock wire of its own, up to 60 um long, the skew can
       reach about 12 ps (SR11), which leaves less than the 15 ps margin,
       and a delay cell between the stages shortens the time that stage 1
       has to resolve. The crossing table lists only ``READY`` and
       ``LINK_UP`` under status.
     - moderate
     - Both stages took the two flops of group 12 and the same ``pclk`` leaf.
       An inverter stands between them, as in every synchronizer of the design,
       because the scan flop has only ``QN``. The crossing table lists
       ``FILL_ERROR``.
     - Sign-off's crossing check of the revision 2 layout with the new
       ``[[crossing]]`` entry. Flat hold at FF on ``pclk``
   * - SR14
     - Every unused spare flop is an SDFH cell on no chain with its ``SE``
       on a tie net. The floorplan check fails a placed level with a scan
       flop on no chain, and it is part of the placement target of every
       level. The scan-shift trace fails on flops on no chain and on an
       ``SE`` pin that does not come from ``scan_en``. The first spare run
       therefore stops at placement in the bank (24 spare flops) and the
       front end (74).
     - major
     - As proposed. The floorplan check sets spare flops apart by name, and the
       scan trace by their ``SE`` on a group's tie cell, so a used spare that
       took a register's name is still set apart. No refusal case was added for
       either.
     - ``make place-*`` and ``make scan-shift`` of the release 1.4 run (152
       spare flops outside the chains) and of the revision 2 layout
   * - SR15
     - A used spare flop keeps ``SE`` and ``SI`` on the tie, so it also
       captures its functional D in shift and holds a state that no
       pattern sets. After a ``STATUS`` read, chain 7 then captures an
       unknown into ``apb_prdata[3]``, and the flag's set and reset logic
       is not tested.
     - minor
     - As proposed: the integration guide lists the three flops and the mask on
       ``apb_prdata`` bit 3.
     - Scan trace of the revision 2 netlists (``make rev2-scan-shift``)
   * - SR16
     - With the used spares as the only exceptions of the frozen table, the
       change cannot pass. It must also move existing pins (the loads of
       read bits 0, 1 and 3 ahead of ``apb_prdata``), add a branch to one
       ``clk`` and one ``pclk`` leaf net of the frozen tree, take pins off
       the used groups' tie nets, and add loads to ``core_reset_n``, the
       set term's sources and ``paddr``. Widening the exceptions to whole
       nets or layers would stop the table from catching a stray edit. The
       base layers are not defined either. ASAP7 cells have their pins on
       M1 and the top routes from M2, so every reconnected pin changes a V1
       via and M2.
     - major
     - The frozen table holds the base layers (every cell in its place), pins,
       outline and the clock tree, with the three used flops, under both names,
       as the only exceptions, and the wires of M8, M9, V7 and V8. Nets are not
       listed: the change's own report lists every net that it routed (64), and
       ``make rev2-layers`` compares both layouts net by net and layer by layer
       and finds no other net changed. The new wires keep to M2 to M4, every
       new pin lands through V1, and four nets that gained a pin lose old wires
       on M5 to M7.
     - Sign-off of revision 2 with its frozen table, and ``make rev2-layers``
   * - SR17
     - An unused spare flop has its clock pin on a tie net, so the timer
       may list it as a register without a clock, or its D pin as an
       unconstrained endpoint. The level's constraint check fails on
       unconstrained endpoints and runs on the placed level, after the
       spares are in, and every level's sign-off timing now carries these
       flops. Neither has been run with spares.
     - moderate
     - The placed levels' setup reports list the spare flops as unclocked pins
       (24, 74 and 54). The constraint check now fails on any unclocked
       register pin that is not an unused spare flop's, and is shown to refuse
       one.
     - ``make check-constraints-*`` on every placed level, ``make
       check-constraints-rejects``
   * - SR18
     - No equivalence run covers ``dfu_top`` or any routed netlist, and the
       partitions' runs read the placed netlists, which now hold unused
       spare flops with constant inputs and open outputs. In revision 2 the
       RTL keeps the flag in ``u_fill_buffer`` and the synchronizer in
       ``u_apb_regs``, while the netlist has them as spare cells of the top
       under other names, so a comparison without a map finds unmatched
       registers on both sides.
     - moderate
     - Sign-off's equivalence compares each level's routed netlist with its
       synthesis, and at revision 2 the changed layout with the patched RTL as
       synthesized. The used spare flops take the RTL's register names, so no
       map is needed.
     - Sign-off's equivalence of every level (release 1.4 run) and of the
       revision 2 layout
   * - SR19
     - The spare check skips every pin of a spare listed as used. A used
       AOI21 with one input taken off the tie and left open, or a used flop
       with ``SE`` or ``SI`` lifted off the tie, passes. The reach rule
       still applies after the change, and once two of the APB block's
       groups have lost their NAND3 or NOR3 the check may fail on the
       block's registers although nothing is wrong.
     - moderate
     - As proposed for inputs and outputs: a used spare must have every input
       on a net and its output driving one, and a copy with one open input is
       refused. The reach rule still holds for the unused spares after a
       change, and passes at revision 2.
     - ``make spare-check-rev2`` and ``make spare-check-rev2-rejects``
   * - SR20
     - The four-state reset check reads the RTL. The revision's gates exist
       only in the netlist of the change, where an unknown from power-up
       can stay in the flag if its reset is not the controlling input of
       the last gate (SR2), and the unused spare flops stay unknown for
       ever with their clocks tied. Nothing checks ``STATUS`` bit 3 for
       unknowns after both resets at gate level.
     - minor
     - The four-state reset check now also runs on the revision 2 routed
       netlists with the base's partitions and the kit's cells, reading
       ``STATUS`` after each reset.
     - ``make rev2-reset-check``
   * - SR21
     - One ``TIELOx1`` holds the 42 inputs of its group, the ``CLK``,
       ``D``, ``SE`` and ``SI`` pins of both flops among them, nearly 40 fF
       at SS in the kit's Liberty plus the wire around a spread group. The
       tie net carries ``dont_touch``, so repair cannot split it if it
       breaks a fanout, capacitance or transition limit.
     - minor
     - No limit is broken: sign-off's electrical checks pass at every level
       with the spares.
     - Sign-off's electrical group, release 1.4 run
   * - SR22
     - The spare flops go without ``dont_touch`` because the tree builder
       stops on a ``dont_touch`` register, yet their clock pins are tied,
       so the builder never sees them. Unprotected, they may be resized or
       removed by repair and by the ECO stage.
     - minor
     - The plan gives the reason: a tied clock pin is no sink of any tree. The
       flops stay free of ``dont_touch``, and the spare check refuses a changed
       or missing spare.
     - ``make spare-check`` on the release 1.4 layouts
   * - SR23
     - A group holds 18 spares (2 + 2 + 2 + 1 + 1 + 1 + 1 + 1 + 1 + 1 +
       3 + 1 + 1), not 19, and with its tie these make the 2.38 um2 of the
       kit's LEF. The unit's leakage of 1.3 uW counts the bank's 12 groups
       once. The four banks and the front end alone hold 85 groups, or
       1.5 uW at 18 nW a group, before the top's are added.
     - minor
     - As proposed: 18 spares a group, and 2.0 uW for the 112 groups of the
       unit with its four banks.
     - Reading of the specification. ``make spare-check``
   * - SR24
     - "The ECO" already names the stage on the routed layout that repairs
       slew and hold with new cells, trims the clock balance and pads hold
       to a 15 ps margin. The definition of revision 2 calls the
       engineering change the ECO too, and its stage must add, move and
       resize nothing, with any hold padding made from spares.
     - moderate
     - The stage is called the spare change. It adds, moves, resizes and
       legalises nothing, and its hold padding is made of spares. Its targets
       are read from sign-off's frozen table, which the project does not test.
     - Frozen table of the revision 2 sign-off and ``make rev2-layers`` (cells
       added, removed and moved: 0)

Release 2.0 reading
===================

The changes of release 2.0 (revision 2 and its straps in the sources, every
flop in a chain, the port buffers at their pins with the spares out of the
pin strips, and the L2 link's virtual clock) were read by a reader who had
no part in them, from their commits and working trees, before the
integration runs (run record "Release 2.0 integration"). The reading made
no run but two small timing sessions of a four-cell netlist. Its sixteen
cases are listed as NB1 to NB16, with the severities used above. The fix
and covering columns give what was done afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - NB1
     - The hand-off's constraint writer stops at the L2 link's latency line
       (it refuses a sign-off procedure inside a routed branch), and the
       corner writer reads only a source latency, so ``make handoff``
       cannot pass for the top.
     - major
     - The corner files carry ``l2_clock`` as a virtual clock with its source latency at the mean of that corner, and the files for both corners keep the reference register, which is the more pessimistic form at the link's inputs (up to 29.8 ps at SS) and reads the outputs up to 8.0 ps better. The integration guide tells the chip team to time the link with the corner files.
     - ``make handoff`` on the integration build (corner files within 0.0002 ps of the flow on the link's 317 ports); ``make handoff-corner-rejects``
   * - NB2
     - The top's sessions now give SS and FF a mode each, but the port
       slack, hand-off and corner scripts still read the constraints once,
       into the first mode, and then ask the FF mode for paths.
     - major
     - Not as found: the hand-off's sessions set no ``constraints_by_corner``, so they were plain two-corner sessions in the fallback form. The flow's own form is now timed apart, one mode a corner (``MODE_flow.csv``).
     - ``make handoff-corner-check`` on the integration build
   * - NB3
     - The tie cells' outputs are on M1 only, so a strap flip touches at
       least V1 and M2, and V2 and M3 where the router climbed, not
       ``M2-M3`` as the change claimed.
     - major
     - The specification gives V1 and M2 as the least a flip touches and
       the layers of each bit as routed; the strap check lists them per
       bit from the DEF.
     - ``make revision-straps`` on trial 4 (M2 and V1 at six bits, M2 to
       M3 with V1 and V2 at two)
   * - NB4
     - The virtual clock launches the link at the ideal mean, so the
       padding is about halved, not removed, and the L2 side's own clock
       spread is no longer in the model. The specification does not say
       that the 500 ps budget includes it.
     - moderate
     - The specification and the clock-tree note state that the budget is
       counted from the registers' mean and holds the L2 side's clock
       spread, as the mean-arrival convention gives it for every port.
       The fill data's remaining padding is listed as open.
     - Run record "Fill data hold" (888 to 491 buffers); trial 4 (657)
   * - NB5
     - The flat run's mean covers every register of the unit, the layout's
       the top's own, up to 15 ps apart at FF, more than the top's 14 ps
       routed hold margin on the fill entries.
     - moderate
     - None in the constraints: the flat run is the judge, and its hold
       must pass as it stands.
     - ``make targets-flat`` on trial 4: hold +7.1 ps at FF, +18.7 ps at SS
   * - NB6
     - The virtual clock's latency is set without ``-source`` and the
       propagated clocks include it, which the layout tool may drop after
       the tree.
     - moderate
     - The latency is a source latency, and only clocks with a tree are propagated. A small test gave the same slacks in the flow's timer and OpenSTA for either form.
     - ``make handoff-sta`` on the integration build (every difference on the link put to delay calculation, at most 0.45 ps)
   * - NB7
     - The port buffers go back to ``PLACED`` at the end of placement, so
       they are not held through the later repairs as the specification
       said.
     - moderate
     - The specification now says they are released to the legaliser after
       placement, and the pin strip check on every final layout reports
       each buffer's move and fails beyond its bound.
     - ``make spare-check`` on trial 4 (farthest buffer 6.7 um from the
       row site nearest its pin, bound 9 um)
   * - NB8
     - A held port buffer sized past its two-site padding would overlap its
       neighbour.
     - moderate
     - The pin strip check fails on a port buffer that overlaps another
       cell.
     - Refusal case of ``make spare-check-rejects``
   * - NB9
     - The passing model check was made on a tree with uncommitted changes
       while the front end was being rebuilt.
     - moderate
     - To be run again on the release 2.0 layouts at the release commit.
     - Open: the model check was not run on trial 4
   * - NB10
     - Four of the top's scan pins lie 45.5 um from the nearest rows beside
       the banks, the kind of pin wire that put the front end's model off.
     - moderate
     - None yet: the top's model check passed at its worst arc
       (``scan_in[3]``, 1.47 ps) on the port buffer build. Listed as a
       weakness.
     - Run record "Port buffers at their pins"
   * - NB11
     - The strap pairs stood at (194.022, 1.62) um, inside the top's
       2.7 um south pin strip, among the L2 and APB port buffers.
     - moderate
     - The floorplan places them one row group above the strip (2.7 um
       clear of it), 16 um from the east edge.
     - ``make revision-straps`` on trial 4
   * - NB12
     - The sticky flag and its synchronizer are now scanned. Nothing said
       that a core reset must follow scan, or that a capture crosses
       ``clk`` and ``pclk`` at the synchronizer's first stage.
     - moderate
     - The specification's scan section and the integration guide require a
       core reset after scan and a capture that pulses one clock at a time,
       naming the eleven registers that capture from the other clock.
     - Reading of the specification; ``make scan-shift`` on trial 4
       (chain 6 4,138 flops, chain 7 328)
   * - NB13
     - The hand-off read the revision from the RTL's text, so after a strap
       change the manifest would name the wrong revision.
     - moderate
     - The manifest's revision is the number that the top's straps in ``final.def`` give, and the hand-off fails when it differs from ``REVISION`` (the RTL's for a base build, the change's own for a spare change).
     - ``make handoff-revision-rejects`` (a wrong revision and a wrong strap refused)
   * - NB14
     - The strap check and the scan shift took the newer of the placed and
       routed files by date.
     - minor
     - The strap check and the scan shift take a level's routed file only when every stage from placement on is current by its sums and no output is older than its sum, else the placed one, and the log names the choice.
     - ``make layout-stage-rejects``
   * - NB15
     - The README still listed the removed ``rev2-*`` targets.
     - minor
     - The Use table and the Targets section name the current targets.
     - Reading of the README
   * - NB16
     - The budgets document, the specification and the README still gave
       the reference-register padding, and paths between ``l2_clock`` and
       ``pclk`` were not looked for.
     - minor
     - The three texts describe the virtual clock. Paths between ``l2_clock`` and ``pclk`` were not looked for, and stay a listed weakness. Sign-off's crossing check on trial 4 found one unlisted crossing from ``pclk`` to ``clk``, which was the scan stitch's fault (run record "Release 2.0 integration"), not the link.
     - Reading of the three texts; sign-off's crossings group on trial 4

Resets across the crossings
===========================

A testbench run after the integration builds found that a reset of one
domain could disturb a crossing that the other domain was still using. Each
end of a handshake was reset by its own domain, so a core reset withdrew
the counter snapshot's acknowledge and reloaded the snapshot while the APB
side could be sampling it, and an APB reset cleared the counter copy that
reads return. The configuration load had the same form in the other
direction. It is the only RTL change made after release 2.0's sources
were fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - Counter reads started in the first ``pclk`` cycles after an APB
       reset return 0 while the counters are steady.
     - major
     - The counter copy keeps its value through an APB reset, and the APB
       side leaves reset only when its first counter round has filled it.
     - ``+test=counter_resets``, first part
   * - CR2
     - Through a core reset held for microseconds the APB side keeps the
       counts from before it, because no round completes while the core is
       held.
     - major
     - The answering side of every crossing handshake has no reset. Its
       acknowledge follows the synchronized request, so rounds go on
       through a core reset and carry the cleared counts.
     - ``+test=counter_resets``, second part
   * - CR3
     - A core reset in an open round reloads the snapshot up to two
       ``pclk`` cycles before the APB side samples it, inside the 1.0 ns
       bound of the crossing, so a read can return bits of two snapshots.
     - major
     - As CR2. The snapshot changes only at the edge where the acknowledge
       rises. The configuration load is answered only while the APB side is
       out of reset, and an answer given is left alone.
     - ``+test=counter_resets``, third part (a core reset at each ``clk``
       cycle of a round), with the handshake check bound to the top in the
       project's own runs

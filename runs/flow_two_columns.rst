Outline in two bank columns
===========================

Release 1.0 stacked the front end and four banks of 144.612 x 86.4 um in one
column, 210.006 x 489.24 um (102,743 um2), and missed the top's goal of at
most 85,000 um2. These runs rebuilt the bank as 94.554 x 132.3 um with its
data SRAMs upright in one row, and the top with the banks in two columns of
two under the front end. The RTL and the testbench did not change. Slack is
in ps at SS from the flow's own extraction unless sign-off is named, hold at
FF.

Bank
----

The data SRAMs stand along the south edge as two facing pairs around
channels of 13.8 um, with the tag SRAM in the 47 um band above. Global
routing had no overflow at the first try and detailed routing no violation.

=====  ===============================================  ========  ==========  ===========================
run    change                                           setup     hold (FF)   result
=====  ===============================================  ========  ==========  ===========================
B1     first outline, record bits in their halves       +71.9     +3.0        sign-off PASS but for the
                                                                              record, hold +0.2 ps
B2     routed hold margin 4 to 8 ps, ECO hold 3 to 6    +71.0     +6.0
B3     bits 255:0 in the east pair and at the east      +87.1     +6.3        sign-off PASS but for the
       end of the north edge, scan pins above the                             record: setup +69.7, hold
       SRAM row                                                               +5.2 ps
=====  ===============================================  ========  ==========  ===========================

In B1 sign-off read hold at +0.2 ps on ``fill_data[349]`` into
``input_record[349]`` at FF. The fill inputs' hold budget counts from the
earliest register of the fill gate's subtree, and in the taller bank those
522 registers spread over 21 ps at FF, so the margins went up (B2). B3 moved
the record pins for the top's crossing plan (below). The bank's own
insertion is about 205 ps, 35 ps more than the 86.4 um bank's, because its
clock pin lies up to 180 um from its farthest register. Built at source
latencies of 250 and 223 ps, the bank's DEF and views were identical.

Top
---

=====  ===============================================  ===============  ===============================
run    change                                           placement WNS    global routing
=====  ===============================================  ===============  ===============================
T1     rows in the gap between the columns, the         -239.2           537,567 tracks over at first,
       platform's mean signal wire (32 ohm/um)          (+80.4 before    still about 250,000 after
                                                        legalisation)    iterations: stopped
T2     gap without rows, signal wires estimated on      -704.9
       M6 and M7
T3     a second repair round after legalisation         +72.3
T4     chain gates held in place (no regions)           +100.2           32,508 over: GRT-0116
T5     one buffer a column on fill and request nets     +108.1           8,807 over: GRT-0116
T6     bank pins reordered (B3), station registers      +115.6           524 over; setup +4.2,
       held under their front-end pins                                   hold buffers 8.88%
T7     channel under the front end 11.88 um                              1,200 over; hold buffers 9.98%
T8     middle channel 11.88 um                                           26 over; setup +1.3
=====  ===============================================  ===============  ===============================

T1 put 2,984 cells in the gap beside the first row (2,129 of them repair
buffers and 343 station registers) and 1,350 beside the second. Their wires
overflowed the gap's vertical tracks by about 36,000. Repair at placement
had also placed 1,885 buffers over the banks, where there are no rows, and
legalisation moved them up to 113 um. The fix was rows only in the strips
and channels, and estimates of the top's signal wires on M6 and M7, the only
layers that cross a bank. T2 still legalised buffers up to 221 um away, so
T3 repairs once more on the legalised wires.

T3 first held the chain gates to their channels with region constraints.
The legaliser then kept every other cell out of those regions, and pushed
the 521 response station registers into the north strip. T4 places the chain
gates under their bank pins and holds them through global placement, as the
registers of the named regions are held. Its global routing overflowed in
the middle channel, where the trees of the fill and request nets, each with
a pin on all four banks, joined the two columns. T5 gives each such net one
buffer a column, held in the south strip or under the front end. Its
overflow moved under the front end, at x = 70 to 130 um, where the west
column's record bits 511:256 ran across to their front-end pins at 137 to
199 um.

T6 is the crossing plan of the floorplan. Bits 255:0, whose front-end pins
stand over the gap, join under the front end from bank pins at the bank's
east end, beside the gap in both columns. Bits 511:256 cross in the middle
channel and reach the east column's first-row bank, whose pins stand in
the mirror image of their front-end pins. That cut the widest cut under the
front end from about 470 to 330 wires. The remaining overflow, beside the
first row's control pins, went when that channel grew to 11.88 um (T7), and
the middle one's, where the crossing passes the second row's pins, when it
grew too (T8). The die is then 210.006 x 391.5 um, 82,217 um2.

T8 routed with no violation, and its ECO added 13 cells. Its final setup was
+19.0 and FF hold +10.1 ps. Sign-off then refused its netlist at once:
the chain's nets had the names of its gates (``response_chain_0_east``),
which the netlist reader takes as one object. The nets were renamed.

Clock and hold
--------------

=====  ===============================================  ========  ==========  ============  ==============
run    change                                           setup     hold (FF)   hold buffers  top registers
                                                                                            (SS mean)
=====  ===============================================  ========  ==========  ============  ==============
T8     as above                                         +19.0     +10.1       8.78% (grt)   363.2
T9     front end rebuilt at 182 ps, nets renamed        +5.8      +10.4       11.83%        442.1
T10    15 ps clock lead on the fill buffer's entries    none      none        RSZ-0060      stopped at CTS
T11    no hold repair at the clock-tree stage           +16.1     +10.1       10.36%        442.1
T12    SLVT ICGx3 clock gates at the top                +20.1     +10.1       7.06%         370.2
=====  ===============================================  ========  ==========  ============  ==============

The first routed top delivered the banks' clock pins at 180.9 to 206.2 ps
and the front end's at 181.8 ps, against the 250 and 205 ps of release 1.0,
because the whole tree is about 65 ps shorter. The bank's source latency
became 195 ps, its layout unchanged, and the front end's 182 ps, for which
it was rebuilt (setup +57.9, hold +7.0 ps in the flow). T9 then put 5,642
hold buffers in the top, 11.83% of its cell area against the 10% limit.
Two thirds of them padded the fill buffer's 2,048 entry registers, whose D
pins take ``l2_fill_data`` straight from the pins and whose scan links run
between them, and 512 the hops from the banks into the response station.
Sign-off's timing of T9 at FF read the entries' clock 44 ps after the
registers' mean, from which the pins' hold budget counts, though at SS they
were balanced. They sit behind eight of the kit's LVT ICGx1 gates, which
speed up less from SS to FF than the tree's SLVT buffers.

A clock lead asked for the entries (T10) moved the gated branches by about
430 ps and the clock-tree stage ran out of hold buffers, so it was dropped.
Without hold repair at the clock-tree stage (T11), whose estimates had
padded the station hops 48 ps beyond what the routed top needs at FF, the
share fell only to 10.36%. With SLVT ICGx3 gates at the top (T12) the tree
came out 72 ps shorter, the entries arrive with the rest, and the share
fell to 7.06%. In T12 the top delivered the banks' pins at 194.8 to 208.5 ps
and the front end's at 183.9 ps, within 15 ps of the new latencies.

=================================  ==============================
T12, flow figures                  value
=================================  ==============================
global routing overflow            54 tracks (M2 33, M4 15, M6 6)
router violations                  0
ECO cells added                    137
setup at SS                        +20.1 ps
hold at SS and FF                  +28.6 and +10.1 ps
``query_ready`` branch at SS       131.2 ps
SLVT share                         3.31%
=================================  ==============================

Sign-off of T12
---------------

Sign-off of the T12 top failed on the slew limit alone among its first
groups: 35 pins over 320 ps at SS, the worst 374 ps at
``response_chain_192_east/B``. Thirty-two were the ends of the bank
response wires that cross a bank on M7 to their first gate, the second
row's up to the channel under the front end and ``u_bank0``'s bits 511:256
down to the middle channel, about 150 um with no room for a repeater. The
bank's outputs had been sized for the 5 fF of the budget. The other four
were the top's own nets over the banks, which the flow's extraction had read
within the limit. The bank's response outputs were given 25 fF (B4), and
the top's slew repair on routed wires was set to keep 20% of each limit in
hand (T13). That setting was read after the repair's options had been made,
so it never took effect, which was found only at T17 and then put right in
the ECO (below).

=====  ===============================================  ========  ==========
run    change                                           setup     hold (FF)
=====  ===============================================  ========  ==========
B4     response outputs sized for 25 fF                 +79.4     +6.1
=====  ===============================================  ========  ==========

Latency and balance
-------------------

=====  ===============================================  ========  ==========  ============  ===================
run    change                                           setup     hold (FF)   hold buffers  front end's pin,
                                                                                            banks' mean (SS)
=====  ===============================================  ========  ==========  ============  ===================
T13    B4 banks (slew margin set, not in effect)        +23.3     +10.2       7.91%         201.0, 187.5
T14    front end rebuilt at 190 ps                      +22.9     +10.1       7.77%         196.4, 183.0
T15    second row's clock pins asked 22 ps later        none      none        none          stopped at CTS
T16    tree builder's skew limit 55 ps                  none      none        none          stopped at CTS
T17    repeaters beside the long bank pins, hold        +29.4     +14.4       9.29%         188.1, 178.0
       repair keeps 30 ps of setup, ECO hold 15 ps
=====  ===============================================  ========  ==========  ============  ===================

T13 delivered the front end's pin at 201.0 ps, 19 ps from its 182 ps, so
its latency became 190 ps, the mean of T12 and T13, and it was rebuilt (T14:
setup +53.9, hold +6.9 ps in the flow). T14 is the layout that the first
release run built and signed off (commit ab0bfd9). The bank and the front
end passed there. The top failed three ways:

* Sign-off's electrical group read 32 pins over the slew limit, up to
  354 ps, at the far ends of the bank response wires even with the 25 fF
  outputs, since a partition's port buffer does not carry 150 um of M7.
* Sign-off's slack group read hold at -1.3 ps on ``query_data[3]`` into the
  front end at FF, where the flow read +10.
* Flat timing (``make targets-flat``) read setup at -9.2 ps from
  ``l2_fill_data`` into ``desc_word`` and hold at -2.0 ps into
  ``scan_out[6]``. Read flat, the top's registers stood 40 to 60 ps before
  the partitions' registers, and the port budgets count from the mean of
  all, so the flat reference lay about 56 ps later than the flow's. The
  flow had put 240 ps of hold padding ahead of the fill buffer's shared
  input net for the entries, which ``desc_word`` shares.

``make clock-budgets`` also failed T14 on the partitions' balance: the
second row's registers 22.6 ps before the partitions' mean and the front
end's 23.0 ps after it, against 20 ps. The builder balances a partition
from its view's insertion and is bounded on skew rather than asked to close
it. Asking the second row's clock pins to come 22 ps later (T15) made the
whole tree about 120 ps deeper, with the top's registers at 493.6 ps. The
builder's own message (CTS-0911) said that it kept 43 ps back out of the
30 ps limit and asked for about 53 ps, but at 55 ps (T16) the front end's
registers still stood 46 ps after the top's and the banks' deliveries moved
17 ps off their latency. Both were stopped after the clock tree and dropped.

T17 gives each bit whose first gate stands in the other channel a BUFx6f
repeater beside its bank pin, held there, lets hold repair keep 30 ps of
setup in hand so that padding goes on the branches of a shared net, and
holds hold to 15 ps in the ECO. Its flat timing passed (setup +10.4 ps,
hold +6.9 ps at FF, flat spread 48.4 ps at SS), and sign-off's slack group
passed, but four pins still read over the slew limit, up to 334 ps. Repair
before routing had sized 761 of the repeaters and 803 of the column buffers
down to BUFx3 and BUFx2. The ECO now sizes them back up before it repairs
(to BUFx6f, then BUFx12f for the column buffers, after two fill pins of
``u_bank0`` still read 313 and 334 ps at BUFx6f). At BUFx12f one column
buffer's own input read 324 ps, so the ECO's slew repair keeps 30% of each
limit in hand (T17 ECO). T17's deliveries put the
banks' latency at 180 ps (layout unchanged) and kept the front end's 190 ps,
and left the front end's registers 20.3 ps after the partitions' mean, 0.3
ps over the balance budget.

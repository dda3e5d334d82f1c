Port buffers at their pins
==========================

The hand-off's model check failed on release 1.4 at one arc of the front
end: ``filled_desc[52]`` setup, falling, at SS, where the model read
10.38 ps less slack than the routed level against the check's 10 ps bound.
These runs place every port buffer of every level at its pin, keep the
spare groups out of a strip along each edge with pins, and rebuild all
three levels from the floorplan with the RTL, constraints and the rest of
the flow unchanged. Every run used four threads, and the layouts below are
those of commit ef88fe1.

Cause
-----

``buffer_ports`` put a buffer on every port before global placement, and
nothing held it there. The placer pulled each buffer toward the logic it
serves, and repair sometimes replaced a buffer with inverters of its own.
The buffer of ``filled_desc[52]`` stood beside its register in the north
rows while its pin is on the south edge, so the outside driver of the
constraints drove 79 um of routed wire (17 fF). The routed front end, SS,
budgets counted from the clock port:

.. code-block:: text

     Cap    Slew   Delay    Time   Description
   17.49  108.93   35.76 1051.88 v filled_desc[52] (in)
          127.79   24.89 1076.77 v input93/A (HB2xp67_ASAP7_75t_L)
    2.35   43.36   82.61 1159.39 v input93/Y (HB2xp67_ASAP7_75t_L)
           43.38    0.52 1159.90 v filled_desc_q[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          177.16   slack (MET)
   Net filled_desc[52]: wire capacitance 17.02, pin (53, 0), load input93/A (42, 64)

The model puts that capacitance on its pin as one lump, where the driver
is slower than into the distributed wire, and its setup arc for the pin was
characterized for another input slew:

.. code-block:: text

   17.49   92.39   48.53 1064.65 v filled_desc[52] (in)
           92.39    0.00 1064.65 v u_model/filled_desc[52] (dfu_fe)
                          166.78   slack (MET)

The same held at every level. On release 1.4's layouts the pin strip check
(below) finds 469 port buffers of the bank, 232 of the front end and 88 of
the top more than 9 um from the row site nearest their pin, 32 front-end
ports (``cfg_heap_base``, ``rst_n``, ``scan_in[0]``) and four top ports
(``scan_in[5:2]``) whose buffer had become a repair inverter, one spare of
the bank's group 11 in its north strip and all of the top's group 15 1.35 um
under its north edge, beside the ``query_ready`` pin.

Change
------

``flow/lib/port_buffers.tcl`` runs right after ``buffer_ports``. It places
each port buffer at the row site nearest its pin, legalises the buffers
with two free sites on their right, holds them FIRM through global
placement and repair, and marks the net between pin and buffer
``dont_touch``, so that repair neither removes the buffer nor puts a cell
ahead of it. Repair may still size the buffer in place; at placement none
was resized, and the later stages sized them in place as before (BUFx2,
HB1 to HB3 and a few BUFx4 and BUFx6f). ``flow/lib/spares.tcl`` moves
every group's site out of the strip of each edge with pins and a further
2 um, and each level's ``setup.tcl`` gives its strip (specification,
section Spare cells). The new ``checks/pin_strip_check.py`` runs with the
spare check on the placed and the final layouts, and ``make
spare-check-rejects`` shows it refusing a buffer moved 20 um from its pin,
a port whose net reaches logic beside its buffer, and group 0 moved into
the north strip:

.. code-block:: text

   FAULT port buffer input1 of fill_data[0] stands 22.8 um from the row site nearest its pin (bound 9 um)
   FAULT port rsp_valid has no buffer of its own: output1091, _04154_ on its net
   FAULT spare spare_g00_tie stands 0.81 um from the N edge, inside its pin strip of 4.59 um

After the change the same path of the front end reads 0.74 fF on the pin
net, and the model agrees:

.. code-block:: text

    0.74   11.38    2.50 1011.02 v filled_desc[52] (in)
           11.38    0.06 1011.08 v input93/A (BUFx2_ASAP7_75t_L)
   17.65   88.12   51.21 1062.29 v input93/Y (BUFx2_ASAP7_75t_L)
                          182.72   slack (MET)     routed
    0.74   11.64    2.51 1011.03 v filled_desc[52] (in)     model

Before and after
----------------

Release 1.4's layouts against this build. The model check is ``make
model-check`` (every level, both modes, SS and FF), the distances come from
the pin strip check and the reach from ``make spare-check``, on the final
layouts. Setup at SS and hold at FF are the flow's own final figures, and
sign-off's for the partitions.

=================================  ===================  ===================
figure                             release 1.4          this build
=================================  ===================  ===================
model check, bank (worst arc)      -8.08 ps, PASS       -0.45 ps, PASS
model check, front end             -10.38 ps, FAIL      -0.51 ps, PASS
model check, top                   -4.10 ps, PASS       -1.47 ps, PASS
buffer from its pin, bank          83.5 um              14.7 um
buffer from its pin, front end     129.1 um             11.3 um
buffer from its pin, top           132.6 um             46.4 um
buffer from nearest site, bank     76.2 um              6.7 um
buffer from nearest site, f. e.    129.1 um             1.6 um
buffer from nearest site, top      138.4 um             3.1 um
spare reach, bank / fe / top       40.9 / 26.4 / 28.4   34.0 / 26.9 / 33.4
spare groups, bank / fe / top      12 / 37 / 27         12 / 38 / 27
flow setup, hold, bank (ps)        +91.0, +6.2          +64.6, +7.0
flow setup, hold, front end (ps)   +72.0, +7.1          +44.7, +7.1
flow setup, hold, top (ps)         +47.7, +14.6         +47.2, +15.0
sign-off setup, hold, bank (ps)    +92.1, +4.9          +71.2, +3.6
sign-off setup, hold, f. e. (ps)   +76.2, +5.3          +49.2, +5.6
bank register clock, SS mean       413.5 ps             455.0 ps
top register clock, SS mean        404.2 ps             417.2 ps
hold buffers, bank                 758 (5.86%)          792 (7.08%)
hold buffers, front end            2,537 (3.02%)        2,493 (2.96%)
hold buffers, top                  1,328 (3.09%)        1,745 (4.24%)
=================================  ===================  ===================

The remaining distances from a pin are those of pins with no rows nearby:
the bank's outer fill pins under its SRAMs (8.5 um to the nearest site),
the front end's ``scan_in[1]`` beside a register file (10.9 um) and the
top's ``scan_in[5:2]`` beside the banks (45.6 um). The top's worst model
arc is ``scan_in[3]`` for that reason.

The front end's setup fell by 27 ps at the flow's final timing. Its worst
path is now ``u_descriptor.f2_heap[3]`` to ``f3_desc_line[38]``, an adder
chain whose registers stand where they stood in release 1.4 (x = 43 to
67 um) and whose clocks are as far apart (30 ps). Its logic, as repair
rebuilt it, takes 888 ps, against 855 ps on release 1.4's worst path into
the same registers, and the next path is 14 ps better.

The bank's worst path is still ``req_op[1]`` into the fill clock gate's
enable. Its budget counts from the registers' mean clock, which came 52 ps
later, while the gate's clock came 46 ps later, and the gate now stands in
the west channel (setup +64.6 ps against +91.0 in the flow's timing).

The bank's clock tree came out three levels deeper (9 against 6), and its
registers' clock 41.5 ps later at SS. The tree builder put the root buffer
beside the clock pin instead of 30 um inside, and the gates followed four
levels down. Hand runs of the tree stage in a scratch folder point to the
placement of the logic between the registers, not to the port buffers.
Release 1.4's placement gave a tree of 5 levels and a register mean of
424 ps, and still 5 levels (419 ps) with the new port buffer places moved
in. The new placement gave 7 to 9 levels and 452 to 485 ps, also with
release 1.4's places of all registers and gates, of the fill registers or
of the spares moved back. The flow's own run reads 474 ps there. The root
stood about 105 um up in every shallow tree and 123 to 126 um up in every
deep one, and nothing in the flow bounds that.

At the top the banks' registers are therefore later against the front
end's, the tree balances the top's registers to them, and the result
outputs, whose budgets count from the top's own registers, took 773 hold
buffers, while the banks' responses into the station need none (193
before). The bank's own insertion is now 235 ps against its budget of
215 ps (*Thiers-DFU descriptor fetch unit*, section Latency and port
budgets).

Sign-off
--------

``signoff run signoff/dfu_fe.toml -j 4`` (39 minutes) and the bank's
(16 minutes) passed every check but ``record``, which holds each figure to
the last recorded release within 20 ps:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.049174, recorded as 0.076154 (within 0.02)
   SIGNOFF FAIL dfu_fe (not signed off): 26 passed; failed: record
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.071204, recorded as 0.09208 (within 0.02)
   SIGNOFF FAIL dfu_bank (not signed off): 26 passed; failed: record

Neither was run with ``--record``, so both partitions stay unsigned until a
release run records the new figures. Power reads 78.1 and 29.9 mW
(78.2 and 29.8 before).

Flow times at four threads: the bank 1.5 minutes from placement to its
views, the front end 7 minutes, and the top 7 minutes from synthesis to
its GDS and 3 more for its views. A second rebuild from the floorplan
after the settings' comments changed gave byte for byte the same
``final.def`` at all three levels.

Not run
-------

Sign-off of the top, the partitions' sign-off with ``--record``, the
project's target checks (flat timing, clock budgets, hold buffers, scan
shift), ``make handoff`` and the integration guide's tables were not run on
these layouts. Revision 2's spare change
names spares of release 1.4's top and was not redone on the new top.

The bank's deeper tree was later put to its cause in the integration
builds: timing-driven placement pulled the fill clock gate 95 um from its
registers toward the port buffers at the north edge. The bank now places
each clock gate at the middle of its registers (run record "Release 2.0
integration").

Mutant survivors
================

The last whole sign-off runs left three mutants that no testbench run
caught. At the top, mutant 11 inverts ``clk`` at the clock pin of the gate
of reorder slot 32, and mutant 110 takes the reset off the response
station's ``rsp_valid``. In the front end, mutant 102 inverts the hold path
of the descriptor stage's ``f3_refilled``. Sign-off's own proof gives each
mutant about a minute, and it left 102 and 110 undecided. Why no run caught
each one is set out in *Thiers-DFU design review*, section "Mutant
survivors".

Cause and fix
-------------

With mutant 11 the slot's ray id and mask load at the falling edge of
``clk``. Without delays they take the same values half a cycle early, so no
result changes. We added a check that every kit clock gate's gated clock
rises only at a rising edge of ``clk``. The clock generator stamps the time
of each rising edge, and a checker bound to the gate cell compares each rise
of the gated clock with that stamp. It is bound to the cell rather than to
the wrapper because sign-off runs the mutants on a flattened netlist, which
keeps the cells and drops the wrapper.

In sign-off's bench (commit 4fb786c) the check caught mutant 11 in the
``tag_flip`` run, and the top's mutant groups read 30 of 30 and 19 of 20:

.. code-block:: text

   BENCH FAIL at cycle 993: dfu_tb.dut.u_fe.u_reorder.g_slot[32].u_query_gate.u_icg.u_rise_check: gated clock rose at 993.000 ns, off the rising edge of clk

Sign-off's design group then failed, because its bench may not reach inside
the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 22 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/dfu_clock_gate_check.sv:20 bind ICGx1_ASAP7_75t_L

No check from outside the design can see this mutant without delays, so
the check left sign-off's bench files at commit 18d3e45 and runs in the
project's own bench runs. ``make bench`` carries it, and ``make
bench-clock-fault`` and ``make bench-sim`` run a copy of the RTL with the
slot's clock inverted, in Verilator and in the simulator, where every run
must fail on the check. Sign-off's count at the top is back to 29 of 30,
with 11 a survivor.

Mutants 102 and 110 change no output under the specification's rules, so
no legal run can catch them, and we proved both instead. ``make
mutant-proofs`` runs the two proofs in 130 s and fails on any that does not
close.

For 102 the equivalence checker compares a synthesized copy of the mutated
descriptor stage with the unmutated RTL, from a reset of three cycles and
with ``scan_en`` held low. It passed in 108 s, synthesis included. The same
check without the ``scan_en`` constant finds a difference at
``desc_request`` in 4 s.

For 110 SymbiYosys runs k-induction with Yices, to depth 8, on the unmutated
top with the mutant's register beside it. It assumes that ``rst_n`` is
sampled low on at least two rising edges in a row, and asserts that the two
registers differ only while the reset of their one reader,
``u_fe.u_reorder.rsp_valid_q``, is low. For the engine the flip-flops behind
each clock gate become enable flip-flops (140 gates, 231 flip-flops), and
the 28 flip-flops on ``pclk`` take any value in any cycle. It passed in 22
s, of which 15 s in the engine. Without the reset rule the induction step
fails.

.. code-block:: text

   SBY  0:11:56 [response_valid] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY  0:11:56 [response_valid] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY  0:11:56 [response_valid] summary: successful proof by k-induction.
   SBY  0:11:56 [response_valid] DONE (PASS, rc=0)

Runs
----

Every sign-off run used the worktree's own build folder, four cores and one
run at a time. The runs at commit 4fb786c had the check in sign-off's
bench, and those at 18d3e45 have it only in the project's runs. The proofs
ran at commit ef95884, and the project's bench runs at 18d3e45.

.. code-block:: text

   signoff run signoff/dfu_top.toml --only bench,coverage -j 4 --out build/so_top_bench
   signoff run signoff/dfu_top.toml --only mutants -j 4 --out build/so_top_mut
   signoff run signoff/dfu_fe.toml --only mutants -j 4 --out build/so_fe_mut
   signoff run signoff/dfu_fe.toml --only bench,coverage -j 4 --out build/so_fe_bench
   signoff run signoff/dfu_top.toml --only gatesim -j 4 -D views=/var/cache/thiers-build --out build/so_top_gatesim
   signoff run signoff/dfu_fe.toml --only gatesim -j 4 --out build/so_fe_gatesim
   signoff run signoff/dfu_top.toml --only design,bench,coverage -j 4 --out build/so_top_bench2
   signoff run signoff/dfu_top.toml --only mutants -j 4 --out build/so_top_mut2
   signoff run signoff/dfu_fe.toml --only design,bench,coverage -j 4 --out build/so_fe_bench2
   signoff run signoff/dfu_fe.toml --only mutants -j 4 --out build/so_fe_mut2
   make bench TB_JOBS=4
   make bench-clock-fault TB_JOBS=4
   make bench-sim
   make mutant-proofs

The gate-level runs took the synthesized and final netlists of the main
build, whose RTL is the same, copied into this build folder, since the
worktree has no layouts of its own.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 513 s
           note: survivor 11 (all): rtl/common/dfu_clock_gate.sv:9: u_fe.u_reorder.g_record[0].u_record.clk inverted at pin CLK of u_fe.u_reorder.g_slot[32].u_query_gate.u_icg
           note: survivor 110 (control): rtl/top/dfu_rsp_station.sv:36: u_reset_ctrl.core_reset_n stuck at 1 in 'rsp_valid <= 1'b0;', in the logic of u_rsp_station.rsp_valid
   PASS  mutants      2 of 2 items passed, 285 s
           note: survivor 102 (control): rtl/fe/dfu_fe_descriptor.sv:207: the value after 'f3_refilled <= 1'b1;' inverted in 'f3_refilled <= 1'b0;', in the logic of u_descriptor.f3_refilled

Sign-off drew the same mutants in every run as in the whole runs. At the
top it set aside one mutant of each set by its SRAM rule (22 and 104) and
drew others, as it did before.

===========  =======  ==========  ===========  ===========  ======================
level        set      whole run   4fb786c      18d3e45      survivor
===========  =======  ==========  ===========  ===========  ======================
``dfu_top``  all      29 of 30    30 of 30     29 of 30     11, caught in own runs
``dfu_top``  control  19 of 20    19 of 20     19 of 20     110, proved
``dfu_fe``   all      30 of 30    30 of 30     30 of 30     none
``dfu_fe``   control  19 of 20    19 of 20     19 of 20     102, proved
===========  =======  ==========  ===========  ===========  ======================

The whole runs were at commit 6996c11 (top) and 4a37c14 (front end), where
the mutant group took 1,069 s and 1,584 s beside the other groups. Alone it
took 498 s and 353 s at 4fb786c, and 513 s and 285 s at 18d3e45.

=======================  ====================  ====================
run                      ``dfu_top``           ``dfu_fe``
=======================  ====================  ====================
design, 18d3e45          14 of 14, 22 s        14 of 14, 36 s
bench, 4fb786c           14 of 14, 159 s       13 of 13, 147 s
bench, 18d3e45           14 of 14, 144 s       13 of 13, 161 s
coverage, 4fb786c        3 of 3, 166 s         3 of 3, 150 s
coverage, 18d3e45        3 of 3, 148 s         3 of 3, 167 s
gatesim, 4fb786c         20 of 20, 393 s       20 of 20, 604 s
mutant proofs            110, 22 s             102, 108 s
=======================  ====================  ====================

``make bench`` passed 10 of 10 runs with the check (175 s, build
included), ``make bench-clock-fault`` saw every one of the 10 runs fail on
the check (132 s), and ``make bench-sim`` passed the ``holds`` run and saw
it fail on the check at cycle 386 (3 s).

What failed or stayed undecided
-------------------------------

Sign-off's bench can't carry the rise check, so sign-off still counts 11 as
a survivor, and also 102 and 110, because its own proofs are not told about
``scan_en`` or the reset rule. Every set stays above the bars of 26 and 14.

The equivalence checker left 102 undecided on the whole front end after
900 s, and on the descriptor stage synthesized with the front end's own
constraints after 900 s. It closed on the stage synthesized with a clock
alone, and only with registers without reset allowed to take their values
after the reset. It also left 110 undecided after 1,200 s on the flat top,
with both clocks, behind a register that stretched every low pulse of
``rst_n`` by one cycle. The open tools' k-induction therefore stands in for
110. For 102, a PDR run of the open tools on the descriptor stage had not
closed after 20 minutes, and a k-induction proof built like the one for 110
closed in 2 s. Neither is kept, because the equivalence check closed. The
verdicts of the equivalence checker's runs are kept with the tools' log
excerpts.

The proof of 110 takes one step from the RTL by reading, that ``rsp_valid``
has no reader other than ``rsp_valid_q``. The rule of two samples holds at
the pin only with some margin, since a pulse of exactly two cycles whose
ends both meet a clock edge can be sampled low once.

The rise check is bound to ICGx1, which the RTL and the synthesized
netlists use. The front end's layout swaps its gates to ICGx3, so a
gate-level run of its final netlist would carry no rise check, and the
project's own bench runs take the RTL alone. The gate-level runs at
18d3e45 were not repeated, since sign-off's bench there differs from
4fb786c only by the check's removal.

In the simulator the testbench runs only from registers at zero, as in
Verilator. From unknown registers the ``holds`` run stops with "query_ready
did not rise after reset or commit", with or without the rise check, and
that was not looked into.

Revision 2's survivor
---------------------

Sign-off's mutant group on the revision 2 configuration
(``signoff/dfu_top_rev2.toml``) draws from the patched copy of the sources,
so it draws a different set from the base. It left one control survivor
that the base draw never had:

.. code-block:: text

   104, control, survived: rtl/fe/dfu_fe_descriptor.sv:132: u_fe.u_descriptor.u_tag_sram.enable stuck at 1

With the mutant the descriptor tag SRAM reads in every cycle in which it
does not write. The SRAM model holds its output while the enable is low,
and the mutant's output is a fresh read there instead. F3 never loads the
tag word in the cycle after such a read, and a read writes nothing, so no
legal run can catch the mutant (*Thiers-DFU design review*, section
"Mutant survivors", MS4). We proved it instead.

The equivalence checker compares SRAMs at their pins, and on this mutant it
stopped at the tag SRAM's ``ce_in`` in 3 s, synthesis included. Its verdict
is kept with the tools' log excerpts, and the open tools stand in. ``make
proof-mutant-104`` runs SymbiYosys k-induction with Yices, to depth 8, on two
copies of revision 2's descriptor stage side by side, the unmutated one and
one with ``tests/cases/mutant_104.patch``. The SRAM models of both copies
read one set of contents, which the unmutated copy writes and which may
start as anything. The proof asserts that the outputs, every register and
the write pins of the two copies agree in every cycle, that their data SRAM
outputs agree, and that their tag SRAM outputs agree whenever F3 loads
them. It holds ``scan_en`` low and assumes that a sweep write comes only
while F1, F2 and F3 are empty. For the engine the six clock gates become
enables on 26 flip-flops. It passed in 6 s, of which 4 s in the engine.

.. code-block:: text

   SBY  7:08:58 [tag_enable] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY  7:08:58 [tag_enable] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY  7:08:58 [tag_enable] summary: successful proof by k-induction.
   SBY  7:08:58 [tag_enable] DONE (PASS, rc=0)

``make proof-mutant-104-rejects`` runs the same proof on two copies that do
change the outputs, and each must end in a trace from the start. With the
enable stuck at 0 it fails at step 0 on the tag SRAM's write pins. With the
stalled F2's read taken off the enable it fails at step 7 on the tag word
that F3 loads after a fill, where the query waiting in F2 takes the word
that F3 re-read.

Two more runs, outside the targets, used a scratch copy of the proof file.
Without the sweep rule the proof of mutant 104 fails at step 2. A query
reads in a sweep cycle and loses its read to the write, and F3 then loads
the held word, which the mutant had refreshed one cycle earlier, and
advances on a false hit. With ``scan_en`` free it also fails at step 2, on
``f3_tag``, because the F3 registers then load in every cycle.

============================  ==========================  ======
run                           result                      time
============================  ==========================  ======
equivalence checker, 104      difference at ``ce_in``     3 s
``proof-mutant-104``          pass                        6 s
``proof-mutant-104-rejects``  both cases fail as needed   8 s
without the sweep rule        fail at step 2              2 s
with ``scan_en`` free         fail at step 2              2 s
``proof-mutant-110``, again   pass                        17 s
============================  ==========================  ======

The proofs ran at commit 8217fea, on one thread each. Sign-off's mutant
group on revision 2 was not run again for this record, and sign-off still
counts 104 as a survivor. ``make ci`` was not run as a whole, and of the
other proofs only that of 110 was repeated after the make include changed.
The sweep rule is read from the specification and from the front end's
control, and is not proved on the front end.

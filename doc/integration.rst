.. The tables between the "begin generated" and "end generated" markers are written by checks/integration_figures.py (make integration-figures) from the build, those of the model check by checks/model_check.py (make model-check-figures); the text outside them is written by hand.

======================
Thiers-DFU integration
======================

Thiers-DFU goes to the chip as one hard block, ``dfu_top``, with its five
partitions (one ``dfu_fe`` and four copies of ``dfu_bank``) already placed
and routed inside it. The chip places the block, connects the query and
result ports on its north edge, the L2 link on its south edge and APB and
scan on its east edge, joins the block's M9 straps to the chip's grid, and
brings ``clk`` in on the south edge at 1.0 GHz, under the gap between the
block's two bank columns (x = 98 to 106 um of its 210 um width). The unit
itself is described in *Thiers-DFU descriptor fetch unit* and its ports in
*Thiers-DFU interface*.

Views
=====

``make handoff`` writes the views of every level into ``build/handoff``,
one folder a level, and runs the flow as far as it needs to first. Each
file takes its level's name.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``LEVEL.gds``
     - the routed layout with the cells' layouts merged in. The kit ships
       no layout of its SRAMs, so they stay empty cells, as in the stock
       flow, and the chip must fill them from its own copy of the macros
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, written with the routed layout
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models of the functional mode, each written in a session of
       its own from constraints without outside drivers
   * - ``LEVEL.v``
     - routed netlist, without taps, fillers and decaps
   * - ``LEVEL_rc0.spef``
     - parasitics of the one RC model that the kit's extraction rules
       hold, which serves SS, TT and FF alike
   * - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``
     - the constraints of each mode with the shared part written in and
       the port budgets' reference registers resolved on the routed
       layout, so that each file reads alone (section Delivered
       constraints below)
   * - ``LEVEL_func_ss.sdc``, ``LEVEL_func_ff.sdc``,
       ``LEVEL_scan_ss.sdc``, ``LEVEL_scan_ff.sdc``
     - the same constraints for one corner, with the reference
       registers' arrivals at that corner written into the budgets
       (section Files for one corner below)
   * - ``manifest.json``
     - every file above with its level, kind, corner, mode, size, SHA-256
       sum and the commit that built it, whether the tree was dirty, and
       whether each level's layout still matched that commit

The manifest is checked as it is written. A view that was not built, an
empty file, a file of the wrong kind, an SDC file that still refers to
sign-off's procedures, a corner's SDC file that still names a reference pin
or a file that the manifest does not know makes ``make handoff`` fail. ``make handoff-rejects`` shows it refusing a folder without
one Liberty file, and one whose front-end SDC still sources those procedures.

The timing models are written without ``set_driving_cell``, because some
model writers would otherwise carry the outside driver's delay in every arc
(section Timing models against the layout). The chip's own constraints then
give the drivers.

Delivered constraints
---------------------

Our constraints count the port budgets from the mean clock arrival at the
level's registers. In ``constraints/`` they get that reference from the
procedure ``at_mean_arrival`` of the sign-off installation, which answers
with the plain clock before the tree is built and with the register nearest
the mean at every corner once it is. The delivered files carry the answer
instead, so they read in any timer without it. For each level and
mode, ``flow/lib/handoff_sdc.tcl`` loads the routed level with its
parasitics at SS and FF, reads the source constraints with the tree marked
as built, and writes the mode's file with the shared part in place. Three
kinds of line change on the way:

* The line that sources sign-off's procedures becomes ``set_propagated_clock
  [all_clocks]``, which ``at_mean_arrival`` also did.
* Each ``set core_clock [at_mean_arrival clk]`` becomes its answer
  with the pin written by name, in the form ``set core_clock {-clock clk
  -reference_pin {PIN}}``, where ``PIN`` is the reference register's clock
  pin from the table below.
* A block that applies only once the tree is built loses its condition and
  keeps its body. This is the source latency of the partitions (220 ps at
  the bank, 190 ps at the front end).
* A variable that copies a reference, such as the top's ``set l2_clock
  $core_clock``, becomes the same answer written out.
* A block inside the routed branch that runs only with one corner, the L2
  link's virtual clock at the top, is left out with a comment, and its
  lines go to the files for one corner (section The L2 link below).

Any other line that names those procedures or the tree flag stops the run, and so
does a pin name that does not find the answer's pin again. The table gives
the reference registers with their clock arrival (source latency included)
as the mean of the early and the late arrival, and the early and the late
arrival themselves, which the files for one corner take. The generator
stops if the two modes name other registers.

.. begin generated: reference

From the run at commit 8d2d3aa-dirty, on the routed layouts ``dfu_top`` ecd9bf5c358f, ``dfu_fe`` f8b7a8fd6d73, ``dfu_bank`` e8c86356a42e (first digits of the DEF's SHA-256).

============  ========  ========================================================  =======  ================  =======  ================
level         clock     reference pin                                             SS (ps)  SS early to late  FF (ps)  FF early to late
============  ========  ========================================================  =======  ================  =======  ================
``dfu_top``   ``clk``   ``u_fill_buffer.g_entry[3].stored_low[156]$_DFF_P_/CLK``  399.6    369.5 to 429.6    274.1    254.9 to 293.4
``dfu_top``   ``pclk``  ``u_apb_regs.counter_copy[127]$_DFFE_PP_/CLK``            92.0     83.3 to 100.7     59.9     54.9 to 64.9
``dfu_top``   ``clk``   ``u_fill_buffer.g_entry[3].stored_low[156]$_DFF_P_/CLK``  399.6    369.5 to 429.6    274.1    254.9 to 293.4
``dfu_fe``    ``clk``   ``u_result.result_data[15]$_DFF_P_/CLK``                  408.3    391.4 to 425.2    338.7    328.6 to 348.8
``dfu_bank``  ``clk``   ``rsp_record[406]$_SDFF_PP0_/CLK``                        433.9    414.8 to 453.0    347.0    336.7 to 357.3
============  ========  ========================================================  =======  ================  =======  ================

.. end generated: reference

The reference follows the layout, so the delivered files are rewritten
whenever a level is routed again. ``make handoff`` then runs ``make
handoff-sdc-check``, which times every routed level in the flow's timer at
SS and FF twice, once with the source constraints and the tree marked as
built and once with the delivered file read alone. For every input and
output it compares the worst setup and the worst hold slack, and any
difference above 0.1 ps fails. The report is written to
``build/handoff_sdc/report.txt`` with the commit and the layouts it timed.

.. begin generated: handoff-slacks

From the run at commit 8d2d3aa-dirty, on the routed layouts ``dfu_top`` ecd9bf5c358f, ``dfu_fe`` f8b7a8fd6d73, ``dfu_bank`` e8c86356a42e (first digits of the DEF's SHA-256).

============  ====  =====  ===========================  ==========================  =======================
level         mode  ports  worst setup, SS and FF (ps)  worst hold, SS and FF (ps)  largest difference (ps)
============  ====  =====  ===========================  ==========================  =======================
``dfu_top``   func  1,063  48.57 / 166.75               15.35 / -3.55               0.0000
``dfu_top``   scan  1,063  911.07 / 956.46              15.35 / -3.55               0.0000
``dfu_fe``    func  1,408  90.90 / 179.13               18.36 / 4.79                0.0000
``dfu_fe``    scan  1,408  5,618.39 / 5,730.58          18.36 / 4.79                0.0000
``dfu_bank``  func  1,095  66.76 / 191.61               27.74 / 7.06                0.0000
``dfu_bank``  scan  1,095  5,707.24 / 5,778.90          27.74 / 7.06                0.0000
============  ====  =====  ===========================  ==========================  =======================

.. end generated: handoff-slacks

``make handoff-sdc-rejects`` shows the comparison refusing the bank's
functional file with its reference replaced by the plain clock, as a reader
without sign-off's procedures might have done. In the run at commit
acbe37b, on the bank's routed DEF 1ec25d8c7384 (the bank of releases 1.1
and 1.2), its port slacks then moved by up to 230 ps, and hold at the fill
inputs fell to -163 ps at SS.

Files for one corner
--------------------

A timer that reads a reference pin differently from the flow's timer
(section Reading the files in OpenSTA) needs the reference as a figure.
For each mode, ``flow/lib/handoff_corner_sdc.tcl`` loads the routed level
with the mode's delivered file, measures the early and the late clock
arrival of each reference register at SS and at FF, and writes one file a
corner in which every budget counts from the clock port. An input's
maximum delay gets the late arrival added and its minimum delay the early
one. An output's maximum delay has the early arrival taken off and its
minimum delay the late one. The clock's source latency is left out of the
added figure, since the timer adds it to a port delay of a propagated
clock itself. In the bank at SS, for example, the 600 ps budget of the
request inputs becomes 600 ps plus the reference register's late arrival
less the 210 ps source latency. The script stops on a delay line it does
not know how to rewrite, and when the midpoint of the measured arrivals
is not the one that picked the reference register.

At the inputs these files time exactly as the mode's file, because the
flow's timer also launches an input from the reference register's late
arrival for setup and its early arrival for hold, and credits no common
clock path there. At an output the mode's file credits the clock path
that the launching register shares with the reference register, and a
figure carries no such credit, so the corner files read outputs worse by
up to the reference register's spread between early and late arrival. The
chip has no such credit either, because the register that captures an
output stands outside the block and shares none of its tree. ``make
handoff-corner-check``, which ``make handoff`` runs, holds every input and
every port not counted from a reference register to 0.1 ps of the source
constraints, and every output counted from one to no better than 0.1 ps
and no worse than the spread plus 0.1 ps. ``make handoff-corner-rejects``
shows it refusing the bank's two functional files timed at each other's
corner.

The L2 link
~~~~~~~~~~~

At the top the L2 link (``l2_req_credit``, ``l2_fill_*``, ``l2_req_valid``,
``l2_req_data``, ``l2_link_up``, ``l2_fill_credit``) counts in the layout
flow from the virtual clock ``l2_clock``, whose source latency is the mean
clock arrival of the top's registers at the corner timed (section The L2
side's clock of the clock-tree note). Each file for one corner carries it
as the flow has it:

.. code-block:: tcl

   create_clock -name l2_clock -period 1000
   set_clock_uncertainty -setup 30 [get_clocks l2_clock]
   set_clock_uncertainty -hold 8 [get_clocks l2_clock]
   set_clock_latency -source 268.4430 [get_clocks l2_clock]
   set l2_clock {-clock l2_clock}

with the latency measured on the routed top at that corner, and the link's
delays left as they are in the source. A mode's file can be loaded with
both corners, which have two means, so there the link keeps the reference
register of the core budgets, as any session of both corners does in the
flow. An input of the link then launches at that register's early arrival
for hold and its late arrival for setup, which is more pessimistic than the
mean by the register's offset from it. An output comes out a few ps better
instead, because the flow's timer credits the clock path that the launching
register shares with the reference register. The chip should time the link
with the files for one corner.

``make handoff-corner-check`` times the source constraints as the flow does,
each corner in a mode of its own, and holds every link port of the corner
files to 0.1 ps of it. It also holds the mode's file there to the reference
register's offset from the mean within 0.1 ps, and at outputs to no more
than the register's spread below that. ``make handoff-corner-rejects`` shows
it refusing a top SS file whose link kept the reference register. On the
integrated build of this change the link's worst slacks in the functional
mode were:

=============================  =================  =================
file                           SS setup, hold     FF setup, hold
                               (ps)               (ps)
=============================  =================  =================
flow, and the corner files     65.56, 54.27       243.46, 22.28
mode's file, both corners      35.78, 24.47       224.81, 3.63
=============================  =================  =================

The corner files matched the flow to 0.0002 ps on all 317 link ports. In
the mode's file the inputs were up to 29.8 ps (SS) and 18.7 ps (FF) worse,
and the outputs up to 8.0 ps and 4.7 ps better.

.. begin generated: corner-slacks

From the run at commit 8d2d3aa-dirty, on the routed layouts ``dfu_top`` ecd9bf5c358f, ``dfu_fe`` f8b7a8fd6d73, ``dfu_bank`` e8c86356a42e (first digits of the DEF's SHA-256).

============  ====  ===========================  ==========================  ====================================  =========================================
level         mode  worst setup, SS and FF (ps)  worst hold, SS and FF (ps)  largest difference, exact ports (ps)  outputs worse by, SS and FF (ps of bound)
============  ====  ===========================  ==========================  ====================================  =========================================
``dfu_top``   func  51.34 / 166.75               45.49 / 14.80               0.0005                                22.8 of 60.1 / 14.2 of 38.5
``dfu_top``   scan  911.07 / 956.46              45.49 / 14.80               0.0010                                22.8 of 60.1 / 14.2 of 38.5
``dfu_fe``    func  90.90 / 179.13               18.36 / 4.79                0.0005                                33.8 of 33.8 / 20.2 of 20.2
``dfu_fe``    scan  5,607.95 / 5,724.79          18.36 / 4.79                0.0010                                33.8 of 33.8 / 20.2 of 20.2
``dfu_bank``  func  66.76 / 191.61               27.74 / 7.06                0.0005                                38.1 of 38.1 / 20.6 of 20.6
``dfu_bank``  scan  5,698.20 / 5,778.90          27.74 / 7.06                0.0010                                38.1 of 38.1 / 20.6 of 20.6
============  ====  ===========================  ==========================  ====================================  =========================================

.. end generated: corner-slacks

Reading the files in OpenSTA
----------------------------

``make handoff-sta`` reads every delivered SDC in OpenSTA, one level, mode
and corner a session, as a chip team would. Each session reads the
delivered netlist and SPEF with the kit's Liberty of that corner (the LVT
and SLVT groups, the RVT buffers and the SRAMs' typical views), and at the
top the partitions as their delivered Liberty models. At the top only the
top's own SPEF is read, because OpenSTA does not join it to the
partitions' SPEF at their pins. For every port the worst setup and hold
slack is compared with the flow's timer's on the same file, and
``checks/handoff_sta_check.py`` puts each difference to a cause from the
OpenSTA path. The causes were found by reading the worst ports' paths in
both timers with their full clock paths (``make handoff-sta-paths``, run
record "Delivered constraints in OpenSTA").

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cause
     - What the paths show, and the rule the comparison applies
   * - output capture edge at the reference register
     - OpenSTA captures an output at the reference register's late arrival
       for setup and its early arrival for hold, and credits no common
       clock path. The flow's timer takes the early arrival for setup and
       the late one for hold, less the common path. OpenSTA therefore reads
       such an output better by the reference register's spread less the
       spread at the last clock pin it shares with the launching register.
       That expected figure must come out within 1 ps.
   * - gate inputs tied to one net
     - The flow's timer adds delay to every arc of a gate that has two
       inputs on one net, since they switch together (``A2`` and ``A3`` of
       an ``AO32x1``, for example), and OpenSTA does not. The difference
       may be up to the delay of such gates on the OpenSTA path, plus
       1 ps.
   * - delay calculation
     - Up to 1 ps on a path. The paths show it at the ports' own nets,
       where the outside driver or the output load meets the port's wire,
       and at tied gates whose added delay is small.
   * - reference register without a rising edge
     - In the scan mode ``scan_en`` holds the clock gates' test enable
       high, and OpenSTA passes only the falling clock edge through such a
       gate. A reference register behind one has no rising edge there, so
       every port counted from it is untimed in OpenSTA.
   * - registers behind held clock gates without a rising edge
     - The same for the registers themselves. A port whose paths all end
       or start at such registers is untimed in OpenSTA, and a port whose
       logic reaches one of them may read better there, because OpenSTA
       times only its other paths.

Any other difference fails the comparison, and so do a missing session, a
line it cannot read and a loaded driver without parasitics. ``make
handoff-sta-rejects`` shows it refusing a slack moved by 5 ps and a paths
file that has lost two columns. The table counts port sides, each port's
setup and hold apart, and gives the largest difference (OpenSTA's slack
less the flow's) with its port.

The table below is still that of release 1.3's run. On revision 2's views
(``make rev2-handoff-sta``, commit 0f6d213) the comparison put every
difference of the partitions to its cause, but left three port sides of
the top without one in every mode, kind of file and corner: the hold of
``apb_paddr[2]``, ``[3]`` and ``[5]``, where OpenSTA reads up to 4.40 ps
more slack at SS (109.68 against 105.28 ps at ``apb_paddr[2]``) and
2.15 ps more at FF. Both timers take the same path into
``u_apb_regs.heap_base_low[0]``, and every delay on it agrees but that of
one ``AO32x1`` (``_16188_``, ``A1`` falling, 21.22 ps in the flow's timer
and 25.62 ps in OpenSTA). The same session on release 1.4's top gives the
same figures (+4.39 ps), so the difference is older than revision 2. The
hold slack is above 40 ps in both timers, so no path is at risk, but no
cause above covers it, and it stands open (``signoff/pending``, key
``handoff-sta``).

.. begin generated: opensta

From the run at commit f3f351c, on the routed layouts ``dfu_top`` 6d2b0389360f, ``dfu_fe`` 2205738a20e6, ``dfu_bank`` 1ec25d8c7384 (first digits of the DEF's SHA-256).

============  ====  ==============  =======================================================  ========================================  ========================================
level         mode  files           cause                                                    SS: port sides, largest (ps)              FF: port sides, largest (ps)
============  ====  ==============  =======================================================  ========================================  ========================================
``dfu_top``   func  reference pins  output capture edge at the reference register            1,276, +58.43 (``scan_out[6]`` setup)     1,276, +36.61 (``scan_out[6]`` setup)
``dfu_top``   func  reference pins  gate inputs tied to one net                              17, +10.60 (``apb_psel`` setup)           17, +6.37 (``apb_psel`` setup)
``dfu_top``   func  reference pins  delay calculation                                        10, +0.57 (``l2_fill_tag[2]`` setup)      6, +0.75 (``l2_fill_last`` hold)
``dfu_top``   func  one a corner    gate inputs tied to one net                              17, +10.62 (``apb_psel`` setup)           17, +6.35 (``apb_psel`` setup)
``dfu_top``   func  one a corner    delay calculation                                        382, +0.62 (``l2_fill_tag[2]`` setup)     6, +0.77 (``l2_fill_last`` hold)
``dfu_top``   scan  reference pins  output capture edge at the reference register            70, +5.89 (``apb_prdata[12]`` setup)      70, +3.72 (``scan_out[7]`` hold)
``dfu_top``   scan  reference pins  gate inputs tied to one net                              16, +10.60 (``apb_psel`` setup)           16, +6.37 (``apb_psel`` setup)
``dfu_top``   scan  reference pins  delay calculation                                        1, +0.33 (``apb_pwrite`` setup)           1, +0.21 (``apb_pwrite`` setup)
``dfu_top``   scan  reference pins  reference register without a rising edge                 1,948, untimed                            1,948, untimed
``dfu_top``   scan  one a corner    gate inputs tied to one net                              17, +10.62 (``apb_psel`` setup)           17, +6.35 (``apb_psel`` setup)
``dfu_top``   scan  one a corner    delay calculation                                        369, +0.62 (``l2_fill_tag[2]`` setup)     6, +0.77 (``l2_fill_last`` hold)
``dfu_top``   scan  one a corner    registers behind held clock gates without a rising edge  515, +154.11 (``l2_fill_tag[1]`` setup)   516, +81.28 (``l2_fill_tag[1]`` setup)
``dfu_fe``    func  reference pins  output capture edge at the reference register            1,330, +26.80 (``evt_desc_miss`` setup)   1,330, +17.01 (``fetch_line[27]`` hold)
``dfu_fe``    func  reference pins  delay calculation                                        40, +0.59 (``result_ready`` setup)        1, -0.10 (``rst_n`` hold)
``dfu_fe``    func  one a corner    delay calculation                                        72, +0.65 (``result_ready`` setup)
``dfu_fe``    scan  reference pins  reference register without a rising edge                 2,812, untimed                            2,812, untimed
``dfu_fe``    scan  one a corner    delay calculation                                        35, +0.65 (``result_ready`` setup)
``dfu_fe``    scan  one a corner    registers behind held clock gates without a rising edge  1,588, untimed                            1,588, untimed
``dfu_bank``  func  reference pins  output capture edge at the reference register            1,044, +27.72 (``rsp_record[156]`` hold)  1,044, +15.37 (``rsp_record[156]`` hold)
``dfu_bank``  func  reference pins  delay calculation                                        118, +0.17 (``fill_data[306]`` hold)      2, -0.11 (``scan_in`` hold)
``dfu_bank``  func  one a corner    delay calculation                                        64, +0.87 (``rsp_record[156]`` hold)      50, +0.81 (``rsp_record[156]`` hold)
``dfu_bank``  scan  reference pins  reference register without a rising edge                 2,186, untimed                            2,186, untimed
``dfu_bank``  scan  one a corner    delay calculation                                        6, +0.79 (``rsp_slot[0]`` hold)           6, +0.77 (``rsp_slot[0]`` hold)
``dfu_bank``  scan  one a corner    registers behind held clock gates without a rising edge  2,050, untimed                            2,050, untimed
============  ====  ==============  =======================================================  ========================================  ========================================

.. end generated: opensta

In the functional mode the corner files read alike in both timers but for
delay calculation and the tied gate inputs, where OpenSTA is the more
optimistic by up to the tied gates' delay. The files with reference pins
also differ at every output counted from a reference register, where
OpenSTA is optimistic by the figure above. A team that times the block in
OpenSTA should therefore take the corner files. In the scan mode no
delivered file can make OpenSTA clock the gated registers, since the test
enable is held by the mode's own case analysis, so shift timing needs a
timer that passes the clock through a held gate.

Timing models against the layout
--------------------------------

``make handoff`` also runs ``make model-check``, which compares every
level's timing models with the routed level they stand for. For each level
and mode, at SS and FF, the flow's timer runs three sessions of one corner
each:

1. the routed level with its parasitics, under its delivered file,
2. the routed level under a copy of that file whose budgets count from the
   clock port,
3. the model alone under the same copy. It sits in a wrapper netlist that
   holds one instance of the model cell, with the level's ports connected
   straight through.

Each session writes, for every port, edge and pair of clocks, the worst
setup and hold slack. The views are written in the functional mode only, and
the same models are also timed under the scan constraints.

The delivered files count the port budgets from a register inside the level,
and the model has no pin for it. The copy counts them from the clock, with
each input delay made longer and each output delay shorter by the register's
arrival at that corner, source latency included. The timer takes the
register's late arrival for a ``-max`` input delay and its early arrival for
a ``-min`` one, and the other way round at outputs, so the copy does the
same. The mean of the two must equal the arrival in the record of section
Delivered constraints, or the check fails. The mean alone would have put
every input of the bank 19 ps off at SS.

In sessions 2 and 3 the budgets are the same, so a difference of slack is a
difference of requirement: setup and hold at an input, clock-to-output at
an output. Session 1 ties the copy to the delivered file. Every input must
agree with it exactly. An output can have more slack under the delivered
file, by the common-path credit between the reference register and the register
that launches the output, which a model cannot carry (up to 42.9 ps at the
top at SS in revision 2's run). That credit must lie between zero and the spread of the
reference register's early and late arrival, and it is left out of the
comparison with the model.

A correct model still differs from its layout for these reasons. The figures
are the largest of release 1.3's run, and of revision 2's run below where
the two differ.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - source
     - effect
     - largest
   * - input pins
     - The model puts an input wire's capacitance on its pin as one lump,
       so the outside driver of the constraints is slower into it than into
       the routed wire. The ports with 10 to 16 fF behind the pin (the fill
       inputs of both partitions and the top's ``scan_in[6]``) differ most.
       The model is pessimistic for setup and optimistic for hold there.
     - 10.38 ps (``filled_desc[52]`` of the front end, SS), 7.1 ps in
       release 1.3
   * - table interpolation
     - Slew and load at the outputs, and the slew that the clock port's
       outside driver gives the clock pin, are read between the table
       points.
     - 0.8 ps
   * - SRAM views
     - One port's worst path ends at an SRAM pin (``result_ready`` into the
       front end's register file, setup at FF). The model carries the
       SRAMs' 10% derate as the layout does.
     - 0.2 ps
   * - common-path credit
     - as above, not compared
     - 42.9 ps
   * - exceptions
     - listed below, not compared
     -

Every compared arc must therefore agree within 10 ps, and the mean of each
group of arcs (input setup, input hold, output setup and output hold of one
level, mode and corner) within 3 ps. In release 1.3 every model stayed
within 7.1 ps and 1.2 ps. Since the spares went in, the front end's
``filled_desc[52]`` has 79 um of wire to its port buffer, and its model is
10.38 ps under the routed level at SS, pessimistic for setup. That arc
fails the check in both modes, and the table below marks it open
(``signoff/pending``, key ``model-check``). A model whose clock arcs carry the clock port's outside driver fails.
At the bank's reference register that driver adds 14.0 ps (early) and
18.8 ps (late) at SS, and 6.5 and 8.5 ps at FF, its slew into the first
clock buffer included. Such a bank model is 20.3 ps off at worst at SS. At
FF no arc is more than 9.4 ps off, but every group's mean is 5.3 to 9.3 ps
off, which the second bound catches.

The layout tool wrote the bank's SS and FF models byte for byte the same
from constraints that keep ``set_driving_cell``. ``make
model-check-rejects`` compares them on every run, and then builds the
faulty models from the delivered ones instead. Every clock arc is moved by
the driver's delay above, late arcs and hold by the late figure, early arcs
and setup by the early one. The target shows the comparison refusing both
corners, and the generator of the tables below refusing the passing run's
figures once the bank's models are no longer those it read. OpenSTA's model
writer, run once in OpenROAD on the bank at SS outside the make targets, does count the driver in.
With the drivers it gave 17.9 ps more clock-to-output at ``rsp_hit`` and
6.3 ps less setup at ``req_valid`` than without.

The report is written to ``build/model_check/report.txt``, with every arc
of a level in ``build/model_check/LEVEL.csv``. The whole check took 70 s at
four threads, from a build with the views already written.

.. begin generated: model-check

============  ====  ======  =====  ============  ===============================  =================  =====================  =======
level         mode  corner  arcs   largest (ps)  at                               largest mean (ps)  reference credit (ps)  verdict
============  ====  ======  =====  ============  ===============================  =================  =====================  =======
``dfu_bank``  func  SS      4,372  -0.47         ``rsp_record[421]``, setup rise  -0.38              15.64 to 38.14         PASS
``dfu_bank``  func  FF      4,372  -0.42         ``scan_out``, setup fall         -0.31              8.70 to 20.59          PASS
``dfu_bank``  scan  SS      4,372  -0.47         ``rsp_record[421]``, setup rise  -0.38              15.64 to 38.14         PASS
``dfu_bank``  scan  FF      4,372  -0.42         ``scan_out``, setup fall         -0.31              8.70 to 20.59          PASS
``dfu_fe``    func  SS      5,624  -0.51         ``result_data[534]``, hold rise  -0.25              10.44 to 33.83         PASS
``dfu_fe``    func  FF      5,624  -0.33         ``fetch_line[2]``, setup fall    -0.20              5.79 to 20.15          PASS
``dfu_fe``    scan  SS      5,624  -0.51         ``result_data[534]``, hold rise  -0.25              10.44 to 33.83         PASS
``dfu_fe``    scan  FF      5,624  -0.33         ``fetch_line[2]``, setup fall    -0.20              5.79 to 20.15          PASS
``dfu_top``   func  SS      4,232  -1.41         ``scan_in[5]``, setup fall       -0.38              0.00 to 43.44          PASS
``dfu_top``   func  FF      4,232  -1.53         ``scan_in[5]``, setup fall       -0.37              0.00 to 27.82          PASS
``dfu_top``   scan  SS      4,232  -1.41         ``scan_in[5]``, setup fall       -0.38              0.00 to 43.44          PASS
``dfu_top``   scan  FF      4,232  -1.53         ``scan_in[5]``, setup fall       -0.37              0.00 to 27.82          PASS
============  ====  ======  =====  ============  ===============================  =================  =====================  =======

Run at commit 8d2d3aa-dirty on the routed layouts ``dfu_bank`` d00669b756f6, ``dfu_fe`` 9734c8c3c97e, ``dfu_top`` 0ef6532f1f09 (``final.odb`` sums), bound 10.0 ps on any arc and 3.0 ps on a group's mean.

.. end generated: model-check

These ports and arcs are listed by the check and not compared. The top
bounds ``rst_n`` and ``preset_n`` with a ``set_max_delay
-ignore_clock_latency`` from the port. In the layout that bound ends at the
synchronizer's first flop with its clock latency ignored. In the model it
ends at the ``clk`` or ``pclk`` pin, and the setup arc has the flop's
insertion already taken off, so the model's slack is larger by that
insertion. A chip that bounds these wires the same way must add it back.

.. begin generated: model-check-listed

============  ============  ==========  ==============  =================================================================================  =======================
level         port          modes       side            reason                                                                             model minus routed (ps)
============  ============  ==========  ==============  =================================================================================  =======================
``dfu_bank``  ``clk``       func, scan  setup and hold  unconstrained in both, clock port                                                  -
``dfu_bank``  ``scan_en``   func        setup and hold  unconstrained in both, held at 0 by case analysis                                  -
``dfu_bank``  ``scan_en``   scan        setup and hold  unconstrained in both, held at 1 by case analysis                                  -
``dfu_fe``    ``clk``       func, scan  setup and hold  unconstrained in both, clock port                                                  -
``dfu_fe``    ``scan_en``   func        setup and hold  unconstrained in both, held at 0 by case analysis                                  -
``dfu_fe``    ``scan_en``   scan        setup and hold  unconstrained in both, held at 1 by case analysis                                  -
``dfu_top``   ``clk``       func, scan  setup and hold  unconstrained in both, clock port                                                  -
``dfu_top``   ``pclk``      func, scan  setup and hold  unconstrained in both, clock port                                                  -
``dfu_top``   ``preset_n``  func, scan  hold            unconstrained in both, bounded by a set_max_delay alone, so it has no hold check   -
``dfu_top``   ``preset_n``  func, scan  setup           under set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n preset_n}]  +51.9 to +76.7
``dfu_top``   ``rst_n``     func, scan  hold            unconstrained in both, bounded by a set_max_delay alone, so it has no hold check   -
``dfu_top``   ``rst_n``     func, scan  setup           under set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n preset_n}]  +246.6 to +356.1
``dfu_top``   ``scan_en``   func        setup and hold  unconstrained in both, held at 0 by case analysis                                  -
``dfu_top``   ``scan_en``   scan        setup and hold  unconstrained in both, held at 1 by case analysis                                  -
============  ============  ==========  ==============  =================================================================================  =======================

.. end generated: model-check-listed

The model writer leaves out path exceptions given with ``-to`` or
``-through``. At the top these are the bounds and the hold exceptions
between ``clk`` and ``pclk``. Every port's paths start and end in the domain
of one clock, so these exceptions touch no port arc, and no arc of the top's
models is missing or differs because of them. They bound only paths inside
the block, which the models do not hold.

.. begin generated: model-check-exceptions

===========  ==========  =========================================================================================  ============  =======================
level        modes       exception                                                                                  in the model  port arcs
===========  ==========  =========================================================================================  ============  =======================
``dfu_top``  func, scan  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``                      left out      none
``dfu_top``  func, scan  ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``                      left out      none
``dfu_top``  func, scan  ``set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]``  left out      none
``dfu_top``  func, scan  ``set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]``  left out      none
``dfu_top``  func, scan  ``set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n preset_n}]``            kept          ``preset_n``, ``rst_n``
===========  ==========  =========================================================================================  ============  =======================

.. end generated: model-check-exceptions

Where the figures come from
---------------------------

Every table on this page that depends on the layout is regenerated by
``make integration-figures`` from the views above, the top's routed DEF,
each level's sign-off report and the hand-off runs. The sign-off tables
name the layouts of the reports they read, and the hand-off tables the
commit and layouts of their run. The generator stops if a report's inputs
or a hand-off run's layouts no longer match the build, so the tables never
mix an old run with a new layout. A figure that a sign-off report lacks
is taken from ``runs/signoff.csv``, and the table below says so.

.. begin generated: sources

==================================================================  ====================================================================================================================
figures                                                             from
==================================================================  ====================================================================================================================
outline, pins, supply pins                                          ``dfu_top.lef`` cc4057f79846, ``dfu_fe.lef`` 75204f73a831, ``dfu_bank.lef`` faf18c36611a
scan ports                                                          the top's routed DEF ecd9bf5c358f
scan chains                                                         the chain trace of the routed netlists, ``dfu_top`` 0ee7517df495, ``dfu_fe`` bbd94950a718, ``dfu_bank`` 3950c8881e7f
cell area, power, drop, verdict and sign-off scope of ``dfu_bank``  its sign-off report (version 1.6d) of the routed DEF e8c86356a42e, from the sources of commit 8d2d3aa
cell area, power, drop, verdict and sign-off scope of ``dfu_fe``    its sign-off report (version 1.6d) of the routed DEF f8b7a8fd6d73, from the sources of commit 8d2d3aa
cell area, power, drop, verdict and sign-off scope of ``dfu_top``   its sign-off report (version 1.6d) of the routed DEF ecd9bf5c358f, from the sources of commit 8d2d3aa
delivered constraints and their slacks                              the hand-off runs named above each table
this page's tables                                                  written at commit 8d2d3aa-dirty
==================================================================  ====================================================================================================================

.. end generated: sources

Outline and pins
================

The top is a rectangle with the front end at its north end and the four
banks below it, as *Thiers-DFU descriptor fetch unit*, section Floorplan,
describes.

.. begin generated: outline

============  ======  =================  ==========  ====================  ===========
level         placed  outline (um)       area (um2)  standard cells (um2)  signal pins
============  ======  =================  ==========  ====================  ===========
``dfu_top``   1       210.006 x 391.500  82,217.3    3,238.2               1,063
``dfu_fe``    1       199.962 x 70.740   14,145.3    5,963.0               1,408
``dfu_bank``  4       94.554 x 132.300   12,509.5    959.6                 1,095
============  ======  =================  ==========  ====================  ===========

.. end generated: outline

Signal pins sit on M5 on the north and south edges and on M4 on the east
edge, each on every second track. The west edge has no pins. Places are in
um from the south-west corner, along x on the north and south edges and
along y on the east edge.

.. begin generated: pins-top

===========  =======================  =========  ====  =====  =====  =========================
level        ports                    direction  bits  edge   layer  place along the edge (um)
===========  =======================  =========  ====  =====  =====  =========================
``dfu_top``  ``query_data[0:95]``     input      96    north  M5     22.72 to 62.08
``dfu_top``  ``query_valid``          input      1     north  M5     57.56
``dfu_top``  ``result_valid``         output     1     north  M5     66.68
``dfu_top``  ``result_ready``         input      1     north  M5     66.78
``dfu_top``  ``result_data[0:543]``   output     544   north  M5     66.88 to 199.26
``dfu_top``  ``query_ready``          output     1     north  M5     105.95
``dfu_top``  ``scan_in[0:7]``         input      8     east   M4     5.24 to 351.61
``dfu_top``  ``scan_en``              input      1     east   M4     8.32
``dfu_top``  ``preset_n``             input      1     east   M4     17.05
``dfu_top``  ``pclk``                 input      1     east   M4     17.15
``dfu_top``  ``apb_pwrite``           input      1     east   M4     17.24
``dfu_top``  ``apb_pwdata[0:31]``     input      32    east   M4     17.34 to 22.43
``dfu_top``  ``apb_paddr[0:11]``      input      12    east   M4     19.07 to 24.92
``dfu_top``  ``apb_psel``             input      1     east   M4     20.12
``dfu_top``  ``apb_pready``           output     1     east   M4     20.22
``dfu_top``  ``apb_penable``          input      1     east   M4     20.32
``dfu_top``  ``apb_prdata[0:31]``     output     32    east   M4     20.41 to 24.16
``dfu_top``  ``apb_pslverr``          output     1     east   M4     22.52
``dfu_top``  ``scan_out[0:7]``        output     8     east   M4     157.69 to 388.96
``dfu_top``  ``l2_fill_data[0:255]``  input      256   south  M5     55.45 to 142.62
``dfu_top``  ``l2_req_data[0:47]``    output     48    south  M5     61.50 to 91.45
``dfu_top``  ``l2_fill_tag[0:5]``     input      6     south  M5     66.68 to 131.29
``dfu_top``  ``l2_req_valid``         output     1     south  M5     91.64
``dfu_top``  ``l2_fill_credit``       output     1     south  M5     92.60
``dfu_top``  ``l2_req_credit``        input      1     south  M5     94.81
``dfu_top``  ``l2_fill_last``         input      1     south  M5     96.44
``dfu_top``  ``l2_fill_valid``        input      1     south  M5     96.54
``dfu_top``  ``l2_fill_error``        input      1     south  M5     96.64
``dfu_top``  ``l2_link_up``           output     1     south  M5     97.40
``dfu_top``  ``rst_n``                input      1     south  M5     99.42
``dfu_top``  ``clk``                  input      1     south  M5     105.95
===========  =======================  =========  ====  =====  =====  =========================

.. end generated: pins-top

The partitions' pins matter to the chip only where it times or checks
inside the block.

.. begin generated: pins-partitions

============  =======================  =========  ====  =====  =====  =========================
level         ports                    direction  bits  edge   layer  place along the edge (um)
============  =======================  =========  ====  =====  =====  =========================
``dfu_fe``    ``query_data[0:95]``     input      96    north  M5     20.70 to 60.06
``dfu_fe``    ``query_valid``          input      1     north  M5     55.55
``dfu_fe``    ``result_valid``         output     1     north  M5     64.67
``dfu_fe``    ``result_ready``         input      1     north  M5     64.76
``dfu_fe``    ``result_data[0:543]``   output     544   north  M5     64.86 to 197.24
``dfu_fe``    ``query_ready_next``     output     1     north  M5     102.49
``dfu_fe``    ``scan_in[0:1]``         input      2     east   M4     5.44 to 36.25
``dfu_fe``    ``evt_desc_miss``        output     1     east   M4     15.32
``dfu_fe``    ``cfg_heap_base[0:41]``  input      42    east   M4     15.90 to 59.48
``dfu_fe``    ``evt_hit``              output     1     east   M4     20.12
``dfu_fe``    ``scan_en``              input      1     east   M4     36.06
``dfu_fe``    ``scan_out[0:1]``        output     2     east   M4     37.60 to 69.95
``dfu_fe``    ``evt_miss``             output     1     east   M4     42.01
``dfu_fe``    ``cfg_load``             input      1     east   M4     59.96
``dfu_fe``    ``evt_drained``          output     1     east   M4     60.64
``dfu_fe``    ``cfg_commit``           input      1     east   M4     61.40
``dfu_fe``    ``evt_query``            output     1     east   M4     62.36
``dfu_fe``    ``evt_fault``            output     1     east   M4     65.15
``dfu_fe``    ``evt_result``           output     1     east   M4     65.24
``dfu_fe``    ``filled_desc[0:63]``    input      64    south  M5     47.96 to 55.55
``dfu_fe``    ``fetch_line[0:41]``     output     42    south  M5     52.57 to 65.05
``dfu_fe``    ``req_bank[0:1]``        output     2     south  M5     55.74 to 56.03
``dfu_fe``    ``req_set[0:7]``         output     8     south  M5     56.12 to 56.99
``dfu_fe``    ``req_tag[0:31]``        output     32    south  M5     57.08 to 64.19
``dfu_fe``    ``filled_error``         input      1     south  M5     59.87
``dfu_fe``    ``clk``                  input      1     south  M5     60.73
``dfu_fe``    ``rsp_slot[0:5]``        input      6     south  M5     61.02 to 62.36
``dfu_fe``    ``rsp_valid``            input      1     south  M5     62.08
``dfu_fe``    ``rsp_visible``          input      1     south  M5     62.17
``dfu_fe``    ``rst_n``                input      1     south  M5     62.27
``dfu_fe``    ``rsp_hit``              input      1     south  M5     62.84
``dfu_fe``    ``fetch_tag[0:5]``       output     6     south  M5     62.94 to 66.49
``dfu_fe``    ``req_valid``            output     1     south  M5     63.42
``dfu_fe``    ``fetch_ready``          input      1     south  M5     64.38
``dfu_fe``    ``req_slot[0:5]``        output     6     south  M5     64.48 to 65.44
``dfu_fe``    ``req_op[0:1]``          output     2     south  M5     64.67 to 65.63
``dfu_fe``    ``fetch_valid``          output     1     south  M5     65.53
``dfu_fe``    ``req_mask[0:7]``        output     8     south  M5     65.72 to 66.78
``dfu_fe``    ``req_fill_index[0:1]``  output     2     south  M5     66.88 to 66.97
``dfu_fe``    ``filled_valid``         input      1     south  M5     67.07
``dfu_fe``    ``filled_tag[0:5]``      input      6     south  M5     67.16 to 67.64
``dfu_fe``    ``filled_index[0:1]``    input      2     south  M5     67.74 to 67.84
``dfu_fe``    ``rsp_record[0:511]``    input      512   south  M5     71.48 to 197.24
``dfu_bank``  ``rsp_record[0:511]``    output     512   north  M5     17.44 to 92.89
``dfu_bank``  ``clk``                  input      1     north  M5     55.36
``dfu_bank``  ``req_mask[0:7]``        input      8     north  M5     57.28 to 57.95
``dfu_bank``  ``req_set[0:7]``         input      8     north  M5     58.04 to 62.75
``dfu_bank``  ``req_slot[0:5]``        input      6     north  M5     58.33 to 64.19
``dfu_bank``  ``req_tag[0:31]``        input      32    north  M5     58.43 to 62.27
``dfu_bank``  ``req_op[0:1]``          input      2     north  M5     60.06 to 60.25
``dfu_bank``  ``req_valid``            input      1     north  M5     62.36
``dfu_bank``  ``rsp_hit``              output     1     north  M5     62.56
``dfu_bank``  ``rsp_slot[0:5]``        output     6     north  M5     62.65 to 64.57
``dfu_bank``  ``rsp_valid``            output     1     north  M5     63.04
``dfu_bank``  ``rsp_visible``          output     1     north  M5     63.13
``dfu_bank``  ``rst_n``                input      1     north  M5     63.23
``dfu_bank``  ``scan_in``              input      1     east   M4     87.04
``dfu_bank``  ``scan_en``              input      1     east   M4     87.13
``dfu_bank``  ``scan_out``             output     1     east   M4     130.72
``dfu_bank``  ``fill_data[0:511]``     input      512   south  M5     10.81 to 82.52
============  =======================  =========  ====  =====  =====  =========================

.. end generated: pins-partitions

Supply
======

Each partition has its supply pins on its M6 straps. The top repeats the
partitions' grid in its own rows, lands M7 straps on the partitions' M6
pins and feeds them from an M8 and M9 mesh. Its supply pins are its M9
straps, where the chip's grid joins. The top routes signals on M2 to M7
only, so M8 and M9 over the block carry power alone.

.. begin generated: supply

============  ===  =========  ======  ==========  ==========  ===============  ===================
level         net  pin layer  straps  width (um)  pitch (um)  running          edge shapes also on
============  ===  =========  ======  ==========  ==========  ===============  ===================
``dfu_top``   VDD  M9         19      1.6         10.8        north and south  M1, M2, M6, M8
``dfu_top``   VSS  M9         20      1.6         10.8        north and south  M1, M2, M6, M8
``dfu_fe``    VDD  M6         13      0.288       5.4         east and west    M1, M2
``dfu_fe``    VSS  M6         13      0.288       5.4         east and west    M1, M2
``dfu_bank``  VDD  M6         25      0.288       5.4         east and west    M1, M2
``dfu_bank``  VSS  M6         25      0.288       5.4         east and west    M1, M2
============  ===  =========  ======  ==========  ==========  ===============  ===================

.. end generated: supply

The abstracts also list, with each supply pin, the ends of the level's own
rails and straps where they meet its outline. They are not meant as
connection points.

Power and IR drop
=================

The static drop of 3% is shared as 1.0% for a partition and 2.0% for the
top's grid, which is 7 mV and 14 mV at the 0.7 V typical supply. Power is
that of the sustained workload (the testbench's run ``workload``, hits at
one query a cycle) at TT, from each level's own sign-off run. The top's
figure counts every partition with the power of its own run, so it is the
whole unit's.

.. begin generated: power

From the sign-off reports of the routed layouts ``dfu_top`` ecd9bf5c358f (sources of 8d2d3aa), ``dfu_fe`` f8b7a8fd6d73 (sources of 8d2d3aa), ``dfu_bank`` e8c86356a42e (sources of 8d2d3aa).

===============  ======  ==========  ===========  =========  =====  ========
level            placed  power (mW)  static drop  drop (mV)  share  sign-off
===============  ======  ==========  ===========  =========  =====  ========
``dfu_top``      1       207.1       1.68%        11.74      2%     PASS
``dfu_fe``       1       78.1        0.61%        4.30       1%     PASS
``dfu_bank``     4       29.8        0.33%        2.30       1%     PASS
top logic alone          9.6
===============  ======  ==========  ===========  =========  =====  ========

.. end generated: power

The top's drop is static, with ideal supplies on its M9 straps, so the
drop of the chip's grid down to those straps comes on top of it.

.. begin generated: drop

From the sign-off reports of the routed layouts ``dfu_top`` ecd9bf5c358f (sources of 8d2d3aa), ``dfu_fe`` f8b7a8fd6d73 (sources of 8d2d3aa), ``dfu_bank`` e8c86356a42e (sources of 8d2d3aa).

============  ===  =====  ====  ==========================================  ================
level         net  drop   mV    worst in                                    at (um)
============  ===  =====  ====  ==========================================  ================
``dfu_bank``  VDD  0.33%  2.3   ``clkbuf_leaf_4_clk``                       51.516, 129.6
``dfu_bank``  VSS  0.28%  1.96  ``u_tag_ram.g_256x34.u_macro``              47.287, 106.944
``dfu_fe``    VDD  0.59%  4.14  ``u_reorder.g_record[1].u_record.u_macro``  96.672, 35.52
``dfu_fe``    VSS  0.61%  4.3   ``u_reorder.g_record[1].u_record.u_macro``  96.672, 35.52
``dfu_top``   VDD  1.68%  11.7  ``u_fe``                                    120.158, 343.007
``dfu_top``   VSS  1.28%  8.93  ``u_fe``                                    120.158, 342.86
============  ===  =====  ====  ==========================================  ================

.. end generated: drop

Clocks and reset
================

``clk`` enters at the middle of the south edge and ``rst_n`` beside it, and
the block's tree runs north from there. ``pclk`` and ``preset_n`` enter on
the east edge beside the APB block. Places are in um along the edge.

.. begin generated: entry

===============  =====  =====  =========================  ===========================
port             edge   layer  place along the edge (um)  from the edge's middle (um)
===============  =====  =====  =========================  ===========================
``clk``          south  M5     105.948                    +0.945
``rst_n``        south  M5     99.420                     -5.583
``query_ready``  north  M5     105.948                    +0.945
``pclk``         east   M4     17.148                     -178.602
``preset_n``     east   M4     17.052                     -178.698
===============  =====  =====  =========================  ===========================

.. end generated: entry

Insertion from the ``clk`` pin, skew and the tree's structure are given in
*Thiers-DFU clock tree*. The chip should see the block's registers through
its timing models and need not balance anything inside it.

The ``query_ready`` early branch
--------------------------------

``query_ready`` has 650 ps outside the block, so only 350 ps remain from the
``clk`` pin to the port, insertion included. Its register therefore sits at
the middle of the north edge beside its port, on a branch of its own that
leaves the ``clk`` pin ahead of the balanced tree. The register is clocked
well ahead of every other register of the block, and the sign-off
configuration lists it as a timing offset. In the functional constraints
the port counts from the ``clk`` pin, and in the models its clock-to-output
arc is shorter than the other outputs' by about that lead. The chip must
time it from its own clock at the ``clk`` pin. The branch's arrival, its
budget of 120 to 170 ps at SS and the port's slack are in *Thiers-DFU clock
tree*, section The query_ready branch.

Resets and link-up
------------------

``rst_n`` resets the core and ``preset_n`` the APB side. Both are
asynchronous at the pins, each enters a two-flop synchronizer of its own
clock, and the wire to the first stage is bounded at 1.0 ns rather than
timed. Each must be held low for at least two cycles of its own clock, and
every output reaches its reset value within six cycles of the pin falling.
Each reset may come alone. After a core reset these events follow:

1. The core loads ``HEAP_BASE`` as the APB registers hold it. The load needs
   an answer from the APB side, so it waits while ``preset_n`` holds that
   side in reset.
2. ``l2_link_up`` rises 16 cycles after the core leaves reset, which is at
   the fourth ``clk`` edge after ``rst_n`` rises, so it is high after the
   20th edge. The unit then holds 8 request credits and L2 holds 8 beat
   credits.
3. Once the load and the INIT sweep are done, ``query_ready`` rises, at
   least 260 cycles after the core leaves reset.

When ``l2_link_up`` falls, L2 must cancel every request it has accepted and
must not deliver their data later. The full rules are in *Thiers-DFU
interface*, sections Link up and down, and Resets.

Scan
====

The block has eight chains. In the scan mode ``scan_en`` is high and both
clocks shift at 10 ns. Chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``. Each chain ends on its ``scan_out`` port in place of the tie that
the RTL puts there. The scan flops keep only their inverted output, so the
data inverts at every link, and whether ``scan_out`` gives ``scan_in`` true
or complemented depends on the chain. The lengths and polarities come from
the trace of the routed netlists, so they may change with each layout.

.. begin generated: scan

=====  ===========  ========  ======  ============  ==================  ==================
chain  flops in     clock     length  ``scan_out``  ``scan_in`` (um)    ``scan_out`` (um)
=====  ===========  ========  ======  ============  ==================  ==================
0      ``u_fe``     ``clk``   4,110   true          east M4 at 320.796  east M4 at 352.956
1      ``u_fe``     ``clk``   4,109   complemented  east M4 at 351.612  east M4 at 385.308
2      ``u_bank0``  ``clk``   1,740   true          east M4 at 258.204  east M4 at 301.884
3      ``u_bank1``  ``clk``   1,740   true          east M4 at 258.300  east M4 at 301.980
4      ``u_bank2``  ``clk``   1,740   true          east M4 at 114.012  east M4 at 157.692
5      ``u_bank3``  ``clk``   1,740   true          east M4 at 114.108  east M4 at 157.788
6      top          ``clk``   4,138   true          east M4 at 5.244    east M4 at 388.956
7      top          ``pclk``  329     complemented  east M4 at 25.020   east M4 at 217.980
=====  ===========  ========  ======  ============  ==================  ==================

.. end generated: scan

The top's own chains (6 and 7) are stitched again after its clock tree,
in the tree's order, so their order follows the layout and not the RTL.
The hand-off therefore carries every chain in shift order in
``dfu_top/dfu_top_scan_chains.txt``, traced through the delivered netlists
of all three levels: one line a flop with its chain, its position counted
from ``scan_in`` and whether it holds the bit shifted in true or
complemented. Patterns must be built from that file. The manifest refuses
a chain file with a position missing (``make handoff-rejects``).

``scan_en`` must be low in the functional mode. A core reset must follow
scan test before functional use, because the sticky ``FILL_ERROR`` flag in
chain 6 keeps pattern data until then. A capture must pulse one clock
(``clk`` or ``pclk``) at a time, because eleven registers of the top
capture from the other clock (*Thiers-DFU descriptor fetch unit*, section
Clocks, resets and modes).

``make scan-shift`` shifts
a pattern through every chain of the routed netlists in the simulator.
It runs without delays, so it shows that the chains are connected and what
their polarities are, but not that they shift in time.

Timed shift
-----------

``make scan-shift-timed`` runs the same testbench on the same netlists with
the layout's own delays. For each routed level the layout tool writes an
SDF file at SS and at FF from the level's final database and parasitics,
with its scan constraints and the clock tree propagated. The simulator
reads the kit's cell models with their specify blocks and timing checks,
and annotates them from these files. The SS run takes the SDF's maximum
values and the FF run its minimum values, so that setup is seen at the
slowest delays and hold at the fastest. Both clocks shift at 10 ns, and a
timing violation makes the flop's output unknown.

Negative setup and hold limits are raised to zero in the simulation's
copies of the SDF. The simulator meets a negative limit with delayed copies
of the clock that all checks of a cell share, and at FF that left 19,420 of
the top's checks looser than their own limits. A zero limit can only add
margin, at most 8.4 ps on a scan flop's rising ``SI`` at FF.

In the top's SDF every partition is a black box timed by its Liberty model.
Those cells are left out, and each partition instance (``u_fe``,
``u_bank0`` to ``u_bank3``) is annotated from its own level's SDF instead.
The top's wire into a partition pin is added to the partition's wires from
that pin, so a net that crosses a partition's edge keeps both of its parts.

A corner passes when every chain shifts its pattern as in ``make
scan-shift`` and the timing-check report is empty, whatever cell a
violation is on. Every SDF file must be read on its scope with every cell
matched and every entry applied. We allow no unmatched cell, so a missing
scope, an unmatched instance or a summary that cannot be read makes the
run fail without a verdict.

The run at commit 5eee6c9 on the layouts with DEF SHA-256 prefixes
``6d2b0389360f`` (``dfu_top``), ``2205738a20e6`` (``dfu_fe``) and
``1ec25d8c7384`` (``dfu_bank``) passed at both corners. Each corner
annotated 1,633,613 SDF entries on 6 scopes. The two corners ran side by
side on two threads each and took 539 s (SS) and 530 s (FF), compile
included, or 9 min 33 s for the target with the six SDF files written
first. On the same machine under a heavier load, earlier runs of the same
target took up to 764 s a corner.

=====  ======  ========  =============  ========  =============
chain  length  SS shift  SS violations  FF shift  FF violations
=====  ======  ========  =============  ========  =============
0      4,110   pass      0              pass      0
1      4,109   pass      0              pass      0
2      1,740   pass      0              pass      0
3      1,740   pass      0              pass      0
4      1,740   pass      0              pass      0
5      1,740   pass      0              pass      0
6      4,137   pass      0              pass      0
7      326     pass      0              pass      0
=====  ======  ========  =============  ========  =============

``make scan-shift-timed-rejects`` runs two copies of the top's FF SDF in
which the link into the 2,000th flop of chain 6
(``u_fill_buffer.g_entry[1].stored_low[63]`` in this layout) misses hold.
It also shows the verdict refusing a log in which ``u_bank2`` was not
annotated and one in which the front end's cells were left unmatched. Both
cases ran at the same commit on the same layouts.

==========  ==========================================  ===========================================
case        change to the FF SDF                        result
==========  ==========================================  ===========================================
late clock  wire into the capture flop's CLK 200 ps     chain 6 shifts one flop short (4,136), 253
            longer                                      of 512 bits wrong, no check fires
hold limit  hold limit on the capture flop's SI raised  1,296 hold violations on that flop, chain 6
            to 500 ps                                   fails with 253 bits unknown
==========  ==========================================  ===========================================

The timed run covers the shift of every chain at SS and FF with the
extracted wire delays and the cell delays that the timer computes for the
routed layout, and the kit's setup, hold and width checks on every flop and
clock gate. It does not cover these:

* The simulator takes each delay as the SDF gives it. It has no derate
  (the timer's 5% either way), no clock uncertainty, and one column of
  values for the launch and the capture clock alike, so its margins are
  wider than the timer's. On the link above, the falling bit reaches the
  capture flop's ``SI`` 32.6 ps after its clock edge at FF against a hold
  limit of 6.8 ps, where the flow's timer gives 15.5 ps of hold slack.
* The SDF leaves out the full adders' arcs from one output to another (763
  at each corner), which a specify path cannot hold. None of them lies on
  a scan path. Arcs that carry a constant (322 rows at each corner, on the
  ``scan_en`` trees) are written with no delay, and ``scan_en`` is held
  high from the start of the run.
* Capture cycles, the switching of ``scan_en`` and the functional mode are
  not simulated. The testbench changes ``scan_in`` at the falling edge, so
  the ports' scan budgets are not exercised either.
* Each partition's SDF takes its input slews from the constraints' outside
  driver, not from the top's buffers that drive it, and the delays do not
  follow the slews that the simulation produces.
* TT was not run.
* The SRAMs have no function in the simulation. Their pin checks are
  reported but do not make outputs unknown.

Port budgets
============

The top's budgets are the specification's limits. Those of the partitions
are derived in *Thiers-DFU descriptor fetch unit*, section Latency and port
budgets, and each partition's constraints also put the top's delivery
ahead of its clock pin once the tree is built (190 ps at the front end,
220 ps at the bank, section Clock latency of the same document). Every port also has a minimum delay of 0 ps. The table is
read from the constraints as they stand, with each budget counted from the
reference in its own row.

.. begin generated: budgets

============  ==============================================================================================================  =========  ========================  =========  =========
level         ports                                                                                                           direction  counted from              func (ps)  scan (ps)
============  ==============================================================================================================  =========  ========================  =========  =========
``dfu_top``   ``query_valid``, ``query_data*``                                                                                in         mean arrival of ``clk``   650        650
``dfu_top``   ``result_valid``, ``result_data*``                                                                              out        mean arrival of ``clk``   450        450
``dfu_top``   ``result_ready``                                                                                                in         mean arrival of ``clk``   450        450
``dfu_top``   ``l2_req_credit``, ``l2_fill_valid``, ``l2_fill_data*``, ``l2_fill_tag*``, ``l2_fill_last``, ``l2_fill_error``  in         mean arrival of ``clk``   500        500
``dfu_top``   ``l2_req_valid``, ``l2_req_data*``, ``l2_link_up``, ``l2_fill_credit``                                          out        mean arrival of ``clk``   500        500
``dfu_top``   ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr*``, ``apb_pwdata*``                                  in         mean arrival of ``pclk``  4000       4000
``dfu_top``   ``apb_prdata*``, ``apb_pready``, ``apb_pslverr``                                                                out        mean arrival of ``pclk``  4000       4000
``dfu_top``   ``query_ready``                                                                                                 out        ``clk`` pin               650        650
``dfu_top``   ``scan_in[0:6]``                                                                                                in         mean arrival of ``clk``   400        4000
``dfu_top``   ``scan_out[0:6]``                                                                                               out        mean arrival of ``clk``   400        4000
``dfu_top``   ``scan_in[7]``                                                                                                  in         mean arrival of ``pclk``  4000       4000
``dfu_top``   ``scan_out[7]``                                                                                                 out        mean arrival of ``pclk``  4000       4000
``dfu_fe``    ``query_valid``, ``query_data*``                                                                                in         mean arrival of ``clk``   700        700
``dfu_fe``    ``query_ready_next``                                                                                            out        mean arrival of ``clk``   350        350
``dfu_fe``    ``result_valid``, ``result_data*``                                                                              out        mean arrival of ``clk``   500        500
``dfu_fe``    ``result_ready``                                                                                                in         mean arrival of ``clk``   500        500
``dfu_fe``    ``req_*``                                                                                                       out        mean arrival of ``clk``   600        600
``dfu_fe``    ``rsp_*``                                                                                                       in         mean arrival of ``clk``   600        600
``dfu_fe``    ``fetch_ready``, ``filled_*``                                                                                   in         mean arrival of ``clk``   600        600
``dfu_fe``    ``fetch_valid``, ``fetch_line*``, ``fetch_tag*``                                                                out        mean arrival of ``clk``   600        600
``dfu_fe``    ``rst_n``, ``cfg_*``                                                                                            in         mean arrival of ``clk``   600        600
``dfu_fe``    ``evt_*``                                                                                                       out        mean arrival of ``clk``   600        600
``dfu_fe``    ``scan_in*``                                                                                                    in         mean arrival of ``clk``   500        4100
``dfu_fe``    ``scan_out*``                                                                                                   out        mean arrival of ``clk``   500        4100
``dfu_bank``  ``rst_n``, ``req_*``, ``fill_data*``                                                                            in         mean arrival of ``clk``   600        600
``dfu_bank``  ``rsp_*``                                                                                                       out        mean arrival of ``clk``   600        600
``dfu_bank``  ``scan_in*``                                                                                                    in         mean arrival of ``clk``   500        4100
``dfu_bank``  ``scan_out*``                                                                                                   out        mean arrival of ``clk``   500        4100
============  ==============================================================================================================  =========  ========================  =========  =========

.. end generated: budgets

``query_ready`` counts from the ``clk`` pin in the functional mode, as the
early branch above needs. In the scan mode its setup counts from the mean
arrival and its hold from the pin.

Spare cells and revisions
=========================

Every level carries groups of spare cells for later fixes in metal alone
(*Thiers-DFU descriptor fetch unit*, section Spare cells). Each group holds
two scan flops, NAND, NOR, AOI, OAI, an AO22 that serves as multiplexer, an
XOR, inverters, a buffer and a tie-high cell, with every input on the
group's own tie-low cell and every output open. The chip sees them only as
cells in the views. They stand outside the scan chains, their flops have
no clock until a fix uses them, and they draw leakage alone.

The block has been delivered in two revisions. Release 1.4 carries
revision 1 with the spares in place. Release 1.5 carries revision 2, made
on release 1.4's routed top as a change in metal and vias on the spares
(*Thiers-DFU interface*, section Revisions): ``STATUS`` bit 3
``FILL_ERROR`` and ``ID`` 0x4446_5502. The partitions and their views are
the same in both. The hand-off's ``manifest.json`` gives the revision that
its views carry, as a number read from the top's revision straps in its
routed layout, and ``ID`` bits 7:0 give it on silicon. The hand-off fails
when the straps give another revision than ``REVISION`` in the RTL, unless
the make call names the revision itself, as a spare change's hand-off
must. Release 1.5.1
delivers release 1.5's layouts, with revision 2's hand-off written again from
them. Release 1.5's top timing models at SS and FF had been written from
a rebuild of release 1.4's top, and release 1.5.1 replaces them with
models of the revision's own layout (run record "Release 1.5.1").
Release 2.0 builds revision 2 from its sources. From release 2.0 the
``ID`` bits 7:0 come from pairs of tie cells beside the APB registers, which a
later change in metal can re-strap (*Thiers-DFU descriptor fetch unit*,
section Revision straps).

In releases 1.5 and 1.5.1, revision 2 uses three spare flops as functional registers outside the
chains: the flag ``u_fill_buffer.fill_error_flag`` and the two stages of
its synchronizer ``u_apb_regs.u_fill_error_sync``. They take their
functional inputs at every clock edge, in shift as in capture, so a tester
can neither load nor read them and must take their state as unknown. That
state reaches one chain bit and no port:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - register
     - chain, position
     - reached
   * - ``u_apb_regs.apb_prdata[3]$_DFFE_PP_``
     - 7, 12
     - through the ``STATUS`` term of its D input (the second
       synchronizer stage into ``spare_g19_nor2_2``, then the AO22
       ``spare_g22_mux_1``), which is active only in the setup cycle of an
       APB read of ``STATUS`` (address 0x010)

A pattern whose capture clocks ``pclk`` in such a read must mask that bit
on unload, and, if it strobes outputs after the capture, the
``apb_prdata[3]`` port, which the same register drives. Any other pattern
needs no mask, because every other read leaves the term low. The flag's
logic is not tested by scan. ``make rev2-scan-mask`` traces the three flops
through the delivered netlist and fails if what they reach differs from
this table or if one of them stands in the delivered chain file. The timed
shift on the revision's netlists (``make rev2-scan-shift-timed``) passed at
SS and FF with its chains exactly as that file gives them.
From release 2.0 the three are ordinary registers of the top, in chains 6
and 7, and need no mask.

What was checked and what was not
=================================

Every level has run the whole sign-off in both modes, and each level's
verdict stands in the power table above. The top's is that of revision 2's
own configuration, ``dfu_top-rev2``. Every level is signed off, and the
open-items list beside the sign-off configurations holds two of the
project's own checks: the front end's model at one fill input (section
Timing models against the layout) and three port sides of the OpenSTA
reading (section Reading the files in OpenSTA).

.. begin generated: scope

From the sign-off reports of the routed layouts ``dfu_top`` ecd9bf5c358f (sources of 8d2d3aa), ``dfu_fe`` f8b7a8fd6d73 (sources of 8d2d3aa), ``dfu_bank`` e8c86356a42e (sources of 8d2d3aa).

============  ===============  =====================================================  ========================================================
level         check            what ran                                               note
============  ===============  =====================================================  ========================================================
``dfu_top``   DRC and routing  sign-off's judged markers and the router's violations  0 and 0
``dfu_fe``    DRC and routing  sign-off's judged markers and the router's violations  0 and 0
``dfu_bank``  DRC and routing  sign-off's judged markers and the router's violations  0 and 0
``dfu_bank``  DRC              36 of 140 windows                                      11,139 markers in 10 rules that stock blocks also break
``dfu_bank``  LVS              metal and vias traced to the cells' pins               no devices extracted
``dfu_bank``  power            run ``workload``, func mode, TT                        activity without cell delays
``dfu_fe``    DRC              36 of 160 windows                                      25,337 markers in 12 rules that stock blocks also break
``dfu_fe``    LVS              metal and vias traced to the cells' pins               no devices extracted
``dfu_fe``    power            run ``workload``, func mode, TT                        activity without cell delays
``dfu_top``   DRC              176 of 880 windows                                     135,738 markers in 14 rules that stock blocks also break
``dfu_top``   LVS              metal and vias traced to the cells' pins               no devices extracted
``dfu_top``   power            run ``workload``, func mode, TT                        activity without cell delays
============  ===============  =====================================================  ========================================================

.. end generated: scope

These points are not covered, or only in part:

* The kit's SRAMs come with typical timing views only. Every level reads
  them at SS and FF as well, with a 10% derate, so every figure that
  involves an SRAM pin is an estimate, in the views delivered here too.
* Sign-off's DRC checks a sample of windows by default, and each level was
  judged on that sample. The windows that were not drawn were not checked.
  The markers it judged are counted in the table above.
* The kit has no LVS deck. Sign-off traces the metal and vias of the GDS to
  the cells' pins and extracts no devices. At the top the partitions are
  traced to their pins and checked inside by their own runs.
* The GDS holds no metal fill, because the platform has no fill rules, and
  the SRAMs are empty cells.
* The models of every level were compared port by port with their routed
  levels at SS and FF, in both modes, in the flow's timer (section Timing
  models against the layout). The top was timed there with its partitions
  read through their own models, so the top's models have not been compared
  with a flat run of the whole block. The TT models were not compared, and
  no other timer has read the models.
* The rejection case of the model check is built by moving the arcs of the
  delivered models, because the layout tool writes the same models with and
  without the input drivers. No model written with the drivers by another
  tool has been put through the check.
* Power comes from activity without cell delays, so glitch power is left
  out.
* The flow's final stage reads the constraints before the parasitics, so
  there ``at_mean_arrival`` picks other reference registers. On release
  1.1's layouts the port slacks in its reports differed from those of the
  delivered files by up to 6 ps in the bank and 23 ps in the front end and
  the top. This was not measured again on the layouts of releases 1.2 to
  1.5. The delivered files follow sign-off, which reads the parasitics
  first.
* The delivered files were read in the flow's timer and in OpenSTA 3.1.0
  only (section Reading the files in OpenSTA), and the OpenSTA table is
  that of release 1.3's run. In OpenSTA the scan mode
  leaves the gated registers untimed, and no other timer was tried. No
  timer has read the top with the partitions' netlists and SPEF joined
  at their pins against the delivered files.

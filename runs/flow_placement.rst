Placement of each level
=======================

Every level was placed with its functional constraints at 1.0 GHz and the
slow corner (0.63 V, 100 C), with 5% derates, 30 ps of setup uncertainty,
the constraints' 220 ps source latency, ideal clocks, scan flops in place
and the chains stitched. Placement was timing driven, followed by design
repair, setup repair and legalization. The top was placed with the
abstracts (LEF and slow-corner Liberty) of the placed partitions.

=========  ============  ==========  ========  ======  =========  ============
level      placed cells  scan flops  WNS (ps)  TNS     SLVT       utilization
=========  ============  ==========  ========  ======  =========  ============
dfu_bank   3,698         1,740       +207.5    0       0.2%       54.6%
dfu_fe     31,056        7,983       +37.0     0       9.8%       58.3%
dfu_top    23,469        4,463       +81.9     0       0.9%       11.6% of rows
=========  ============  ==========  ========  ======  =========  ============

Placed cells leave out taps and the partitions. All three levels meet the
target of -50 ps with room. These slacks rest on ideal clocks and estimated
wires, and the top's on the partitions' abstracts, so they are estimates.

Worst paths
-----------

Bank: ``rsp_record[268]$_SDFF_PP0_`` to the port ``rsp_record[268]``,
+207.5 ps. The response register's QN drives the port through one inverter,
against the 600 ps output budget.

Front end, ports: ``query_valid`` to ``u_reorder.tail[2]``, +37.0 ps. The
input arrives 700 ps after the clock and passes seven cells (the acceptance
term, then the tail increment) before the register. ``query_valid`` is not
registered at the boundary, although the front end's port rule allows that
only for ``query_ready_next`` and ``result_ready``. The same input reaches
``u_query.skid1_valid`` (+47.7 ps) and ``u_query.ready_source`` (+72.4 ps).

Front end, inside: ``u_descriptor.f3_heap[3]`` to ``u_fetch.fetch_line[41]``,
+41.6 ps. It is 35 cells: the 42-bit sum ``HEAP_BASE + heap_index[31:3]``
(a carry chain of FAx1 and MAJ cells), then the fetch select (OR4, OR3,
AO331). The sum depends only on the held heap index and the configuration,
so it could be formed one stage earlier if this path tightens later.

Front end, tracker: ``u_elastic.head_data[17]`` to ``u_tracker.slots[15][6]``,
+64.0 ps, 26 cells: the 42-bit line compare against every entry, the
join-or-allocate decision, and the slot count update. This is the
one-cycle match of 48 entries, timed here at that size.

Top: ``query_valid`` to the front end's pin, +81.9 ps, against the front
end's input setup of 226.5 ps in its abstract. Inside the top the worst is
``u_counters.event_q[4]`` to ``u_counters.count[159]``, +97.9 ps (a 32-bit
counter increment).

Checks
------

On every level, every scan flop lies on exactly one chain, every pin is on
its edge, and no cell stands in a macro keep-out. The bank and the front end
read their constraints with every object matched and no unconstrained
endpoint. The top's constraint check fails:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
     preset_n
     rst_n
   Warning: There are 2 unconstrained endpoints.
     u_reset_ctrl.u_apb_sync.stage1_q$_DFF_P_/D
     u_reset_ctrl.u_core_sync.stage1_q$_DFF_P_/D

The top's constraints bound ``rst_n`` and ``preset_n`` by
``set_max_delay -ignore_clock_latency`` alone. The timer does check both
paths against that 1000 ps bound, but ``check_setup`` counts an endpoint as
constrained only when a clocked arrival reaches it, and a port without an
input delay launches none.

The placement stage now looks up every endpoint that ``check_setup`` lists
and writes ``reports/bounded_endpoints.rpt``. The log check takes off an
endpoint that a ``set_max_delay`` path reaches, provided that no start in
its fan-in reaches it untimed, and fails on any other. The timer gives no
unconstrained path end at an endpoint that has a bounded one, so each start
is asked on its own. A later ``make place-dfu_top`` on 4 threads (commit
4d13f2e) passed with these lines:

.. code-block:: text

   bounded by set_max_delay: u_reset_ctrl.u_apb_sync.stage1_q$_DFF_P_/D from preset_n, slack 906.11
   bounded by set_max_delay: u_reset_ctrl.u_core_sync.stage1_q$_DFF_P_/D from rst_n, slack 925.96

========================  ===========================  ==================
endpoint                  before                       after
========================  ===========================  ==================
``u_apb_sync`` stage 1    unconstrained, check fails   bounded, +906.1 ps
``u_core_sync`` stage 1   unconstrained, check fails   bounded, +926.0 ps
========================  ===========================  ==================

The bank's and the front end's reports list no endpoint. The top's
placement read with the reset bound deleted fails on both registers.
``make check-constraints-rejects`` refuses front-end constraints with
``rst_n`` bounded in the same way and ``filled_error`` left without an
input delay, on ``filled_error_q`` with ``rst_n_q`` taken off, and a
register whose bounded input is joined by an untimed one, on that input.
Note that a ``set_min_delay`` alone takes nothing off, and that the
synchronizers' inputs have no hold check, since their launch is unclocked.

Equivalence
-----------

The placed netlists of the bank and the front end (scan flops, stitched
chains, repair buffers, ``scan_en`` held low, scan outputs taken off both
sides) proved equal to the RTL, in 3 s and 24 s. A copy of the front-end
netlist with one NAND2 turned into an AND2 was found not equal (exit 1),
with the suspect register ``u_scheduler.req_mask[1]`` named.

The checks were seen to reject bad inputs. The floorplan check rejects a
bank whose west SRAM is not mirrored, with its pins against the die edge.
The constraint check rejects bank constraints with a false path from a
missing port (``fill_valid``), on the message that the port was not found.

The early sign-off run on the placed front end (``signoff run --early`` on
its DEF) passed its lock, tap, exception, constrained and SDC checks
(SIGNOFF PARTIAL, 155 s), with 34,970 timed endpoints.

Continuous integration
----------------------

``make ci-flow`` runs synthesis, floorplan and placement of the front end,
its constraint and floorplan checks, the two rejection tests and the
equivalence check. From an empty front-end build folder it took 70 s of
wall time on 6 threads (46 s to placement and checks, 24 s for
equivalence).

Not run
-------

No clock tree, hold repair, routing or sign-off timing has been run. Hold
buffers at the SRAM inputs, the clock tree's insertion and the top's long
buses will move these slacks. The placed timing uses only the functional
mode; scan shift was not timed. Two placements of the bank, and two of the
front end, from the same floorplan on 6 threads gave identical DEF files.

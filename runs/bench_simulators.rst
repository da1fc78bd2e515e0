The bench under two simulators
==============================

Until release 1.5 the bench's ``threshold`` run failed 5 of its checks under
the project's simulator (``make check-lp-gates``) and passed under Verilator,
which sign-off runs, on the low-power RTL and on the metal revision's RTL.
This record narrows the difference to its first cycle, names the cause, and
shows the bench after the fix. The simulators and their versions are named in
``tools/README.rst``.

Method
------

``make -f Makefile -f checks.mk check-bench-simulators`` runs every run of the
bench under both simulators, from the same sources, test, seed (1) and clock
period, on the five RTLs that released levels carry: ``base`` (``rtl/``, 888.8
ps, ten runs), ``eco`` (the changed slice's RTL, 888.8 ps), ``grade`` (the
same at 800 ps), ``metal`` (the metal revision's) and ``lp`` (the low-power
RTL), twelve runs each at the last four. Each set's table passes only when
every run ends with ``BENCH PASS`` and a clean exit under both and the
bench's printed lines are the same; the simulators' own lines (one warning of
the project's simulator, Verilator's four report lines) are set aside and
counted. Its case, ``check-bench-simulators-case``, changes one digit of the
low-power ``threshold`` signature in a copy of the Verilator logs and fails
as it must.

``make -f Makefile -f checks.mk bench-port-trace`` binds
``tests/bench_port_trace.sv`` into the bench, prints every port of the design
at each falling edge of ``clk`` under both simulators, and names the first
edge at which they differ. A digit unknown in the project's simulator (its
registers and memories start unknown, four-state) matches any digit under
Verilator (two-state). ``make -f Makefile -f checks.mk bench-start-values``
runs the same test under the project's simulator with its registers started
at 0, and on one thread.

The figures under "Before" were made by these targets on a work tree of
e75f794 (release 1.5's records) with this release's check rules and scripts
copied in and nothing else changed; those under "After" on this release's
sources.

Before: the first differing cycle
---------------------------------

The low-power ``threshold`` run, port by port (``bench-port-trace``,
``PORT_TRACE_SET=lp``, ``PORT_TRACE_TEST=threshold``)::

  port traces: 20941 falling edges under the project's simulator, 20984 under Verilator
  first difference at the falling edge of cycle 16 (the project's simulator) and 16 (Verilator)
    act_data: 26d62210... against 942925e0...
    act_tag: 1a against ea
    act_tile: 0 against 1
    act_last: 1 against 0
    wgt_valid: 0 against 1
    wgt_addr: e0 against 00
    wgt_data: a23ac8ea9fd95a59 against 0000c85c5948914d

Through cycle 15 every port agrees, the design's outputs included. At cycle
16 Verilator drives the run's first weight row and the project's simulator
drives it one edge later, and the activation beat on the port is already
another one. Only inputs differ at that edge: the design answers the same
inputs alike, and the difference starts in the bench. From there the shared
random draws fall to other beats, and the run's first core reset lands at
cycle 278 under Verilator and 279 under the project's simulator. The
``threshold`` signatures then differ (``cbfa799a`` and ``f876cdf0`` under the
project's simulator against ``803e0116`` and ``52f5c7cc``, the values that the
bench expected), which fails its 5 checks.

Start values and threads do not decide it (``bench-start-values``): with its
registers started at 0, and again on one thread, the project's simulator
gives the same first core reset at cycle 279 and the same failing signature
``cbfa799a``.

Cause: an ordering race in the bench
------------------------------------

The bench's tasks waited for ``@(posedge clk)`` (and ``@(posedge hclk)`` on the
register bus) and then queued rows, beats and transfers, while one
``always @(posedge clk)`` block judged the edge and drove what was queued.
Both wake at the same edge, and the language leaves the order of processes in
one region free: Verilator ran the task first, the project's simulator the
block, so a row queued by a task went out one edge apart in the two.

``tests/cases/edge_order_case.sv`` shows it in a few lines
(``make -f Makefile -f checks.mk edge-order-case``): a command thread waits
edge by edge for ``ready``, and the main thread queues a row when the command
completes::

  project's simulator:
  row 7 driven at edge 5
  row 7 driven at edge 4 (edge_done)
  Verilator:
  row 7 driven at edge 4
  row 7 driven at edge 4 (edge_done)

With ``+edge_done`` the command thread waits for an event that the block
triggers at its end, and both simulators drive the row at edge 4.

It is neither a fault of the design nor of a simulator, and the bound
checker plays no part (the runs above have none bound in).

The fix
-------

In ``tb/stonefish_zsd_tb.sv``:

- the ``clk`` block that judges and drives ends with ``-> core_edge_done``;
- the register bus's monitor and manager run in one ``always @(posedge
  hclk)`` block (the monitor as ``ahb_monitor_edge()``, then the manager),
  which ends with ``-> ahb_edge_done``; the manager's reset moved into
  ``manager_reset()``, called from that block and from ``always @(negedge
  hresetn)``;
- every task that waited for ``@(posedge clk)`` waits for
  ``@(core_edge_done)``, and every one that waited for ``@(posedge hclk)`` for
  ``@(ahb_edge_done)``.

Each task now resumes after the edge's block in both simulators. No check,
run or expected value was taken out. The stimulus of every run moved, since
rows and beats queued by tasks go out at fixed edges; two expected values are
signatures of the stimulus and were derived again as the bench's comments
describe: ``FROZEN_SIGNATURE`` (the slice without the threshold register,
from the ``threshold`` run of the changed slice's bench on the RTL under
``rtl/``) from ``52F5_C7CC`` to ``54ED_1318``, and ``RESET_SIGNATURE`` (the
register's reset value 8, from the metal bench on the changed slice's RTL with
8 written) from ``803E_0116`` to ``FBF5_9EA5``. Both are the same under both
simulators. ``eco/zsd_slice_tests.patch`` and ``eco/metal_1250_tests.patch``
carry them to the changed slice's and the metal revision's benches.

Before and after
----------------

``check-bench-simulators``, runs whose printed lines and verdicts agree under
both simulators:

.. list-table::
   :header-rows: 1

   * - set
     - before (e75f794)
     - after
   * - ``base``
     - 2 of 10 (``latency``, ``regs``)
     - 10 of 10
   * - ``eco``
     - 2 of 12 (``latency``, ``regs``); ``threshold`` fails 3 checks under
       the project's simulator
     - 12 of 12
   * - ``grade``
     - 1 of 12 (``regs``); ``threshold`` fails 3 checks under the project's
       simulator
     - 12 of 12
   * - ``metal``
     - 1 of 12 (``regs``); ``threshold`` fails 5 checks under the project's
       simulator
     - 12 of 12
   * - ``lp``
     - 1 of 12 (``regs``); ``threshold`` fails 5 checks under the project's
       simulator
     - 12 of 12

Before the fix only ``threshold`` failed, under the project's simulator at
the four sets that carry it (the changed slice's RTL at both periods too, which
``make check-lp-gates`` did not run); the other runs passed under both with
other counts (the low-power ``workload`` run, for one, took 3,398 cycles under
the project's simulator and 3,395 under Verilator). After it,
``bench-port-trace`` on the low-power ``threshold`` run gives 20,854 falling
edges under each and "the traces agree at every falling edge".

``make check-lp-gates`` takes the bench's verdict of every run of the
low-power bench, ``threshold`` included: a run without ``BENCH PASS`` at its
end fails its table ("the bench failed"). Its case ``bench_verdict_fail``
turns the ``workload`` log's verdict into a failure and fails as it must.

Sign-off's simulator runs each run from three random starts and from all
ones, and passed before the fix as after; the project's simulator starts
every register and memory unknown, and, as above, that does not decide the
difference.

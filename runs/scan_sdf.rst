Timed scan shift at the fast corner
===================================

The scan check (``make check-scan``) shifts a pattern through every chain of
the routed netlists with no delays, so it proves the stitching but not the
hold margin of a scan link. ``make check-scan-sdf`` runs the same two benches
(``tests/scan_slice_tb.sv`` and ``tests/scan_top_tb.sv``) on the same routed
netlists with the SDF of the fast corner annotated and the timing checks of
the kit's cell models on. A hold failure on a scan link then shows either as a
timing check violation, which also turns the flop's output to X, or as a
wrong bit when the new data beats the capture clock outright.
``scripts/scan_check.py`` judges the bits as before, and the check fails on
any timing check violation as well.

The SDF is written by the router's timer from the FF libraries, the routed
SPEF, propagated clocks and the shift-mode constraints
(``constraints/*_shift.sdc``, ``scan_en`` and ``test_mode`` at 1). The slice
is read from its routed database. The top is read as the netlists of both
levels with the slice's SPEF under each of the four instances, so that one
timing graph holds the spine's clock tree and the slices' trees, and every
flop of the top gets its own clock arrival. The simulation takes the SDF's
minimum values and runs the shift clock at 100 MHz, with ``hclk`` tied to
``clk`` as in the zero-delay bench.

The figures below come from ``make check-scan-sdf`` and the two cases on
commit d38da5d, run with ``CHECKS`` in a scratch folder, on the slice
re-flowed on 017901b and the top re-flowed on d64d5d9. Those marked as run by
hand used the same commands on the same layouts. Commit 45f8e55 later made the
SDF step stop on any driven net without parasitics. It writes both SDFs byte
for byte as before, and it stops when the slice is given the top's SPEF
(24,989 nets without parasitics).

Cause and fix
-------------

The first run of the top, by hand with the same commands and the SDF as
the timer wrote it, failed chain 32 in 47 of 128 bits, with 990 timing
check violations on 17 spine flops, all in the status snapshot registers.
The first of them came at 385.197 ns, just after the clock edge at 385 ns:

.. list-table::
   :header-rows: 1

   * - flop
     - check
     - limit
     - short by
   * - ``u_core_status.pair_held[26]``
     - hold
     - 6 ps
     - 6 ps
   * - ``u_core_status.pair_held[30]``
     - setup
     - 10 ps
     - 9 ps
   * - ``u_core_status.token_held[30]``
     - hold
     - 5 ps
     - 4 ps

The violations were on the flops' functional input D, not on their scan
input. The D logic of ``pair_held`` and ``token_held`` reads
``u_ahb_regs.command_snapshot``, an ``hclk`` register, and the bench drives
both clocks from one source, so that register's output changes right at the
edge of the ``clk`` flops. That crossing has no hold check in the
constraints, because the command is held stable by the handshake. The kit's
models check D without any condition on ``SE``, so the violation turned the
flop to X even though ``scan_en`` at 1 keeps D out of the flop.

We now take the timing checks on D of every scan flop and on ENA of every
clock gate out of the SDF before it is annotated (``scripts/sdf_shift.py``),
because with ``scan_en`` at 1 neither pin reaches the flop or the gate's
latch. The model then keeps its zero limits on those pins, which never fire.
The checks on SI, SE, the clock widths and the SRAMs stay. The timer still
checks hold on D in shift, so a short functional path inside one clock is
left to it.

.. list-table:: Top, fast corner, minimum delays
   :header-rows: 1

   * - 
     - first run
     - with D and ENA checks taken out
   * - timing checks annotated
     - 1,377,376
     - 986,088
   * - chains that pass
     - 39 of 40 (chain 32 fails)
     - 40 of 40
   * - timing check violations
     - 990 on 17 flops
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells in the SDF
     - chains
     - violations
     - hold in shift, timer
     - simulation time
   * - slice
     - 23,812
     - 8 of 8 pass
     - 0
     - +13.1 ps
     - 14 s, one thread
   * - top
     - 125,975
     - 40 of 40 pass
     - 0
     - +13.1 ps
     - 3 min 34 s, three threads

The simulation times are those of the same commands run by hand. The
timer's hold figures are those that ``scripts/scan_sdf.tcl`` prints while
it writes the SDF, with the 8 ps uncertainty and the derates of the
constraints. At both levels the simulator matched every cell of the SDF,
applied every cell delay and every timing check, and left no wire delay
unresolved. At the top that is 125,975 cells, 2,037,110 cell delays, 403,860
of 406,419 wire delays and 986,088 timing checks.

The 2,559 wire delays that are not applied at the top (630 in the slice) are
exactly those into the level's own output ports, which end at the bench.

The same check on the layouts after the ECO (``make check-scan-sdf
CHECK_LAYOUTS=eco``, same commit) also passed: 8 of 8 chains in the changed
slice and 40 of 40 in the top that holds it, with no violation. The timer
gave +11.5 ps of hold in shift for the changed slice and +13.1 ps for the
top. Both levels took 4 min 44 s, netlists and SDF included.

Bad input
---------

Two cases add a clock delay into one slice flop,
``u_input.storage[5][58]``, the capture flop of the slice's worst hold path
in shift (+13.1 ps in the timer). With 36 ps added (case ``scan_sdf_hold``)
its scan input changes inside the hold window. The check fails with 263 hold
violations on that flop, the first at 2,615.161 ns (limit 6 ps, short by
3 ps), and with chain 0 wrong, since the X from the violation reaches its
output::

    chain  0: length   690 not inverting FAIL: output known from cycle 691, so the chain holds 691 flops, not 690

With 100 ps added (case ``scan_sdf_race``) no check fires, because the new
bit arrives well before the late edge, and the flop simply takes it. The
chain comes out one flop short, which the bit comparison catches::

    chain  0: length   690 not inverting FAIL: output known from cycle 689, so the chain holds 689 flops, not 690

A sweep of the added delay on this flop, run by hand with the same commands,
shows where the simulated margin lies:

.. list-table::
   :header-rows: 1

   * - added delay
     - result
   * - 20, 25, 30 ps
     - pass
   * - 34, 36 ps
     - hold violations (191 and 263), chain 0 fails
   * - 40 ps
     - setup violations (263), chain 0 fails
   * - 55, 70, 85, 100 ps
     - no violation, chain 0 one flop short

So this link holds between 30 and 34 ps in the simulation, against +13.1 ps in
the timer, which adds the 8 ps uncertainty and takes the late derate on the
capture clock. The 36 ps case depends on this layout's delays. After a new
layout it can pass, and ``make check-cases`` then reports it.

What was not checked
--------------------

- Only the SDF's minimum values were simulated. The maximum values of the
  fast corner and the slow corner were not run.
- Only shift with ``scan_en`` held at 1 was run. The last shift into a
  capture and the capture itself, where D is selected, were not.
- ``hclk`` and ``clk`` come from one source in the bench. Another phase
  between them was not tried, and no scan link crosses the two clocks.
- The simulator cannot meet every set of negative limits in the kit's
  models at once, and widens some checks to do so. At the top it counts
  32,450 such sets that it could not meet and 103,096 checks looser than
  the library's own limit. A hold failure smaller than that widening shows
  only once the data actually passes the clock, as a wrong bit.
- The SRAMs' timing checks are listed as violations but do not turn their
  outputs to X. None were listed.
- The timed check is not part of ``make signoff``, which runs the other own
  checks. Both levels take about five minutes.

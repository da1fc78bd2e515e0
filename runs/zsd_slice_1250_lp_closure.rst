Low-power slice: gates, tree and closure
========================================

Three builds of ``zsd_slice_1250_lp`` were signed off, each whole on its
routed layout (``signoff run signoff/zsd_slice_1250_lp.toml``, 4 threads).
The first two carried the memory clock gates alone, the third the register
gates too. The SRAMs have typical views only, so every figure through them is
an estimate. Slack is in ps, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup
     - hold
     - port skew at SS
     - power
     - sign-off
   * - 1
     - 16 memory gates, each hung on the tree where the compact slice hangs
       its SRAM's lead buffer
     - +36.6
     - +9.7
     - 49.2 ps (limit 40)
     - 62.2 mW
     - ``clocks`` and the run record failed
   * - 2
     - a lead buffer in front of each memory gate
     - +35.0 (flow)
     - +16.0 (flow)
     - within 40 ps
     - not run
     - stopped after ``clocks`` passed, when the RTL changed
   * - 3
     - the input buffer's entries and the allocation fields gated as well
     - +46.6
     - +10.4
     - 15.4 ps
     - 59.3 mW
     - every check passed but the run record

Port skew
---------

Build 1 failed sign-off's port skew at SS and TT::

  fail port_skew/func/SS/clk: 0.049178 ns (at most 0.04), weight_data[8]$_DFF_P_/CLK at 0.2687, mean 0.2195; 71 of 1970 port registers over
  fail port_skew/func/TT/clk: 0.040437 ns (at most 0.04), weight_data[8]$_DFF_P_/CLK at 0.2017, mean 0.1612; 18 of 1970 port registers over

The compact slice has 11.5 ps there. The late registers hung below
``clknet_4_1_0_clk``, a ``BUFx4f`` net that had taken two entry banks' read
gates. An ``ICGx8DC`` clock pin is 5.9 fF, six times a ``BUFx4f`` input
(1.0 fF), and the two gates gave that buffer 48 ps of slew and the subtree
below it about 20 ps more delay. The tree builder had balanced the tree
without the gates, which leave ``clk`` before it runs. In build 2 each gate
is fed by a ``BUFx4f`` of its own, placed with it beside the pin, and the
buffer takes the place and the moves up the tree that the compact slice's
lead buffer takes. The tree's loads are then the compact slice's, and
``clocks`` passed.

Tree log
--------

``tree_repair.tcl`` logs every SRAM clock pin with its gate, its lead buffer,
the net that the buffer hangs on and the pin's inputs' worst slacks on the
placed design after the tree, and the gate enable's setup slack with the
gate's own clock (build 3, ``4_1_cts.log``):

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - levels above the leaves
     - input hold
     - input setup
     - enable setup
   * - entry banks 0 to 3, ``wclk``
     - 3, 4, 4, 4
     - 18.1, 31.4, 22.6, 26.5
     - 80.7, 93.6, 91.0, 116.0
     - 122.0, 87.9, 90.5, 91.1
   * - entry banks 0 to 3, ``rclk``
     - 0, 0, 0, 0
     - 50.5, 34.4, 22.4, 30.7
     - 71.5, 122.8, 163.9, 155.7
     - 126.9, 142.7, 233.3, 206.4
   * - weight banks of lanes 0 to 3
     - 3, 3, 3, 3
     - 31.9, 34.8, 29.1, 31.2
     - 110.7, 86.2, 146.8, 110.0
     - 47.6, 83.2, 95.6, 100.8
   * - weight banks of lanes 4 to 7
     - 3, 3, 3, 3
     - 18.0, 23.7, 30.7, 29.7
     - 108.6, 79.2, 84.9, 132.1
     - 107.9, 141.4, 119.3, 102.5

As in the compact slice, the write clocks climb furthest and the read clocks
stay at the leaves. On the placed slice before the tree, with ideal clocks,
the gate enables form a path class of their own in ``place_report.txt``: the
least is 186.7 ps, at entry bank 0's read gate (``bank_read[0]``, from the
claim queue's count), and the write gates have 296.6 ps. The routed slice
gives the memory clock pins 24.8 to 27.9 ps of slew at TT and 39.2 to 41.6 ps
at SS (``report_slews`` on the final database and SPEF).

Spare groups
------------

``fixed_spares.tcl`` fixed the 20 groups (18 on the grid, ``config`` and
``steal_arbiter`` beside their logic) before detailed placement. Two grid
groups moved along their rows off a tap cell, ``g13`` by 0.864 um and ``g16``
by 1.080 um, and the placement check refused none. Every group keeps its
built extent of 2.592 x 0.540 um (two rows) to the routed layout. At the top
the same script moved ``g07`` 0.648 um along its row, after the placement
check refused it twice for a blocked layer beside the die's edge cell.

Hold at the scan input
----------------------

Build 3's routed report on the flow's extraction had 2.5 ps of hold at FF,
from ``scan_in[4]`` through its port buffer and one hold buffer to
``u_staging.g_entry[23].entry[14]``'s scan input. That flop sits behind the
staging window's clock gate, 27 ps later than the registers' mean, and the
input is held only 10 ps after the clock. Sign-off read the slice's hold at
+10.4 ps in every mode, so nothing was added.

CI's check in shift
-------------------

CI's placed check of the low-power slice first failed in shift mode::

  Warning: There are 12 unclocked register/latch pins.
  Warning: There are 912 unconstrained endpoints.

All of them are SRAM pins. With ``scan_en`` at 1 the memory gates' enables
are 0, so the SRAM clock pins carry no clock and the SRAM inputs no check,
which is the design's intent. The low-power slice's CI hook
(``flow/zsd_slice_1250_lp/ci_check_slice.tcl``) takes SRAM pins, and only
those, out of check_setup's two lists in shift mode and counts them (924 on
the placed slice). Any other pin still fails the run: with the shift
constraints' input delays taken out, the run failed on 247 input ports and
on the unconstrained flops behind them.

Not checked here
----------------

The gate enables' check at the gate against the macro's own enable check is
timed by sign-off only as the gates' clock gating checks. Build 2 was not
signed off past ``clocks``.

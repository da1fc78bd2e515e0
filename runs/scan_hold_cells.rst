Hold cells on the scan paths
============================

The routed top held 9,399 hold cells, 24% of its 39,428 cells, for 10,346
scan flip-flops, and the routed slice held 1,786. Nearly all of them padded
scan inputs. We traced the cause to the order of the scan chains, stitched
the chains by clock gate instead (commit 017901b), and re-flowed both levels.
The spine held 1,333 hold cells in 31,328 cells on the first re-flow, and
holds 646 in 30,730 cells on the final one of release 1.0. The slice holds
515.

Every figure here comes from static timing of the routed layouts at the fast
corner in the shift mode (``constraints/*_shift.sdc``, ``scan_en`` at 1), with
propagated clocks, the flow's extraction, the 8 ps hold uncertainty, the
0.95 and 1.05 derates and clock reconvergence pessimism removal. The top is
timed with the slice's fast view. Before is the top of run 3 in
``runs/stonefish_zsd_route.rst`` (commit 92913fb) and the slice as routed
before 017901b. After is the slice re-flowed on 017901b and the top re-flowed
on f6fc514, which took its chains from 017901b and its clock entry from
69cd6fd and 473f798. A hold cell is an instance named ``hold*``, and every one
is a BUFx2 or BUFx4. A cell counts under the pins it feeds, looking through
any hold cells after it. A hop is one scan input and the chain member before
it.

Cause
-----

The chains were stitched by location alone, the slice's in eight strips and
the spine's in seven strips snaking along the rows. That order ignores the
clock tree, so 62% of the spine's hops (6,115 of 9,900) and 32% of the
slice's (1,722 of 5,434) joined flip-flops behind different clock gates, or a
gated one and an ungated one. Such a pair shares the tree only down to its
first levels. Below the split each side has its own leaf, its own gate and
the gate's own subtree, about 120 to 145 ps at the fast corner that is not
common, and the derates on that part are not credited back.

A typical hop at the top shows it. The two flip-flops sit behind the gates of
deal buffer entries 0 and 1, their clock paths part after
``clkbuf_1_0__f_clk``, and the pessimism credit is only 10.7 ps::

    190.20 ^ u_dealer.g_slice[0].u_buffer.g_entry[0].u_entry.entry_tag[7]$_DFF_P_/CLK
    224.14 v u_dealer.g_slice[0].u_buffer.g_entry[0].u_entry.entry_tag[7]$_DFF_P_/QN
    273.79 v u_dealer.g_slice[0].u_buffer.g_entry[1].u_entry.entry_data[311]$_DFF_P_/SI
    228.83 ^ u_dealer.g_slice[0].u_buffer.g_entry[1].u_entry.entry_data[311]$_DFF_P_/CLK
      8.00  236.83   clock uncertainty
    -10.68  226.16   clock reconvergence pessimism
      8.12  234.27   library hold time
             39.52   slack (MET)

The capture clock is 38.6 ps later than the launch clock, of which CRPR
returns 10.7 ps, against 33.9 ps of clock-to-output. Four BUFx2 add 49.7 ps,
and without them the hop misses by 5.8 ps. Across all hops between different
gates the hold check at the top saw 18.4 ps of skew on average (12 to 13 ps in
the slice), which left 12.1 ps of slack without hold cells, below the flow's
15 ps ``HOLD_SLACK_MARGIN``. The repair therefore buffered 94% of those hops.
A hop whose two flip-flops share their last clock buffer saw 0.1 to 0.3 ps of
skew, and one that shares only the gate saw 3 to 4 ps. The clock-to-output,
the scan input's hold time and the uncertainty are alike on every hop, so the
clock relation alone separates the hops that need cells from those that don't.

Fix
---

Commit 017901b stitches each chain by clock gate. In the spine the flip-flops
of each gate form one group, and the ungated ones form groups by strips
40 um wide. The groups follow each other from west to east by their mean x,
each snakes along its rows, and the sequence is cut into chains 32 to 38 of
1,461 flip-flops each. The flow reports 23 groups::

    [INFO FLW-0913] 23 clock groups of clk flops

The slice keeps its eight strips, and within each half of a strip the
flip-flops of one gate follow each other. The stitch runs after the first
global placement, before the clock tree exists, so it can group by gate but
not by leaf buffer.

Hold cells by cause
-------------------

.. list-table::
   :header-rows: 1

   * - hold cells on
     - slice before
     - slice after
     - spine before
     - spine after
   * - scan inputs, from a register
     - 1,135
     - 116
     - 8,661
     - 309
   * - scan inputs, from a ``scan_in`` port
     - 16
     - 8
     - 6
     - 1
   * - a scan input after an inverter
     - 1
     - 0
     - 0
     - 0
   * - a scan input and logic on one cell
     - 13
     - 0
     - 2
     - 0
   * - functional D inputs
     - 340
     - 296
     - 698
     - 948
   * - SRAM inputs (address, write data, read address)
     - 79
     - 41
     - 0
     - 0
   * - other logic inputs
     - 202
     - 54
     - 32
     - 75
   * - all hold cells
     - 1,786
     - 515
     - 9,399
     - 1,333
   * - of them BUFx2 and BUFx4
     - 1,343 and 443
     - 320 and 195
     - 5,783 and 3,616
     - 964 and 369
   * - scan inputs with hold cells
     - 1,006
     - 105
     - 5,901
     - 264
   * - scan flip-flops
     - 5,526
     - 5,526
     - 10,346
     - 10,346

The spine's cell count follows. It fell from 39,428 to 31,328 cells and its
cell area from 6,895 to 6,373 um2 (the flow's final report on f6fc514), and
hold cells are now 4.3% of its cells. The routed slice has 23,799 cells.

Scan hops by clock relation
---------------------------

The tables count the register-to-register hops and the hold cells on them.
They leave out the first member of each chain and the hops through an
inverter pair, so their totals differ a little from the scan flip-flop count.
The skew is what the hold check sees, capture late less launch early less
the CRPR credit, as a mean in ps after the change. "Leaf" is the last clock
buffer.

.. list-table:: Spine
   :header-rows: 1

   * - relation of the two flip-flops
     - hops before
     - hops after
     - cells before
     - cells after
     - skew seen
   * - different gates
     - 4,641
     - 5
     - 6,704
     - 2
     - 14.2
   * - a gated and an ungated one
     - 1,474
     - 3
     - 1,753
     - 2
     - 17.4
   * - same gate, different leaves
     - 199
     - 1,864
     - 6
     - 7
     - 4.0
   * - same gate, same leaf
     - 676
     - 4,422
     - 0
     - 0
     - 0.3
   * - ungated, different leaves
     - 1,845
     - 2,055
     - 200
     - 288
     - 6.1
   * - ungated, same leaf
     - 1,065
     - 1,755
     - 0
     - 10
     - 0.2
   * - all
     - 9,900
     - 10,104
     - 8,663
     - 309
     - 2.2

.. list-table:: Slice
   :header-rows: 1

   * - relation of the two flip-flops
     - hops before
     - hops after
     - cells before
     - cells after
     - skew seen
   * - different gates
     - 1,190
     - 147
     - 662
     - 51
     - 11.8
   * - a gated and an ungated one
     - 532
     - 20
     - 356
     - 3
     - 11.2
   * - same gate, different leaves
     - 201
     - 388
     - 0
     - 0
     - 3.5
   * - same gate, same leaf
     - 514
     - 1,626
     - 0
     - 0
     - 0.2
   * - ungated, different leaves
     - 1,484
     - 1,297
     - 129
     - 61
     - 5.5
   * - ungated, same leaf
     - 1,513
     - 1,950
     - 1
     - 1
     - 0.3
   * - all
     - 5,434
     - 5,428
     - 1,148
     - 116
     - 2.1

With the hold cells in place the worst scan input has 13.6 ps of hold slack at
the top and 13.1 ps in the slice. With them bypassed in memory on the same
extraction, no scan input would miss (4.0 ps and 2.0 ps at worst).

What is left
------------

At the top, 288 of the 310 scan cells sit on hops between ungated flip-flops
on different leaves. The stitch groups ungated flip-flops by strip, and a
40 um strip spans several leaves of a tree that does not exist yet when the
chains are stitched. A restitch in memory on the old layout, sorting by
gate and then by leaf, had estimated 130 to 170 scan cells at the top. The
flow left 310, and the difference is this leaf order.

Many of the remaining scan cells are margin and not repair. Bypassed in memory
on the extraction, 166 of the top's 263 buffered hops (180 cells) and 63 of
the slice's 99 (63 cells) would still meet the flow's margin (15 ps at the
top, 12 ps in the slice). The flow's logs put the top's 1,333 hold cells at
183 after the tree and 1,150 at global routing, and the slice's 515 at 16 after
placement, 245 after the tree and 254 at global routing. All were added on
estimated wires, none on the extraction, and no later step takes a cell out.

The spine's hold cells on functional D inputs rose from 698 to 948. After the
change they feed ``u_egress.mac_weight`` (461), ``u_ingress.beat_data`` (256),
``u_egress.mac_value`` (121), ``u_weight_pipe.row_data`` (71) and 39 other
registers, and 939 of them are driven through logic. We have not traced the
rise. The egress registers capture from the slices, whose clock now arrives
about 1 ps ahead of the spine's registers at the fast corner instead of about
7 ps behind (``runs/stonefish_zsd_clock_entry.rst``), and that shortens their
hold, but this was reasoned and not measured. The worst hold slack in the
flow's final report is 2.6 ps at the fast corner, from ``act_data[105]`` to
``u_ingress.beat_data[105]``.

The slice's remaining cells are on functional D inputs (296), scan inputs
(124), logic (54) and SRAM inputs (41). Its 51 scan cells between different
gates are where a gate's flip-flops are split across two strips.

Not checked
-----------

Sign-off timing of the new layouts is not part of this record. The functional
mode with ``scan_en`` free was not counted separately, and the scan shift
simulation was not rerun on the new chains here. The extra scan wire of the
jumps between groups was not measured. The slack without hold cells comes from
a bypass in memory whose new wire is estimated, and the slice's SRAMs have
typical views only, so figures on paths into them are estimates.

The final top
-------------

The figures above are of the top re-flowed on f6fc514. The top of release 1.0
was re-flowed once more, on d64d5d9, where the clock entry's wire kept double
spacing alone, and its hold repair came out lighter. The same census on that
layout, with the same script and settings:

.. list-table::
   :header-rows: 1

   * - hold cells by what they feed
     - run 3 (92913fb)
     - f6fc514
     - release 1.0 (d64d5d9)
   * - scan inputs
     - 8,669
     - 310
     - 262
   * - functional D inputs
     - 698
     - 948
     - 342
   * - other logic
     - 32
     - 75
     - 42
   * - all
     - 9,399
     - 1,333
     - 646
   * - spine cells
     - 39,428
     - 31,328
     - 30,730

Of the 262 scan-input cells, 241 stand on 223 links between ungated flops on
different leaf buffers, where the stitch, made before the tree exists, could
not follow the leaves. The rise of the functional ones on f6fc514 was not
traced, and it did not come back on the final layout.


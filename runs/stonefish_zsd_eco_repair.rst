Top ECO: slice input budgets against the changed slice
=====================================================

The threshold change makes the slice read ``cfg_wdata[6:1]``, which the
closed slice left unread. The closed top had been repaired against the closed
slice's views, in which those pins carry no timing arc, so nothing held the
spine's wires to them to the slice's 400 ps input budget. Until now the top's
ECO stage only ran the finish stage again with the changed slice merged. On
that layout (``build/stonefish_zsd_eco``) ``cfg_wdata[3]`` left
``u_core_status`` at 380.6 ps and reached ``u_slice_3`` at 961.8 ps, through
a chain of ``BUFx2`` and ``BUFx3`` cells with slews up to 156 ps::

  u_core_status.cfg_wdata[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   92.2  472.7
  _24722_/Y (INVx1_ASAP7_75t_R)                                 59.0  531.8
  rebuffer5514/Y (BUFx4f_ASAP7_75t_R)                           76.7  608.5
  load_slew18818/Y (BUFx2_ASAP7_75t_L)                          93.5  702.0
  load_slew24575/Y (BUFx2_ASAP7_75t_R)                         135.0  836.9
  rebuffer5515/Y (BUFx3_ASAP7_75t_R)                           109.3  946.2
  u_slice_3/cfg_wdata[3] (zsd_slice)                            15.5  961.8

The view's own setup check passes there by 63.0 ps, because the logic behind
the pin is short, so the top's timing report never showed the miss. Measured
against the budget, the same layout also misses on every weight pin
(``wgt_data`` by up to 168 ps) and comes within 4 ps on ``in_data``. Those
pins were read before the change, so the closed top misses them as well.

The repair
----------

``make eco-stonefish_zsd`` now repairs the closed top's routed database
(``5_route.odb``) before the finish stage. The budgets count from the clock
at the slice's reference register, so a first step reads that register's
arrival from the changed slice's routed database at each corner (171.5 to
205.8 ps at SS). The top's target at a slice pin is then the pin's clock
arrival plus that insertion plus the budget.

The repair runs on global routes with both corners loaded. Each slice input
pin gets a path delay limit in the session alone that puts its latest arrival
25 ps inside the budget. Only the cells on the late paths into missed pins may
change size or threshold flavour, registers and clock nets stay, and the
closed top's other cells are ``dont_touch``. One round takes every pin, then
one round each pin group, since the combined round stalls on the worst ends
and leaves some that a round of their own group mends. The ``in_data`` pins
get 25 ps more margin, because the flat timing of both levels reads them some
25 ps later than the slice's view does. The closed cells go back to their
own sites, those whose width did not change are ``LOCKED`` through detailed
placement, and the nets whose pins changed lose their wires and are routed
again incrementally on M2 to M7.

Global routes misjudge a few long nets by 20 ps in either direction. The
stage therefore extracts the routed result, and where a pin misses its budget
by less than 20 ps on extracted wires, a second repair gives each pin a
target shifted by its own error. Two pins needed it::

  eco: 2 slice input pins miss their budget less 20 ps on extracted wires
  eco: 2 of 956 slice input pins miss their target

Hold is then judged at the fast corner alone on the flow's extraction. It
needed no repair. Fill and the record of the change follow, then the stock
finish stage with the changed slice's views and GDS, as before. The record is
in the stage's ``reports`` folder (``added_cells.txt``, ``closed_cells.txt``,
``rerouted_nets.txt``) and in ``eco_hold.log``::

  eco: 581 cells added, 0 removed, 509 resized, 89 moved, 1408 nets routed again

Of the 509 resized cells, 154 only changed threshold flavour and kept their
sites. The 89 moved cells are all resized to a larger drive, and the
``[frozen]`` table of the top lists them by name. The added cells are 338
buffers and 243 inverters, 345 of them SLVT. Two runs of the stage from the
same inputs gave the same databases byte for byte.

Results
-------

The figures come from ``make eco-stonefish_zsd``
(``ECO_TOP_BUILD=build/stonefish_zsd_eco_repair``), against
``build/stonefish_zsd_eco`` of release 1.0 before it. The budget margins are
those of the stage's ``budget_report.txt`` and of the same report run on the
earlier layout, at SS in the functional mode with the slice's view. Each cell
gives the worst margin of the group at that instance, before and after, in ps.

.. list-table::
   :header-rows: 1

   * - group
     - u_slice_0
     - u_slice_1
     - u_slice_2
     - u_slice_3
   * - ``in_data``
     - 10.1 / 82.0
     - 20.6 / 95.8
     - 3.6 / 84.1
     - 25.9 / 92.2
   * - other ``in_``
     - 79.0 / 79.2
     - 98.1 / 99.4
     - 89.9 / 89.9
     - 117.5 / 117.5
   * - ``wgt_valid``
     - -4.3 / 72.8
     - -76.4 / 73.7
     - -2.9 / 74.1
     - -75.4 / 74.6
   * - ``wgt_addr``
     - -122.8 / 43.4
     - -157.1 / 40.4
     - -124.6 / 41.5
     - -158.1 / 36.0
   * - ``wgt_data``
     - -166.3 / 33.9
     - -164.5 / 27.1
     - -168.1 / 32.5
     - -165.4 / 25.4
   * - ``cfg_valid``
     - 239.2 / 239.1
     - 95.2 / 143.4
     - 245.7 / 245.7
     - 78.4 / 75.5
   * - ``cfg_addr``
     - 166.9 / 227.7
     - 20.4 / 65.8
     - 168.7 / 223.3
     - 19.6 / 65.1
   * - ``cfg_wdata``
     - 158.4 / 187.3
     - -182.5 / 38.3
     - 161.3 / 186.3
     - -184.0 / 37.0
   * - ``rst_n``
     - 147.8 / 151.5
     - 55.6 / 87.2
     - 144.7 / 148.3
     - 33.1 / 80.4

The latest ``cfg_wdata`` arrival at ``u_slice_3`` fell from 961.8 to
740.9 ps. On the -min side the least margin stays 28.6 ps at FF
(``u_slice_0/in_block[1]``), unchanged by the repair.

.. list-table::
   :header-rows: 1

   * - top, ``final_report.txt``
     - before
     - after
   * - setup, func, SS (ps)
     - 63.0
     - 84.9
   * - hold, func, SS (ps)
     - 36.8
     - 36.8
   * - setup, func, FF (ps)
     - 248.9
     - 248.8
   * - hold, func, FF (ps)
     - 13.3
     - 13.1
   * - setup, shift, SS (ps)
     - 3607.2
     - 3607.2
   * - cells
     - 30,730
     - 31,311
   * - SLVT
     - 3.7%
     - 6.4%
   * - cell area (um2)
     - 6,286.3
     - 6,330.7

``make check-budgets CHECK_LAYOUTS=eco`` with ``LAYOUT_DB_stonefish_zsd``
pointed at the repaired top, with a scratch ``CHECKS`` folder, times both
levels flat with their own parasitics. It now reports::

  budget result: 6944 checks on 879 slice ports in 4 instances, 67 failed

against 299 failures on the earlier layout. Every functional input meets its
-max budget there: ``wgt_`` by 26.2 ps at least (``u_slice_3/wgt_data[5]``),
``in_`` by 42.6 ps, ``cfg_`` by 52.9 ps and ``rst_n`` by 82.3 ps. The least
-min margin is 24.9 ps, on ``u_slice_3/out_weight[63]``. A run of the stage
without the ``in_data`` allowance left ``in_data[47]`` with 17.2 ps at
``u_slice_1`` in this check, where the stage's own figure gave 42 ps and
more.

Sign-off runs
-------------

Both ran on the repaired top with ``-D eco=build/stonefish_zsd_eco_repair``,
each into a scratch folder of its own.

.. list-table::
   :header-rows: 1

   * - checks
     - verdict
     - figures
   * - ``frozen,design``
     - both pass
     - 5 of 5 frozen items, with the 89 moved cells allowed
   * - ``slack,electrical``
     - both pass
     - setup 82.8 ps, hold 13.2 ps (75.9 and 13.2 ps in the release run of
       the top with the changed slice)

::

  PASS  frozen       5 of 5 items passed, 123 s
          note: placement: frozen.except allows 89 changes
  PASS  slack        45 of 45 items passed, 251 s
  figures: period_ns=0.8888 setup_slack_ns=0.082763 hold_slack_ns=0.01318

What is still open
------------------

- The 67 failures of the flat check are the 64 ``scan_in`` and ``scan_out``
  pins against their functional budgets (up to 344 ps over) and three
  ``out_weight`` outputs (``u_slice_1/out_weight[246]`` 59.3 ps over,
  ``u_slice_0/out_weight[456]`` and ``[465]``). The stage repairs slice inputs
  only, so these stand as they were on the closed top.
- No whole sign-off run was made on this layout, so DRC, LVS, antennas,
  equivalence, the bench on the final netlist and the rest are not checked.

Top ECO: slice port budgets against the changed slice
====================================================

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

The slice's outputs have a -max budget of 180 ps, the time that the spine
may take after the pin for its wires, its logic and the capturing register's
setup. Once the inputs were repaired, three ``out_weight`` pins still missed
it in the flat check: ``u_slice_1/out_weight[246]`` by 59.3 ps and
``u_slice_0/out_weight[456]`` and ``[465]`` by 24.6 and 13.6 ps. These are
lower slices' egress bits that cross the spine northwards to the ``mac_``
registers.

The repair
----------

``make eco-stonefish_zsd`` now repairs the closed top's routed database
(``5_route.odb``) before the finish stage, first into the slice inputs, then
out of the slice outputs. The budgets count from the clock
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

The need after a slice output is the reference register's early clock plus
one period, less the required time at the pin. It does not depend on the
arrival at the pin, so a path can meet its capturing register by more than
400 ps and still miss the budget. Each output pin whose need exceeds the budget less
40 ps (the 25 ps margin and 15 ps for the flat check, which read the outputs
up to 14 ps later than the slice's view) gets a path delay limit through the
pin in the session. The limit sets the slack at the pin to the pin's
required time less its target. The timer takes ``set_max_delay -through`` on
the slice's output pin, and under a limit the required time at the pin moved
by exactly the limit less the period (888.8 ps) on every pin we tried. Only
the cells on the late paths out of missed pins may change, and every other
cell, including those that the input repair added, is ``dont_touch``. The
early clock of the reference register is read at the slow corner from the
capture clock of the setup check at the slice's ``in_valid`` pin, because in
a session with both corners the pin's own early arrival is the fast one.
Six outputs missed at global routing, and one (``u_slice_1/out_weight[246]``)
stayed above its target::

  eco: 6 of 2488 slice output pins miss their target
  eco: 8 cells on the late slice output paths may be sized
  eco: 1 slice output pins still miss their target

Global routes misjudge a few long nets by 20 ps in either direction. The
stage therefore extracts the routed result, and where a pin misses its budget
by less than 20 ps on extracted wires, a second repair gives each pin a
target shifted by its own error, and the outputs are treated the same way
against their budget less 35 ps::

  eco: 2 slice input pins miss their budget less 20 ps on extracted wires
  eco: 13 slice output pins miss their budget less 20 ps on extracted wires
  eco: 2 of 956 slice input pins miss their target
  eco: 28 of 2488 slice output pins miss their target
  eco: 1 slice output pins still miss their target

The pin that stays is again ``u_slice_1/out_weight[246]``. Its path leaves
the slice at 583.1 ps through a ``BUFx6f``, the closed ``AND2x4`` and three
more buffers and inverters, all SLVT, and reaches
``u_egress.mac_weight[758]`` 131.1 ps later. With the closed gate and
register in their places the second repair found no further gain on it.

Hold is then judged at the fast corner alone on the flow's extraction. It
needed no repair. Fill and the record of the change follow, then the stock
finish stage with the changed slice's views and GDS, as before. The record is
in the stage's ``reports`` folder (``added_cells.txt``, ``closed_cells.txt``,
``rerouted_nets.txt``) and in ``eco_hold.log``::

  eco: 585 cells added, 0 removed, 588 resized, 90 moved, 1535 nets routed again

Of the 588 resized cells, 223 only changed threshold flavour and kept their
sites. The 90 moved cells are all resized to a larger drive, and the
``[frozen]`` table of the top lists them by name. The added cells are 343
buffers and 242 inverters, 321 of them SLVT. Two runs of the stage from the
same inputs gave the same ``eco_routed.odb``, ``5_route.odb``,
``final.def`` and ``final.gds`` byte for byte.

Results
-------

The figures come from ``make eco-stonefish_zsd``
(``ECO_TOP_BUILD=build/stonefish_zsd_eco_repair2``), against
``build/stonefish_zsd_eco`` of release 1.0 before it. The budget margins are
those of the stage's ``budget_report.txt`` and of the same report run on the
earlier layout, at SS in the functional mode with the slice's view. Each cell
gives the worst margin of the group at that instance, before and after, in ps.
Against the input repair alone, the input margins fell by 5.3 ps at most
(``in_data`` at ``u_slice_1``, 95.8 to 90.5 ps), and ``wgt_data`` rose at
``u_slice_1`` and ``u_slice_3`` (27.1 to 34.5 and 25.4 to 34.0 ps).

.. list-table::
   :header-rows: 1

   * - group
     - u_slice_0
     - u_slice_1
     - u_slice_2
     - u_slice_3
   * - ``in_data``
     - 10.1 / 80.1
     - 20.6 / 90.5
     - 3.6 / 84.1
     - 25.9 / 92.2
   * - other ``in_``
     - 79.0 / 79.3
     - 98.1 / 99.4
     - 89.9 / 89.9
     - 117.5 / 117.5
   * - ``wgt_valid``
     - -4.3 / 72.8
     - -76.4 / 73.7
     - -2.9 / 74.1
     - -75.4 / 74.6
   * - ``wgt_addr``
     - -122.8 / 40.4
     - -157.1 / 39.2
     - -124.6 / 38.7
     - -158.1 / 34.5
   * - ``wgt_data``
     - -166.3 / 34.8
     - -164.5 / 34.5
     - -168.1 / 32.9
     - -165.4 / 34.0
   * - ``cfg_valid``
     - 239.2 / 239.1
     - 95.2 / 144.2
     - 245.7 / 245.7
     - 78.4 / 75.5
   * - ``cfg_addr``
     - 166.9 / 227.7
     - 20.4 / 65.6
     - 168.7 / 223.3
     - 19.6 / 64.8
   * - ``cfg_wdata``
     - 158.4 / 187.4
     - -182.5 / 38.2
     - 161.3 / 186.3
     - -184.0 / 36.9
   * - ``rst_n``
     - 147.8 / 151.5
     - 55.6 / 87.2
     - 144.7 / 148.3
     - 33.1 / 80.4

The latest ``cfg_wdata`` arrival at ``u_slice_3`` fell from 961.8 to
740.9 ps. On the -min side the least margin stays 28.6 ps at FF
(``u_slice_0/in_block[1]``), unchanged by the repair.

The outputs are compared with the input repair alone
(``build/stonefish_zsd_eco_repair``), on which the same report was run. The
figure is the worst -max margin of the group at SS, before and after, in ps.

.. list-table::
   :header-rows: 1

   * - group
     - u_slice_0
     - u_slice_1
     - u_slice_2
     - u_slice_3
   * - ``out_weight``
     - -15.1 / 42.0
     - -45.5 / 18.5
     - 50.0 / 50.0
     - 27.9 / 40.1
   * - ``out_value``
     - 67.6 / 68.0
     - 50.3 / 50.3
     - 74.8 / 74.7
     - 41.4 / 41.4
   * - ``out_slot``
     - 70.6 / 70.5
     - 23.0 / 48.7
     - 73.2 / 73.1
     - 88.0 / 88.0
   * - ``out_done_``
     - 54.8 / 54.8
     - 91.7 / 91.7
     - 95.7 / 95.7
     - 92.5 / 92.5
   * - ``in_credit``
     - 94.7 / 94.7
     - 100.9 / 100.9
     - 112.2 / 112.2
     - 104.0 / 104.0

The outputs' -min margins at FF are unchanged, the least being 4.6 ps on
``u_slice_3/out_weight[71]`` in the slice's view.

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
     - 249.0
   * - hold, func, FF (ps)
     - 13.3
     - 13.05
   * - setup, shift, SS (ps)
     - 3607.2
     - 3607.2
   * - cells
     - 30,730
     - 31,315
   * - SLVT
     - 3.7%
     - 6.5%
   * - cell area (um2)
     - 6,286.3
     - 6,330.5

``make check-budgets CHECK_LAYOUTS=eco`` with ``LAYOUT_DB_stonefish_zsd``
pointed at the repaired top, with a scratch ``CHECKS`` folder, times both
levels flat with their own parasitics. It now reports::

  budget result: 6944 checks on 879 slice ports in 4 instances, 64 failed

against 299 failures on the release layout and 67 with the input repair
alone. The 64 are the ``scan_in`` and ``scan_out`` pins against their
functional budgets. Every functional pin meets its -max budget: ``wgt_`` by
37.7 ps at least (``u_slice_2/wgt_data[4]``), ``in_`` by 42.6 ps, ``cfg_``
by 49.6 ps, ``rst_n`` by 82.3 ps, ``in_credit`` by 88.3 ps and the other
outputs by 16.0 ps (``u_slice_1/out_weight[246]``, 164.0 ps of need). The
outputs' worst margins at the other instances are 30.6 ps (``u_slice_0``),
48.3 ps (``u_slice_2``) and 34.6 ps (``u_slice_3``). The least -min margin
is 24.9 ps, on ``u_slice_3/out_weight[63]``. A run of the stage without the
``in_data`` allowance left ``in_data[47]`` with 17.2 ps at ``u_slice_1`` in
this check, where the stage's own figure gave 42 ps and more. With the
output repair the flat check reads ``out_weight[246]`` only 2.5 ps above the
stage's figure.

Sign-off runs
-------------

Both ran on the repaired top with ``-D eco=build/stonefish_zsd_eco_repair2``,
each into a scratch folder of its own.

.. list-table::
   :header-rows: 1

   * - checks
     - verdict
     - figures
   * - ``frozen,design``
     - both pass
     - 5 of 5 frozen items, with the 90 moved cells allowed
   * - ``slack,electrical``
     - both pass
     - setup 85.6 ps, hold 13.2 ps (75.9 and 13.2 ps in the release run of
       the top with the changed slice)

::

  PASS  design       14 of 14 items passed, 91 s
  PASS  frozen       5 of 5 items passed, 113 s
          note: placement: frozen.except allows 90 changes
  PASS  electrical   13 of 13 items passed, 229 s
  PASS  slack        45 of 45 items passed, 231 s
  figures: period_ns=0.8888 setup_slack_ns=0.085591 hold_slack_ns=0.01318

What is still open
------------------

- ``u_slice_1/out_weight[246]`` meets its output budget by 16.0 ps in the
  flat check, short of the 20 ps that the stage aims at. The second repair
  found no further gain on its path with the closed cells in place.
- The 64 failures of the flat check are the ``scan_in`` and ``scan_out``
  pins against their functional budgets (up to 344 ps over). The stage does
  not treat them.
- The outputs' -min margins were read in the slice's view at FF (4.6 ps at
  least) and in the flat check at SS (24.9 ps at least). The flat check
  runs at SS alone.
- No whole sign-off run was made on this layout, so DRC, LVS, antennas,
  equivalence, the bench on the final netlist and the rest are not checked.

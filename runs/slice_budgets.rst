Slice port budgets at the top
=============================

Each slice was closed against the port budgets of its functional SDC
(``constraints/zsd_slice_func.sdc``). Its inputs are given 300 ps on the
ingress link, the weight rows and the scan inputs, and 400 ps on the
configuration port and the reset. Its outputs are given 180 ps. These
figures are counted from the clock at one reference register inside the
slice, the one whose clock arrival lies nearest the mean of all its
registers. Sign-off holds each level to its own SDC, so nothing held the top
to the slices' budgets until ``make check-budgets`` was added.

How the check measures
----------------------

The check runs on the netlists and parasitics that the other checks extract
from each level's routed database, at SS, in the functional mode. It takes
two timer runs.

The first times the slice alone with its own SDC and writes the constraints
back as the timer resolved them. The budgets, the reference register and the
clock period are read from that file, so no figure is typed twice. The same
run records the wire delay from each input port to every cell behind it, and
from each output's driver to its port. It also confirms that every input
arrives at the reference register's late clock plus its -max budget and at
its early clock plus its -min budget, which is how the budget is applied.

The second run times the top flat with the four slices, each with its own
SPEF, under the top's functional SDC (its derates and uncertainty), and
looks at every slice pin.

.. list-table::
   :header-rows: 1

   * - pins
     - figure
     - passes when
   * - inputs, max
     - latest arrival at the pin less the late clock at the slice's reference register
     - figure <= -max input delay
   * - inputs, min
     - earliest arrival at the pin less the early clock at the reference register
     - figure >= -min input delay
   * - outputs, max
     - reference register's early clock plus one period, less the required time at the pin
     - figure <= -max output delay
   * - outputs, min
     - required hold time at the pin less the late clock at the reference register
     - figure <= minus the -min output delay

The arrival at a slice pin is taken at the cells behind it, less the slice's
own wire delay to them. The required time at an output holds the spine's
logic, the capturing register's setup and the 25 ps setup uncertainty. The
slice's own check also subtracts that uncertainty, so the output figures
count it twice. A pin timed from a clock other than ``clk``, a pin without an
arrival or required time, a slice pin with no budget, a budget with no pin,
an unreadable file and any line that cannot be parsed stop the check with an
error. Input pins that reach no cell inside the slice have nothing to time
and are listed by name after the check's table.

The commands are::

  make check-budgets
  make check-budgets CHECK_LAYOUTS=eco

The first reads the closed layouts (``build/zsd_slice`` and
``build/stonefish_zsd``) and writes to ``build/checks/budgets``. The second
reads the changed slice and the top that holds it (``build/zsd_slice_eco``
and ``build/stonefish_zsd_eco``) and writes to ``build/checks_eco/budgets``,
and ``make check-eco`` runs it too. The figures below were made by these
commands into scratch folders (``CHECKS`` set), from the layouts of release
1.0 as built. The SRAMs have typical views only, so every figure through them is an
estimate.

Results
-------

Both tops fail. The closed top misses 291 of its 6,896 checks and the top
with the changed slice misses 299 of 6,944. Every miss is on the -max side.
Every -min check passes, the least margin being 22.5 ps on the closed top and
24.8 ps with the changed slice, both on ``u_slice_3/out_weight[63]``.

The table gives the -max side, with the worst pin of each group in each
instance and its figure and margin in ps.

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - budget
     - closed, worst pin
     - figure
     - margin
     - ECO, worst pin
     - figure
     - margin
   * - u_slice_0
     - ``in_``
     - 300
     - ``in_data[47]``
     - 309.2
     - -9.2
     - ``in_data[47]``
     - 307.0
     - -7.0
   * - u_slice_0
     - ``wgt_``
     - 300
     - ``wgt_data[11]``
     - 465.5
     - -165.5
     - ``wgt_data[11]``
     - 463.3
     - -163.3
   * - u_slice_0
     - ``cfg_``
     - 400
     - ``cfg_addr[0]``
     - 231.1
     - 168.9
     - ``cfg_wdata[5]``
     - 236.3
     - 163.7
   * - u_slice_0
     - rst_n
     - 400
     - ``rst_n``
     - 252.4
     - 147.6
     - ``rst_n``
     - 250.2
     - 149.8
   * - u_slice_0
     - scan_in
     - 300
     - ``scan_in[0]``
     - 627.1
     - -327.1
     - ``scan_in[0]``
     - 625.2
     - -325.2
   * - u_slice_0
     - in_credit
     - 180
     - ``in_credit``
     - 93.8
     - 86.2
     - ``in_credit``
     - 91.7
     - 88.3
   * - u_slice_0
     - ``out_``
     - 180
     - ``out_weight[456]``
     - 206.6
     - -26.6
     - ``out_weight[456]``
     - 204.6
     - -24.6
   * - u_slice_0
     - scan_out
     - 180
     - ``scan_out[6]``
     - 422.5
     - -242.5
     - ``scan_out[6]``
     - 412.7
     - -232.7
   * - u_slice_1
     - ``in_``
     - 300
     - ``in_data[12]``
     - 295.3
     - 4.7
     - ``in_data[12]``
     - 293.1
     - 6.9
   * - u_slice_1
     - ``wgt_``
     - 300
     - ``wgt_data[9]``
     - 462.7
     - -162.7
     - ``wgt_data[9]``
     - 460.4
     - -160.4
   * - u_slice_1
     - ``cfg_``
     - 400
     - ``cfg_wdata[0]``
     - 411.9
     - -11.9
     - ``cfg_wdata[3]``
     - 577.4
     - -177.4
   * - u_slice_1
     - rst_n
     - 400
     - ``rst_n``
     - 344.7
     - 55.3
     - ``rst_n``
     - 342.5
     - 57.5
   * - u_slice_1
     - scan_in
     - 300
     - ``scan_in[1]``
     - 603.2
     - -303.2
     - ``scan_in[1]``
     - 601.5
     - -301.5
   * - u_slice_1
     - in_credit
     - 180
     - ``in_credit``
     - 87.2
     - 92.8
     - ``in_credit``
     - 85.2
     - 94.8
   * - u_slice_1
     - ``out_``
     - 180
     - ``out_weight[246]``
     - 241.5
     - -61.5
     - ``out_weight[246]``
     - 239.5
     - -59.5
   * - u_slice_1
     - scan_out
     - 180
     - ``scan_out[4]``
     - 410.1
     - -230.1
     - ``scan_out[4]``
     - 415.2
     - -235.2
   * - u_slice_2
     - ``in_``
     - 300
     - ``in_data[47]``
     - 356.3
     - -56.3
     - ``in_data[47]``
     - 354.0
     - -54.0
   * - u_slice_2
     - ``wgt_``
     - 300
     - ``wgt_data[11]``
     - 467.3
     - -167.3
     - ``wgt_data[11]``
     - 465.0
     - -165.0
   * - u_slice_2
     - ``cfg_``
     - 400
     - ``cfg_addr[0]``
     - 229.2
     - 170.8
     - ``cfg_wdata[5]``
     - 233.4
     - 166.6
   * - u_slice_2
     - rst_n
     - 400
     - ``rst_n``
     - 255.5
     - 144.5
     - ``rst_n``
     - 253.3
     - 146.7
   * - u_slice_2
     - scan_in
     - 300
     - ``scan_in[0]``
     - 629.9
     - -329.9
     - ``scan_in[0]``
     - 628.0
     - -328.0
   * - u_slice_2
     - in_credit
     - 180
     - ``in_credit``
     - 75.7
     - 104.3
     - ``in_credit``
     - 73.6
     - 106.4
   * - u_slice_2
     - ``out_``
     - 180
     - ``out_weight[366]``
     - 133.7
     - 46.3
     - ``out_weight[366]``
     - 131.7
     - 48.3
   * - u_slice_2
     - scan_out
     - 180
     - ``scan_out[1]``
     - 450.4
     - -270.4
     - ``scan_out[1]``
     - 435.1
     - -255.1
   * - u_slice_3
     - ``in_``
     - 300
     - ``in_data[90]``
     - 272.7
     - 27.3
     - ``in_data[90]``
     - 270.5
     - 29.5
   * - u_slice_3
     - ``wgt_``
     - 300
     - ``wgt_data[9]``
     - 463.6
     - -163.6
     - ``wgt_data[9]``
     - 461.4
     - -161.4
   * - u_slice_3
     - ``cfg_``
     - 400
     - ``cfg_wdata[0]``
     - 415.5
     - -15.5
     - ``cfg_wdata[3]``
     - 578.9
     - -178.9
   * - u_slice_3
     - rst_n
     - 400
     - ``rst_n``
     - 367.2
     - 32.8
     - ``rst_n``
     - 365.0
     - 35.0
   * - u_slice_3
     - scan_in
     - 300
     - ``scan_in[0]``
     - 647.8
     - -347.8
     - ``scan_in[0]``
     - 645.9
     - -345.9
   * - u_slice_3
     - in_credit
     - 180
     - ``in_credit``
     - 84.0
     - 96.0
     - ``in_credit``
     - 81.9
     - 98.1
   * - u_slice_3
     - ``out_``
     - 180
     - ``out_weight[71]``
     - 156.4
     - 23.6
     - ``out_weight[71]``
     - 154.4
     - 25.6
   * - u_slice_3
     - scan_out
     - 180
     - ``scan_out[7]``
     - 435.5
     - -255.5
     - ``scan_out[7]``
     - 446.1
     - -266.1

With the changed slice the configuration port fails on the east slices.
``cfg_wdata[3]`` of ``u_slice_3`` is the worst configuration pin::

  u_slice_3  cfg_       input  max  cfg_wdata[3]              578.9    400.0   -178.9  FAIL
  FAIL u_slice_3/cfg_wdata[3] input max 578.9 ps against its budget of 400.0 ps, 178.9 ps over
  FAIL u_slice_1/cfg_wdata[3] input max 577.4 ps against its budget of 400.0 ps, 177.4 ps over
  FAIL u_slice_3/cfg_wdata[6] input max 522.6 ps against its budget of 400.0 ps, 122.6 ps over
  budget result: 6944 checks on 879 slice ports in 4 instances, 299 failed

Bits 6 to 0 of ``cfg_wdata`` all miss on ``u_slice_1`` and ``u_slice_3``,
from 9.7 ps (bit 0) to 178.9 ps (bit 3). On the closed top only bit 0 is
read by the slice, and it misses by 11.9 ps on ``u_slice_1`` and by 15.5 ps
on ``u_slice_3``. Bits 15 to 1 reach no cell there and are not measured,
which is how the top was closed without a check on them.

The closed top also misses these budgets, and the top with the changed slice
misses them by similar amounts:

- ``wgt_`` on every slice, by up to 167.3 ps (``u_slice_2/wgt_data[11]``).
  The weight rows reach the slice pins about 475 ps after their register's
  clock edge (``u_weight_pipe.row_data[11]`` into ``u_slice_0``), where the
  placed top gave 210 ps when the budget was set.
- ``in_`` on ``u_slice_0`` and ``u_slice_2``, by up to 56.3 ps
  (``u_slice_2/in_data[47]``).
- ``out_`` on ``u_slice_0`` and ``u_slice_1``, by up to 61.5 ps
  (``u_slice_1/out_weight[246]``). Without the doubled uncertainty that pin
  would still miss by 36.5 ps.
- ``scan_in`` and ``scan_out`` on every slice, by up to 347.8 ps
  (``u_slice_3/scan_in[0]``) and 270.4 ps (``u_slice_2/scan_out[1]``).
  The slice's SDC budgets the scan pins in the functional mode, although
  they carry no test data there. The timer still times them (see "Scan
  ports" below), and the top's route was not held to the slice's figure.

Flat timing across both levels meets on both tops, because the logic behind
these pins is short. The budgets are what a later change inside a slice relies on, so the
misses stand as failures of the check (see the run record "Flat timing and
scan of the top with the changed slice").

Scan ports
----------

We looked at judging ``scan_in`` and ``scan_out`` in the shift mode alone,
where they carry test data, and leaving them out of the functional rows.
Two runs showed that this would not be sound yet, so the check still judges
them in the functional mode.

The scan inputs are timed in the functional mode. With ``scan_en`` at 0 by
case analysis, the slice alone under its functional SDC times ``scan_in[0]``
to the SI pin of ``g_lane[0].u_lane.egress_weight[36]`` with 377.9 ps of
setup slack and 49.7 ps of hold slack at SS. The links between the flops of
a chain, from one flop's QN to the next flop's SI, are timed as well. The
kit's scan flops (SDFH) have setup and hold arcs on SI without a condition,
beside the ones conditioned on SE, and the timer keeps them with
``scan_en`` at 0. Flat at the top, ``u_slice_0/scan_in[0]`` has 157.5 ps of
setup and 98.8 ps of hold slack. The last flop of a chain drives
``scan_out`` and changes in the functional mode as well, so the port is
timed there too (``u_slice_2/scan_out[1]`` to the top's ``scan_out[17]``,
91.9 ps of setup slack). These slacks were read with ``report_checks``
through the pins, on the netlists and parasitics that ``make check-budgets``
extracts from the closed layouts, under each level's functional SDC. The
functional budgets on the scan pins are therefore constraints that the timer
applies at both levels.

The shift budgets of the two levels do not agree either. The top's shift SDC
drives the scan inputs and the bypassed reset from the tester at mid-period
(5000 ps) and strobes the scan outputs there, while the slice's shift SDC
gives every port 2000 ps. We ran the check's two scripts with the shift SDCs
of both levels (``constraints/zsd_slice_shift.sdc`` and
``constraints/stonefish_zsd_shift.sdc``) on the netlists and parasitics that
``make check-budgets`` extracts from the closed layouts. That run misses 68
of its 6,896 checks, every one on the -max side of ``scan_in``, ``scan_out``
or ``rst_n``:

.. list-table::
   :header-rows: 1

   * - instance
     - ``scan_in``, worst pin
     - figure
     - ``scan_out``, worst pin
     - figure
     - ``rst_n`` figure
   * - u_slice_0
     - ``scan_in[0]``
     - 5227.1
     - ``scan_out[6]``
     - 5072.5
     - 5418.1
   * - u_slice_1
     - ``scan_in[1]``
     - 5203.2
     - ``scan_out[4]``
     - 5060.1
     - 5515.3
   * - u_slice_2
     - ``scan_in[0]``
     - 5229.9
     - ``scan_out[1]``
     - 5100.4
     - 5425.4
   * - u_slice_3
     - ``scan_in[0]``
     - 5247.8
     - ``scan_out[7]``
     - 5085.5
     - 5533.6

Every budget in that table is 2000 ps. Every functional port passes in the
shift mode, the closest being ``u_slice_2/wgt_data[11]`` with 1532.7 ps to
spare, and every -min check passes. The shift paths themselves meet, since
flat timing in the shift mode at SS leaves 3607.2 ps of setup slack
(``make check-flat`` on the closed layouts). It is the two levels' budgets
that disagree. Before the scan pins can be judged in the shift mode alone,
the slice's shift budgets on ``scan_in``, ``scan_out`` and ``rst_n`` must be
set from the top's tester timing, and the functional SDCs of both levels
must stop the timer from checking SI in the functional mode.

After the top's ECO is repaired
-------------------------------

``make check-budgets CHECK_LAYOUTS=eco`` on the top with the changed slice as
the repaired ECO stage builds it (``make eco-stonefish_zsd`` at commit
ff999b0, the same ``final.def`` and ``final.gds`` as the stage's trial run)
reads 6,944 checks with 64 failed, every one on a ``scan_in`` or ``scan_out``
pin (u_slice_3/scan_in[0] worst, 344.0 ps over). Every functional pin of the
four slices meets its budget, on both sides. The worst functional rows:

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - worst pin
     - figure (ps)
     - budget (ps)
     - margin (ps)
   * - u_slice_1
     - ``out_``
     - out_weight[246]
     - 164.0
     - 180.0
     - 16.0
   * - u_slice_2
     - ``wgt_``
     - wgt_data[4]
     - 262.3
     - 300.0
     - 37.7
   * - u_slice_3
     - ``in_``
     - in_data[47]
     - 257.4
     - 300.0
     - 42.6
   * - u_slice_3
     - ``cfg_``
     - cfg_wdata[2]
     - 350.4
     - 400.0
     - 49.6
   * - u_slice_1
     - ``cfg_``
     - cfg_wdata[2]
     - 348.8
     - 400.0
     - 51.2
   * - u_slice_3
     - ``rst_n``
     - rst_n
     - 317.7
     - 400.0
     - 82.3
   * - u_slice_0
     - ``in_credit``
     - in_credit
     - 91.7
     - 180.0
     - 88.3

The scan rows miss by construction, since the top's own scan ports take 400
and 350 ps in ``func`` and feed the slice pins directly. They stand in
``signoff/pending``, as do the closed top's misses above.

What was not checked
--------------------

- The shift mode, and the fast corner. The check reads the functional SDCs
  at SS, so hold is checked at SS alone. The shift run above was made by
  hand and is not part of the check.
- Input pins that reach no cell inside the slice. They are listed, not
  measured.
- The bad input ``tests/cases/budgets_reset_cut.sdc``, which cuts the reset's
  budget to 150 ps, makes the check fail on all four ``rst_n`` rows of the
  closed top (by 102.4 to 217.2 ps). It runs in ``make check-cases``. The
  other cases of ``make check-cases`` were not rerun with it.

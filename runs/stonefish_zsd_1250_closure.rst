Top level at 1.25 GHz: budgets, scan chains, drop and closure
=============================================================

The 1.25 GHz top is the spine of release 1.0 built again from the changed RTL
at 800 ps, on the same outline, pins, macros and power grid, with the grade
slice ``zsd_slice_1250`` as its four macros. Four of its scripts differ from
the 1.125 GHz top's, and they stand in ``flow/stonefish_zsd_1250/``:

.. list-table::
   :header-rows: 1

   * - script
     - change
   * - ``first_place.tcl``
     - holds the 26 configuration registers (``u_core_status.cfg_*``) in a
       12 um wide region of the spine midway between the west and east
       slices' configuration pins, then places and stitches as before
   * - ``scan_stitch.tcl``
     - appends a piece of the spine's clk flops behind each slice chain, so
       that all 39 clk chains hold the same number of flops, and groups the
       flops by clock gate and 40 um strip
   * - ``tree_repair.tcl``
     - the 1.125 GHz script with the slice input budgets added as path
       delay limits ahead of the repair after the tree
   * - ``slice_budgets.tcl``
     - the placed top's slice pin arrivals, as for 1.125 GHz, with the
       period read from the constraints

Every other stage uses the 1.125 GHz top's scripts and settings through
``flow/stonefish_zsd_1250/config.mk``.

Slice port budgets
------------------

The slice's budgets were derived again from the top placed at 800 ps against
the released changed slice's views (``build/zsd_slice_eco/views``, the same
pins and abstract as the grade slice), in the same way as for 888.8 ps. Those
views ask little of the top, so a plain placement pulls nothing towards the
slice pins. For the derivation we placed a copy of the top
(``build/h6_trial/work2``) whose constraints held every slice input pin to
180 ps from the spine's clock and every output pin to 180 ps before the
spine's capture, as a slice with tight budgets would. The flow's own
constraints never carry these limits. ``flow/stonefish_zsd_1250/slice_budgets.tcl``
then measured both placements at SS with placement parasitics and ideal
clocks, the worst of the four slices in each row:

.. list-table:: Slice pin arrivals at 800 ps, placed, SS, ideal clocks
   :header-rows: 1

   * - group
     - spine register
     - with the views alone (ps)
     - with the limits (ps)
     - farthest (um)
     - budget at 888.8 ps
     - budget at 800 ps
   * - ``in_data``
     - link register, one for each slice
     - 395
     - 202
     - 168
     - 300
     - 300
   * - ``in_valid``, ``in_tag``, ``in_tile``, ``in_block``, ``in_last``
     - link register, one for each slice
     - 203
     - 160
     - 77
     - 300
     - 300
   * - ``wgt_``
     - weight register, shared by the four slices
     - 384
     - 268
     - 168
     - 300
     - 300
   * - ``cfg_``
     - configuration register, shared by the four slices
     - 358
     - 222
     - 134
     - 400
     - 300
   * - ``rst_n``
     - reset synchronizer, shared by the four slices
     - 356
     - 205
     - 154
     - 400
     - 300
   * - ``out_``, done
     - egress register
     - 209 + 61 setup
     - 134 + 62 setup
     - 183
     - 180
     - 220
   * - ``in_credit``
     - credit counter
     - 46 + 46 setup
     - 44 + 43 setup
     - 36
     - 180
     - 220

As at 888.8 ps, each budget is the latest arrival with the limits in place,
rounded up to the next 50 ps with at least 30 ps to spare, and the outputs to
the next 20 ps. The link and weight registers keep 300 ps. The
configuration and reset registers now get 300 ps, since the configuration
registers stand midway between the slices (``first_place.tcl``) and no longer
at the AHB end, where they reached the east slices after 349 ps at 888.8 ps
and after 444 ps in a first placement at 800 ps. The threshold path of the changed slice closes only with a
``cfg_addr`` budget of 359 ps or less, so 300 ps leaves it room. The outputs
need 196 ps after the pin, so they get 220 ps, 40 ps more than at 888.8 ps.
The least input delay stays 10 ps. These budgets stand in the "Port budgets"
block of ``constraints/zsd_slice_1250_func.sdc`` and in the
``[[timing.port]]`` rows of ``signoff/zsd_slice_1250.toml``.

The ``cfg_`` and ``rst_n`` figures rest on placement. The routed top's flat
timing across both levels decides them (below).

The top delivers these budgets by itself. A slice view asks of an input pin
only what the slice's own paths need, so without more the repair left
``cfg_wdata`` of the east slices 500 ps after the spine's clock and ``wgt_``
454 ps in the first routed top. ``tree_repair.tcl`` therefore sets a path
delay limit at every slice input pin that puts its required time at the
slice's register clock (the pin's clock arrival plus the view's insertion
delay) plus the budget, ahead of the repair after the tree. The limits go on
in the stage's written constraints to the repairs at global and detailed
routing, and never into the sign-off constraints.

Scan chains
-----------

At 1.125 GHz the spine's clk flops fill seven chains of 1,461, so a load takes
1,461 shift cycles (14.6 us at 100 MHz), while the slices' 32 chains hold 691
or 692. ``flow/stonefish_zsd_1250/scan_stitch.tcl`` takes the spine's clk flops in
groups of one clock gate (or none) and one strip 40 um wide, each group
snaking along its rows and the groups west to east, and cuts the sequence
into 39 pieces in the order of the chains' pins along the die. Chains 32 to 38
take one piece each. Each of chains 0 to 31 takes one piece behind its slice's
``scan_out`` pin: the slice chain's last flop feeds the piece's first scan
input, and the piece's last flop drives the top's ``scan_out`` port, so no
port is added. The pieces are sized so that every clk chain holds the same
number of flops. The slices' chain lengths are written in the script from the
grade slice's stitch report (FLW-0903), since the top sees only the abstract.
Chain 39 keeps the 119 hclk flops alone, so no chain crosses between clocks
and no lockup latch is needed, as before. The shift constraints
(``constraints/stonefish_zsd_shift.sdc``) keep their clock per chain.

.. list-table:: Chain lengths in flops (stitch report of ``build/stonefish_zsd_1250``)
   :header-rows: 1

   * - chains
     - stitch of the 1.125 GHz top
     - stitch of this grade
   * - 0 to 31 (slice chain, then spine piece)
     - 691 or 692 + 0
     - 691 or 692 + 137 to 139 = 829 or 830
   * - 32 to 38 (spine)
     - 1,461
     - 829 or 830
   * - 39 (hclk)
     - 119
     - 119
   * - clk chains, min / mean / max
     - 691 / 829.7 / 1,461
     - 829 / 829.7 / 830
   * - all 40 chains, mean
     - 812.0
     - 812.0
   * - load at 100 MHz
     - 14.61 us
     - 8.30 us

Runs 1 to 6 grouped each clock gate's flops over the whole die, as the
1.125 GHz stitch does. The egress registers' gate spans the die, so a piece
of 138 of them snaked from one end to the other between a slice's
``scan_out`` pin and its port, and placement pulled the registers after it:
in run 6 ``u_egress.mac_weight[267]`` stood at x = 294 um, 160 um from its
slice pin (168 um in the 1.125 GHz top), 11 slice outputs missed their
budget by up to 218 ps, and the global route overflowed by 16,332 tracks.
Run 7 groups the flops by clock gate and 40 um strip, as the ungated ones
already were, which gives 82 groups in place of 23. Its global route
overflows by 602 tracks, with 33.8% of the tracks used in place of 39.6%.

Every clk chain is within 2.2% of the mean of all 40 chains (812 flops).
Chain 39 stays at 119 flops, 85% under that mean, because a chain across
``clk`` and ``hclk`` would need a lockup latch and a shift constraint with a
crossing in it. It does not set the load time. The link from a slice's last
flop into the spine is a hold check between the slice's tree and the spine's
in shift, which the repair covers like any other. A trace of run 7's routed
database through the repair's buffers (``build/h6_timing/trace_chains.tcl``)
found every chain ending at its own ``scan_out`` with the stitch report's
number of spine flops. That checks the structure only. The scan shift
simulation of the grade was not run here, and it must add each piece's
length (FLW-0914) to its slice chain's.

Static drop
-----------

The grid is the 1.125 GHz top's (M8 and M9 straps 2.0 um wide), and the drop
at 1.25 GHz leaves it unchanged. We solved the placed top
(``build/stonefish_zsd_1250``, 3_place.def with the grade's hooks) with
``scripts/ir_layers.tcl`` in OpenROAD, as in ``runs/stonefish_zsd_ir.rst``,
from the sign-off's 420 source points a supply. The power is that of the
release runs scaled by 888.8/800:

* each slice 73.00 mW (65.71 mW in the released slice's sign-off run),
* the spine 34.75 mW (31.28 mW in sign-off run ``top_ir_d64d5d9``), spread over the placed
  spine's 29,919 cells by the mean power of each cell type in that run's
  instance table, since the grade's cells have other names.

The placed top has no clock tree yet, so the tree's share (3.0 mW at 888.8 ps)
is spread over the spine's other cells. The slice's own drop is the released
slice's sign-off figure (1.67 mV at 65.71 mW) scaled the same way.

.. list-table:: Worst static drop at 1.25 GHz, OpenROAD, 0.7 V
   :header-rows: 1

   * - 
     - VDD
     - VSS
   * - top, at the slices
     - 13.48 mV, 1.93% (u_slice_3)
     - 12.59 mV, 1.80% (u_slice_0)
   * - top, spine cells
     - 9.41 mV
     - 11.33 mV
   * - margin under the top's 2.25% (15.75 mV)
     - 14.4%
     - 20.1%
   * - slice's own drop, scaled
     - 1.85 mV, 0.26%
     - 1.85 mV, 0.26%
   * - total against 3% (21.0 mV)
     - 15.33 mV, 2.19%
     - 14.44 mV, 2.06%

Sign-off's own check on the routed top of run 6 (below) agrees. It ran
``--only power,ir`` from a scratch copy of the sign-off configuration
(``build/h6_so/stonefish_zsd_1250_ir.toml``, run ``build/so/h6/ir2``), which
gives each slice 73.0 mW and takes the released slice's report, since the
grade slice has none yet. Its workload gave the spine 35.5 mW::

  drop/VDD  1.9556 % (at most 2.25), 13.7 mV at rebuffer24991 (5.67, 136.89)
  drop/VSS  1.7367 % (at most 2.25), 12.2 mV at rebuffer28947 (232.146, 136.62)

With the slice's own 1.85 mV on top, that is 2.22% on VDD and 2.00% on VSS
against 3%. Both rails keep more than 10% margin under the top's share (at
most 14.2 mV, 2.03%) in both solvers, so the grid stays as it is. At 888.8 ps the same layout family read
12.10 mV and 11.21 mV with the slices alone at 65.71 mW
(``runs/stonefish_zsd_ir.rst``). Here the slices draw 11% more and the
spine's cells are loaded too.

Each part of the grid was made nearly ideal in turn (resistance at 1%, or the
bump sources repeated every 3.5 um up the M9 straps):

.. list-table:: Worst drop at the slices with one part at 1%, in mV
   :header-rows: 1

   * - 
     - VDD
     - VSS
   * - baseline
     - 13.48
     - 12.59
   * - sources every 3.5 um
     - 12.30
     - 9.14
   * - M9 at 1%
     - 12.28
     - 8.63
   * - M8 at 1%
     - 9.98
     - 7.02
   * - V7 and V8 at 1%
     - 12.63
     - 11.46
   * - M7 at 1%
     - 10.75
     - 9.34
   * - V6 at 1%
     - 13.36
     - 12.51
   * - M6 at 1%
     - 2.74
     - 4.39
   * - M7 to M9 and V6 to V8 at 1%
     - 5.82
     - 1.60

The order is that of 1.125 GHz. In this solver's model the slices' M6 pins
carry most of the drop, and the M8 and M7 straps over the slices most of the
rest. The bump pitch and M9 matter on VSS only.

Closure
-------

Every run below is ``make final-stonefish_zsd_1250 views-stonefish_zsd_1250
NUM_CORES=4`` into ``build/stonefish_zsd_1250``, or for the first two the
same stages up to the flow's routed report. These two took the released
changed slice's views in place of the grade slice's
(``GRADE_SLICE_VIEWS``, ``SLICE_VIEWS`` and ``SLICE_GDS`` set to
``build/zsd_slice_eco``), which were closed at 888.8 ps. The others took the
grade slice's routed views of 05:05 UTC (``build/zsd_slice_1250``, its run 3,
setup +37.6 ps and hold +13.4 ps in its own report). Sign-off is
``signoff run signoff/stonefish_zsd_1250.toml --only slack,electrical`` into
``build/so/h6/``, and flat timing is ``scripts/flat_timing.tcl`` with the
grade slice's routed netlist and its extraction in all four places
(``build/h6_flat/``). Slack is in ps, setup at SS and hold at FF, in the
functional mode. Trial 2's sign-off also failed the minimum period of the
released slice's view (-35.3 ps at ``u_slice_0/clk``), which was closed at
888.8 ps.

.. list-table:: Routed runs at 800 ps
   :header-rows: 1

   * - run
     - slice views
     - change
     - flow setup
     - flow hold
     - sign-off setup
     - sign-off hold
     - flat setup
     - flat hold
   * - trial 1
     - released changed slice
     - configuration region, new chains
     - +12.0
     - +11.9
     - 
     - 
     - 
     - 
   * - trial 2
     - released changed slice
     - slice input budgets as limits
     - +4.8
     - +8.8
     - +0.6
     - +13.6
     - 
     - 
   * - 1
     - grade slice
     - as trial 2
     - +20.3
     - +6.0
     - +21.0
     - +2.7
     - +1.7
     - -4.6 (SS), -2.5
   * - 2
     - grade slice
     - slices' registers late, input hold +10 ps
     - +10.9
     - +14.0
     - -2.1
     - +13.7
     - +0.5
     - +14.0
   * - 3
     - grade slice
     - input hold +10 ps on ``wgt_`` only
     - +5.3
     - +12.2
     - +6.3
     - +7.3
     - -5.0
     - +13.7
   * - 5
     - grade slice
     - slice trunk trimmed, ``wgt_`` hold +5 ps
     - +15.5
     - +7.3
     - +11.7
     - +0.2
     - +12.9
     - +10.0
   * - 6
     - grade slice
     - ``act_`` and ``wgt_`` hold +5 ps
     - +11.7
     - +14.7
     - +14.9
     - +13.1
     - +5.8
     - +14.5
   * - 7
     - grade slice
     - chains grouped by clock gate and 40 um strip
     - +17.0
     - +12.5
     - +14.1
     - +13.3
     - +26.7
     - +12.9

Run 4 (the trunk in RVT buffers, 8.8 ps late) was followed by run 5 before
it was checked.

Configuration path
~~~~~~~~~~~~~~~~~~

Left free, the placer kept the configuration registers at the AHB end of the
spine (x = 17 to 25 um), 260 um from the east slices' ``cfg_`` pins, and the
released slice's views let the repair leave them there: ``cfg_wdata`` reached
the east slices 500 ps after the spine's clock in trial 1. The registers now
stand in a region at x = 177 um (``first_place.tcl``), at most 134 um from
any slice's configuration pins, and the budget limits make the repair buffer
the nets. In run 1 the ``cfg_`` pins were reached 282 to 291 ps after the
spine's mean clock at all four slices, with 135 ps of setup left against the
grade slice's views. Counted from the slice's own reference register, as its
budget is, that is 249 ps at most in run 6 and 234 ps in run 7 (below).

Ports
~~~~~

The ports were the closest paths from the first run on, as worked down from
the 1.125 GHz records. ``act_data`` enters on the south edge between the
south slices, where the channel has no rows, and crosses about 100 um of
wire to ``u_ingress.beat_data``. ``wgt_data`` and ``wgt_addr`` do the same to
``u_weight_pipe``. The port's own net, driven by the constraints' ``BUFx2``,
takes about 110 ps, and the input delay is 400 or 450 ps, so the window
between the setup and the hold of these inputs is only 20 to 30 ps wide at
sign-off. Useful skew at the port registers moves that window and does not
widen it, so it was not used. SLVT was left to the repair, which already puts
it on these paths (11.8% of the cells in run 1 and 14.2% in run 6, against
the limit of 28%), since the port's own wire takes most of the delay. The
levers were where the window sits:

* The slices hold two thirds of the registers, so in flat timing the die's
  mean clock, from which ``at_mean_arrival`` counts the port budgets, follows
  the slices' registers. In run 1 the slices' registers stood 9.9 ps before
  the spine's, and flat hold at the ``wgt_data`` inputs read -4.6 ps where
  sign-off read +2.7 ps. With the slices 8.2 ps late (run 3), flat setup at
  the same inputs read -5.0 ps where sign-off read +6.3 ps. The slice trunk's
  buffers are now tried in four sizes and three flavours after the tap is
  chosen (``tree_repair.tcl``, FLW-0936). In runs 5 and 6 ``BUFx10`` in LVT
  put the slices 2.5 ps after the spine at SS and 3.0 ps before it at FF.
  In run 7 the spine's tree came out 23 ps earlier, and the nearest trunk,
  ``BUFx12f`` in SLVT, left the slices 8.4 ps late at SS and 14.1 ps at FF.
  Flat timing still kept +26.7 ps of setup and +12.9 ps of hold there.
* The repair after the tree reads the ``act_`` and ``wgt_`` inputs 5 ps
  early for hold, in its own session, so that routing keeps some of the
  margin. At 10 ps on both (run 2) ``act_data`` lost its setup.

Worst paths of run 7
~~~~~~~~~~~~~~~~~~~~

Run 7 is the top as it stands in ``build/stonefish_zsd_1250``. Its
closest paths at sign-off (``build/so/h6/g7``) are::

  setup func SS  +14.1 ps  wgt_data[13] -> u_weight_pipe.row_data[13]$_DFFE_PP_
  setup func SS  +22.7 ps  act_data[73] -> u_ingress.beat_data[73]$_DFF_P_
  hold  func FF  +13.3 ps  hwdata[9] -> u_ahb_regs.command_data[9]$_DFFE_PP_

The same paths lead in shift mode, whose functional ports keep their
functional budgets.

Timing by path class
~~~~~~~~~~~~~~~~~~~~

The worst slack of each class, from our own sessions with the grade slice's
views: the placed top that runs 1 to 6 share (placement parasitics, ideal
clocks, before the tree's hold repair) and the routed top of run 6 (the flow's extraction,
propagated clocks). Inputs count from their port, outputs end at theirs, and
the slice classes end at or start from a slice pin.

.. list-table::
   :header-rows: 1

   * - class
     - placed setup
     - placed hold
     - routed setup
     - routed hold
   * - input ports (``act_``, ``wgt_``, AHB)
     - +7.2
     - +18.2
     - +22.3
     - +14.7
   * - output ports (``mac_``, ``act_ready``, AHB)
     - +61.9
     - +54.7
     - +24.1
     - +37.9
   * - slice input pins (``in_``, ``wgt_``)
     - +120.8
     - +82.0
     - +135.7
     - +35.1
   * - slice output pins
     - +244.6
     - +80.5
     - +73.1
     - +56.4
   * - ``cfg_`` pins
     - +146.8
     - +151.8
     - +183.4
     - +97.5
   * - ``rst_n`` pins
     - +213.2
     - +171.4
     - +343.6
     - +79.5
   * - spine registers
     - +30.4
     - +12.4
     - +27.9
     - +15.4

Against the slices' views the slice pins keep 35 ps or more. The spine's own
closest routed path is ``u_ingress.beat_data[123]`` to the enable of a deal
buffer's clock gate, +11.7 ps. SLVT stands at 14.2% of the cells (4,696 of
33,048), against the limit of 28%.

Budgets from the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/slice_budgets.tcl`` measured every pin of the four slices of run 7
against the budgets of ``constraints/zsd_slice_1250_func.sdc``, at SS with
both levels' netlists and extractions, from the slice's reference register
(``build/h6_flat/grade7/budgets/flat.rpt``):

.. list-table:: Latest arrival, or the spine's need after an output pin, in ps
   :header-rows: 1

   * - group
     - u_slice_0
     - u_slice_1
     - u_slice_2
     - u_slice_3
     - budget
   * - ``in_``
     - 232.4
     - 251.0
     - 235.3
     - 239.2
     - 300
   * - ``wgt_``
     - 232.5
     - 233.0
     - 239.3
     - 234.0
     - 300
   * - ``cfg_``
     - 225.9
     - 233.3
     - 226.2
     - 233.3
     - 300
   * - ``rst_n``
     - 216.2
     - 195.4
     - 217.2
     - 221.2
     - 300
   * - ``out_``
     - 142.8
     - 117.9
     - 145.3
     - 119.6
     - 220
   * - ``in_credit``
     - 68.5
     - 70.9
     - 67.9
     - 73.3
     - 220
   * - ``scan_out``
     - 123.8
     - 127.7
     - 126.7
     - 123.9
     - 220
   * - ``scan_in``
     - up to 590.9
     - up to 616.3
     - up to 642.8
     - up to 608.1
     - 300

The configuration inputs arrive within 234 ps and the reset within 222 ps at
all four slices, so the placement's 300 ps stands for both, and the changed
slice's ``cfg_addr`` path keeps the 359 ps it needs with 125 ps to spare. The
slice's comment now says so. In run 6, with the earlier chains, the same
figures were 249 ps and 247 ps, and the outputs of ``u_slice_0`` and
``u_slice_1`` needed up to 438 ps after the pin, because their egress
registers had been pulled away (see Scan chains).

Of 6,944 checks, 37 fail, all on scan pins. The 32 ``scan_in`` pins fail
because the top's constraints give ``scan_in`` 400 ps in the functional
mode, as the sign-off configuration's port row asks, while the slice budgets
its ``scan_in`` pins like its link inputs. Five ``scan_out`` pins need 1 to
8 ps more hold than the slice's output budget of 0 ps gives, on the new link
from a slice's last flop into a spine piece. Neither carries data in the
functional mode, and shift mode closes at sign-off with +13.3 ps of hold.

Final figures
-------------

Run 7, ``build/stonefish_zsd_1250`` with the grade slice's views of 05:05 UTC:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup, func SS
     - +14.1 ps (``wgt_data[13]`` to ``u_weight_pipe.row_data[13]``)
     - sign-off ``build/so/h6/g7``
   * - hold, func FF
     - +13.3 ps (``hwdata[9]`` to ``u_ahb_regs.command_data[9]``)
     - sign-off ``build/so/h6/g7``
   * - slack and electrical checks
     - PASS (45 and 13 items)
     - sign-off ``build/so/h6/g7``
   * - flat setup, func SS
     - +26.7 ps (``wgt_valid``), slices +37.6 ps
     - ``build/h6_flat/grade7/func_ss.rpt``
   * - flat hold, func FF
     - +12.9 ps (``hwdata[9]``)
     - ``build/h6_flat/grade7/func_ff.rpt``
   * - flat, shift SS and FF
     - setup +3,596.1 ps, hold +37.8 and +12.9 ps
     - ``build/h6_flat/grade7/shift_*.rpt``
   * - across a slice boundary, flat
     - setup +163.2 ps, hold +42.0 ps (func)
     - ``build/h6_flat/grade7``
   * - slice budgets, functional pins
     - all met, least margin 49.0 ps (``in_`` of ``u_slice_1``)
     - ``build/h6_flat/grade7/budgets/flat.rpt``
   * - cells, area, SLVT
     - 31,260, 6,168.8 um2, 12.2%
     - ``build/stonefish_zsd_1250/final_report.txt``
   * - global route overflow, detailed route faults
     - 602 gcell tracks, 0
     - flow logs of run 7
   * - longest scan chain
     - 830 flops, 8.30 us a load
     - stitch report
   * - static drop, top
     - 1.96% VDD, 1.74% VSS (run 6)
     - sign-off ``build/so/h6/ir2`` (scratch configuration)

What failed or went unchecked
-----------------------------

* The slice budget check fails on 37 scan pins (above). The ``scan_in``
  pins need either a smaller functional ``scan_in`` budget at the top or a
  slice budget for ``scan_in`` of its own.
* Chain 39 keeps its 119 hclk flops, 85% under the mean of 812.
* The input ports keep only 13 to 23 ps of setup or hold at sign-off. Their
  window is fixed by the 100 um from the south pins to the port registers.
* Sign-off's power and IR checks of the configuration as it stands stop,
  since the grade slice has no sign-off report yet
  (``build/signoff/zsd_slice_1250/report.json``, run ``build/so/h6/ir1``).
  They passed on run 6 (the earlier chains) only with a scratch copy of the configuration that
  takes the released slice's report and gives each slice 73.0 mW
  (``build/so/h6/ir2``). The slice's own drop is the released slice's figure
  scaled, not the grade slice's.
* No whole sign-off run was made. Only ``slack`` and ``electrical`` ran on
  the routed top, besides ``power`` and ``ir`` from the scratch
  configuration. The scan shift simulation, the four-state reset
  simulation and the other own checks were not run for the grade. The flat
  timing and the budget check were run by hand with the project's scripts,
  not through ``checks.mk``.
* Every figure through an SRAM rests on the kit's typical-only fake
  memories, so the slice figures are estimates.
* If the grade slice is laid out again, the top must be rebuilt and checked
  again, since its scan stitch writes in the slice chains' lengths and its
  repair takes the slice's views.

First release 1.2 run (commit f5f6058)
--------------------------------------

``make signoff-1250`` from a clean checkout of commit f5f6058 built the grade
again from committed files and signed both levels off whole (78 minutes).
Its top is not byte for byte the working tree's run 7, which was built before
the slice's constraints got their last comment, but its figures stand close:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - verdict
     - OPEN, 25 passed
     - OPEN, 25 passed
   * - open
     - bench, coverage, mutants, gatesim (``core_reset``)
     - the same, and ``levels``
   * - setup, hold (ps)
     - +44.1, +14.5
     - +14.1, +13.3
   * - power (mW)
     - 72.6
     - 323.3
   * - drop, VDD and VSS
     - 0.24%
     - 1.89%, 1.63%
   * - SLVT share
     - 3.1%
     - 12.1%

The own checks of that run (``runs/own_checks_1250.txt`` as committed in
293c001) passed scan (every
chain, 829 or 830 flops on the ``clk`` chains, also timed at FF), reset and
flat timing (+26.7 ps setup at SS, +12.9 ps hold at FF) and the targets, and
failed the budget check on the 32 ``scan_in`` pins (up to 342.8 ps over) and
on the hold of 5 ``scan_out`` pins (up to 7.7 ps short). Every functional
slice pin met its budget, the least margin 12.3 ps (hold of
``u_slice_2/out_weight[450]``).

Scan port budgets
-----------------

In ``func`` the scan ports carry no data, but SDFH times SI whatever
``scan_en`` holds, so both levels budget them. The top gave its ``scan_in``
ports 400 ps, as the other ports of the sign-off configuration, and wired the
first 32 straight to the slices. Those slice pins then saw up to 643 ps (243 ps
of route past the port), while the slice budgeted them like its link inputs at
300 ps, and the slice needs up to 214 ps from the pin to the first flop's SI
(input buffer, setup, uncertainty and the capture clock's lead on its
reference register). No layout can meet both at 800 ps. The budgets now agree:

.. list-table::
   :header-rows: 1

   * - pin
     - before
     - now
     - where
   * - top ``scan_in``, ``func``
     - 400 ps
     - 200 ps
     - ``constraints/stonefish_zsd_1250_func.sdc``, port row of
       ``signoff/stonefish_zsd_1250.toml``
   * - slice ``scan_in``
     - 300 ps
     - 500 ps (443 ps arrive at most)
     - ``constraints/zsd_slice_1250_func.sdc``, port row of
       ``signoff/zsd_slice_1250.toml``
   * - slice ``scan_out``, hold
     - 0 ps
     - held 20 ps past the clock (the spine's segment heads need up to 7.7 ps)
     - ``constraints/zsd_slice_1250_func.sdc``

The first top built with these budgets (on branch ``grade-scan-budgets``, sign-off
``build/so/h10/top``) passed slack, with setup
+26.2 ps and hold +13.0 ps, but electrical failed one item::

  port_buffers fail 2 ports meet logic with no buffer or pad between: wgt_data[14], wgt_data[6]

The other items held their limits (worst slew 0.284 ns at ``input139/A``
against 0.32 ns, worst load 9.0 fF at ``_31820_/Y`` against 23.04 fF, no
fanout limit given). Each port's net was traced through the stages of that
build:

.. list-table:: Loads of the port's net
   :header-rows: 1

   * - stage
     - ``wgt_data[14]``
     - ``wgt_data[6]``
   * - global placement
     - ``rebuffer13977`` (``BUFx2``)
     - ``rebuffer13996`` (``BUFx2``)
   * - placed and repaired
     - ``_27915_`` (``AO32x1``)
     - ``_27907_`` (``AO32x1``)
   * - clock tree and after
     - ``remap26286`` (``AO22x1``, SLVT)
     - ``remap26285`` (``AO22x1``, SLVT)

The driver is the port itself, with the constraints' ``BUFx2``. The repair at
placement took out the only buffer between each port and its first gate, and
the repair after the tree rebuilt that gate's cone onto the port's net. In the
release 1.2 top the same nets had kept their buffer (``input626``) by chance.
The fix is at the repairs: the grade top's floorplan now tells the layout tool
to keep every port's buffer (``tools/top_floorplan.tcl``, described in
``tools/README.rst``), and the setting stays in the database for every later
stage. The input buffers then also stand next to their pins, which shortened
the ``act_`` and ``wgt_`` input paths. Run g1 (``build/so/s1/g1``) passed
electrical, 13 of 13, with setup +43.2 ps (``wgt_addr[2]``) and hold +8.1 ps
at FF (``act_data[33]``), and ``make check-1250`` passed all six checks on it,
the budget check with 0 of 6,944 failing.

Global route overflow
---------------------

Every top so far started detailed routing from a global route that left more
than the adjusted capacity on a few hundred gcell edges ("all have free
tracks", so detailed routing was clean): 1,327 tracks at 1.125 GHz (release
1.1), 602 in run 7 and 620 in release 1.2's clean build, 629 in run g1. The
overflow is horizontal (M2, M4 and M6) and lies in the spine band at x = 165
to 225 um, over its whole height, in single gcell columns 5.4 um apart. Those
columns lie under the spine's M5 straps, whose via stacks down to the M2
rails at every row take horizontal tracks, so they are the band's narrowest
columns. Horizontal wires exist only inside the band (36 um), since over the
slices only M7 is left. About 1,000 to 1,250 nets cross each column near the
centre. The nets on the overflowing edges of g1 are mostly the activation path
(``act_data`` to the ingress, ingress to the deal buffers, deal buffers to the
slices' ``in_`` pins), then the egress, the weight pipe and the configuration
registers.

Three layouts were tried after g1 (flow runs in scratch worktrees, sign-off
``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup, hold (ps)
   * - g1
     - budgets and port buffers as above
     - 629
     - +43.2, +8.1
   * - 1
     - configuration region 4 um wide in place of 12 um
     - 371
     - +10.6, +13.8
   * - A
     - as 1, and the 512 beat registers held in pin order over their
       ``act_data`` pins through global placement
     - 551
     - +11.2, +8.2
   * - C
     - as A, and each slice's 128 link registers held over its ``in_data``
       pins
     - 1,866
     - +15.5, +12.5

The configuration region stayed almost empty of other cells (7.9% of its
column), so at 12 um it pushed the ingress and deal buffer cells into the
columns beside it. At 4 um it still holds its 26 flops with room to spare,
and run 1 cut the overflow to 371 tracks. In A the ``act_data`` nets left the
centre columns (none crossed x = 212.8 um, against 205 in run 1), but the deal
buffers' entries followed the beat registers west and the overflow moved to
x = 153 to 180 um. In C every slice's deal buffer stood on its own side
(dealer nets at the centre columns fell from about 400 to 23 to 46), but the
packed deal buffers pushed the egress cells into the centre, where egress
nets rose from 50 to 170 to 320 to 590 a column.

Run 1 is kept (commit 0e02b4e): the first global route overflows by 371
tracks, detailed routing leaves no fault, and the tightest area is
(168.7, 107.2) to (171.0, 109.4) um at 104% of what detailed routing can
fill. The overflow is not gone, and it stays listed
(``signoff/pending``, ``route_overflow_1250``) with that figure. What remains
would need the deal buffers on their slices' sides without displacing the
egress (C with the egress registers held at their ``mac_`` ports, not run), or
fewer via stacks under the M5 straps, which carry most of the grid's current.

.. list-table:: Worst paths at sign-off, before and after
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, func FF
   * - 7 (release 1.2)
     - +14.1 ps, ``wgt_data[13]`` to ``u_weight_pipe.row_data[13]``
     - +13.3 ps, ``hwdata[9]`` to ``u_ahb_regs.command_data[9]``
   * - g1
     - +43.2 ps, ``wgt_addr[2]`` to ``u_weight_pipe.row_addr[2]``
     - +8.1 ps, ``act_data[33]`` to ``u_ingress.beat_data[33]``
   * - 1 (kept)
     - +10.6 ps, ``wgt_valid`` to ``u_weight_pipe.row_data[16]``
     - +13.8 ps, ``hsel`` to ``u_ahb_regs.phase_valid``

``make check-1250`` on run 1 passed all six checks: flat timing +25.4 ps of
setup at SS and +14.4 ps of hold at FF in ``func``, and the budget check with
none of 6,944 failing.

Slice chains read from the slice's build
----------------------------------------

The scan stitch no longer has the slice chains' lengths written in. It reads
them from the grade slice's stitch report
(``build/zsd_slice_1250/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log``,
lines FLW-0903, through ``flow/stonefish_zsd_1250/slice_chains.tcl``) and
prints them (FLW-0917). It stops when the four slices do not have the same
number of ``scan_out`` pins, or when the report does not name each of those
chains exactly once with at least one flop. The global placement's content
key holds the report's chain lines, so a slice with other chains restitches
the top. ``make check-1250-cases`` feeds a report of seven chains
(``tests/cases/stitch_seven_chains.log``), and the stitch stops as it must::

  slice_chains.tcl: cannot stitch from tests/cases/stitch_seven_chains.log, which has 7 chains where the slice has 8 scan_out pins

Release 1.2 run (commit c257a67)
--------------------------------

``make signoff-1250`` from a clean checkout of commit c257a67, beside the
specification's locked limits, with four threads and ``make signoff`` of the
1.125 GHz grade beside it, built the grade again from committed files and
signed both levels off whole with the release bars: SIGNOFF PASS for the
slice (29 checks passed) and for the top (30 passed, ``levels`` reading the
slice's run), every lock check passed, nothing open
(``runs/zsd_slice_1250_signoff.txt``, ``runs/stonefish_zsd_1250_signoff.txt``).
``make check-1250`` then passed all six own checks
(``runs/own_checks_1250.txt``). The run took 70 minutes from the first
synthesis to the last own check.

.. image:: stonefish_zsd_1250_route.png
   :width: 600

The routed grade top of that run, ``build/stonefish_zsd_1250/final.png`` as
the picture rule draws it with ``flow/stonefish_zsd/picture.tcl``, without
the supply nets. The spine's cells fill the grey band across the middle, two
slices stand below it in R0 and two above it mirrored, with their pins facing
the spine. Only M7 is drawn, faint pink: the egress wires climb over the upper
slices to the north pins, and the ingress and weight wires come up from the
south pins over the inner halves of the lower slices. ``clk`` climbs the
channel between the lower slices to the clock entry buffer at its north end.

.. list-table:: Release 1.2 run, the grade top
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup, func SS
     - +10.6 ps (``wgt_valid`` to ``u_weight_pipe.row_data[16]``)
     - sign-off
   * - hold, func FF
     - +13.8 ps (``hsel`` to ``u_ahb_regs.phase_valid``)
     - sign-off
   * - flat setup, func SS; flat hold, func FF
     - +25.4 ps; +14.4 ps; across a slice boundary +96.8 and +35.7 ps
     - ``make check-1250``
   * - slice budgets, every pin
     - all 6,944 checks met, least margin 0.6 ps (hold of
       ``u_slice_3/scan_out[4]``), 5.6 ps among the functional pins
     - ``make check-1250``
   * - cells synthesized and placed, cell area, SLVT
     - 21,465, 30,850, 6,223.2 um2, 12.7%
     - sign-off; ``make check-1250``
   * - power, static drop
     - 324.7 mW; 1.89% VDD, 1.68% VSS
     - sign-off
   * - global route overflow, detailed route faults
     - 371 gcell tracks (all with free tracks), 0
     - flow logs (``5_1_grt.log``, ``5_2_route.log``)
   * - mutants
     - 28 of 30, 20 of 20 in control
     - sign-off

The slice budget that holds least is the new ``scan_out`` hold of 20 ps, met
by 0.6 ps at ``u_slice_3/scan_out[4]``. The global route's overflow equals
run 1's, since the release run rebuilt the same layout, and stays listed in
``signoff/pending`` (``route_overflow_1250``).

Release 1.3: spare cells, the M3 grid and the routed repair
-----------------------------------------------------------

The grade top was built again with spare groups (``runs/grade_spares.rst``)
and with the spine's rails collected on M3 straps in place of M5
(``runs/stonefish_zsd_1250_grid.rst``). Both changes place the top anew: the
grade slice's views changed with its spares, so the top is synthesized again,
and the routability-driven placement reads the grid's blockages. Three
problems came up on the way, each in a build of its own
(``make final-stonefish_zsd_1250 NUM_CORES=4``).

With spares alone, two slice input pins missed their budget after routing
(``u_slice_0/in_data[68]`` by 0.6 ps and ``u_slice_2/in_data[68]`` by 11.5
ps), because the deal-buffer registers that feed them were placed 200 um from
their pins. With the M3 grid as well, the same registers were placed near
their pins and every budget was met, but ``act_data[470]`` missed setup by
11.1 ps. The repair at global routing had put three ``BUFx4`` hold buffers on
that input, and on the routed wires it kept 76 ps of hold at the fast corner.
Setting the slice budgets' limits again in the routed hook, our first answer
to the budget misses, made the routed repair read every setup path as 84 ps
short, so it stopped repairing setup. We dropped that, and the routed hook
now takes hold buffers back off any setup miss while 15 ps of hold stay
(``flow/stonefish_zsd_1250/hold_trim.tcl``). It removed the three buffers, and
then ``wgt_data[47]`` to ``u_weight_pipe.row_data[47]`` read +7.1 ps in the
flow and -1.3 ps at sign-off. The routed repair's own extraction had read it
at about +11 ps, so the grade top's repair now keeps 20 ps of setup.

.. list-table:: Grade top, build by build
   :header-rows: 1

   * - build
     - first global route overflow
     - setup (flow; sign-off)
     - hold, FF (flow; sign-off)
     - slice budgets
   * - release 1.2
     - 371 tracks
     - +15.1; +10.6 ps
     - +14.6; +13.8 ps
     - met
   * - spares, M5 grid
     - 21
     - +20.7; +9.6 ps
     - +2.1; +2.9 ps
     - 2 pins missed (11.5 ps)
   * - spares, M3 grid, limits set again after routing
     - 2
     - -11.1 ps (``act_data[470]``)
     - +12.5 ps
     - met
   * - as above, hold buffers trimmed
     - 2
     - +7.1; -1.3 ps (``wgt_data[47]``)
     - +12.5; +14.0 ps
     - met
   * - routed repair to 20 ps, no limits after routing
     - 2
     - +12.9; +4.0 ps
     - +12.6; +14.1 ps
     - met, least margin 1.3 ps

The first global route of the last build leaves 2 tracks over the adjusted
capacity, both on edges with free tracks, and detailed routing leaves no
fault, so the ``route_overflow_1250`` row has left ``signoff/pending``. The
sign-off figures of the last two builds are from ``signoff run
signoff/stonefish_zsd_1250.toml --only slack,electrical``, in which
electrical passed too. The slice budgets and the spare rule are from ``make
check-1250``: 6,944 checks met, and 40 spare checks with the farthest logic
cell 22.8 um from a group.

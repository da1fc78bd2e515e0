Compact top: outline, bump table and first runs
===============================================

The compact top (level ``stonefish_zsd_1250_compact``) holds four compact
slices, facing the spine as in the grade. Every run below is ``make
final-stonefish_zsd_1250_compact`` with 8 threads in
``build/stonefish_zsd_1250_compact``, on the flow files named with it, and
every drop figure is sign-off's ``ir`` at the typical 0.7 V with the top's
power of 324.8 mW (the slices counted with their own runs). The SRAMs have
typical views only, so every figure through them is an estimate.

Outline
-------

``flow/stonefish_zsd/outline.tcl`` reads the compact slice's abstract
(183.6 x 91.26 um) and gives a die of 381.456 x 223.02 um, 85,072 um2
against the specification's 85,300 um2. The channel between the slices of a
row is 9.936 um (the east slices' origin on the 0.432 um step), and the spine
band 36.18 um. The grade top is 409.914 x 240.3 um (98,502 um2), so the
compact top gives back 13,430 um2, 13.6%.

Bump table
----------

``make bumps-stonefish_zsd_1250_compact`` reads the top's floorplan and the
slice's and writes ``signoff/stonefish_zsd_1250_compact_bumps.toml``::

  [INFO FLW-0922] bump rows: 7, 34.170 um apart, at 9.00 43.17 77.34 111.51 145.68 179.85 214.02
  [INFO FLW-0923] bank row u_slice_0 fakeregfile_128x64 y 54.00 to 87.60: bump rows 43.17 and 77.34
  [INFO FLW-0923] bank row u_slice_0 fakeram_256x64 y 4.32 to 46.32: bump rows 9.0 and 43.17
  [INFO FLW-0923] bank row u_slice_2 fakeregfile_128x64 y 135.42 to 169.02: bump rows 145.68 and 179.85
  [INFO FLW-0923] bank row u_slice_2 fakeram_256x64 y 176.70 to 218.70: bump rows 179.85 and 214.02
  [INFO FLW-0921] VDD: 77 bumps in 7 rows
  [INFO FLW-0921] VSS: 77 bumps in 7 rows

The east slices' rows are the same as the west ones'. Every bank row lies
between two bump rows. The released rule (``flow/stonefish_zsd/bumps.tcl``)
gives five rows on this die, at 41.51 to 181.51 um, and leaves the south and
north weight-bank rows 37 um from the one row that reaches each of them.

Both tables were judged with sign-off's ``ir`` on the first routed top that
met timing (run 2 below). The whole top takes ten minutes from the floorplan
to the final layout, so the drop was read on that layout and not on the
placed one. The released rule's table was given to a copy of the
configuration outside the repository (``--only power,ir``,
``build/so_trials/ir_bumps_before``).

.. list-table::
   :header-rows: 1

   * - bumps
     - ``VDD``
     - ``VSS``
   * - released rule, five rows, 55 a net
     - 2.61% (18.2 mV at ``u_slice_1``), fails the 2.25% share
     - 2.17% (15.2 mV at ``u_slice_0``)
   * - own table, seven rows, 77 a net
     - 2.11% (14.8 mV at ``u_slice_3``)
     - 1.79% (12.6 mV at ``u_slice_2``)

Every worst point lies over the entry banks of a slice (y 65 um in a south
slice, 158 um in a north one), the two-port SRAMs that draw the most.

First runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree (setup / hold)
     - global route, tracks over capacity
     - flow's final report (setup / hold)
     - own checks
   * - 1
     - first build on slice run 1
     - +22.3 / +15.1 ps
     - 50
     - +21.5 / +14.4 ps
     - budgets: ``in_data[82]`` of ``u_slice_0`` 29.9 ps and of
       ``u_slice_2`` 20.7 ps past 300 ps; spares: ``sram_clock_buffer_0``
       of the slice 25.1 um from a group
   * - 2
     - slice spare grid 3 um short of the reach; the tree repair's slice
       input limits 40 ps inside the budgets
     - +11.9 / +15.0 ps
     - 579
     - +12.9 / +13.8 ps
     - budgets: the same pin 12.4 and 14.6 ps past; spares: group ``g03``
       scattered into a slice's halo at the channel's north end
   * - 3
     - slice input port buffers at their pins; tightening taken out; channel
       ends kept clear of spare groups
     - +16.3 / +15.1 ps
     - 210
     - +22.6 / +13.8 ps
     - budgets: every input met (least 5.4 ps), four ``out_`` pins up to
       5.3 ps past 220 ps, ``scan_out[1]`` of ``u_slice_3`` 6.8 ps past its
       20 ps hold, ``scan_out[3]`` of ``u_slice_2`` 0.8 ps; spares: the
       named group beside the configuration registers spread over
       10.2 x 11.1 um
   * - 4
     - no repair at global routing; the slice's own constraints hold
       ``scan_out`` 40 ps
     - +43.0 / +15.0 ps
     - 16
     - +33.0 / +11.0 ps
     - all 7 passed; least budget margin 22.2 ps (``u_slice_2/out_value[34]``,
       output hold)

Run 2 gave SIGNOFF PASS (29 checks), setup +19.7 ps and hold +13.7 ps, and
still missed the two budgets. The 40 ps of tightening took only 17 ps off the
pin, and run 2's global route left 579 tracks over capacity against 50 in
run 1, all on edges with free tracks.

The cause was inside the slice. Global placement pulled the port buffer of
``in_data[82]`` (``input407``) 84 um from its pin, toward its loads in the
input buffer's storage, and the detailed placer left it there. The top's flow
sees the slice through its view, which takes that wire into the pin's setup
time. Timed that way, with the view's clock insertion, the pin used 253.4 ps
of its budget on run 2's routed top, against 312.4 ps in the flat check. The grade slice has the same kind of
outlier, ``in_data[68]``'s buffer 45 um from its pin, and that pin is the
grade top's tightest budget (1.3 ps). The compact slice now moves every input
port buffer farther than 5 um from its pin to the row under the pin after
global placement (``flow/zsd_slice_1250_compact/port_buffers.tcl``, 16
buffers), and the tightening was taken out again.

Group ``g03`` had been set in the spine right above the channel between the
south slices, where the clock entry buffer and the slice trunk stand. The
compact top's spares hook blocks each channel's end in the spine, 10 um deep
like the rows the spine keeps along the slices, for the grid's choice only.

Run 3's output misses came from hold buffers. The repair at global routing
had found 1,991 endpoints with hold misses on global-route estimates (worst
-44.9 ps) and put in 3,634 hold buffers, against 776 in the grade top. On
the routed run 3 the path from ``u_slice_0/out_slot[27]`` to
``u_egress.mac_slot[27]`` kept 107 ps of hold at the fast corner behind five
of them, which took 160 ps at the slow corner and put the pin 5.3 ps past its
budget. A trial of the route stage on run 3's tree with that repair skipped
(``SKIP_INCREMENTAL_REPAIR = 1``, ``/var/cache/stonefish/trial_top_skip``)
left 5 tracks over capacity at global route, and the routed repair took it
from -37.0 ps of setup and -12.0 ps of hold to +33.3 and +12.8 ps with 562
hold buffers. The compact top now leaves both repairs to the routed stage.

The scan_out misses are the other side of the same pins. The spine's
segment heads sit right at the slice pins and need up to 26.8 ps of hold
after a ``scan_out`` pin, past the 20 ps that the grade slice holds it. The
scan pins' budgets come from the routed top, as in the grade, so the compact
slice has constraints of its own
(``constraints/zsd_slice_1250_compact_func.sdc``), the grade's with
``scan_out`` held 40 ps, and its own flow holds that.

The named spare group beside the configuration registers spread in run 3 and
not in run 4, with the same script. The groups are set after global
placement and legalized with the rest, so how far one spreads depends on the
cells around it. The check holds each routed level to the rule.

Run 4 is the layout of commit 971746d. Its sign-off and own checks are in
``runs/compact_closure.rst``.

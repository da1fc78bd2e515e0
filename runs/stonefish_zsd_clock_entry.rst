Top clock entry
===============

``clk`` enters on the die's south edge at (205.26, 0) and climbs the channel
between the two south slices to the spine, about 104 um of wire. The floorplan
removes the standard-cell rows from that channel, so no buffer can stand next
to the port. On the first routed top the port's net fed both the spine's root
buffer and the slices' trunk head, so the wire was a separate path to each
branch and none of its variation came back as a CRPR credit on a check
between a spine register and a slice. The port's weak edge on a 22 fF net also
put 74 to 86 ps of the insertion delay in front of the first buffers.

Commit 69cd6fd puts one buffer (``clock_entry``, BUFx16f) at the wire's north
end, beside the spine's root buffer, and hangs every branch on its output net,
so the wire and the buffer are common to both. The port's net gets a rule with
double width and spacing. Commit 473f798 hangs the two slice arms directly on
the entry buffer's net and drops the trunk head, because that balanced the
slices best at the tree. No shield is drawn beside the wire. The figures below
are from static timing of the routed top re-flowed on f6fc514, which only
renames the entry buffer's net to ``clock_entry_out``, with the flow's
extraction, the functional constraints, propagated clocks and the slice's
views of the same corner. Before is the top of run 3 in
``runs/stonefish_zsd_route.rst`` (commit 92913fb).

The wire
--------

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - loads on the port's net
     - ``clkbuf_0_clk`` and ``slice_clock_head``
     - ``clock_entry``
   * - length
     - 129 um (104 um to the root buffer)
     - 104 um
   * - layers
     - 120.2 um M7, 8.7 um M6
     - 102.1 um M7, 1.7 um M6, short M2 to M5 stubs
   * - rule on the net
     - CTS_NDR_0 (M7 32 nm wide, 64 nm spacing)
     - ``clock_entry_wire`` (M7 64 nm wide, 64 nm spacing)
   * - width as routed
     - 32 nm
     - 32 nm
   * - resistance
     - 1,383 ohm to the root buffer, 1,690 ohm to the head
     - 1,397 ohm
   * - wire capacitance, of it coupling
     - 17.43 fF, 7.40 fF (42%)
     - 11.63 fF, 3.03 fF (26%)

The rule did not widen the wire. The net carries ``clock_entry_wire``, but the
router wrote every segment as ``TAPER`` in the DEF, which is the default rule,
and the database shows them 32 nm wide. The resistance per length is the same
as before. We have not found why. The spacing does hold, with room to spare.
The nearest M7 wires of other nets are ``wgt_data[4]`` 192 nm away over 98 um
and ``wgt_data[0]`` 320 nm away, which leaves 160 nm and 288 nm between edges
against the rule's 64 nm. The M7 power straps nearest the wire are 1.9 and
2.9 um away. The coupling fell from 42% to 26% of the wire's capacitance.

Transition and delay at the far end, slow corner, with the port driven by the
constraints' BUFx2 model and, in the last rows, by an ideal edge:

.. list-table::
   :header-rows: 1

   * - 
     - before (``clkbuf_0_clk/A``)
     - after (``clock_entry/A``)
   * - load on the port
     - 20.7 to 21.9 fF
     - 13.3 to 13.9 fF
   * - port line ``clk (in)``, early and late
     - 57.04 and 66.16 ps
     - 38.39 and 44.07 ps
   * - arrival at the far end, early and late
     - 73.73 and 86.24 ps
     - 47.72 and 55.24 ps
   * - transition at the far end
     - 184.8 ps
     - 116.3 ps
   * - ideal edge, arrival at the far end
     - 11.96 and 14.40 ps
     - 6.62 and 7.94 ps
   * - ideal edge, transition at the far end
     - 43.5 ps
     - 24.0 ps

At the fast corner the far end sees 23.54 and 27.24 ps with a 58.9 ps
transition (before 36.39 and 42.48 ps, 96.8 ps). The wire's own delay is
small. Most of the arrival is the port's model charging the net through the
wire, and it dropped by a third because the net lost the 25 um branch to the
trunk head and a third of its load.

On-chip variation between spine and slice registers
---------------------------------------------------

Every spine to slice check now has a common path from the port to
``clock_entry/Y``, and its late less early arrival comes back as the CRPR
credit. A setup check from ``u_dealer.g_slice[0].u_buffer.link_valid`` to
``u_slice_0/in_valid`` at the slow corner, capture clock, before::

     57.04  945.84 ^ clk (in)
     68.32 1014.16 ^ slice_clock_head/Y (BUFx16f_ASAP7_75t_L)
     47.89 1062.05 ^ slice_clock_arm_west/Y (BUFx12f_ASAP7_75t_L)
      2.88 1064.93 ^ u_slice_0/clk (zsd_slice)
      0.00 1039.93   clock reconvergence pessimism

and after::

     38.39  927.19 ^ clk (in)
     52.37  979.57 ^ clock_entry/Y (BUFx16f_ASAP7_75t_L)
     45.56 1025.13 ^ slice_clock_arm_west/Y (BUFx12f_ASAP7_75t_L)
      2.91 1028.04 ^ u_slice_0/clk (zsd_slice)
     13.00 1016.04   clock reconvergence pessimism

The slack of that check went from 193.8 to 266.9 ps. Late less early arrival
at the slow corner, with the 0.95 and 1.05 derates:

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - spine registers, worst (10,229 on ``clk``)
     - 63.10 ps
     - 57.00 ps
   * - slice clock pins
     - 26.1 to 26.4 ps
     - 20.1 ps
   * - of it on the entry wire
     - 12.51 ps (spine side) and 12.78 ps (slice side)
     - 7.52 ps, common
   * - of it up to the entry buffer's output
     - 
     - 13.00 ps, common
   * - CRPR credit on a spine to slice check
     - 0
     - 13.00 ps
   * - seen by one check, half the pair's sum less the credit
     - 44.6 ps
     - 25.6 ps
   * - the entry's share of that
     - 12.6 ps (28%)
     - none

At the fast corner the credit is 6.24 ps, the spine's registers spread 30.3 ps
and the slice pins 11.1 ps. The spread inside a slice, between its view's
shortest and longest clock paths, is not in these figures.

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1

   * - 
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - spine registers, early (mean)
     - 341.0 to 356.3 (348.8)
     - 317.5 to 331.3 (322.9)
     - 188.9 to 201.9 (195.3)
     - 177.3 to 190.7 (182.5)
   * - spine registers, late (mean)
     - 400.7 to 416.9 (407.1)
     - 370.0 to 383.4 (376.9)
     - 219.5 to 233.9 (226.0)
     - 205.9 to 219.8 (211.3)
   * - spread among spine registers, early and late
     - 15.3 and 16.2
     - 13.8 and 13.4
     - 13.0 and 14.4
     - 13.4 and 13.9
   * - slice clock pins, early to late
     - 176.1 to 202.6
     - 139.2 to 159.7
     - 96.2 to 110.6
     - 78.1 to 89.5
   * - slice pins' transition
     - 28.4 to 28.6
     - 28.8 to 28.9
     - 18.1 to 18.2
     - 18.3 to 18.5
   * - slices' registers less the spine's, mean
     - about 8 behind
     - 9.3 to 9.7 ahead
     - about 7 behind
     - 0.7 to 1.0 ahead

Times are in ps. A slice's register arrival is its pin's midpoint plus the
mean of its view's shortest and longest clock paths (190.9 ps slow, 112.3 ps
fast at the pin's transition), and the spine's is the midpoint of its
registers. The spine's registers now see their clock about 28 ps earlier at
the slow corner (midpoint 378.0 ps before, 349.9 ps after). ``report_clock_skew`` on ``clk`` gives 255.9 ps for setup (261.0
before), because it takes the slice pins as sinks without the views' own
insertion, so it is not a skew between registers.

The flow chose the arms on the entry buffer's net from its placement estimate,
which put the slices behind the spine at both corners::

    [INFO FLW-0931] slice trunk on clock_entry_out: slices' registers -25.8 ps before the spine's at the slow corner
    [INFO FLW-0934] slice arms on clock_entry_out without the head: slices' registers -13.8 ps before the spine's at the slow corner
    [INFO FLW-0932] slice trunk on clock_entry_out, slow corner: spine's registers at 349.6 ps, slices' -10.6 ps before them
    [INFO FLW-0932] slice trunk on clock_entry_out, fast corner: spine's registers at 197.7 ps, slices' -11.0 ps before them

Before the change the same estimate had the slices 2.8 and 6.1 ps behind. On
the routed layout the spine's mean is 349.9 ps as estimated, but the slices
arrive about 20 ps earlier than the estimate at the slow corner, so they end
up 9.5 ps ahead there and 0.8 ps ahead at the fast corner. The arms'
``clock_entry_out`` net carries no rule. It runs 108 um east on M6 and 18 um
up on M7 to the east arm, and 92 um west on M6 with 23 um more on M6 and M7 to
the west arm, 3,283 ohm and 34.9 fF in all, and the arms' inputs see a 69 ps
transition at the slow corner.

Open
----

The double width of ``clock_entry_wire`` did not reach the routed wire, and
the cause is not known. The wire has no shield, because the router has no
command to draw one. The placement estimate the flow uses to hang the slice
arms misses the routed arrival by about 20 ps, so the balance was chosen on a
figure that the routed layout does not bear out. Figures that include a slice
view rest on the SRAMs' typical timing and are estimates. Sign-off timing of
this layout is not part of this record.

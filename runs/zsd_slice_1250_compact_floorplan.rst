Compact slice: outline, bank arrangement and first runs
=======================================================

The compact slice (level ``zsd_slice_1250_compact``) is the metal revision's
RTL synthesized at 800 ps and laid out on an outline derived for 60%
starting utilization. Every run below is ``make`` on the flow files of
commit a7bab9a with 8 threads (``build/zsd_slice_1250_compact``), or the
same flow with another macro script or placement density in a build folder
of its own (``/var/cache/stonefish/trial_*``, outside the repository). The
SRAMs have typical views only, so every figure through them is an estimate.

Outline
-------

``make outline-zsd_slice_1250_compact`` read the first synthesis and wrote
``flow/zsd_slice_1250_compact/outline.mk``, which is kept from then on::

  # Synthesized cells 3156.570 um2, macros 6741.504 um2, spares 27.702 um2 (20 groups of 1.385 um2),
  # 9925.776 um2 in all, over 60% gives a core of 16542.960 um2. Die 183.600 x 91.260 um (16755.336 um2),
  # ratio 2.012, core 183.600 x 90.180 um, starting utilization 59.95%.

The height is the nearest whole pair of rows to a 2:1 die, and the width is
rounded up to the 0.432 um step, so the start stays at or under 60%. The
placed slice holds 17 spare groups (23.5 um2), not the 20 that the script
takes, so the start measured at the floorplan is 59.9%. The die is 16,755
um2 against the specification's 16,800 um2.

Entry banks and global route
----------------------------

The weight banks stand as in the grade, four facing pairs along the south
edge. That leaves a 17.8 um gap between lanes 3 and 4, and the channel mouths
at x = 58.2 to 66.2 um and 117.4 to 125.4 um. The entry group was centred on
the gap, which keeps it off both mouths.

The first arrangement was the grade's own: two facing pairs with banks 1 and
2 back to back in the middle. The first global route left 170 tracks over the
adjusted capacity (all edges with free tracks), with the tightest area at the
bottom of the gap (``(98.0, 47.9) (100.3, 50.2) um: 109%``). The map below
comes from the router's congestion report and the routed DEF
(``scripts/congestion_map.py``). It has 4.56 um cells with north at the top,
``#`` marks a macro, and a digit gives the tracks over capacity in that cell::

  82.1 ...............##.####..##...............
  77.5 ..............1##.####..##...............
  73.0 ..............1#1.###1..##...............
  63.8 ..............2#1.1##+..##...............
  59.3 ...............#1.3##9..##...............
  54.7 ..............3##.3##7..##...............
  50.2 ...............#1.3##++.##...............
  45.6 ...............1..5.+7+..................
  41.0 ####.########..###4..4+###.########..###.

The strip between the entry banks and the pins was clean. The overflow lay in
the entry banks' own channels and in the band under them, where the
back-to-back middle banks close the gap from above. Every net between the
gap's logic and the entry banks then had to detour through the 7.6 um band.

.. list-table::
   :header-rows: 1

   * - run
     - entry banks
     - tracks over capacity
     - strip / band / gap
     - tightest area
     - setup after the tree
   * - first
     - facing pairs, back to back in the middle
     - 170
     - 0 / 89 / 10
     - 109%
     - +43.7 ps
   * - trial A
     - as first, 2.2 um higher (band 9.8 um, strip 3.7 um)
     - 262
     - 64 / 46 / 6
     - 105%
     - +36.4 ps
   * - trial B
     - back-to-back pairs facing a channel over the gap
     - 67
     - 0 / 37 / 1
     - 101%
     - +37.8 ps
   * - trial B3
     - as B, placement density 0.58 in place of 0.62
     - 96
     - 16 / 32 / 1
     - 102%
     - +34.3 ps

Raising the group (trial A) moved the overflow into the strip. The strip is
the narrowest part of the band, and it holds the input FIFO, zero detect,
prefix sum and crossbar under 880 pins. A lower density (trial B3) spread
the cells into the strip as well. Trial B turns banks 1 and 2 to face each
other across a channel over the gap, and banks 0 and 3 turn their pins
outward to the open band, so the gap's logic reaches the entry banks from
below. It cut the overflow to 67 tracks and left the strip clean, with no
larger outline. A trial that asked for B's group 1.5 um higher came out
identical, because the track moves put the banks on the same row.

Detailed routing
----------------

Trial B with the group centred on the gap routed with 466 faults left after
seven rounds, all at x = 87.9 um on bank 1's pin edge (228 M4 metal
spacing, 90 end-of-line, 44 corner spacing, most between a signal and
``VDD`` or ``VSS``). The slice's M5 straps stand 1.8 um apart, and how a pin
edge falls against them decides whether the pins' escapes find room beside
the strap vias. Four shifts of the whole group were routed, in parallel:

.. list-table::
   :header-rows: 1

   * - shift
     - faults after detailed routing
     - where
   * - 0
     - 466
     - bank 1's pin edge
   * - -0.27 um
     - 421
     - bank 0's pin edge
   * - +0.27 um
     - 390
     - bank 3's and bank 2's pin edges
   * - +0.54 um
     - 421
     - bank 2's pin edge
   * - +0.9 um
     - 0
     -

``flow/zsd_slice_1250_compact/macros.tcl`` places the group half a strap
pitch (0.9 um) east of the gap's centre. Bank 3 then ends at 113.6 um, clear
of the east mouth at 117.4 um. We found no rule that predicts which shifts
fail, so a later change to the slice's grid or macro places must be routed
again before it is kept.

Final layout
------------

Three changes followed from the own checks on the first compact tops
(``runs/stonefish_zsd_1250_compact_floorplan.rst``): the spare grid is laid
3 um short of the reach in place of 2, because an SRAM clock buffer that the
tree adds stood 25.1 um from its group; every input port buffer farther than
5 um from its pin goes to the row under the pin after global placement (16
buffers, ``in_data[82]``'s by 84 um); and the slice's own constraints hold
``scan_out`` 40 ps. The final build (commit 971746d) routed with no fault.
Its global route left 82 tracks over the adjusted capacity, all on edges with
free tracks, with the tightest area ``(71.8, 58.1) (74.1, 60.4) um: 104%`` at
bank 0's outward pin edge::

  86.6 ...............++........................
  82.1 ...............3###..####................
  77.5 ...............2###..####................
  73.0 ...............41##..####................
  68.4 ...............51##1.####................
  63.8 ...............2###2.####................
  59.3 ...............2###4.####................
  54.7 ...............2###4.####................
  50.2 ...............4#312.####................
  45.6 .................54......................
  41.0 ####.########..###7...####.########..###.
  strip between the entry banks and the north edge (x 0.0 to 183.6, y 85.4 to 91.3 um): 19 gcell edges, 25 tracks over capacity
  band between the weight banks and the entry banks (x 0.0 to 183.6, y 44.2 to 51.8 um): 18 gcell edges, 21 tracks over capacity
  gap between the weight-bank groups (x 82.9 to 100.7, y 0.0 to 44.2 um): 2 gcell edges, 2 tracks over capacity

.. list-table::
   :header-rows: 1

   * - stage
     - first build (commit a7bab9a)
     - final build (commit 971746d)
   * - placed (ideal clocks, estimated wires)
     - setup +82.7 ps, 26,691 cells, 64.2% of the core
     - not reported
   * - after the tree
     - setup +38.0 ps, hold +16.0 ps
     - setup +34.3 ps, hold +16.1 ps
   * - global route, tracks over capacity
     - 102
     - 82
   * - detailed route
     - 0 faults
     - 0 faults
   * - flow's final report, SS / FF
     - setup +26.5 ps, hold +6.1 ps
     - setup +51.4 ps, hold +15.8 ps

The spare rule placed 15 grid groups and 2 named groups (255 cells) in both,
the farthest logic cell 21.9 um from a group in the final build. Sign-off of
the final build is in ``runs/compact_closure.rst``.

Not done: a bank arrangement that puts the entry banks over the outer back-to-back
weight pairs, away from the gap, was not tried, since it moves the entry
banks away from the lanes that read them.

Lanes per slice
===============

The number of dispatch lanes in a slice, ``LANES``, was to be set between 6
and 10 after the first synthesis, to come nearest the plan's 23,000 placed
cells a slice. We synthesized the slice at 7, 8 and 9 lanes from the RTL of
commit 297c382, with the slice's functional constraints and the same barred
cells as the flow, at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - registers
     - area (um2, macros included)
     - placed cells, estimated
   * - 7
     - 19,482
     - 5,219
     - 8,876
     - about 21,800
   * - 8
     - 20,517
     - 5,509
     - 9,724
     - 23,056 (measured)
   * - 9
     - 21,778
     - 5,799
     - 10,595
     - about 24,400

Counts include the 12 macros at 8 lanes (one weight bank a lane, so 11 at 7
and 13 at 9). Placement added 12% to the count at 8 lanes, with scan flops,
repair buffers and tie cells but no taps (``runs/zsd_slice_place.rst``), and
the estimates for 7 and 9 lanes assume the same. Eight lanes come nearest
23,000, so ``LANES`` stays at 8 and the issue-rate goal needs no change.

The spine stands at 21,896 synthesized and 29,158 placed cells against the
plan's 14,000 to 16,000. Its four deal buffers of three 512-bit beats each
hold 6,312 of its 10,350 flip-flops, and the 2,432-bit egress register another
2,484. The specification's limit for the top's own logic is 28,000 cells, and
synthesis may hold 1.5 times that.

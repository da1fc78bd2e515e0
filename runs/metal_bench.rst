Testbench of the metal revision
===============================

The metal revision of the 1.25 GHz grade resets ``STEAL_THRESHOLD`` to 8 and
reads ``ID`` as 0x5A5D0208 (``eco/metal_1250.patch``). Its bench is
``eco/metal_1250_tests.patch``, applied in this order to a copy of ``rtl``,
``tb``, ``model``, ``designs`` and ``design.json``::

  patch -p1 < eco/zsd_slice_tests.patch
  patch -p1 < eco/zsd_slice_threshold.patch
  patch -p1 < eco/metal_1250.patch
  patch -p1 < eco/metal_1250_tests.patch

All four apply with ``-F0``. The first one lands 84 and 85 lines further down
in its last two hunks, because the bench has the ``claim_push`` run
(``runs/claim_queue_run.rst``).

Changes
-------

- The model's threshold after a core reset is 8 (``THRESHOLD_RESET``), so the
  one-lane bound of every run covers tokens of up to 16 nonzero channels after
  a reset.
- ``ID_VALUE`` is 0x5A5D0208, which the ``regs``, ``core_reset`` and
  ``ahb_reset`` runs and the new checks read.
- The ``threshold`` run's signatures: a write of 0, 1 or 4 must still give
  ``FROZEN_SIGNATURE``, and the reset value and a write of 8 must give
  ``RESET_SIGNATURE`` (0x803E0116). That value was printed by this run on the
  threshold change's RTL before the metal revision, with 8 written, so it does
  not come from the RTL under test.
- A probe is a token whose list lane 0 of each slice holds, closed, while a
  weight stream holds every lane. The lane stops with its pointer at the third
  word, and the first plan counts ``n - 16`` entries past the boundary, with
  lane 1 idle. The scoreboard demands one lane where the model's threshold is
  at least that count, and a split where it is below. Probes of 24 entries
  (8 past the boundary) and 28 (12) are used.
- ``threshold_resets``, inside the ``threshold`` run, makes these cases, each
  followed by probes:

  .. list-table::
     :header-rows: 1

     * - case
       - threshold then
       - probe of 24
     * - core reset, no write (finding M3 of the design review)
       - 8
       - one lane, and 28 is split
     * - 0 written after that
       - 0
       - split
     * - a write of 0 posted 0 to 15 clk cycles before a core reset
       - 8
       - one lane
     * - a write of 0 offered from the rise of ``rst_n`` until it gets OKAY
       - 0
       - split
     * - AHB reset of 6.1 ns after that
       - 0
       - split
     * - core reset, then AHB reset of 41 ns
       - 8
       - one lane, and 28 is split

  The first transfer after every core reset reads ``ID``, and
  ``ahb_reset_pulse`` reads it as the first transfer after every AHB reset.

The run list keeps its twelve runs, the most that sign-off allows, so the new
cases went into the ``threshold`` run rather than into runs of their own, and
the patch leaves the design descriptions as they are. No new run name needs
to be checked in the run list.

How the writes meet the reset
-----------------------------

A probe of the register file in a copy of the bench (not kept) showed where
the 16 delayed writes landed. With delays of 0 to 4 cycles the request
reached the core's register file during the reset, was marked stale and was
acknowledged without effect. With 5 and 6 it gave ``cfg_valid`` in the first
cycle of the spine's synchronized reset, while the slice's own reset register
was still 0, so the write was applied and the reset cleared it at the next
edge. With 7 to 15 it was applied before the reset. The write offered after
the reset got one ERROR and was taken at the second attempt, 14 cycles after
the slice left reset.

The slice's reset and ``cfg_valid`` can never be 1 in the same cycle from the
top, because the spine clears ``cfg_valid`` with the synchronized reset one
edge before the slice registers it, and the first ``cfg_valid`` after a reset
comes two cycles after the slice leaves it at the earliest. So the case "a
write in the same cycle as a core reset" is the write in the first cycle of
the spine's reset, and "the first cycle after it" is the first write that the
register file takes after the reset.

Runs
----

On the patched copy, at 800 ps, with a configuration outside the repository
that is ``signoff/zsd_slice_1250.toml`` with ``design`` pointing at a copy of
``designs/zsd_slice_1250.json`` whose files are the patched copy's::

  signoff run CONFIG --only design,bench --out /var/cache/stonefish/bench_metal/so_slice

Design passed (14 of 14) and every run passed (15 of 15 items, twelve runs).
The ``threshold`` run printed::

  threshold 8: signature 803e0116
  threshold 0: signature 52f5c7cc
  threshold 1: signature 52f5c7cc
  threshold 4: signature 52f5c7cc
  threshold 8: signature 803e0116
  threshold_resets: the write after the core reset took 2 attempts
  threshold_resets: 92 probes judged

The twelve runs took 21 s together on a loaded machine. ``claim_push``,
which no run list holds, also passes on the patched copy, and a probe showed
that it still meets a claim with a push at every depth from 1 to 13.

Without the metal change
------------------------

The same bench was built on the grade's RTL without ``eco/metal_1250.patch``
(``build/zsd_slice_eco/source/rtl``) and run at 800 ps with
``+verilator+seed+1``. Every run that the change reaches fails.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - first failure
   * - ``threshold``
     - fails, stopped after 20
     - threshold 8 gives signature 52f5c7cc, expected 803e0116
   * - ``regs``
     - fails, 3
     - register 00000000 reads 5a5d0108, expected 5a5d0208
   * - ``core_reset``
     - fails, 1
     - register 00000000 reads 5a5d0108, expected 5a5d0208
   * - ``ahb_reset``
     - fails, 5
     - first read after an AHB reset gives 5a5d0108
   * - ``zeros``
     - fails, 1
     - tag 81 of 16 nonzero channels used 2 lanes of slice 0 with threshold 8
   * - ``claim_push``
     - fails, stopped after 20
     - tag 43 of 16 nonzero channels used 2 lanes of slice 0 with threshold 8

In ``threshold`` the probes of 24 entries after a core reset used two lanes
in every slice, and the first read after each core reset gave 5a5d0108. The
other seven runs pass there.

Not covered
-----------

- Finding M3 of the design review of the metal-only ECO describes a 12-entry
  list with 8 entries past the pointer.
  The steal arbiter takes a candidate only with four whole words from its
  current word, so the first plan of any candidate counts at least 8 entries
  past the boundary, and a threshold of 0 to 7 grants the same steals. A
  steal of 5 to 7 entries does not occur, and the probe of 24 entries is the
  case that 8 withholds and 0 grants.
- The bench ran on the RTL only. The gate netlist of the metal revision was
  not built here, so its run waits for that netlist.
- Which delays hit which case depends on the phase of ``hclk`` against ``clk``
  and was read from the probe at 800 ps. No check confirms that the sweep
  still spans the reset's first cycle if the handshake's latency changes.

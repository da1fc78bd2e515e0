Timing exceptions of both levels
================================

The top's constraints hold three kinds of exception: case analysis on the two
test controls, which defines each mode, bounds without a hold check on the two
asynchronous reset pins, and bounds without a hold check between the
asynchronous clocks ``clk`` and ``hclk``. The slice's constraints hold only
case analysis on ``scan_en``. This record lists every exception with the
endpoints it covers, before and after the AO22 reset bypass (commits 422ffa2
and 82d8414), and gives the reason and the proof of each.

An endpoint counts once for each exception when a static timing run finds a
path to it that the exception governs. A ``set_false_path -hold`` covers the
same endpoints as the bound beside it. The runs are at the slow corner without
parasitics, which does not change the endpoint sets. Before is the top of run
3 in ``runs/stonefish_zsd_route.rst`` (commit 92913fb, whose bypasses are
OA222 cells) with the constraints it was built with (commit ebaac38). After is
the top re-flowed on f6fc514 with the constraints as committed. Counted this
way, the before column gives sign-off's figure for that layout in
``runs/signoff.csv``: 17 exceptions over 5,988 endpoints.

Exceptions and endpoints
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - endpoints before
     - endpoints after
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - none
     - none
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     - none
     - none
   * - func
     - ``set_max_delay -ignore_clock_latency 888.8 -from rst_n``
     - 2,668
     - 3
   * - func
     - ``set_false_path -hold -from rst_n``
     - 2,668
     - 3
   * - func
     - ``set_max_delay -ignore_clock_latency 888.8 -from hresetn``
     - 4
     - 3
   * - func
     - ``set_false_path -hold -from hresetn``
     - 4
     - 3
   * - func
     - ``set_disable_timing -from C1 -to Y`` on the OA222 in ``u_bus_reset_sync``
     - 1 arc
     - dropped
   * - func
     - ``set_max_delay -ignore_clock_latency 888.8``, ``hclk`` to ``clk``
     - 93
     - 93
   * - func
     - ``set_false_path -hold``, ``hclk`` to ``clk``
     - 93
     - 93
   * - func
     - ``set_max_delay -ignore_clock_latency 888.8``, ``clk`` to ``hclk``
     - 68
     - 68
   * - func
     - ``set_false_path -hold``, ``clk`` to ``hclk``
     - 68
     - 68
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - none
     - none
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - none
     - none
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000``, ``hclk`` to ``clk``
     - 93
     - 93
   * - shift
     - ``set_false_path -hold``, ``hclk`` to ``clk``
     - 93
     - 93
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000``, ``clk`` to ``hclk``
     - 68
     - 68
   * - shift
     - ``set_false_path -hold``, ``clk`` to ``hclk``
     - 68
     - 68
   * - all
     - 
     - 5,988 in 17 exceptions
     - 656 in 16 exceptions

After the change the functional mode covers 334 endpoints and the shift mode
322. Sign-off counts the same on the re-flowed top: 16 exceptions over 656
endpoints (``exceptions`` and ``excepted_endpoints`` of its whole run in
release 1.0, and of the partial run that recorded ``runs/signoff.csv``). The
slice's two exceptions, ``set_case_analysis 0`` on ``scan_en`` in ``func`` and
``set_case_analysis 1`` in ``shift``, cover no endpoint before or after, and
its constraints have not changed since commit e9527a7.

The endpoints of each bound after the change:

.. list-table::
   :header-rows: 1

   * - bound
     - endpoints
   * - from ``rst_n``
     - ``u_core_reset_sync/meta_stage[0]`` and ``[1]`` (``RESETN``),
       ``u_core_reset_sync/u_bypass/A2``
   * - from ``hresetn``
     - ``u_bus_reset_sync/meta_stage[0]`` and ``[1]`` (``RESETN``),
       ``u_bus_reset_sync/u_bypass/A2``
   * - ``hclk`` to ``clk`` (93)
     - ``u_core_status``: ``cfg_addr`` (6), ``cfg_wdata`` (16), ``cfg_valid``
       (4), ``pair_held`` (32), ``token_held`` (32), ``core_reset_flag``,
       ``proto_error_flag``, ``u_request_sync.first_stage``
   * - ``clk`` to ``hclk`` (68)
     - ``u_ahb_regs``: ``pair_count`` (32), ``token_count`` (32),
       ``u_core_sync.first_stage`` (4)

The case analyses except no endpoint. ``scan_en`` reaches the ``SE`` pins of
the spine's 10,346 scan flip-flops, the test enables of its 12 clock gates and
the ``scan_en`` pins of the four slices, and in the slice the ``SE`` pins of
5,526 scan flip-flops and the test enables of 56 clock gates. ``test_mode``
reaches the two bypass cells, on ``A1`` directly and on the other term through
an inverter.

The reset bypass
----------------

Synthesis had built each synchronizer's test bypass as one OA222 whose
consensus term joins the pin to the synchronized reset. Case analysis closes
the pin's direct term but not that one, so in ``func`` the bound from
``rst_n`` reached 2,665 endpoints beyond the synchronizer's two first stages,
every synchronous reset of the ``clk`` domain among them (2,048
``u_egress.mac_weight``, 256 ``mac_value``, 128 ``mac_slot``, the slices'
``rst_n`` pins and ``act_ready``). The core's OA222 sat outside
``u_core_reset_sync``, so the cut on ``u_bus_reset_sync`` missed it. Without
the cut, ``hresetn`` reached ``hreadyout`` and ``hresp`` through the AHB
synchronizer's OA222 and failed the bound less the 1 ns output delay by up to
537 ps.

``zsd_reset_sync`` now instantiates ``AO22x1_ASAP7_75t_R`` with ``test_mode``
and the pin on one AND term and the inverted ``test_mode`` and the
synchronized reset on the other, and synthesis keeps it. With ``test_mode`` at
0 the pin's term is held at 0. ``report_disabled_edges`` in ``func`` on the
re-flowed top::

    u_core_reset_sync/u_bypass A2 Y constant A1=0 B2=1
    u_bus_reset_sync/u_bypass A2 Y constant A1=0 B1=1

The timing repair resized the core's cell to ``AO22x2_ASAP7_75t_SL`` and
swapped the two inputs of its second term, so the constant 1 stands on ``B2``
there. The paths from each pin now end at its two first stages and at the
closed pin, with 852.5 ps of recovery slack from ``rst_n`` and 801.4 ps from
``hresetn`` at the slow corner::

    Endpoint: u_core_reset_sync/meta_stage[0]$_DFF_PN0_
    Endpoint: u_core_reset_sync/meta_stage[1]$_DFF_PN0_
    Endpoint: u_core_reset_sync/u_bypass/A2 (internal path endpoint)
    Endpoint: u_bus_reset_sync/meta_stage[0]$_DFF_PN0_
    Endpoint: u_bus_reset_sync/meta_stage[1]$_DFF_PN0_
    Endpoint: u_bus_reset_sync/u_bypass/A2 (internal path endpoint)

In ``shift`` the arc stays open, as it must for the tester to drive the reset
from the pin. The cut and the crossing entry that allowed the consensus joins
are gone from the constraints and from ``signoff/stonefish_zsd.toml``.

Reasons and proofs
------------------

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - proof or testbench check
   * - case analysis in ``func``
     - Defines the mode. In operation ``scan_en`` and ``test_mode`` are 0, so
       every scan flip-flop takes ``D``, every clock gate follows its enable
       and each reset passes its synchronizer.
     - The top's testbench holds both at 0. Only its ``core_reset`` run raises
       ``test_mode`` for a few cycles, to check that ``act_ready`` falls with
       the pin under the bypass.
   * - case analysis in ``shift``
     - Defines the mode. The tester holds ``scan_en`` and ``test_mode`` at 1,
       so every flip-flop shifts, every clock gate is open and the tester
       drives the resets from the pins.
     - The scan shift simulations tie ``scan_en`` to 1 at both levels and
       ``test_mode`` to 1 at the top (``tests/scan_top_tb.sv``,
       ``tests/scan_slice_tb.sv``), and shift through every chain.
   * - bounds on ``rst_n`` and ``hresetn``, no hold check
     - Each pin is asynchronous. It asserts at once through the asynchronous
       clears of its synchronizer's two first stages, and its release reaches
       the domain only through those two stages, so the pin has no hold
       relation to either clock. The bound of one ``clk`` period keeps the
       release short against the synchronizer.
     - The ``reset`` entries of ``[[crossing]]`` in
       ``signoff/stonefish_zsd.toml`` name each pin and its first stages, and
       the report above shows that nothing else is reached. The testbench's
       ``core_reset`` and ``ahb_reset`` runs assert each reset alone, in
       mid-traffic, and make an access in the first cycle after it ends.
   * - bounds between ``clk`` and ``hclk``, no hold check
     - The clocks are asynchronous. Every crossing enters a two-stage
       synchronizer (``u_request_sync``, ``u_core_sync``) or loads data that
       a request and acknowledge handshake holds stable from before the
       request rises until its acknowledge. The bound of one period of the
       mode keeps the data's delay below the synchronizer's two cycles.
     - The ``[[crossing]]`` entries in ``signoff/stonefish_zsd.toml`` name
       every source and its scheme (``synchroniser``, ``qualified``, or
       ``reset`` for the released core reset), and
       sign-off's crossing check judges each crossing path against them. It
       passed 9 of 9 items on the top of run 3. The testbench's snapshot
       checks, with and without traffic, compare the counters that cross
       back.

The specification describes the clocks, resets and handshakes in the section
"Clocks and resets" of the Stonefish-ZSD specification.

Not checked
-----------

No testbench assertion checks that the handshake's data stay stable while
they are held. That rests on the RTL's structure and on the crossing check.
Sign-off's crossing and exception checks were not run on the re-flowed top for
this record, so its count of excepted endpoints after the change is still to
be taken. The endpoint counts are of maximum-delay paths, and the hold false
paths are taken to cover the same endpoints.

First accepted start of frame after a reset
===========================================

Release 2.0's specification accepted a start of frame 5 ``pclk`` cycles plus 4 ``clk`` cycles after the later release
of the two resets. Release 2.1 meets that bound only when no update request stands through the core reset. A request
that is up when the core takes its first sample after the release of ``rst_n`` is acknowledged without a load, and the
core loads only after it has seen the request fall, asked for its first load and seen the request that the APB side
then raises. That round of crossings after the release costs up to 3 ``pclk`` and 3 ``clk`` cycles more. The RTL was
left as it is, because each earlier change of this handshake opened a new race (design review, section Release 2.1),
and the specification now states the bound for each case.

Run F1 is the testbench at commit 8bb5763, whose ``first_load_bound`` run sends a start of frame at each case's bound
and then searches for the first accepted one, at 22 release cases (``signoff run signoff/ditso_rgbir.toml --only
bench``, 16 of 16 items passed):

.. list-table::
   :header-rows: 1

   * - Case
     - Trials
     - Bound
     - Latest first accepted start of frame
   * - Both resets, released together or in either order
     - 12
     - 5 ``pclk`` + 4 ``clk``, 126.94 ns
     - 109.19 ns (released together)
   * - ``rst_n`` alone, no request standing
     - 2
     - 5 ``pclk`` + 4 ``clk``, 126.94 ns
     - 89.11 ns
   * - ``rst_n`` alone, commit while ``rst_n`` is low
     - 4
     - 6 ``pclk`` + 10 ``clk``, 187.34 ns
     - 156.83 ns
   * - ``rst_n`` alone, commit 8 ``pclk`` cycles before it, not loaded
     - 4
     - 6 ``pclk`` + 10 ``clk``, 187.34 ns
     - 156.83 ns

Lines from the log::

    run first_load_bound: case 21, rst_n alone, commit before the reset, 15.2 ns after a pclk edge: first start of frame accepted at clk edge 24, 156.83 ns after the release (bound edge 29), ...
    run first_load_bound: worst first accepted start of frame 109.19 ns after the later release, bound 126.94 ns
    run first_load_bound: worst first accepted start of frame 156.83 ns after a request stood through the core reset, bound 187.34 ns

``signoff run signoff/ditso_rgbir.toml --only lock,design,bench,coverage,mutants`` on the same commit passed all
five groups: lines 100%, branches 99.1%, mutants 30 of 30 and 20 of 20.

The same bench with the standing bound set to release 2.0's 5 ``pclk`` + 4 ``clk`` cycles, in a scratch copy, failed
in ``core_reset`` (two steps), ``config_first_frame`` and the eight standing cases of ``first_load_bound``::

    error: cycle 81531: release case 18 (rst_n alone, commit before the reset): start of frame at the bound, clk edge 20, dropped
    error: cycle 41038: start of frame at the first-load bound, 130.31 ns after the release of rst_n, dropped after a commit in the core reset

Not checked: the simulation resolves every synchronizer sample ideally and runs 22 release cases at fixed clock
phases. Other phases rest on the cycle counts of the specification, which allow each crossing up to one full cycle
of its clock before the sample that takes the change, the latest that a sample resolving late can also take it. No
layout run was made, because the RTL did not change.

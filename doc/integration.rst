DITSO-RGBIR integration notes
=============================

DITSO-RGBIR is a flat hard block, ``ditso_rgbir``, in IHP SG13G2 on an L-shaped outline. It takes the sensor's raw
RGB-IR stream on its pixel input, gives Bayer pixels and their IR estimates to the ISP at one pixel a cycle on
148.5 MHz, and is configured over APB4 at 50 MHz. These notes are for you if you place the block in the chip, join
its supplies and clocks, and time it at the top level. Release 2.3's views are from run RF1, release 2.2's layout
figures (clock insertion, spare cells, views) from run RE2, release 2.1's from run RC4, release 2.0's from run RB5 and release 1.3's from run S5, each
``make signoff`` from a clean clone with an empty build folder and each signed off (SIGNOFF PASS). The pins, port
budgets, loads and supply plan are the same for all four. The section Release lists the releases and their views.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/flow/ditso_rgbir/views``.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``ditso_rgbir.gds``
     - final layout, with the kit's cells and SRAMs merged in
   * - ``ditso_rgbir.lef``
     - abstract: outline, signal pins, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1
   * - ``ditso_rgbir.v``, ``ditso_rgbir_pg.v``
     - final netlist, without and with supply pins
   * - ``ditso_rgbir_slow_max.lib``, ``_typ_max.lib``, ``_fast_max.lib``
     - late timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``ditso_rgbir_slow_min.lib``, ``_typ_min.lib``, ``_fast_min.lib``
     - early timing models at the same corners
   * - ``ditso_rgbir_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout for each corner
   * - ``ditso_rgbir.sdc``, ``ditso_rgbir_shift.sdc``
     - the block's constraints in functional and shift mode, standalone (written by ``write_sdc``)
   * - ``manifest.txt``
     - size of each view

The timing models are characterized from the block's flat timing: the final netlist with the SPEF of each corner,
the functional constraints with their 5% derates and the clocks propagated, one OpenSTA session per corner. Each
corner has a late model (``_max.lib``) and an early model (``_min.lib``). Read them as the max and min library of
the corner, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min``; a single table would make one side
optimistic. The models hold:

- setup and hold of every input against the clock of the registers that it reaches, by clock pin and input
  transition;
- recovery and removal of ``rst_n`` against ``clk`` at its reset synchronizer, setup of ``presetn`` against ``pclk``
  at the data input of its own synchronizer, and setup of both against ``pclk`` at the data input of the held bus
  synchronizer. Recovery and setup are as the constraints bound them (one period, clock latency ignored). The setup
  arcs have no hold arc, because the constraints take the hold check off both ports;
- late (max model) and early (min model) clock-to-output delay and transition of every output, by clock pin
  transition and load;
- the insertion delay of ``clk`` and ``pclk`` as minimum and maximum clock tree path;
- the capacitance of every input pin, from the netlist and its SPEF. The clock pins carry the lumped capacitance at
  which the specification's driver (``sg13g2_buf_4``) gives the block's registers their flat clock arrival, because
  their port nets are long and resistive (``clk`` 0.21 to 0.26 pF of net, ``pclk`` about 0.07 pF). With another
  driver from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` the models place the ``clk`` registers up to 39 ps (release 2.2), 45 ps (release 2.1),
  43 ps (release 1.3) or 57 ps (release 2.0) from their flat arrival, and ``pclk`` up to 6 ps, so cover that with your
  clock uncertainty or time the netlist and SPEF. From release 2.0 the data input pins carry the same kind of lumped capacitance for the
  specification's driver, because the APB input nets are long too (section Release).

The models carry the block's own on-chip variation. Apply no derate to the block's arcs (``set_timing_derate
-cell_delay 1.0`` and ``-cell_check 1.0`` on the ``ditso_rgbir`` cell of both libraries) and your own derates to
everything outside the block. With this convention the models match flat timing within the figures of the section
Release. The tables span clock transitions of 0.05 to 0.5 ns, input transitions of 0.02 to 0.5 ns and loads of 10 to
200 fF; outside that range a tool extrapolates. The netlist with its SPEF and the standalone SDC remain the reference
for sign-off timing at the chip level.

The SPEF files come from one extraction with the kit's nominal rules. The kit gives no corner rules, so the slow and
fast files scale every capacitance by 1.12 and 0.88 (their ``*C_UNIT`` line), and the typical file is the nominal
extraction. Resistance is nominal in all three. Sign-off reads the layout the same way. The GDS is written without
time stamps and each SPEF with a fixed ``*DATE`` line, so a rebuild of the same database gives the same checksums.

Outline and placement
---------------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die bounding box
     - 2005.44 x 1542.66 um
   * - Notch (upper-right corner, left to the D-PHY receiver)
     - x >= 1203.36 um and y >= 847.14 um, 802.08 x 695.52 um
   * - Die area of the L
     - 2,535,849 um2
   * - Core inset from the die edge
     - 13.44 um
   * - Orientation
     - R0 only; the pin order and the notch assume it

The block draws nothing in the notch on any layer, and its LEF covers the notch with obstructions on Metal1 to
TopMetal1, so a router keeps out of it. You can place the D-PHY receiver there, against the notch's vertical edge, where
the pixel inputs are. TopMetal2 is free over the whole bounding box, the notch included. The rows and the SRAMs
stand 13.44 um inside the die edge on every side, so the block needs no halo of its own: a neighbour can abut the
outline as far as the kit's spacing rules to the pins and the edge wires allow.

Pins
----

Every signal pin is on the die edge, on Metal2 (bottom edge) or Metal3 (left and notch edges), 1 um long. The
DITSO-RGBIR interface description gives each port, the register map and the output pin order.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - Notch's vertical edge (x = 1203.36 um)
     - ``s_axis_*``, facing the D-PHY receiver
   * - Left edge, below the SRAM column
     - ``m_axis_*``, in the ISP's pin order
   * - Bottom edge
     - ``apb_*``, ``bist_*``, ``scan_*``, ``test_mode``, the clocks and the resets

Supplies
--------

VDD and VSS are the block's TopMetal1 straps, 2.2 um wide, upright across the core at 75.6 um per net, the first at
13.6 um. Join them from the chip's TopMetal2 straps with TopVia2 wherever they cross. The block's static IR drop was
judged with TopMetal2 straps of each net every 151.2 um, horizontal, VDD from y = 37.8 um and VSS half a pitch above,
fed where they cross a TopMetal1 strap of the same net (220 points for VDD and 210 for VSS). On that model the drop
inside the block was 0.21% on VDD and 0.23% on VSS at 107.6 mW (the workload at the typical corner).

The chip's budget for static drop is 3% of each rail from the pad to the cells. The block takes its own drop above,
which leaves the rest of the 3% to the chip's grid down to the TopMetal2 straps over the block. If your straps are
sparser than one of each net every 151.2 um, the block's share grows, so tell the block's team the pitch you use.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 148.5 MHz (6.734 ns), core, SRAMs and BIST port
     - asynchronous to ``pclk``
   * - ``pclk``
     - 50 MHz (20 ns), APB
     - asynchronous to ``clk``
   * - ``clk`` and ``pclk`` in scan shift
     - 25 MHz (40 ns)
     - ``scan_en`` and ``test_mode`` at 1

The block has its own clock trees from each clock port. The chip's tree must deliver each clock to the port, and
its latency at the port is what it must balance against the registers that talk to the block. The block's insertion
delay, from the clock port to its registers, is carried in the timing models as their clock tree path:

.. list-table:: Insertion delay from the clock port (ns), releases 2.2 (run RE2), 2.1 (run RC4), 2.0 (run RB5) and 1.3 (run S5)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``, 2.2
     - 2.16 (1.92 to 2.40)
     - 0.74 to 1.69 (model, SRAMs included)
     - 0.94 (0.81 to 1.11)
   * - ``pclk``, 2.2
     - 1.14 (1.03 to 1.21)
     - 0.61 to 0.83 (model)
     - 0.49 (0.44 to 0.52)
   * - ``clk``, 2.1
     - 2.20 (1.85 to 2.53)
     - 1.39 (mean)
     - 0.95 (0.78 to 1.10)
   * - ``pclk``, 2.1
     - 1.07 (1.01 to 1.13)
     - 0.68 (mean)
     - 0.46 (0.43 to 0.49)
   * - ``clk``, 2.0
     - 2.27 (2.05 to 2.69)
     - 1.45 (mean)
     - 0.99 (0.88 to 1.15)
   * - ``pclk``, 2.0
     - 1.14 (1.04 to 1.21)
     - 0.73 (mean)
     - 0.49 (0.44 to 0.52)
   * - ``clk``, 1.3
     - 2.24 (2.01 to 2.60)
     - 1.42 (mean)
     - 0.96 (0.84 to 1.17)
   * - ``pclk``, 1.3
     - 1.12 (1.03 to 1.20)
     - 0.71 (mean)
     - 0.48 (0.44 to 0.51)

The slow and fast figures are the mean and range over the flip-flops, from ``make clock-report`` on the extracted
layout; the typical ones are the mean that sign-off's clock check measured. The timing models give the earliest and
the latest register arrival of each clock as their clock tree paths.

The port budgets count from the mean arrival at the block's registers. A chip register that launches into
``s_axis_*`` must therefore be clocked about one mean insertion delay earlier than the ``clk`` port, or the budget
below must be taken from its own clock. The SRAMs are clocked about 0.9 ns before the flip-flops inside the block,
which the models already hold (0.93 ns at slow and 0.43 ns at fast in release 2.1, 0.84 and 0.40 ns in release 2.0).

Port budgets and loads
----------------------

The block was signed off with these budgets at every corner. Input delays are the time that the chip uses before
the pin, output delays the time that the chip needs after it, both from the mean clock arrival at the block's
registers. Every input is driven as by ``sg13g2_buf_4``. Output loads are derived in the specification (section Port
loads).

.. list-table:: Budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - ``s_axis_*``
     - ``clk``
     - 2.7 ns
     - ``-``
     - ``-``
   * - ``m_axis_*``
     - ``clk``
     - ``-``
     - 3.4 ns
     - 90 fF
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
     - 70 fF
   * - ``bist_*``
     - ``clk``
     - 3.0 ns
     - 3.0 ns
     - 50 fF
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``clk``, ``pclk`` for chain 7
     - 40% of the period
     - 40% of the period
     - 70 fF

``rst_n`` and ``presetn`` are asynchronous. ``rst_n`` reaches its reset synchronizer within one ``clk`` period,
and ``presetn`` the data input of its own synchronizer within one ``pclk`` period. Both also drive the data input of
the held bus reset synchronizer on ``pclk``, bounded by one ``pclk`` period and carried as a setup arc in the timing
models (section Views), and in ``test_mode`` they reset the held bus directly. Keep that bound at the chip.

Resets
------

Both resets are active low. ``rst_n`` asserts asynchronously and is released through a two-stage synchronizer.
``presetn`` is sampled by a two-stage synchronizer on ``pclk``, so the APB side enters and leaves reset two
``pclk`` edges after the port, and ``pclk`` must run while ``presetn`` is asserted. Either reset can be asserted
alone. A core reset (``rst_n``) stops the pixel path and keeps the APB side working, and an APB reset
(``presetn``) returns the registers to their reset values while the core keeps its loaded configuration. Hold
``rst_n`` low for at least 4 periods of both clocks. After a reset the core loads the held bus on its own. Commit
your configuration before the sensor's first start of frame, and send that start of frame 5 ``pclk`` periods plus
4 ``clk`` periods or more after the later of the two releases, since an earlier one can be dropped. If an update
request stands through a core reset, as after a commit that the core has not loaded when ``rst_n`` asserts or a
commit made while ``rst_n`` is low, wait 6 ``pclk`` periods plus 10 ``clk`` periods after the release of ``rst_n``.
The specification's section Resets gives what each reset does and when a request stands through it.

The held bus, the committed configuration that the core loads, keeps its contents through either reset alone and
returns to the reset values only when both are asserted. Release 1.3 (ECO 1) changes how, and later releases keep
release 1.3's behaviour, in the RTL:

- From release 1.3 the held bus is reset when both reset ports are asserted together for at least two ``pclk``
  periods. A shorter overlap resets all of it or none of it, and a reset of one port never reaches it, however close
  the other port's edge. Its reset comes from a ``pclk`` synchronizer of ``rst_n | presetn`` and asserts and
  releases on ``pclk`` edges only.
- ``pclk`` must therefore run while both resets are asserted, for at least three cycles, at power-up as well.
  Without those edges the held bus is not reset, and the core loads whatever it holds.
- From release 2.2 the APB side is also reset whenever the held bus is. A ``presetn`` pulse near a ``pclk`` edge
  while ``rst_n`` is low therefore resets the APB side alone or both, and a commit that completes without
  ``apb_pslverr`` and without an APB reset is always held.
- In release 1.2 and earlier the held bus is also reset when one port asserts within two ``pclk`` edges after the
  other is released, and a ``presetn`` edge at the ``pclk`` edge where the ``pclk`` copy of ``rst_n`` releases can
  reset part of it.

Stream timing and latency
-------------------------

The output beat of pixel (r, c) comes exactly ``3 * Lp + 33`` cycles after its input beat, where ``Lp`` is the line
period in ``clk`` cycles. Program the chip's sync delay to the ISP with this constant: 4,983 cycles at the sensor's
1,650 cycles a line. The input must keep these rules:

.. list-table:: Input timing
   :header-rows: 1

   * - Item
     - Rule
   * - Horizontal blanking
     - at least 64 cycles (Lp >= WIDTH + 64)
   * - Line period
     - at most 65,535 cycles, the same for every line of a frame
   * - Vertical blanking
     - the next start of frame at least 4 line periods after the start of the last line
   * - Beats of a line
     - in consecutive cycles; the block has no ``s_axis_tready``

The block then gives one pixel a cycle with no stall. Output lines are always WIDTH beats, and after an input error
the rest of the line in progress is sent as zeros.

BIST
----

The chip's BIST controller drives the SRAMs through the BIST port on ``clk``. While ``bist_en`` is 1 the port owns
every SRAM. A write writes every buffer selected by ``bist_men``, and a read returns buffer ``bist_rsel`` on
``bist_dout`` after 5 clock edges. BIST needs ``rst_n`` high. The interface description gives the protocol.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, stitched by location after placement. Chains 0 to 6 are
on ``clk`` and chain 7 on ``pclk``, so no chain mixes clocks and none needs a lockup latch.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Ports
   * - 0
     - ``clk``
     - 1,005
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - ``clk``
     - 1,006 each
     - ``scan_in[1:6]``, ``scan_out[1:6]``
   * - 7
     - ``pclk``
     - 247
     - ``scan_in[7]``, ``scan_out[7]``

``scan_en`` selects shift, and ``test_mode`` bypasses the reset synchronizers so that the ATE controls both resets
from their ports. Hold both at 0 in functional mode.

The chain order follows the placement, so every new layout has its own. Take it from the chain file of the release's
build (``chains.tsv``) or from the netlist view. From release 2.0 the spare flip-flops are on no chain.

Spare cells
-----------

From release 2.0 the block holds groups of spare cells for a metal-only ECO, in reach of every standard cell. A group
holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, two scan flip-flops
``sg13g2_sdfrbpq_1`` and the four ``sg13g2_tielo`` that tie every input low. The outputs are open. Every spare is
named ``spare_gNN_*`` (``spare_g07_nand2_1``, the second NAND of group 7), is fixed, and the gates are dont_touch.

.. list-table:: Spare cells of release 2.2 (run RE2, on its final database)
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 47: 6 in the SRAM pin channels, the others on a staggered grid of 180 um over the logic
   * - Gates and flip-flops
     - 611, 1.31% of the logic cells, with 188 tie cells
   * - Largest distance from a standard cell to the nearest spare
     - 178.6 um (Manhattan), capture registers at most 159.8 um
   * - Nearest clock and reset leaves with room for one load
     - a ``clk`` and a core reset leaf within 200 um of every group

To use a spare in a metal-only ECO:

- Disconnect the inputs that you need from their tie net, and leave the other inputs tied. A tie cell may drive up
  to eight inputs.
- Clock a spare flip-flop from the domain that the new logic belongs to, from a leaf of the free-running clock or of
  the gated clock of the bank that it joins, and reset it from that domain's reset tree: the core reset for ``clk``,
  the APB reset for ``pclk``. Never use the held bus reset unless the flip-flop joins the held bus, because that
  reset asserts only while both ports are asserted.
- Link the flip-flop into a scan chain of its own clock (chains 0 to 6 for ``clk``, 7 for ``pclk``), so that scan
  stays complete, and give the ATE the new chain order.
- Keep every clock and reset net at eight loads or fewer, the kit's fanout limit. Every clock leaf has at most seven
  loads and every reset leaf at most seven, so each can take one more. Metal alone cannot add a buffer, so a leaf
  that is full must be split with the group's own ``sg13g2_buf_4``, at the cost of one buffer delay of skew.
- Run the spare report of the build (``make spare-report``) and sign-off on the changed database. The report then
  lists the used spares as changed against the record, which the ECO's own configuration must except.

Fill and density
----------------

Every free site of the rows holds a plain fill cell (``sg13g2_fill_*``, no decap cells). The block adds no metal
fill on any layer, and the kit's density rules were not checked on it. Metal and Activ fill are left to the chip's
fill step, which must treat the block's routing as it treats its own.

Antennas at the block's pins
----------------------------

The block's LEF carries no antenna figures, so your router's antenna check cannot count the metal and gates inside
the block on the nets that cross its edge. Put a diode beside each input pin of the block and beside each gate that
its outputs drive, as the block does at its own SRAMs. Inside the block, an input port net reaches its first gate
with no diode of the block's own, and the strict antenna check of the block's GDS counts it so.

What the block does not guarantee
---------------------------------

- Timing with another clock tree than the one assumed: the block was timed with its ports at zero latency and ideal
  input slews from ``sg13g2_buf_4``.
- Static IR drop with TopMetal2 straps sparser than those above, and any dynamic drop, which was not analysed.
- Electromigration and current density in the grid, which were not checked.
- Correct output when the input breaks the blanking rules above. Such a frame may set no error bit, and the block
  recovers at the next start of frame that arrives in Idle.
- Density of any layer, as above.

Release
-------

Release 2.3 keeps release 2.2's RTL, pins, pin order, outline and port budgets, and is laid out anew with an
antenna diode beside each SRAM input that has no driver beside it and beside each gate that an SRAM output drives
(record Release 2.3: diodes at the block's edges). It brings a new netlist, SPEF, LEF obstructions, timing models and
scan chain order, and changes no rule of the specification. Its views come from run RF1, ``make signoff THREADS=8``
with an empty build folder, which signed the block off (SIGNOFF PASS, 30 checks, 31 with ``--release``, setup
+0.256 ns, hold +0.088 ns), and the strict antenna check of its GDS passes with one gate standing at 202.8 within
the allowance of 220. ``make check-models`` passes at every corner, and with ``sg13g2_buf_2`` on ``clk`` the models
place the registers up to 45.5 ps early (the check allows 50 ps). ``make check-abstract`` passes with 22 checks and
``make check-sdc`` with 12. Its clock insertion and spare cells were not tabulated here and are within the build's
clock and spare reports (largest distance to a spare 178.6 um, as in release 2.2).

Release 2.2 mends two defects of release 2.1 in how the ports take ``presetn``, in the RTL, and is laid out anew on
the same outline and pins (record Release 2.2: mended resets). Every pin's name, layer, shape and position, the pin
order, the die and core boxes and the port budgets are release 1.3's, and sign-off compared them with release 1.3's
pin contract again. It changes one rule of the specification: the APB side is also reset while the held bus is, so a
``presetn`` pulse near a ``pclk`` edge while ``rst_n`` is low resets the APB side alone or both, and a commit that
completes without ``apb_pslverr`` and without an APB reset is always held. Its own request for the core's first load
waits until the fourth ``pclk`` edge after an APB reset takes effect, which changes no bound of section Resets. The
open finding RC4-1 below stays as it is.

Release 2.2 brings a new netlist, SPEF, LEF obstructions, timing models, clock insertion delays and scan chain order.
Its views come from run RE2, ``make signoff THREADS=8`` from a clean checkout with an empty build folder, which signed
the block off (SIGNOFF PASS, 30 checks, 31 with ``--release``, setup +0.230 ns, hold +0.092 ns) and on which the flow's
timing with the kit's newer Liberty reads +0.038 ns. ``make check-models`` passes at every corner: the models match
flat timing within 6 ps at every port and are at most 0.1 ps optimistic, and with ``sg13g2_buf_2`` on ``clk`` they
place the registers up to 39.1 ps early (the check allows 50 ps). ``make check-abstract`` passes with 22 checks and
``make check-sdc`` with 12. In the views' SDC session ``check_setup`` lists the clock pins of the 94 spare flip-flops
as unclocked, which ``make check-sdc`` sets aside.

Release 2.1 repairs four defects of release 2.0 at the ports, in the RTL, and is laid out anew on the same outline
and pins (record Release 2.1: repairs at the ports). For you it changes nothing at the pins: every pin's name, layer,
shape and position, the pin order, the die and core boxes and the port budgets are release 1.3's, and sign-off
compared pins, pin order and outline with release 1.3's pin contract. It changes these rules of the specification
and the interface description:

- ``presetn`` is sampled by a synchronizer on ``pclk``, so ``pclk`` must run while ``presetn`` is asserted, and the
  APB side enters and leaves reset two ``pclk`` edges after the port. In the timing models ``presetn`` has setup arcs
  against ``pclk`` only.
- An APB access that meets the APB reset waits with ``apb_pready`` 0 and completes once the reset has ended, done,
  or with ``apb_pslverr`` for a commit.
- After a reset the core loads the held bus on its own, without a start of frame, and a commit made before the
  sensor's first start of frame applies to that frame. Commit once STATUS.UPDATE_PENDING reads 0, within 16
  ``pclk`` periods.
- If an update request stands through a core reset, the first start of frame after it is accepted later than in
  release 2.0. Section Resets above gives the time for each case.
- No error event is lost in the crossing to ``pclk``, and a following event of the same bit can take up to 10
  ``pclk`` periods to show.

One finding of the design review of the changed handshake is open (RC4-1). If ``rst_n`` is pulsed just after the
core's first load after a reset, and two synchronizer samples resolve late, STATUS.UPDATE_PENDING can stay 1, and
every commit be refused, until the next start of frame, which loads the configuration already in force. No commit
is lost. The review saw it with pulses of 2 to 20 ns and did not try pulses of 4 periods of both clocks, the minimum
that section Resets asks for. Software that finds UPDATE_PENDING at 1 for more than 16 ``pclk`` periods after a reset
ends it with a start of frame or another core reset.

Release 2.1 brings a new netlist, SPEF, LEF obstructions, timing models, clock insertion delays and scan chain
order. Its views come from run RC4, ``make signoff`` from a clean checkout with an empty build folder, which signed
the block off (SIGNOFF PASS, 30 checks, and 31 with ``--release``, setup +0.273 ns, hold +0.096 ns) and on which
the flow's timing with the kit's newer Liberty reads +0.069 ns. ``make check-models`` passes at every corner: the
models match flat timing within 3 ps at every port and are nowhere optimistic, and with ``sg13g2_buf_2`` on ``clk``
they place the registers up to 45.0 ps early (the check allows 50 ps), with ``sg13g2_buf_8`` up to 31 ps late.
``make check-abstract`` passes with 22 checks and ``make check-sdc`` with 12. As in release 2.0, the data input pins
carry the lumped capacitance that the specification's driver sees, which is below the wire of the long APB input
nets (up to 0.11 pF and 20% below it in release 2.0), so take the net's own load for a check of your driver's
capacitance limit from the SPEF.

In the views' SDC session, ``check_setup`` lists the clock pins of the 92 spare flip-flops as unclocked, because
their clocks are tied low until an ECO takes one into use. ``make check-sdc`` sets exactly those pins aside.

Each release is a commit of this repository. Its views are rebuilt from the commit's sources with ``make signoff``,
or with ``make views`` on a build of that commit, and the GDS and SPEF files carry no date of their writing, so a
rebuild of the same database gives the checksums below.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Views from
     - Sign-off of that database
   * - 2.3
     - c4cdd05
     - ``v2.3``
     - run RF1: diodes at the block's edges, ``make signoff THREADS=8`` with an empty build folder
     - SIGNOFF PASS, 30 checks (31 with ``--release``)
   * - 2.2
     - 9adae3b
     - ``v2.2``
     - run RE2: the mended resets, ``make signoff THREADS=8`` from a clean checkout
     - SIGNOFF PASS, 30 checks (31 with ``--release``)
   * - 2.1
     - bac216d
     - ``v2.1``
     - run RC4: the repairs at the ports, ``make signoff`` from a clean checkout
     - SIGNOFF PASS, 30 checks (31 with ``--release``)
   * - 2.0
     - a60a0e3
     - ``v2.0``
     - run RB5: revision B, ``make signoff`` from a clean checkout
     - SIGNOFF PASS, 30 checks (31 with ``--release``)
   * - 1.3
     - f2de1bf
     - ``v1.3``
     - run S6: ECO 1 on the frozen design's final database, ``make signoff`` from a clean checkout
     - SIGNOFF PASS, 30 checks (``ditso_rgbir_eco1``); the frozen design in the same run, SIGNOFF PASS, 29 checks
   * - 1.2
     - 3eb4e11
     - ``v1.2``
     - run V1: S5's final database, views by ``make views`` at commit 03a1bef
     - SIGNOFF PASS (S5, 29 checks; S5G on the GDS without time stamps, 30 checks)
   * - 1.1
     - 3001b71
     - ``v1.1``
     - run S5
     - SIGNOFF PASS, 29 checks
   * - 1.0
     - c6f6cbd
     - ``v1.0``
     - run S4
     - SIGNOFF FAIL, four slew misses

.. list-table:: Views of release 2.3, from run RF1 (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ditso_rgbir.gds``
     - 60,184,918
     - ``17bc86d7ded8f252``
   * - ``ditso_rgbir.lef``
     - 423,436
     - ``36fdabf86cd83bec``
   * - ``ditso_rgbir.sdc``
     - 159,501
     - ``577b707cf1299712``
   * - ``ditso_rgbir_shift.sdc``
     - 159,154
     - ``970e310bd6b3d392``
   * - ``ditso_rgbir.v``
     - 9,566,742
     - ``04428bed2b267aec``
   * - ``ditso_rgbir_pg.v``
     - 13,020,390
     - ``5ce27b0f642118d3``
   * - ``ditso_rgbir_slow_max.lib``
     - 589,149
     - ``a94cb4e6a1b66879``
   * - ``ditso_rgbir_slow_min.lib``
     - 589,082
     - ``90be29022796564b``
   * - ``ditso_rgbir_typ_max.lib``
     - 589,056
     - ``8359f11cc556d3e7``
   * - ``ditso_rgbir_typ_min.lib``
     - 588,989
     - ``1b4aa02b6e1c00ee``
   * - ``ditso_rgbir_fast_max.lib``
     - 588,993
     - ``d3abad1bb0eca111``
   * - ``ditso_rgbir_fast_min.lib``
     - 588,926
     - ``3580ddd53f3367d7``
   * - ``ditso_rgbir_slow.spef``
     - 53,704,168
     - ``093d682c570cbba9``
   * - ``ditso_rgbir_typ.spef``
     - 53,704,165
     - ``4e2794a18d333b83``
   * - ``ditso_rgbir_fast.spef``
     - 53,704,168
     - ``c567cc7e7f1165b9``

.. list-table:: Views of release 2.2, from run RE2 (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ditso_rgbir.gds``
     - 60,062,978
     - ``49c6eb58919faf39``
   * - ``ditso_rgbir.lef``
     - 438,208
     - ``fea67d266c1713f0``
   * - ``ditso_rgbir.sdc``
     - 159,501
     - ``b7e6ff70ef0c6f7f``
   * - ``ditso_rgbir_shift.sdc``
     - 159,154
     - ``529ff0f84a29fd0e``
   * - ``ditso_rgbir.v``
     - 9,525,520
     - ``175225b12f7e3849``
   * - ``ditso_rgbir_pg.v``
     - 12,964,672
     - ``1ea6ec7cf7e5d595``
   * - ``ditso_rgbir_slow_max.lib``
     - 589,153
     - ``8e3b08a87f8f4ee7``
   * - ``ditso_rgbir_slow_min.lib``
     - 589,086
     - ``75c6d2158e08f99b``
   * - ``ditso_rgbir_typ_max.lib``
     - 589,064
     - ``2872fd8101319665``
   * - ``ditso_rgbir_typ_min.lib``
     - 588,997
     - ``71fde96e7da46e50``
   * - ``ditso_rgbir_fast_max.lib``
     - 588,996
     - ``94f5b1000b45891a``
   * - ``ditso_rgbir_fast_min.lib``
     - 588,929
     - ``0f77a321013b341b``
   * - ``ditso_rgbir_slow.spef``
     - 53,601,791
     - ``99a1b9edfa5f67d0``
   * - ``ditso_rgbir_typ.spef``
     - 53,601,788
     - ``02d4c57fc5f162e9``
   * - ``ditso_rgbir_fast.spef``
     - 53,601,791
     - ``ae056f3ebda950da``

.. list-table:: Views of release 2.1, from run RC4 (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ditso_rgbir.gds``
     - 59,356,096
     - ``509ed27685a8afbf``
   * - ``ditso_rgbir.lef``
     - 422,859
     - ``3935af528afb7d40``
   * - ``ditso_rgbir.sdc``
     - 156,518
     - ``c5e3f2a7b52bc7de``
   * - ``ditso_rgbir_shift.sdc``
     - 156,171
     - ``a7455b09400777aa``
   * - ``ditso_rgbir.v``
     - 9,530,564
     - ``dddc0f394732f0e0``
   * - ``ditso_rgbir_pg.v``
     - 12,974,840
     - ``ca97ffcb3ebf9e2e``
   * - ``ditso_rgbir_slow_max.lib``
     - 589,148
     - ``3b85221a814cf3b0``
   * - ``ditso_rgbir_slow_min.lib``
     - 589,081
     - ``5361da79c4d61b69``
   * - ``ditso_rgbir_typ_max.lib``
     - 589,129
     - ``4e28b9976bd134c4``
   * - ``ditso_rgbir_typ_min.lib``
     - 589,062
     - ``ed6173a93af84531``
   * - ``ditso_rgbir_fast_max.lib``
     - 589,127
     - ``efab1dabe9265b53``
   * - ``ditso_rgbir_fast_min.lib``
     - 589,060
     - ``1da50bf7413bb12b``
   * - ``ditso_rgbir_slow.spef``
     - 53,057,938
     - ``e6f5590bb58757d6``
   * - ``ditso_rgbir_typ.spef``
     - 53,057,935
     - ``9ba342367db3b2fe``
   * - ``ditso_rgbir_fast.spef``
     - 53,057,938
     - ``b98c43b3af973bf0``

.. list-table:: Views of release 2.0, from run RB5 (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ditso_rgbir.gds``
     - 59,398,394
     - ``7a7263dbd0d54f32``
   * - ``ditso_rgbir.lef``
     - 432,424
     - ``1e78acd20d7d6783``
   * - ``ditso_rgbir.sdc``
     - 167,359
     - ``585dff0abc8aa38c``
   * - ``ditso_rgbir_shift.sdc``
     - 166,942
     - ``b789d696f2697c1e``
   * - ``ditso_rgbir.v``
     - 9,514,339
     - ``7fa87897446c76f0``
   * - ``ditso_rgbir_pg.v``
     - 12,953,005
     - ``15b6620c2aea727c``
   * - ``ditso_rgbir_slow_max.lib``
     - 590,129
     - ``816451fd39ff37b5``
   * - ``ditso_rgbir_slow_min.lib``
     - 590,130
     - ``a0d9f22b67a1eb9e``
   * - ``ditso_rgbir_typ_max.lib``
     - 590,088
     - ``8dfdb59e3a049a0e``
   * - ``ditso_rgbir_typ_min.lib``
     - 590,089
     - ``6ab2601a8dac7923``
   * - ``ditso_rgbir_fast_max.lib``
     - 590,053
     - ``a8187e58289e09a1``
   * - ``ditso_rgbir_fast_min.lib``
     - 590,054
     - ``5904605a4c7acd62``
   * - ``ditso_rgbir_slow.spef``
     - 53,025,947
     - ``63e6def599feeed3``
   * - ``ditso_rgbir_typ.spef``
     - 53,025,944
     - ``862572b309482dec``
   * - ``ditso_rgbir_fast.spef``
     - 53,025,947
     - ``f08834e555cc5a20``

Release 1.3 is release 1.2 with ECO 1: the held bus gets a reset synchronizer of its own, so that it is reset only
when both reset ports are asserted together, and completely or not at all (section Resets). ``pclk`` must run while
both resets are asserted. The layout is the frozen one but for two cells added in fill sites, two removed and 13
nets rerouted. Pins, pin order, outline, placement and clock tree are those of release 1.2, so the LEF differs only
in a few obstruction rectangles over the rerouted wires, and the port budgets, loads and clock insertion are
unchanged. Its views come from run S6, ``make signoff`` from a clean checkout with an empty build folder, which also
rebuilt release 1.2's fifteen views byte for byte. The models are characterized as those of release 1.2. On these views ``make eco-check-models`` passes
at every corner (largest difference 6.4 ps, most optimistic 1.4 ps), ``make eco-check-abstract`` with 22 checks and
``make eco-check-sdc`` with 12. Run EC1 had built the same views from the same database in another build folder, with
the same bytes in every file.

.. list-table:: Views of release 1.3, from run S6 (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ditso_rgbir.gds``
     - 56,892,778
     - ``5c755ad1c5281e11``
   * - ``ditso_rgbir.lef``
     - 421,999
     - ``c16a5bca50969f35``
   * - ``ditso_rgbir.sdc``
     - 151,422
     - ``4a7c42aadc9bfbe5``
   * - ``ditso_rgbir_shift.sdc``
     - 151,005
     - ``4cac2dc3e5e45f24``
   * - ``ditso_rgbir.v``
     - 9,257,497
     - ``a1547b7d61754985``
   * - ``ditso_rgbir_pg.v``
     - 12,729,385
     - ``98210fe62375c179``
   * - ``ditso_rgbir_slow_max.lib``
     - 580,356
     - ``e075d3a021e8909e``
   * - ``ditso_rgbir_slow_min.lib``
     - 580,357
     - ``8f4c3144dd047ffd``
   * - ``ditso_rgbir_typ_max.lib``
     - 580,337
     - ``8276e7ffb5abc7dd``
   * - ``ditso_rgbir_typ_min.lib``
     - 580,338
     - ``290dcf83d3be79c7``
   * - ``ditso_rgbir_fast_max.lib``
     - 580,326
     - ``8b8aa42e6c5ac55d``
   * - ``ditso_rgbir_fast_min.lib``
     - 580,327
     - ``eb36249fb4b4bdba``
   * - ``ditso_rgbir_slow.spef``
     - 50,476,178
     - ``f19cc6f359caa1ff``
   * - ``ditso_rgbir_typ.spef``
     - 50,476,175
     - ``776c869726539ec8``
   * - ``ditso_rgbir_fast.spef``
     - 50,476,178
     - ``a8a38468df2324d9``

Release 1.2 is the signed-off layout of release 1.1 with timing models characterized from flat timing and views that
rebuild to the same bytes. Its views were built from S5's final database, still in S5's build folder, because no
stage input before the views had changed but the GDS writer, which now leaves out the time stamps: the new GDS
equals S5's record for record but for the dates, and ``signoff run`` on it (run S5G) passed as S5 did. On these
views ``make check-models`` passes at every corner, the largest difference from flat timing being 6.5 ps and the most
optimistic 1.5 ps (record Timing models from flat timing), ``make check-abstract`` passes with 22 checks and ``make
check-sdc`` with 12. A second build of the views in another folder gave the same bytes in every file but the first
line of each model, which names the folder of its measurements. Release 1.2 replaces release 1.1, whose models missed
flat timing by up to 0.24 ns and 1.9 ns at the resets.

.. list-table:: Views of release 1.2, from run V1 (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ditso_rgbir.gds``
     - 56,890,408
     - ``7ea1e5723effc4bc``
   * - ``ditso_rgbir.lef``
     - 422,042
     - ``73071f07f1e9a94c``
   * - ``ditso_rgbir.sdc``
     - 151,442
     - ``697bd510fa3d4619``
   * - ``ditso_rgbir_shift.sdc``
     - 150,991
     - ``18eb8e5ad65b0b13``
   * - ``ditso_rgbir.v``
     - 9,257,259
     - ``755b95faffc4b53d``
   * - ``ditso_rgbir_pg.v``
     - 12,729,075
     - ``087b6e2cbe9b0d6b``
   * - ``ditso_rgbir_slow_max.lib``
     - 578,780
     - ``860dada461887a89``
   * - ``ditso_rgbir_slow_min.lib``
     - 578,781
     - ``8b2e7dbba8c81011``
   * - ``ditso_rgbir_typ_max.lib``
     - 578,761
     - ``b85fd63cba2fedb4``
   * - ``ditso_rgbir_typ_min.lib``
     - 578,762
     - ``455a8a5c03b04145``
   * - ``ditso_rgbir_fast_max.lib``
     - 578,750
     - ``1b35f669c9feb9df``
   * - ``ditso_rgbir_fast_min.lib``
     - 578,751
     - ``777076c00127e896``
   * - ``ditso_rgbir_slow.spef``
     - 50,473,393
     - ``5377665c1a120cc2``
   * - ``ditso_rgbir_typ.spef``
     - 50,473,390
     - ``48b4650c5fb6bffa``
   * - ``ditso_rgbir_fast.spef``
     - 50,473,393
     - ``f4c21f0ddd89984a``

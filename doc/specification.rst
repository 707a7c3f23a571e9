DITSO-RGBIR specification
=========================

DITSO-RGBIR takes the raw stream of an RGB-IR image sensor with a 4x4 mosaic, estimates the IR content at every
pixel, removes the IR crosstalk from the colour samples with a locally fitted slope, and remosaics the result to a
Bayer pattern. You get one Bayer pixel and its IR estimate per cycle at 148.5 MHz. The block is hardened as one flat
level, ``ditso_rgbir``, in IHP SG13G2 with six single-port 256x64 SRAMs as line buffers.

This document is the specification. The ports, registers and the outcome of colliding requests are given in
the DITSO-RGBIR interface description. The Python reference model in model/ follows the arithmetic of
this document bit for bit, and the testbench compares every output beat with it.

RTL freeze and outline
----------------------

The RTL was frozen at commit 74be810 with ``REG_H`` = 5 for releases 1.0 to 1.3. The frozen design is release 1.2.
Release 1.3 adds ECO 1 on its layout, which gives the held bus a reset of its own (see Resets), as design review
finding DR-15 and the ECO's findings ECO1-1 to ECO1-5 require. Revision B, released as 2.0, is a new layout of release
1.3's function: it changes the RTL once, to fold ECO 1 into ``rtl/`` (the module ``ditso_held_reset_sync`` and its
connection in ``ditso_rgbir``), and changes nothing else in the function. Release 2.1 changes the RTL at the ports:
the APB reset is sampled on ``pclk``, an APB access that meets it is decided once it ends, the core asks for its
first configuration after a reset and loads it at once, and each error bit crosses with an acknowledge. It is laid
out anew. A rule that holds for some releases only names them. The outline is fixed with the RTL, and every later
release keeps it and every pin:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die bounding box W x H
     - 2005.44 x 1542.66 um
   * - Notch (upper-right corner, left to the D-PHY receiver)
     - x >= 1203.36 um and y >= 847.14 um
   * - Core inset from the die on every side
     - 13.44 um
   * - Die area (the L)
     - 2,535,849 um2
   * - Core area (the L)
     - 2,441,199 um2

Sizing parameter
----------------

The regression window height ``REG_H`` is a parameter of the RTL and of the model. The design is built at the
height that the trial synthesis chose (see the runs record of the trial synthesis). Heights 5 and 7 are supported.
Height 3 is not used, because its 3 by 5 window holds a single sample of the channel at every correct-phase blue
site, so the slope denominator is always zero there.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - REG_H = 5
     - REG_H = 7
   * - Half height ``h``
     - (REG_H - 1) / 2
     - 2
     - 3
   * - Raw window rows
     - REG_H + 2
     - 7
     - 9
   * - Line buffers (SRAMs)
     - REG_H + 1
     - 6
     - 8
   * - Vertical latency in line periods ``V``
     - (REG_H + 1) / 2
     - 3
     - 4
   * - Generated lines at the end of a frame
     - V
     - 3
     - 4

Mosaic and output pattern
-------------------------

Rows and columns count from 0 at the first pixel of a frame. The input mosaic repeats every 4 rows and 4 columns:

.. list-table:: Input mosaic, by (row mod 4, column mod 4)
   :header-rows: 1
   :stub-columns: 1

   * -
     - 0
     - 1
     - 2
     - 3
   * - 0
     - B
     - G
     - R
     - G
   * - 1
     - G
     - I
     - G
     - I
   * - 2
     - R
     - G
     - B
     - G
   * - 3
     - G
     - I
     - G
     - I

The output is a Bayer pattern with blue at (even, even), red at (odd, odd) and green elsewhere. Every pixel of the
frame falls into one of four site classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Where
     - Output colour
     - Slope channel
     - Value that is corrected
   * - G
     - row + column odd
     - green
     - G
     - own sample
   * - B
     - (0, 0) and (2, 2) mod 4
     - blue
     - B
     - own sample
   * - I
     - row and column odd
     - red
     - R
     - red interpolated from two diagonal neighbours
   * - W (wrong-phase red)
     - (0, 2) and (2, 0) mod 4
     - blue
     - B
     - blue interpolated from four neighbours at distance 2

At an I site with (row + column) mod 4 = 2 the red neighbours are north-east (r-1, c+1) and south-west (r+1, c-1).
With (row + column) mod 4 = 0 they are north-west (r-1, c-1) and south-east (r+1, c+1). At a W site the blue
neighbours are (r-2, c), (r+2, c), (r, c-2) and (r, c+2).

Borders
-------

Every computation below reads the extended frame, in which a position outside the frame maps to a pixel inside it:

* Above the top and left of the left edge, the frame is mirrored about row 0 and column 0: row -k is row k, column -k
  is column k.
* Below the bottom and right of the right edge, the row or column one mosaic period back is repeated: row H + k is
  row H + k - 4, column W + k is column W + k - 4.

Both rules keep the mosaic phase, so a site keeps its class. Width and height must be even, at least 8, and at most
1280 and 4094. Because the IR estimator is symmetric about a vertical axis, the IR estimate at column -k equals the
one at column k, and the hardware applies the left mirror to the IR columns and the column sums instead of to the
raw pixels.

Arithmetic
----------

All values are unsigned integers unless stated. ``raw(r, c)`` is the 12-bit input pixel on the extended frame.

IR estimate
~~~~~~~~~~~

The estimate ``ir(r, c)`` has 12 bits:

* I site: ``raw(r, c)``.
* G site on an odd row: ``(raw(r, c-1) + raw(r, c+1) + 1) >> 1``.
* G site on an even row: ``(raw(r-1, c) + raw(r+1, c) + 1) >> 1``.
* B or W site: with ``a = raw(r-1, c-1)``, ``b = raw(r-1, c+1)``, ``e = raw(r+1, c-1)`` and ``d = raw(r+1, c+1)``,
  and the gradients ``g1 = |a - d|`` and ``g2 = |b - e|``, the estimate is ``(a + d + 1) >> 1`` when g1 < g2,
  ``(b + e + 1) >> 1`` when g2 < g1, and ``(a + b + d + e + 2) >> 2`` when they are equal.

The direction of least IR change is interpolated along, so an IR edge through a colour site does not smear.

Regression
~~~~~~~~~~

For an output pixel at (r, c) the regression window covers rows r-h to r+h and columns c-2 to c+2 of the extended
frame. Each site s in it that is not an I site belongs to channel R (class W), G or B. Products and sums use the
upper 10 bits of each operand: ``x = ir(s) >> 2`` and ``y = raw(s) >> 2``. For each channel k the sums are

* ``n`` the number of sites of channel k in the window (a function of the centre's mosaic phase only),
* ``Sx = sum x``, ``Sy = sum y``, ``Sxx = sum x*x`` and ``Sxy = sum x*y``.

The numerator and denominator are ``num = n*Sxy - Sx*Sy`` (signed) and ``den = n*Sxx - Sx*Sx`` (never negative).

.. list-table:: Widths at REG_H = 7, the larger height
   :header-rows: 1

   * - Value
     - Largest
     - Bits
   * - n
     - 18
     - 5
   * - Sx, Sy
     - 18 x 1023 = 18,414
     - 15
   * - Sxx, Sxy
     - 18 x 1023^2 = 18,837,522
     - 25
   * - n*Sxy, Sx*Sx
     - 339,075,396
     - 29
   * - num
     - signed
     - 30
   * - den
     - 339,075,396
     - 29

At REG_H = 5, n is at most 13 and the same formulas give 4, 14, 24 and 28 bits.

Slope
~~~~~

The slope of channel k is unsigned Q0.10 (10 bits, a value below 1), truncated, then clamped to that channel's limits
LO and HI from the SLOPE registers:

* If ``num <= 0`` or ``den = 0``, the slope is LO.
* Otherwise, if ``num >= den``, the quotient is 1023. Otherwise the quotient is ``(num * 1024) // den``, which is
  below 1024. The slope is then ``min(max(quotient, LO), HI)``.

With LO above HI, a positive numerator gives HI and any other case gives LO. Software must keep LO at or below HI.
The divider is restoring, one quotient bit per stage, after a first stage that compares num with den.

Correction and output
~~~~~~~~~~~~~~~~~~~~~

The value that is corrected at a G or B site is the centre, ``p = raw(r, c)`` and ``q = ir(r, c)``. At an I site it
is the red pair interpolated from the two neighbours n1 and n2, ``p = (raw(n1) + raw(n2) + 1) >> 1`` and
``q = (ir(n1) + ir(n2) + 1) >> 1``. At a W site it is the blue quadruple n1 to n4,
``p = (raw(n1) + raw(n2) + raw(n3) + raw(n4) + 2) >> 2`` and q likewise from the four IR estimates.

The slope ``m`` is that of the site's slope channel at the centre (r, c). The correction is
``corr = (m * (q >> 2)) >> 8``, a 20-bit product truncated to 12 bits (at most 4,088). The Bayer output is
``max(p - corr, 0)``, which lies in 0 to 4095. The IR output is ``ir(r, c)``.

In bypass (CTRL.BYPASS = 1) the Bayer output is ``raw(r, c)`` and the IR output is ``ir(r, c)``, at the same latency.

Stream timing
-------------

Input
~~~~~

A frame is HEIGHT lines of WIDTH beats. The first beat of a frame has ``s_axis_tuser`` set and the last beat of each
line has ``s_axis_tlast`` set. The beats of one line must arrive in consecutive cycles. The line period ``Lp`` is the
number of cycles from the first beat of row 0 to the first beat of row 1, and every later line of the frame must start
exactly Lp cycles after the one before. The limits are:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Horizontal blanking
     - Lp is at least WIDTH + 64 cycles
   * - Line period
     - Lp is at most 65,535 cycles
   * - Vertical blanking
     - the next start of frame comes at least (V + 1) line periods after the start of the last line
   * - Core reset
     - ``rst_n`` is held low for at least 4 ``pclk`` periods and 4 ``clk`` periods

The 64 cycles of horizontal blanking cover the 4 generated columns and the drain of the pipeline, so a line's last
output pixel leaves before the next line can start a new configuration. The sensor's 1280 x 960 timing at 1650 cycles a
line has 370 cycles of horizontal blanking.

Lines and generated lines
~~~~~~~~~~~~~~~~~~~~~~~~~

Every line start, whether an input line or a generated one, runs one line sequence of WIDTH + 4 column steps in
consecutive cycles. Steps 0 to WIDTH - 1 carry the line's pixels, and steps WIDTH to WIDTH + 3 are the generated
look-ahead columns of the right border. The output row ``r - V`` is produced during the line sequence of row r, so
rows 0 to V - 1 produce no output. After the last input line, the block starts V generated lines itself, at Lp, 2 Lp and
so on after the start of the last input line. Their pixels are the rows of the bottom border rule.

Latency
~~~~~~~

The output beat of pixel (r, c) comes exactly ``V * Lp + D`` cycles after its input beat, where D is fixed by the
pipeline (see the pipeline table below) and is at most 56. An output line is always WIDTH beats in consecutive cycles,
with ``m_axis_tlast`` on the last and ``m_axis_tuser`` on pixel (0, 0). While ``m_axis_tvalid`` is 0, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are 0.

At the sensor's timing (Lp = 1650) the latency is 4,950 + D cycles, within the limit of 5,006. The workload of
1280 x 24 pixels ends with the last pixel of the third generated line, at about 26 line periods plus 1,280 plus D,
about 44,200 cycles from its first input beat.

Frames, errors and recovery
---------------------------

The frame control is in one of four states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left on
   * - Idle
     - waits for a start of frame; beats without ``s_axis_tuser`` are dropped silently
     - a beat with ``s_axis_tuser``: the configuration is loaded and the frame starts
   * - Active
     - receives lines
     - the end of line HEIGHT - 1, or an error
   * - Tail
     - runs the V generated lines, then waits out one more line period
     - (V + 1) Lp after the start of the last line, to Idle
   * - Abort
     - drops every beat; the line sequence in progress completes, and no new one starts
     - 128 cycles after that line sequence ends or after the last error, whichever is later, to Idle

An error sets its sticky bit in the ERROR register and sends the frame control to Abort. The one exception is a
start of frame in Tail, which is dropped with the rest of its frame while the generated lines go on. A beat that is
itself an error, or a line start sampled at the edge at which ``bist_en`` rises, starts no line sequence. A start of
frame is accepted again from WIDTH + 136 cycles after the first beat of the line in progress at the error, and from
129 cycles after the last offending beat.

The output line in progress at the error still completes with WIDTH beats in consecutive cycles, with
``m_axis_tlast`` on the last. Count from the clock edge that samples the offending beat at the input ports. Every beat
of that line that leaves on the ports at the second edge after it or later (K = 2 cycles) carries
``m_axis_tdata`` = 0, both the Bayer and the IR field. A beat leaves at the edge that drives it onto the ports,
one edge before a receiver takes it, whereas the latency D counts to the receiver's edge. The beats that leave earlier carry their normal values, because
they depend only on pixels that arrived before the offending beat. No later output line of that frame is produced,
and the block resynchronizes at the next start of frame that arrives in Idle. That frame is not masked, because the
mask applies only while the frame control is in Abort.

A LINE_COUNT error that is found by the time-out has no offending beat, and no output line is in progress then,
because an output line ends within one line period of its line start. BIST raised in a frame enters Abort like an
error, and K counts from the edge that samples ``bist_en`` rising.

.. list-table::
   :header-rows: 1

   * - Bit
     - Error
     - Detected when
   * - LINE_LENGTH
     - a line shorter or longer than WIDTH
     - a beat with ``s_axis_tlast`` before beat WIDTH - 1, or beat WIDTH - 1 without it
   * - SOF_IN_FRAME
     - a start of frame inside a frame
     - a beat with ``s_axis_tuser`` in Active, Tail or Abort
   * - LINE_COUNT
     - a frame with missing or extra lines
     - no line start by 2 Lp after the previous one in Active (from row 1 on), or a beat in Tail

A start of frame that sets SOF_IN_FRAME is not a frame start: its frame is dropped.

Configuration
~~~~~~~~~~~~~

The configuration (WIDTH, HEIGHT, CTRL, SLOPE_R, SLOPE_G, SLOPE_B) is written over APB into working registers and
takes effect at a start of frame after a commit, as the interface description states. A frame runs on the
configuration that was loaded at its start of frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` (core, ``clk``) alone
     - Frame control, pipeline, line-buffer pointers and output are reset. ``m_axis_tvalid`` is 0 and no pixel beat or
       BIST request is accepted. The core's loaded configuration returns to the reset values. The held bus keeps the
       last committed configuration, which the core loads again as soon as it leaves reset. The APB side keeps
       working. STATUS.CORE_CONFIGURED reads 0 from 3 ``pclk`` cycles after the reset asserts until the first load,
       and FRAME_COUNT reads 0 within 8 ``pclk`` cycles.
   * - ``presetn`` (APB, ``pclk``) alone
     - The working registers, the update request, ERROR and the APB copy of FRAME_COUNT return to their reset
       values, and ``apb_pready`` is 0. An error event that reaches the APB side during the reset is not kept. The
       synchronizers of the core's status, acknowledge and error toggles keep running, so STATUS is valid in the
       first access after the reset. The held bus keeps its contents, or takes a commit that completes before the
       reset takes effect, always as a whole. The core keeps processing. A request that the core has not yet served is
       cancelled. The core still sees it for up to two ``clk`` edges, and a load in that time takes the complete held
       bus. Otherwise the core keeps the configuration that it last loaded.
   * - both, asserted together at the ports for at least two ``pclk`` periods
     - All of the above, and the held bus returns to the reset values of the working registers.

``rst_n`` asserts asynchronously and is released through a two-stage reset synchronizer on ``clk``. ``presetn`` is
sampled: it drives the data input of a two-stage synchronizer on ``pclk`` whose stages have no reset, so the APB
side enters reset at the ``pclk`` edge after the first one that samples ``presetn`` low, and leaves it at the edge
after the first one that samples it high. From release 2.2 the APB side is also in reset while the held bus reset
below is asserted. Its registers therefore change only at ``pclk`` edges, also when they are reset, and the
held bus, which ``presetn`` alone does not reset, loads either a complete commit from them or nothing. ``pclk`` must
run for an APB reset to take effect. While ``test_mode`` is 1 the synchronizers are bypassed and both resets act at
once.

From release 1.3 the held bus has a reset of its own, which asserts and releases on ``pclk`` edges only. The two ports
are ORed as active-low signals, so the OR is low only while both are asserted, and the OR drives the data input of a
two-stage synchronizer on ``pclk``. Neither stage is reset by the ports. The second stage resets the held bus
synchronously, from the ``pclk`` edge after the first one that sees both ports asserted until the edge after the
first one that sees either port released. A glitch on the OR can upset only the first stage, so an overlap of the ports shorter
than two ``pclk`` periods resets either all of the held bus or none of it, and an overlap in which no rising ``pclk``
edge sees both ports asserted leaves the held bus as it is. A reset of one port alone never reaches the
held bus, however close the other port's edge is. ``presetn`` asserted a few ns after ``rst_n`` is released keeps the
held bus, and so does ``rst_n`` asserted just after ``presetn`` is released. While ``test_mode`` is 1 the synchronizer
is bypassed and the held bus reset is ``rst_n | presetn``, taken from the ports, and resets it at once, without a
``pclk`` edge.

The APB reset synchronizer and the held bus synchronizer sample ``presetn`` in first stages of their own, and a change
of ``presetn`` close to a ``pclk`` edge can be taken by one of them and not by the other. Because the APB side is also
reset by the held bus reset, such a split gives an APB reset alone or both resets, never a held bus reset without an
APB reset. A commit that completes without the APB reset is therefore always held.

From release 1.3 the chip must run ``pclk`` while both resets are asserted, for at least three cycles, at power-up as
well, because without these edges the held bus is not reset.

In release 1.2 the held bus is also reset when one port asserts within two ``pclk`` edges after the other is
released, and a ``presetn`` edge that meets the second ``pclk`` edge after the release of ``rst_n`` can reset part of
it.

After each core reset the core is not configured. It loads only once it has seen the update request low, because
the acknowledge of a request that it served before the reset may be lost in the reset. A request that it finds up
before then, one that stood through the reset, it acknowledges without a load. Once it has seen the request low, it
asks the APB side for its first load, and the APB side answers by raising the update request itself, with the held
bus as it stands, unless a commit has raised it already. The APB side raises it no earlier than the fourth ``pclk``
edge after an APB reset takes effect, because the core can still load a request that the reset cancelled, and its
status shows that load on the APB side only from then on. A reset of three cycles or more has passed that wait when
it ends. The core keeps asking until the acknowledge of that load
has fallen, and the APB side counts the asking as a pending update, so no acknowledge from around a core reset can
be taken for a later commit's. While the core is not configured it loads the held bus as
soon as it sees the request, without waiting for a start of frame, and it accepts no start of frame before then. Such a beat is dropped as in
Idle, with no error bit, and FRAME_COUNT does not count it. A configuration that is committed before the first
start of frame therefore applies to that frame, also when it is committed while ``rst_n`` is still asserted.

A start of frame that arrives 5 ``pclk`` cycles plus 4 ``clk`` cycles or later after the later release of the two
resets is accepted, if BIST is off and no update request stands through the core reset. When ``rst_n`` is released
last, the core needs 2 ``clk`` cycles for its reset synchronizer and 3 to settle its request synchronizer and ask, the
APB side up to 3 ``pclk`` cycles to see the request and answer, and the core 2 ``clk`` cycles to see the answer.
These 7 ``clk`` plus 3 ``pclk`` cycles fit within the bound because 3 ``clk`` cycles are shorter than 2 ``pclk``
cycles at the specified clocks. When ``presetn`` is released last, the APB side needs 2 ``pclk`` cycles for its reset synchronizer and up to 3 to see the
core's request and answer, and the core 2 ``clk`` cycles to see the answer. After an APB reset of one cycle, the wait
above ends at the fifth edge after the release of ``presetn`` at the latest, within the same 5 ``pclk`` cycles.

An update request stands through the core reset if it is up at the third ``clk`` edge after the release of
``rst_n``, where the core takes its first sample of it. This is a commit that the core had not loaded when ``rst_n``
asserted, a commit made while ``rst_n`` is asserted or in the first ``clk`` cycles after its release, or the
request of a first load that the reset cut short. The core acknowledges such a request without a load and then asks
for its first load, which adds up to 3 ``pclk`` and 3 ``clk`` cycles, so a start of frame is accepted from 6
``pclk`` cycles plus 10 ``clk`` cycles after the release of ``rst_n``. An earlier start of frame can be dropped.

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous. Every crossing is one of these:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - Update request
     - ``pclk`` to ``clk``
     - two-stage synchronizer, four-phase with the acknowledge
   * - Held configuration bus
     - ``pclk`` to ``clk``
     - held from the rise of the request until the acknowledge returns, and loaded by the core only while it sees the
       request
   * - Update acknowledge, request for the first load
     - ``clk`` to ``pclk``
     - two-stage synchronizer on each
   * - Core configured, frame active
     - ``clk`` to ``pclk``
     - two-stage synchronizer on each status level
   * - Error events
     - ``clk`` to ``pclk``
     - one toggle per error bit with a toggle acknowledge, each through a two-stage synchronizer, edge detect in
       ``pclk``. A bit toggles again only after its acknowledge, and events in the meantime are kept and sent with
       the next toggle
   * - Frame count
     - ``clk`` to ``pclk``
     - held copy with a two-phase request and acknowledge, each through a two-stage synchronizer
   * - APB reset (from release 2.1)
     - ``presetn`` to ``pclk``
     - the port on the data input of a two-stage synchronizer, whose second stage, ANDed with the held bus reset from
       release 2.2, drives the asynchronous resets of the APB side, so that they assert and release just after
       ``pclk`` edges. In ``test_mode`` the reset is ``presetn``.
   * - Held bus reset (from release 1.3)
     - ``rst_n`` and ``presetn`` to ``pclk``
     - the ports' OR on the data input of a two-stage synchronizer, whose second stage drives the held bus's
       asynchronous resets, so that they assert and release just after ``pclk`` edges. In ``test_mode`` the reset is
       ``rst_n | presetn``.

The core loads the held bus only while it sees the request, the first load after a reset too, so the held bus is
frozen whenever the core can load it. The APB side raises its own request for the first load only while no update
is pending and no commit is in its setup or access phase, and such a commit raises the request itself.

Every crossing is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of one period of the
destination clock, with ``set_false_path -hold``. The resets of the held bus and, from release 2.1, of the APB side are timed from the
second stage of their synchronizers as ordinary ``pclk`` recovery and removal paths.

Test
----

Every functional flip-flop is a scan flip-flop. There are eight chains, stitched by location after placement. Chains 0 to 6
hold the ``clk`` registers and chain 7 the ``pclk`` registers, so no chain mixes clocks and no lockup latch is needed.
No chain ends on the first stage of a synchronizer. In scan shift (mode ``shift``) ``scan_en`` and ``test_mode`` are 1
and both clocks run at 25 MHz.

Every register bank with an enable is clocked through a clock gate wrapper around ``sg13g2_slgcp_1``, whose scan
enable is ``scan_en``. The scan ports stand in the RTL, with ``scan_out`` tied low until the flow stitches the chains.

From release 2.0 the layout also holds spare cells for metal-only ECOs, whose flip-flops are scan flip-flops on no
chain, with every input tied low. A flip-flop that an ECO takes into use must join a chain of its own clock
(DITSO-RGBIR integration notes, section Spare cells).

Line buffers
------------

Each of the REG_H + 1 buffers holds one raw row, five pixels per 64-bit word (pixel 5w + i in bits 12 i + 11 to 12 i,
bits 63 to 60 zero), so 1280 pixels use 256 words. Row s of a frame is stored in buffer s mod (REG_H + 1), the buffer
that ``bist_men`` bit and ``bist_rsel`` value s mod (REG_H + 1) select. After a frame, and until the next start of
frame, a BIST read therefore returns that frame's last REG_H + 1 input rows, because the generated lines write
nothing. The lanes of a line's last word that lie beyond WIDTH are not specified. Each pixel is written once, into the buffer that holds the oldest
row, one word every five cycles. Every buffer is read once every five cycles, one word ahead of the column that the
window needs, and a read of a word always comes before the write that replaces it. A read and a write of one buffer
never share a cycle. A row pointer maps the buffers to window rows, and also applies the top and bottom border rules.
If ``bist_en`` falls before the line sequence in progress at its rise has ended, that sequence writes its remaining
words, whose contents are not specified.

The SRAM's ``A_BM`` is tied high and ``A_DLY`` to 1, as the datasheet asks, and ``A_BIST_EN`` is tied low. The BIST
ports reach each SRAM through a multiplexer in front of its functional pins, so the macro's own BIST pins are unused.

Each SRAM's ``A_DOUT`` is captured by a register placed at the macro's pin row, with no logic in between. The capture
register drives the row rotation (register, multiplexer, register), then the unpacking into pixel streams.

Pipeline
--------

The window unit receives one column of REG_H + 2 raw pixels per column step: the REG_H + 1 buffered rows and the
incoming pixel. The output pixel of a step is four columns behind the newest, which is the look-ahead that the
estimator (one column) and the regression window (two columns) and the neighbour interpolation need.

.. list-table:: Cycle budget D at REG_H = 5
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register, buffer read alignment and row mapping, up to the column step
     - 5
   * - Look-ahead, from the step of column c to that of column c + 4
     - 4
   * - Raw window, IR estimators, products, column sums by channel, new minus oldest column and sliding sum: 9 cycles
       from the step of column c + 2, of which 7 fall after the step of column c + 4
     - 7
   * - Numerator and denominator
     - 3
   * - Divider (compare, 10 restoring stages) and clamp
     - 12
   * - Corrector
     - 1
   * - Output register
     - 1

D is 33 cycles, 23 below the limit of 56. The spare cycles are kept for timing repair in the RTL.


Port loads
----------

Every input is driven as by a ``sg13g2_buf_4``, since the D-PHY receiver, the APB interconnect, the BIST controller
and the scan multiplexer each end in such a buffer. Each output drives a chip-level wire and the input of a
receiving cell. The wire is counted at 0.2 fF/um, a little above the 0.17 fF/um of an average routed signal wire on
this kit, because a wire between blocks runs beside its neighbours for most of its length, and the receiving input at
10 fF. The lengths are those of the chip's floorplan around the block.

.. list-table:: Output loads
   :header-rows: 1

   * - Ports
     - Receiver
     - Wire
     - Load
   * - ``m_axis_*``
     - the ISP, across the channel beside the block's left edge
     - 400 um
     - 90 fF
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - the chip's APB interconnect
     - 300 um
     - 70 fF
   * - ``bist_dout``
     - the chip's BIST controller
     - 200 um
     - 50 fF
   * - ``scan_out``
     - the chip's scan multiplexer
     - 300 um
     - 70 fF

The constraints set these loads in both modes, and sign-off times every output into them. The port budgets do not
change with them.

Floorplan and clocking
----------------------

The floorplan, pin plan, power grid and clock plan are derived in the DITSO-RGBIR implementation guide,
with the figures of the runs that fixed them.

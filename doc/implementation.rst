DITSO-RGBIR implementation
==========================

DITSO-RGBIR is hardened as one flat block on an L-shaped die in IHP SG13G2. The upper-right corner of its bounding
box is left to the D-PHY receiver, which feeds the pixel input across the notch's vertical edge. The six line buffers
stand in one column in the upper-left corner, their words run down the spine beside the column to the window unit at
the inner corner of the L, and the datapath runs through the bottom arm to the output pins on the left edge.

This guide derives the floorplan, the pin plan, the power grid and the clock plan, and tells you how to run the flow
in ``flow/`` up to detailed placement. The kit's views are read where they are installed
(``$PDK_ROOT/ihp-sg13g2/libs.ref``), and timing is at the slow corner (1.08 V, 125 C).

Outline
-------

The core's L area is sized so that the cells of the scan-mapped netlist that enters placement, together with the
SRAMs, fill 53% of it. The netlist counted is the synthesized one after the synthesis buffers are removed, every
constant pin has its own tie cell and every flip-flop is a scan flip-flop. The die's bounding box is W by H with
W = 1.3 H, and the notch is the part with x >= 0.6 W and y >= 0.55 H. The core is the die inset by 13.44 um on every
side. That margin is a multiple of the site width (0.48 um) and of the horizontal track pitch (0.42 um), so the rows,
the tracks and the pins all start on the die's grid. The die height is grown row by row (3.78 um) until the core's L
holds the target, and the notch corner is snapped to the site and row grid.

.. list-table:: Outline, frozen in ``flow/ditso_rgbir.outline.json``
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area entering placement when the outline was frozen (36,415 cells, 1,248 of them ties)
     - 732,401 um2
   * - SRAM area (6 x 93,180.5 um2)
     - 559,083 um2
   * - Die bounding box W x H
     - 2005.44 x 1542.66 um
   * - Notch
     - x >= 1203.36 um, y >= 847.14 um
   * - Die area (L)
     - 2,535,849 um2
   * - Core bounding box
     - (13.44, 13.44) to (1992.00, 1529.22) um, 401 rows
   * - Inner corner of the core
     - (1189.92, 833.70) um
   * - Core area (L)
     - 2,441,199 um2
   * - Utilization at placement entry
     - 52.9%

The outline is fixed at RTL freeze. ``make outline`` sizes it from the current netlist and refuses to overwrite the
committed file unless you add ``REFREEZE=1``. Later runs read the file, so a grown netlist shows up as a higher
utilization in the floorplan stage and in the check, not as a moved die.

The die is an OpenDB polygon (``DIEAREA`` with six points in the DEF), and the core is the matching polygon. Rows are
created only inside the core's L. OpenDB obstructs every layer over the part of the bounding box that lies outside the
die polygon, and the flow adds a hard placement blockage over the notch, so neither cells nor wires can enter it.

SRAM column
-----------

An SRAM (784.48 by 118.78 um) blocks Metal1 to Metal4, so no vertical signal can cross it. The six SRAMs therefore
form one column, flush with the core's left and top edges, as three facing pairs. The upper SRAM of a pair is placed
R0, with its pins on its lower edge, and the lower one MX, with its pins on its upper edge. The SRAMs are found by
their master, not by instance name.

.. list-table:: Column
   :header-rows: 1

   * - Quantity
     - Value
   * - Pin channel between the two pin edges of a pair
     - 90 um
   * - Gap between the backs of neighbouring pairs
     - 10 um
   * - Column height (6 x 118.78 + 3 x 90 + 2 x 10)
     - 1002.68 um
   * - Column bottom above the core's bottom edge
     - 513.10 um
   * - Spine width, from the column to the inner corner
     - 392.00 um
   * - Halo around each SRAM (rows cut)
     - 2.5 um
   * - Rows in a channel
     - 21 in the upper two, 22 in the lowest
   * - Horizontal tracks across a channel (Metal3 and Metal5, 0.42 um)
     - 2 x 214 = 428

About 210 nets leave a channel: two captured words of 64 bits, the shared write data and address, and the controls.
The 428 tracks leave room for them. Each channel opens to the right into the spine, and a hard blockage covers each
gap between the backs of two pairs.

The halo is set by rule NW.b1 of the kit, which asks for 1.8 um of PWell between NWells of different nets. A deck that
reads the die in parts can see an SRAM's NWell and a row's NWell as different nets, so the halo keeps that clearance
whatever the nets. The NWell as drawn in the kit's layouts, not in the abstracts, is:

.. list-table:: NWell beyond the outline
   :header-rows: 1

   * - Layout
     - Edge
     - NWell beyond the outline
   * - SRAM
     - pin edge
     - 0.225 um
   * - SRAM
     - back edge and sides
     - 0 (the NWell reaches the outline)
   * - Row cell
     - top edge (R0 row) or bottom edge (MX row)
     - 0.39 um
   * - Row cell
     - sides
     - 0.24 um, up to 0.30 um (``sg13g2_o21ai_1``, ``sg13g2_slgcp_1``)

A row whose NWell side faces a pin edge therefore needs a halo of 1.8 + 0.225 + 0.39 = 2.415 um, one facing a back
edge 2.19 um, and a row beside an SRAM's side 2.10 um. The halo of 2.5 um covers all three. The first layout had a
halo of 2 um, and in it the top row of the first channel and the bottom row of the second turned their NWell to an
SRAM's pin edge 1.57 and 1.41 um away, which sign-off's DRC reported as NW.b1 (run S1). The wider halo cuts exactly
those two rows and one row in the back gap above the fifth SRAM, about 9,000 um2 of rows (0.5% of the row area), and
moves the first site right of the column by one site. The channels keep their height, so every horizontal track
across them stays.

Sign-off's DRC reads each SRAM as a reduced copy that keeps only the SRAM's NWell near the cells' NWell, with no tap
or contact. The lowest SRAM is placed MX, so its back edge faces the rows below the column, and in run S2 those rows
came 2.41 um under it. The reduced copy then kept the 260 NWell strips of the bit array that reach that edge, each a
net of its own, and the deck's NWell table reported NW.b1 in the 258 gaps of 1.66 um between them. Sign-off did not
count these markers, but the rows under that edge are now cut back to the column's right edge and its halo over a
band as deep as the back gap (10 um, two rows of 787 um, about 5,950 um2), and the band is blocked. The reduction rule was
inferred from the shapes in sign-off's copy of the layout, so the band is checked on the next sign-off run.

Check the halo with ``make check-nwell``, which fills a copy of the placed rows as the finish stage does, streams it
to GDS, measures every SRAM NWell against every row NWell, and runs the kit's deck with its NWell table alone. On the
2 um halo it reports the two rows above, and on the 2.5 um halo nothing.

Fences
------

An SRAM leaves no vertical track on Metal2 to Metal4, so a wire between a pin channel and any place other than the
spine must run out of the channel's mouth and round the column. The global placer does not know this. Left alone, it
put the row rotation of the line buffers under the column, between the channels that feed it and the window unit,
and repair then dropped buffers in the channels and on the SRAMs on nets that crossed the column (run record Clock
tree and routing, section Detailed route). Three measures keep wires from crossing the column:

* Global placement runs with hard blockages over the three channels and over the strip under the column. The line
  buffers then settle in the spine beside the mouths, and the strip is left to the wires that run to the output pins
  on the left edge and the APB pins on the bottom edge. The placement regions of OpenROAD were tried for this and
  made the global placer diverge, because it counted the SRAMs as fixed area inside every region.
* Before repair, every net that reaches cells of a channel and cells anywhere else gets a buffer of its own at that
  channel's mouth, unless its driver sits in the channel.
* For legalization each channel is an exclusive fence for its own cells. ``fence_new_cells`` runs before each
  legalization. It puts a new cell into the fence of its loads when they all lie in one, keeps a repeater on a wire
  that leaves its channel, and moves every other new cell that lies in the column to the spine beside it.
  ``fence_intruders`` then counts the cells that lie in a fence they do not belong to. The spine is not fenced: as an
  inclusive region the legalizer emptied it of every other cell, by up to 870 um. The global route stage drops the
  fences after routing, because repair and antenna repair legalize their cells inside the command, and a diode in a
  channel found no legal site outside the fences.

The ``fences`` stage writes the plan to ``fences.tsv``: the boxes and the members of each fence. The spine's members
are worked out so that a cell that serves both a channel and the rest of the line buffers stays out of the channel,
and their area is reported.

.. list-table:: Fences
   :header-rows: 1

   * - Fence
     - Area
     - Members
   * - ``fence_channel_0`` to ``fence_channel_2``
     - the rows of a pin channel, from the core's left edge to the column's right edge
     - the capture registers, the SRAM ties and every cell whose loads are only the pair's SRAMs or those cells
   * - spine (reported, not fenced)
     - the spine beside the column and left of the window array, and the spine above the window array up to 40 um
       left of the inner corner, clear of the pixel input pins
     - every other line-buffer register and every cell whose loads are only those

A cell belongs to a fence when every load that it drives, through any depth of logic, belongs to that fence.
Synthesis flattens the logic, so only registers keep their unit's name, and the membership of the gates follows
from the registers that they feed. A sliced register that lies outside a fence joins none.

Bit-sliced registers
--------------------

``flow/slices.py`` places these registers as fixed arrays before global placement. It finds them by name pattern in
the netlist (the table at the top of the script) and writes every scripted site to ``slices.tsv`` in the build
folder, which the floorplan check compares with the database. In each array, bit b of every stage is on the same row.
The script fails when a pattern matches no register, when a site is off the rows or overlaps another, and when a
direct register-to-register connection of an array crosses rows.

.. list-table:: Arrays at the placed netlist
   :header-rows: 1

   * - Array
     - Registers
     - Stages x bits
     - Place
   * - SRAM capture
     - 384
     - 2 rows per SRAM
     - beside the pin edge, each flip-flop centred under its ``A_DOUT`` pin
   * - Window (line-buffer window and four raw columns)
     - 420
     - 5 x 84
     - lower spine, left of the inner corner, one row per bit
   * - Column sums, history, differences and sliding sums
     - 1,603
     - 12 arrays of 8 x 14 or 8 x 24
     - bottom arm, right of the inner corner
   * - Divider remainder, divisor and quotient
     - 615
     - 11 x 28
     - bottom arm, below the column's right end and the spine, two rows per bit

The capture registers take two rows per SRAM because a scan flip-flop is wider than the pin pitch (11.24 um). Even
bits sit in the row next to the pin edge and odd bits one row further out, so neighbours of one row are 22.48 um
apart. The slice stage gives them the second size, ``sg13g2_sdfrbpq_2`` (19.2 um, ``CAPTURE_MASTER``). Their read
data crosses the channel to the spine, and in run S2 five capture registers of the first size drove 303 to 380 fF,
over that size's 300 fF limit. The second size has a limit of 600 fF. The site file records each register's size as
well, and the slice check compares it. A quotient bit keeps the row of its final significance, since the quotient shifts up by one bit
in every stage.

Pins
----

The pins are placed by ``flow/pins.py`` at an even pitch of ten tracks, on Metal3 on the vertical edges and on Metal2
on the bottom edge, 1 um deep.

.. list-table:: Pin plan
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - Notch's vertical edge (x = 1203.36 um)
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdata[11:0]``
     - lower third, y 999.18 down to 940.38 um, pitch 4.2 um
   * - Left edge, below the column
     - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tdata[23]`` down to ``m_axis_tdata[0]``,
       top to bottom
     - y 317.52 down to 208.32 um, pitch 4.2 um
   * - Bottom edge
     - ``apb_*``
     - x 239.52 to 657.12 um, pitch 4.8 um
   * - Bottom edge
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 813.60 to 914.40 um
   * - Bottom edge
     - ``bist_*``
     - x 1005.60 to 1711.20 um

Power grid
----------

The standard cells are fed by Metal1 rails (0.44 um) on every row boundary, joined by via stacks to TopMetal1 straps
that run upright across the core. Each SRAM gets its own grid of horizontal Metal5 straps that cross its upright
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to the TopMetal1 straps above. ``VDD!`` and
``VDDARRAY!`` are both on ``VDD``. The block's supply pins are the TopMetal1 straps, and the chip's TopMetal2 straps
will join them from above, so the block draws nothing on TopMetal2. Signals route on Metal2 to Metal5.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Note
   * - Metal1 rails
     - 0.44 um
     - 7.56 um
     - on the rows
   * - TopMetal1 straps
     - 2.2 um
     - 75.6 um (20 rows), first at 13.6 um
     - block supply pins
   * - Metal5 SRAM straps
     - 4.0 um
     - 20 um, VDD and VSS 6 um apart
     - about six of each net on every SRAM

The grid stage fails when any supply pin has no net or ``check_power_grid`` finds a shape that the grid does not
reach. The report stage repeats the check on the placed cells.

The static IR drop is judged with the chip's supply where it will come from. The chip's TopMetal2 straps are taken
as horizontal lines, one of each net every 151.2 um (VDD from y = 37.8 um, VSS half a pitch above), and a feed point
is put wherever one of them crosses a TopMetal1 strap of the same net. ``make power-sources`` writes these points
(220 for VDD and 210 for VSS) from the grid stage's database into ``signoff/ditso_rgbir.power.toml``, which the
sign-off configuration includes. The pitch is an assumption of this block, to be confirmed against the chip's grid.

Clocks
------

``clk`` and ``pclk`` enter in the middle of the bottom edge, close to the datapath's centre and to the APB registers.
Every register bank with an enable is clocked through an ``sg13g2_slgcp_1``. The ``cts`` stage builds one tree for
each clock with the tree builder of OpenROAD, then clocks the six SRAMs ahead of the flip-flops, and repairs setup and
hold with the slow and fast corners loaded together.

Tree
~~~~

The kit's Liberty limits every net to a fanout of 8, and the limit holds on the tree too, so the leaves are clusters of
at most 7 sinks within 60 um, which leaves every leaf room for a spare flip-flop (section Spare cells). The root buffer is an ``sg13g2_buf_16``, the tree uses ``sg13g2_buf_4`` to
``sg13g2_buf_16``, and buffers stand at most 100 um apart. No non-default rule is applied to the clock wires.

.. list-table:: Clock tree settings in ``flow/settings.mk``
   :header-rows: 1

   * - Setting
     - Value
   * - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``
     - 7 sinks, 60 um
   * - ``CTS_BUF_DISTANCE``
     - 100 um
   * - ``CTS_ROOT_BUFFER``, ``CTS_BUFFERS``
     - ``sg13g2_buf_16``; ``sg13g2_buf_4``, ``_8``, ``_16``
   * - ``SRAM_CLOCK_ADVANCE``
     - 0.9 ns at the slow corner
   * - ``CTS_SETUP_MARGIN``, ``HOLD_MARGIN``
     - 0.10 ns, 0.06 ns

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM's read data comes late in the cycle and its inputs need a long hold, and both are eased by clocking the
SRAMs (``A_CLK`` and ``A_BIST_CLK``) a time A before the mean arrival at the flip-flops. The figures below are the
SRAM's Liberty views at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners, with the tree's clock slew of
about 0.06 ns and the 5% derates of the constraints.

.. list-table:: SRAM timing from Liberty
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - ``A_CLK`` to ``A_DOUT``, over the tables
     - 5.04 to 5.46 ns
     - 1.85 to 2.01 ns
   * - ``A_CLK`` to ``A_DOUT``, rising, 5 fF load
     - 5.19 ns
     - 1.90 ns
   * - Hold of ``A_DIN``, over the tables
     - 0.52 to 1.22 ns
     - 0.11 to 0.48 ns
   * - Hold of ``A_DIN`` at the tree's slew and a sharp data edge
     - 1.05 ns
     - 0.41 ns
   * - Hold of ``A_ADDR`` at the tree's slew and a sharp data edge
     - 0.88 ns
     - 0.38 ns
   * - Setup of ``A_DIN`` and ``A_ADDR``
     - negative in every entry
     - negative in every entry

The bounds on A at the slow corner are:

* Read path. The capture register takes ``A_DOUT`` with no logic in between. With the late derate the access is
  5.45 ns, the register's setup 0.33 ns and the setup uncertainty 0.2 ns, which leaves 6.734 - 5.45 - 0.33 - 0.2 =
  0.75 ns + A. The spread of the flip-flops' arrivals (0.44 ns) and the loss of about 0.6 ns from the tree to global
  routing come off that, so A must be at least 0.3 ns.
* Input hold. A register that drives an SRAM input directly gives a minimum clock-to-output of 0.31 ns, against the
  hold of 1.05 ns and the hold uncertainty of 0.05 ns, so A must be at least 1.05 + 0.05 - 0.31 = 0.79 ns if the
  inputs are to hold without delay cells.
* Input setup. Every SRAM input loses A. The worst, from the BIST select register through the BIST multiplexer to
  ``A_DIN``, has 1.25 ns of slack at A = 0, so A must stay below 1.25 ns.

A is therefore set to 0.9 ns, between 0.79 and 1.25 ns. The advance is made of buffer delay, so it shrinks with the
buffers at the fast corner (to about 0.4 ns), where the hold of 0.41 ns less a clock-to-output of about 0.13 ns and the
uncertainty of 0.05 ns asks for 0.33 ns.

The tree builder ignores a latency set on a pin and would balance the SRAMs with the flip-flops, so the stage takes
the SRAM clock pins off the clock net before the tree is built. Afterwards each SRAM pair gets an ``sg13g2_buf_8`` in
its pin channel, which drives the four clock pins of the pair. The buffer is fed from a tree net above every clock
gate, in the spine or in the pair's own channel, chosen so that the pins arrive A before the flip-flops at the slow
corner. The stage measures the result and chooses again from the measured tap delay, and prints the advance of each
pair. The constraints are then read again with ``::clock_tree_built`` set, so that the port budgets count from the
built tree.

Check the tree with ``make clock-report``, which writes the mean, spread and SRAM advance of each clock at both
corners, after the tree and on the routed layout, to ``reports/clock_cts.txt`` and ``reports/clock_routed.txt``.

.. list-table:: ``clk`` tree of the first routed run (ns)
   :header-rows: 1

   * - Database, parasitics
     - Corner
     - Mean insertion
     - Spread at the flip-flops
     - SRAM advance
   * - ``cts.odb``, placement estimate
     - slow
     - 2.42
     - 0.68
     - 0.85 (0.73 to 0.92 by pair)
   * - ``cts.odb``, placement estimate
     - fast
     - 1.17
     - 0.53
     - 0.38
   * - ``final.odb``, extracted
     - slow
     - 2.56
     - 0.67
     - 0.62
   * - ``final.odb``, extracted
     - fast
     - 1.09
     - 0.37
     - 0.24

Note that the advance of the routed run fell below the 0.79 ns that the input hold asks for, because the SRAM clock
wires detour round the column. The hold is then met by repair buffers rather than by the clock, and the tap is to be
chosen again on the routed parasitics.

Run R3 repeated it. The tree stage measured 0.93, 0.88 and 1.00 ns by pair on its estimate, and the routed layout
gives:

.. list-table:: ``clk`` tree of run R3, ``final.odb`` extracted (ns)
   :header-rows: 1

   * - Corner
     - Mean insertion
     - Spread at the flip-flops
     - Spread of the middle 90%
     - SRAM advance by pair, top to bottom
   * - slow
     - 2.23
     - 0.57
     - 0.20
     - 0.70, 0.69, 0.90
   * - fast
     - 0.96
     - 0.30
     - 0.08
     - 0.35, 0.34, 0.41

The range is therefore stated from the SRAM paths themselves. An advance below 0.79 ns only means that the SRAM
inputs need hold buffers, which the repairs add, so the binding bounds are the read path's 0.3 ns and the input
setup's 1.25 ns, and R3's 0.69 to 0.90 ns lies between them. The spread at the flip-flops is set by its tails: the
earliest sinks are slope and regression registers near the root at the inner corner of the L, and the latest are the
capture registers of ``g_buffer[3]`` in the middle channel, 0.38 ns after the mean. The
late tail costs the capture registers' outgoing paths and helps the SRAM read path into them. Cutting it would take
a trunk of its own to the channels, balanced to the mean, or the useful skew that the tail already gives.

Reset trees
-----------

The core reset (``u_core_reset``, ``clk``), the APB reset (``u_apb_reset``, ``pclk``) and the held bus reset
(``u_core_reset_pclk``, ``pclk``) are each distributed by a tree that the ``place`` stage builds after detailed
placement and before the clock tree (``flow/reset_trees.tcl``). In release 1.3 the synchronized core reset reached
its pins through the generic repair buffers, with five ``sg13g2_buf_1`` in series, slews up to 0.95 ns and 5.4 ns of
the period spent in the net, and it set the worst setup check of the design at +0.117 ns.

The stage finds the core tree's root from its synchronizer (the gate behind the second stage, the test-mode bypass)
and the other two from one of their registers (the gate that drives ``u_apb_regs.apb_pready_reg/RESET_B`` for the
APB reset, the AND of the two ``pclk`` synchronizers from release 2.2, and the gate that drives
``u_apb_regs.held_bus[0]_reg/RESET_B`` for the held bus). It removes the buffers of earlier repairs behind each root
and collects the sinks. The sinks of each pin channel and those of the other
logic are split separately, so that no buffer drives into two channels. Each split halves the sinks along the longer
side of their box, down to leaves of at most eight. Every third split from the leaves up gets a buffer, so a buffer
drives up to eight loads, and every region's subtree gets as many levels as the largest, so every sink sits below
the same number of buffers. A channel's subtree starts in the channel's mouth. The root buffer stands at the centre
of the sinks, and for the core reset the synchronizer (both stages and the bypass) is moved there, because beside
the ``rst_n`` pin its tree would start with a wire across the block. The wire from the pin to the synchronizer is an
asynchronous assertion path and is bounded by the constraints.

.. list-table:: Reset trees (run RB3)
   :header-rows: 1

   * - Tree
     - Sinks (reset pins)
     - Leaves
     - Levels below the root
     - Buffers
   * - core
     - 7,070 (7,039)
     - 1,024 of 6 or 7 sinks in the logic, 32 of 4 or 5 in each pin channel
     - 4 (three trunk levels, leaves)
     - 1,288
   * - APB
     - 177 (159)
     - 32
     - 2
     - 37
   * - held bus
     - 85 (84 and the held bus clock gate's enable)
     - 16
     - 2
     - 19

The sizes follow from the loads. A leaf drives at most seven reset pins of 4.8 fF and about 50 um of wire (9 fF),
about 45 fF, which an ``sg13g2_buf_4`` drives with a transition of about 0.13 ns at slow, well under the 0.40 ns
target with room for the routed wire. A lower trunk buffer drives up to eight leaf inputs (3.5 fF each) spread over
about 120 x 120 um, some 0.15 pF with its wire, and the next level eight such buffers over about 450 x 450 um, about
0.3 pF: both are ``sg13g2_buf_8``. The top trunk buffers and the root drive across half the block and into the pin
channels, 0.4 to 0.6 pF, and are ``sg13g2_buf_16``. No tree uses ``sg13g2_buf_1``. After legalization the stage
sizes up any tree buffer whose load sees a transition over 0.25 ns on the placement estimate
(``RESET_SLEW_TARGET``), and the buffers and nets are then set dont_touch, so that the later repairs keep the tree.

With five buffers of about 0.25 ns each and the synchronizer's clock-to-output, the release reaches the last reset
pin about 2 ns after the synchronizer's clock at slow, which leaves about 4 ns of the 6.734 ns period for recovery,
skew and uncertainty against the target of +1.0 ns. At fast the shortest path through the tree, about 0.5 ns, keeps
removal well above +0.05 ns.

``scripts/reset_report.tcl`` reports each tree at one corner: sinks, reset pins, buffers, the release edge's
insertion from the root net to every sink (minimum, maximum, spread), and at the reset pins the worst slew, recovery
and removal slack. It fails on a target missed at its corner and on any buffer outside the tree found between the
root and a sink. ``make reset-report`` runs it on the final database with the flow's extraction and Liberty, and
``make reset-report-signoff`` with sign-off's parasitics and sign-off's copy of the Liberty, which is where the
targets are judged. With ``RESET_REPORT_DAMAGE=1`` it loads a core reset leaf with 1.5 pF and must fail.

Spare cells
-----------

Groups of spare cells are placed after resizing, before detailed placement (``flow/spares.py``), so that a later
change can be made in the metal layers only. A group holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two
``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
``sg13g2_buf_4``, and two ``sg13g2_sdfrbpq_1``, which are scan flip-flops like every functional flip-flop. Four
``sg13g2_tielo`` of the group tie every input low, the flip-flops' clock, reset, scan data and scan enable too, at
most eight inputs a tie cell because of the kit's fanout limit. Outputs are left open. Every spare is named
``spare_gNN_*``, placed FIRM, and the gates, ties and tie nets are dont_touch. The flip-flops are not, because the
clock tree builder stops on a dont_touch flip-flop, and the stages after placement are checked to keep them.

Each pin channel gets two groups of its own on its centre line, 200 and 600 um from the left core edge, because the
channels' centres lie 337.56 um apart and meet no common grid. The other groups stand on a staggered grid with a step
of 180 um, the 200 um reach less a margin for legalization, so that the Manhattan reach of the groups tiles the core.
A grid point gets a group where at least 20 cells have it as their nearest point, and more groups are added where
cells or channel rows stay beyond 180 um. No group takes a slice register's site, a halo or the notch.

The cells that global placement leaves under the SRAM column, the port buffers of the bottom and left pins and the
logic next to them, are moved before the groups are placed (``flow/resize.tcl``). Beside their pins they stood over
400 um from any clocked cell, and no group can be within 200 um of both such a cell and a clock leaf. The left pins'
buffers go to x = 480 um, which keeps their pin wires under the 500 um repeater limit (``PORT_PULL_LEFT``). The
others are spread in pin order over a band of ten rows, two rows above the core's bottom edge, from x = 680 um, right
of the last bottom pin, to the column's edge (``PORT_PULL_BOTTOM``, ``PORT_PULL_ROWS``, ``PORT_PULL_SKIP_ROWS``).
Piled at one x they left the detailed router no access to their pins, and a buffer in the bottom row above a pin had
none either (record Revision B). Every group stands within 150 um of a register, since the clock and reset leaves
that a spare flip-flop needs lie beside registers. Clock leaves are clusters of at most seven sinks
(``CTS_CLUSTER_SIZE``) and reset leaves of at most seven, so every leaf can take one more load within the kit's limit.

``scripts/spare_report.py`` checks the spares on any database after placement against ``spares.tsv``: the count by
type and the share of the logic cells (1 to 2%), every spare present, FIRM and unchanged in master, place and
orientation, gates and ties dont_touch, every input on a tie of its own group with at most eight loads, the
flip-flops on no chain and no clock, the largest Manhattan distance from any standard cell to the nearest spare
(at most 200 um, capture registers included), and for each group the nearest leaf with fewer than eight loads of
``clk`` (free-running or behind a clock gate), ``pclk``, the core reset and the APB reset. A ``clk`` and a core reset
leaf must lie within 200 um of every group. ``--damage far-group``, ``untie`` and ``moved`` change a copy in memory
and must fail. ``--no-leaves`` leaves the leaf checks out before the clock tree, as CI runs it on the placed
database.

Pin contract
------------

Revision B keeps release 1.3's pins, pin order and outline. ``scripts/pin_contract.py`` wrote
``flow/ditso_rgbir.pins.def`` from release 1.3's final database (run S6): the die, the rows, the pins and the six
SRAMs, which stay in as the only cells because sign-off's frozen comparison stops on a start without a cell. The
``[frozen]`` table of ``signoff/ditso_rgbir.toml`` compares pins, pin order and outline against it.

Closure on both Liberty revisions
---------------------------------

The flow times with the kit's Liberty (revision 0.1.4) and sign-off with the flow platform's copies (revision 0.1.3),
whose cells are 1 to 6% faster. On release 1.3's database the kit's Liberty read -0.008 ns on sign-off's parasitics
while sign-off read +0.117 ns. Revision B repairs setup with 0.20 ns of margin after the tree and 0.06 ns on the
routed wires, and hold with 0.06 and 0.07 ns, so that the layout passes on either revision.

The repairs on the placement (the resize stage and the repair after the tree) work to a data slew target of 0.5 ns
(``REPAIR_MAX_TRANSITION``, set by ``set_max_transition`` in those two stages only, so that sign-off and the later
stages read the Liberty's limits). The Liberty's own limit is 2.5 ns, and run RB3, which repaired to it, read
-0.039 ns on the kit's Liberty after its electrical rounds: 176 of its 190 routed ``clk`` paths within 0.3 ns of the
worst passed a stage with a slew over 0.45 ns, such as an ``sg13g2_nand2b_2`` with eight loads at 0.93 ns and 1.0 ns
of delay, which the timing repair had left. With the target, the resize stage's setup repair of run ST1 started from
4 misses instead of 51, and the repair after the tree met its margin of 0.2 ns, for 4,767 repair buffers instead of
2,449. The margin after the tree was 0.10 ns in RB3, whose repair there ended at +0.004 ns.

The global route's estimate is no guide to the routed setup figure here: RB3 read +0.47 ns on it and -0.70 ns on the
extracted routed wires before repair. The global route underestimates the wire capacitance of long nets by about half
(0.07 pF on the ``nand2b_2`` net above, which extracted at about 0.15 pF after routing), while the placement estimate
(0.13 pF) came close, so changes to setup closure are judged on the placement estimate after the tree and on routed
runs. Sign-off's configuration
holds setup at slow at +0.15 ns and hold at fast at +0.05 ns as goals. ``make kit-timing`` times the final database
with the kit's Liberty on sign-off's parasitics and ``scripts/kit_timing.py`` prints the figure beside sign-off's,
failing below 0 ns.

Constraints
-----------

``constraints/ditso_rgbir.sdc`` serves both modes. It reads the mode from ``SIGNOFF_MODE`` (a Tcl or environment
variable, ``func`` when neither is set) and is arranged by clock and interface.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 6.734 ns
     - 20 ns
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1

Both clocks have a setup uncertainty of 0.2 ns and a hold uncertainty of 0.05 ns. Cell and net delays are derated by
5% early and late. Every input, the clocks included, is driven by an ``sg13g2_buf_4``, every output drives 10 fF, and
the fanout limit is 8. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``).

.. list-table:: Port budgets (outside delay, min and max)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``s_axis_*``
     - ``clk``
     - 0 to 2.7 ns
     -
   * - ``m_axis_*``
     - ``clk``
     -
     - 0 to 3.4 ns
   * - ``bist_*``
     - ``clk``
     - 0 to 3.0 ns
     - 0 to 3.0 ns
   * - ``apb_*``
     - ``pclk``
     - 0 to 9.0 ns
     - 0 to 9.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0 to 40% of the period
     - 0 to 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 0 to 40% of the period
     - 0 to 40% of the period

Each crossing between the clocks is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the
destination clock, with ``set_false_path -hold``, from the named source registers to the named destination.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Destination
   * - ``u_apb_regs.update_req_reg``
     - ``clk``
     - ``u_core_config.u_sync_request.stage1_reg``
   * - ``u_apb_regs.held_bus[*]_reg``
     - ``clk``
     - ``u_core_config.cfg_*_reg`` (loading registers)
   * - ``u_apb_regs.count_ack_reg``
     - ``clk``
     - ``u_core_status.u_sync_ack.stage1_reg``
   * - ``u_apb_regs.toggle_last[*]_reg``
     - ``clk``
     - ``u_core_status.g_sync_error_ack[*].u_sync_ack.stage1_reg``
   * - ``u_core_config.update_ack_reg``
     - ``pclk``
     - ``u_apb_regs.u_sync_ack.stage1_reg``
   * - ``u_core_config.core_configured_reg``
     - ``pclk``
     - ``u_apb_regs.u_sync_configured.stage1_reg``
   * - ``u_core_config.config_want_reg``
     - ``pclk``
     - ``u_apb_regs.u_sync_want.stage1_reg``
   * - ``u_frame.frame_active_reg``
     - ``pclk``
     - ``u_apb_regs.u_sync_active.stage1_reg``
   * - ``u_core_status.error_toggle[*]_reg``
     - ``pclk``
     - ``u_apb_regs.g_sync_error[*].u_sync_toggle.stage1_reg``
   * - ``u_core_status.count_req_reg``
     - ``pclk``
     - ``u_apb_regs.u_sync_count_req.stage1_reg``
   * - ``u_core_status.count_hold[*]_reg``
     - ``pclk``
     - ``u_apb_regs.frame_count[*]_reg`` (loading registers)

``rst_n`` and ``presetn`` are asynchronous and are bounded in the same way, from a zero input delay on ``clk`` and
``pclk``. In ``func`` ``rst_n`` reaches the reset pins of the two stages of its synchronizer, ``presetn`` the data
input of the first stage of its own, and both the data input of the held bus synchronizer's first stage. In
``shift`` the synchronizers are bypassed and each reset reaches every register of its domain, so the bound starts
at the port alone. Neither reset port has a removal or hold check.

For sign-off, give both modes the same file, and state the drivers and loads of the ports and the budgets that
hold in ``shift``, which the locked limits leave out:

.. code-block:: toml

   [[mode]]
   name = "func"
   sdc = ["constraints/ditso_rgbir.sdc"]

   [[mode]]
   name = "shift"
   sdc = ["constraints/ditso_rgbir.sdc"]

   [[timing.port]]
   name = "*"
   driver = "sg13g2_buf_4"
   load_ff = 10

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 2.7]
   output_ns = [0.0, 3.0]

Running the flow
----------------

Run every target from the repository's root. The RTL files are those that ``design.json`` lists, and results go to
``build/flow/ditso_rgbir``. Each stage writes a database and keeps a sha256 stamp of its inputs, its script and its
settings beside it, so a stage is redone only when their content changes. ``make times`` prints the wall time of
every stage that ran. All settings are in ``flow/settings.mk``, grouped by stage, and any of them can be set on the
command line (for example ``make place THREADS=8``). The thread count is pinned to 4 so that runs repeat exactly.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Tool
     - Output
   * - ``synth``
     - Yosys (``read_slang``, area script of ABC timed at 6.734 ns)
     - ``synth.v``, ``synth_report.txt``
   * - ``scan``
     - OpenROAD: remove synthesis buffers, tie cells, ``scan_replace``
     - ``scan.odb``
   * - ``floorplan``
     - Python on OpenDB: die and core polygons, rows, tracks, notch blockage
     - ``floorplan.odb``
   * - ``macros``
     - Python on OpenDB: SRAM column, row cutting, back-gap blockages
     - ``macros.odb``
   * - ``pins``
     - Python on OpenDB
     - ``pins.odb``
   * - ``grid``
     - OpenROAD ``pdngen``
     - ``grid.odb``
   * - ``slices``
     - Python on OpenDB
     - ``slices.odb``, ``slices.tsv``
   * - ``fences``
     - Python on OpenDB: members and boxes of the fences
     - ``fences.tsv``
   * - ``global_place``
     - OpenROAD, timing and routability driven
     - ``global_place.odb``
   * - ``resize``
     - OpenROAD: port buffers, cells under the column pulled to the logic, ``repair_design``, ``repair_timing``
     - ``resized.odb``
   * - ``spares``
     - Python on OpenDB: spare cell groups, fixed, with their record
     - ``spares.odb``, ``spares.tsv``
   * - ``place``
     - OpenROAD detailed placement (``legal.odb``), then the reset trees and the report
     - ``placed.odb``, ``reports/``
   * - ``cts``
     - OpenROAD: tree, split of wide tree nets, SRAM clocks, repair at slow and fast
     - ``cts.odb``
   * - ``grt``
     - OpenROAD: global route, diodes at the SRAMs' edges, antenna repair
     - ``grt.odb``
   * - ``route``
     - OpenROAD detailed route, 8 threads
     - ``routed.odb``, ``reports/route_drc.rpt``
   * - ``eco``
     - OpenROAD: extraction, repair on the extracted wires, reroute, diodes
     - ``eco.odb``
   * - ``finish``, ``gds``
     - OpenROAD fill, KLayout stream-out
     - ``final.odb``, ``final.def``, ``final.gds``
   * - ``extract``, ``final-timing``
     - OpenRCX, OpenSTA in one session for each mode and corner
     - ``final_slow.spef``, ``final_fast.spef``, ``reports/final_*.txt``

``scan_replace`` runs before the power grid, because it crashes on IHP once the grid exists. The chains are stitched
by location after global placement. The global placement stage sources the script named by ``SCAN_STITCH_TCL``, so
the stitching can be added there without another stage.

The flow stops with an error on any of these:

* an endpoint that is unclocked or unconstrained, or an input or output without a delay (``check_setup``),
* an SDC object query that matches nothing,
* an SRAM that overlaps another, lies off the manufacturing grid or outside the core, or has another orientation
  than R0 or MX,
* a supply pin without a net, or a supply shape that the grid does not reach.

The scan data pins are left open until the chains are stitched, and ``check_setup`` lists them as unconstrained.
The flow counts them and accepts only those, and the pins of the spare flip-flops, whose clocks are tied low.

``scripts/check_floorplan.py`` holds the placed database to this floorplan. It checks the outline, the utilization at
placement entry (within 2 points of 53%), the notch blockage and the channel fences, the pin sides and the ``m_axis`` order,
the SRAM column and orientations, the routing layers, the supply pins and the unused TopMetal2, the scan flip-flops,
the chains once they exist, and the sliced registers against ``slices.tsv``. It prints each check, ends with a count
of passes and failures, and exits non-zero on any failure::

   make check-floorplan
   openroad -python -exit scripts/check_floorplan.py build/flow/ditso_rgbir/placed.odb

A DEF written from the database can stand in for it. The check reads the database at placement entry
(``slices.odb``) and ``slices.tsv`` from the folder of the file that it checks.

To check the constraints on the placed database, run
``signoff run signoff/ditso_rgbir.toml --early build/flow/ditso_rgbir/placed.odb``.

Routing and repair
------------------

Global routing uses Metal2 to Metal5 with 0.3 of Metal2 and Metal3 and 0.1 of Metal4 and Metal5 held back, and up to
50 congestion iterations. Before it, the stage blocks Metal4 in a strip 1 um deep along each SRAM's pin edge and 1 um
beyond its sides (``SRAM_EDGE_STRIP``, ``SRAM_EDGE_MARGIN``). The SRAM's Metal4 supply pins and obstructions reach
that edge, and a channel net that climbed to Metal5 there, to run along the edge to the spine, broke the Metal4
spacing to them after every repair pass (one marker each in runs S2 and S3). The signal pins of the SRAM are on
Metal2, so no net needs Metal4 there. Until run S3 the eco stage blocked only the ends of the supply pins, since a
strip added after routing left 12 shorts with the wires already in it (run R3). The strip and the electrical rounds'
blockages at router markers steer the router only, so the finish stage takes every Metal4 blockage over the SRAM
column off again. In run S4 the router's two markers against the strip itself, 0.035 um from its edge, were routed
away in the eco stage's rounds, and sign-off's routing check found no marker. In run RB3 every marker that the routes
left (two nets after detailed routing, the same two after the eco stage, one after each electrical round) was such a
marker against the strip, a short 0.1 um into it or a spacing 0.035 um beside it, and each one kept the eco stage's
diode and reroute loop going for all three of its rounds and made every electrical round count a miss. Such markers
(on Metal4, within 0.5 um of a blockage over the SRAM column, with no source but the blockage and the net) are no
longer counted as misses or routed again: the repair stages print their number and leave the wires to sign-off's DRC
and routing checks, which read the layout after the blockages are gone. Any other marker names its nets as before.

After the first global route, the stage protects the nets at the SRAMs' edges with diodes (``flow/sram_diodes.tcl``).
``check_antennas`` judges these nets from the SRAM's LEF, but a fault shows only with the metal and gates inside
the SRAM, as in the GDS. The LEF gives the inside metal's own ratio as up to 70 (``A_ADDR[5]``, 35% of the limit of
200). Each SRAM input gets an
``sg13g2_antennanp`` in the rows outside its pin edge unless a driver on the net lies within 40 um
(``SRAM_DIODE_REACH``), since a tie cell or buffer beside the pin protects it as a diode would. Each gate that an
SRAM output drives gets a diode beside it. The diodes are legalized and routed in incrementally, and the eco stage and
every electrical round add one for any new net at an SRAM's edge, such as a buffer that a repair puts on an input. The
rows along a pin edge are nearly full of capture registers and tie cells, so most diodes land 10 to 30 um from their
pins. The strict antenna check of the final GDS (section Own checks of the verification document) judges the result.

Two rounds of antenna repair follow. Repair on the global-route estimate is off
(``GRT_REPAIR``), because it legalized the whole design after each of its steps. Detailed routing runs up to 20
passes on 8 threads.

The ``eco`` stage repairs the routed design on its extracted wires. Extraction runs in a session of its own first,
because it drops the router's patches from the database and the router then stops on the odd wires it finds. It then
repairs slew, capacitance, fanout, setup (margin 0.06 ns) and hold (margin 0.07 ns) at both corners, takes the
wires off every net that it touched and every net with a router marker, routes them again and adds diodes for up to
three rounds.

Each reroute is followed by up to three rounds that add diodes for the nets over the antenna ratio, take the wires
off the nets that the router left markers on, and route again. A diode round can stop the detailed router with
DRT-0352 (input route guides are congested): the incremental route of the touched nets is allowed to end with
congestion, but ``repair_antennas`` routes its diodes without that allowance, and the router then refuses every guide
on an overflowing edge. The stage then clears the congestion mark of those guides and routes again. An earlier retry
that routed the guides again incrementally made the router route most of the design (22,528 markers after its first
pass) and still left 150 markers after seven passes.

The ``eco_electrical`` stage then judges the result the way sign-off does. It extracts the database in a session of
its own, counts slew, capacitance and fanout misses at both corners with the mode inputs free (antenna diodes do not
count towards fanout), and if any is left it repairs them, routes the touched nets again, adds diodes and extracts
once more. It stops at the first extraction that shows no miss, or after ``ECO_ELECTRICAL_ROUNDS`` (four) repairs,
and the finish stage takes its result. A miss that outlives the rounds is printed and left to sign-off, which fails
on it.

A round first buffers the loads that no size of their driver can reach (``flow/electrical_repair.tcl``). Each SRAM input
with a slew miss gets a buffer of its own (``ECO_REPEATER``, ``sg13g2_buf_8``) in its channel, four rows beyond the
halo from its pin, so that the long wire ends at a cell input, whose limit is 2.507 ns, and the SRAM pin is driven
over a few microns. In run S4 two such inputs of ``g_buffer[3]``, ``A_DIN[36]`` and ``A_ADDR[2]``, still missed after
three rounds with ``sg13g2_buf_16`` drivers: their routes ran 1,809 and 2,025 um, out of the full channel through the
10 um gap behind the SRAM and down the column's left margin, against about 500 um straight. A net whose driver cannot
grow and is weaker than the buffer, such as the ``sg13g2_a221oi_1`` ``_68156_`` of S4 on 522 um of wire, gets the
buffer beside its driver, which then takes every load. On S4's last electrical database one such round cleared all
four misses that S4 left, and the worst setup path through each of them gained 0.4 to 1.8 ns in the flow's timing
(run E1 in the table of runs).

The round then upsizes the driver of each other net with a miss, in place, to the smallest size of its kind with at
least four times its drive. Only a net whose driver cannot grow goes to ``repair_design``. On the extracted wires
that command sizes its buffers from wire-load models (EST-0027, no estimated parasitics), and in run S2 it strung two
``sg13g2_buf_1`` repeaters into ``A_DIN[2]`` of ``g_buffer[3]``, which then missed setup by 0.198 ns. For the same
reason neither routed repair may choose ``sg13g2_buf_1`` (``ECO_DONT_USE``). The ``A_DIN`` misses of S2 were
driven by ``sg13g2_buf_4`` repeaters in the spine, 640 um from their pins, with 316 fF of wire.

The rounds also count the setup misses in functional mode. The repairs on the extracted wires can size cells but not
buffer them (RSZ-0075, for the same lack of estimated parasitics), and in run S3 they left the paths into the
estimator's selection registers short, since those registers are clocked 0.19 ns before the register that launches
them. Each round therefore first sizes the cells of the paths under the setup margin of 0.06 ns with
``repair_timing`` (no pin swaps or gate cloning), since the reroute of the round before moves the worst paths by some
tens of ps. In run RB4, whose last electrical round ended with one miss (``first_sum[10]`` of ``g_estimator[2]``,
-0.038 ns on the kit's Liberty), that repair on the same wires upsized two cells and left the design at +0.067 ns.
Each flip-flop that still misses setup then gets a chain of ``sg13g2_buf_2`` buffers on its clock pin, one for
each 0.08 ns that it lacks and eight at most. A buffer adds about 0.09 ns at slow and 0.05 ns at fast. The last
buffer is taken off again while the hold or removal at any other input of the flip-flop, or the setup of any path
that it launches, is under its margin (0.07 and 0.06 ns) with the mode inputs free. This useful skew moves no
timing exception. A round that changes nothing ends the stage.

The setup repair on the extracted wires, in the eco stage and in each electrical round, runs without buffer
removal as well (``repair_setup_routed`` in ``flow/reroute.tcl``). On run RC1's routed database the repair stopped
with RSZ-0074 on a net whose global route reached 1 of its 4 pins, also after a full global route of every net, and
buffer removal then crashed while it read a global route (signal 11 in ``stitchTrees``). The procedure keeps such a
net as it is (dont_touch for the rest of the repair) and repeats the repair, for at most ``ECO_KEPT_NETS`` nets. On
RC1's database it kept two nets and went from -0.552 ns to -0.025 ns against its margin; on run RC4 it kept none.

No repair may resize a register that the slice stage placed, because ``sg13g2_sdfrbpq_2`` is barred
(``REPAIR_DONT_USE``), and the upsizing leaves them alone. The timing repair of the eco stage can still set such a
register placed without moving or resizing it, as it did to 7 of them in run S2, so each repair stage ends by fixing
again every scripted register that is on its site, in its orientation and of its size, and reports any other.

Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow and sign-off extract the final database the same way: the kit's nominal OpenRCX rules, the technology LEF's
via resistances, and the capacitance scaled by 1.12 and 0.88 for the slow and fast corners. On the final database of
run R3 the two SPEF files give the same total capacitance on every one of the 46,181 nets, and a session that reads
the constraints as sign-off does (clocks propagated, on-chip variation, the SPEF read again after the SDC) gives the
flow's own slack to the picosecond. The difference lies in the Liberty views. The flow reads the kit's files under
``$PDK_ROOT`` (``sg13g2_stdcell``, revision 0.1.4 of November 2025), while sign-off reads the copies in the flow
platform under ``$FLOW_HOME`` (revision 0.1.3 of June 2025). On R3 the worst setup path (``A_DIN[2]`` of
``g_buffer[3]`` at slow) reads -0.336 ns with the kit's views and -0.198 ns with the platform's, which is exactly
sign-off's figure, and the cell delays along it differ by 1 to 6%. The repairs therefore aim at a figure that is
pessimistic by about 0.14 ns on this path. The same cause very likely made R2's 0.22 ns, but R2's database no
longer exists to show it. Pointing ``CELL_LIB`` and the
other Liberty settings at the platform's copies would make the two agree; it changes every stage from placement on,
so it waits for the next pass.

Hand-off views
--------------

The block is handed to chip integration as the views below, written from the final database by ``make views`` into
``build/flow/ditso_rgbir/views``. The target first brings ``gds`` and ``extract`` up to date. The stage fails when a
view is missing or empty, and it prints the size of each view.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``ditso_rgbir.lef``
     - Abstract with the signal pins, VDD and VSS on TopMetal1, and obstructions on Metal1 to TopMetal1
     - ``write_abstract_lef``, bloat factor ``VIEWS_LEF_BLOAT``
   * - ``ditso_rgbir.v``
     - Final netlist without supply pins
     - ``write_verilog``
   * - ``ditso_rgbir_pg.v``
     - Final netlist with VDD and VSS on every cell
     - ``write_verilog -include_pwr_gnd``
   * - ``ditso_rgbir_slow_max.lib``, ``ditso_rgbir_slow_min.lib``
     - Late and early timing model at 1.08 V and 125 C, slow extraction
     - ``flow/timing_model.py`` from ``flow/characterize.tcl``
   * - ``ditso_rgbir_typ_max.lib``, ``ditso_rgbir_typ_min.lib``
     - Late and early timing model at 1.20 V and 25 C, nominal extraction
     - ``flow/timing_model.py`` from ``flow/characterize.tcl``
   * - ``ditso_rgbir_fast_max.lib``, ``ditso_rgbir_fast_min.lib``
     - Late and early timing model at 1.32 V and -40 C (SRAMs at -55 C), fast extraction
     - ``flow/timing_model.py`` from ``flow/characterize.tcl``
   * - ``ditso_rgbir_slow.spef``, ``ditso_rgbir_fast.spef``
     - Extraction scaled by 1.12 and 0.88
     - copies from ``extract``
   * - ``ditso_rgbir_typ.spef``
     - Nominal extraction
     - the slow file with its capacitance unit set back to 1 PF
   * - ``ditso_rgbir.sdc``, ``ditso_rgbir_shift.sdc``
     - Constraints of the block in functional and shift mode, standalone
     - ``write_sdc`` after the project constraints are read on the final netlist
   * - ``ditso_rgbir.gds``
     - Final layout
     - copy of ``final.gds``, written without time stamps

The GDS is written without time stamps and the SPEF files with a fixed ``*DATE`` line, so that the same database gives
the same bytes in every view.

Timing models
~~~~~~~~~~~~~

The timing models are characterized from the block's own flat timing. ``flow/characterize.tcl`` times the final
netlist with the SPEF of one corner in one OpenSTA session, in functional mode with the clocks propagated and the
constraints' 5% derates in place, and ``flow/timing_model.py`` writes two Liberty files from the measurements: a late
model (``_max.lib``) and an early one (``_min.lib``). The three corners run side by side, each in its own session, so
that no corner's delays reach another's model.

The session reads the project constraints with the port drivers and budgets set aside, because an input delay with a
reference pin can be neither replaced nor unset in OpenSTA. Every port then gets a budget of zero against the ideal
edge of the clock that its budget names, and the clock uncertainty is set to zero, so that each slack reads as an
arc. These are measured:

.. list-table:: Characterized arcs
   :header-rows: 1

   * - Arc
     - Measured as
     - Index
   * - Input setup and hold against the capturing clock
     - the period minus the setup slack, and the negative hold slack, for a rising and a falling input
     - clock pin transition by input transition
   * - ``rst_n`` and ``presetn``: recovery and removal at the reset synchronizers' first stages, setup at the held
       bus synchronizer's data input
     - recovery and setup as the constraints bound them, one period with the clock latency ignored, minus the slack;
       removal with the hold exception lifted
     - clock pin transition by input transition
   * - Clock to output, late and early
     - the arrival at the port, from the clock edge at the clock port
     - clock pin transition by output load
   * - Insertion delay of ``clk`` and ``pclk``
     - the earliest and latest arrival at the clock's registers, as minimum and maximum clock tree path
     - clock pin transition
   * - Pin capacitance of each input
     - the net's pin and wire capacitance from the netlist and its SPEF
     - none
   * - Input arcs and insertion delay with the port driver
     - as above, with the constraints' driving cell on the ports in place of an input transition
     - clock pin transition, for the input arcs

Each pin that a bound on a reset port names gets the arc of its own check, as OpenSTA reports it for the path into
that pin, so a ``RESET_B`` pin gives recovery and removal and a synchronizer's ``D`` pin gives setup. ``rst_n`` thus
has recovery and removal against ``clk`` and setup against ``pclk``, and ``presetn`` setup against ``pclk``. The ``D`` pin gets no hold arc, because the
constraints take the hold check off both ports and a synchronizer's first stage samples an asynchronous input.

The transitions are those of a chip driver, ``MODEL_CLOCK_SLEWS`` (0.05 to 0.5 ns) at the clock pins and
``MODEL_DATA_SLEWS`` (0.02 to 0.5 ns) at the data pins, and the loads ``MODEL_LOADS`` hold the specification's
port loads (10, 50, 70 and 90 fF) and 200 fF, so that every load the specification derives falls on a measured point
and a transition of the specification's driver lies inside the tables. The SPEF is read again after every change of
load, because OpenSTA keeps the reduced parasitics of a port's net with the load that it had when they were first
reduced: without it, every load up to 90 fF gave the ``m_axis_tdata[3]`` delay of 90 fF.

The late model holds the late clock-to-output delays and transitions, the early model the early ones. Both hold the
same input checks and clock tree paths. Read them with ``read_liberty -max`` and ``read_liberty -min`` in OpenSTA, or
as the max and min library of a corner in another tool. Every arc carries the block's own on-chip variation, because
it is measured with the constraints' derates, so the chip must apply no derate to the block's arcs
(``set_timing_derate -cell_delay 1.0`` and ``-cell_check 1.0`` on the model's cell) and its own derates to everything
outside.

The clock ports need one more step. Each clock's port net runs from the bottom edge to the root of its tree (0.21 to
0.26 pF on ``clk``), and the chip's driver sees its resistance, so that driver is faster into the routed net than
into the net's total capacitance as a lumped load. With the total capacitance the ``clk`` insertion came out 0.1 ns
late at slow. The session therefore also measures the insertion with the constraints' driver (``sg13g2_buf_4``) on
the clock ports, and the model gives each clock pin the lumped capacitance at which that driver, counted beyond its
unloaded delay as a driving cell is, plus the model's insertion at the driver's transition give the same insertion.
The late model takes the capacitance that matches the latest arrival, the early model the one that matches the
earliest. The lumped capacitance holds for that driver only: a weaker driver sees more of the net's capacitance
through its resistance, and a stronger one less, so with ``sg13g2_buf_2`` the registers come out early and with
``sg13g2_buf_8`` or ``sg13g2_buf_16`` late, by up to 43 ps on ``clk``.

The data pins are treated the same way, because some of their port nets are long too. The APB input pins are placed
on the bottom edge between x = 250 and 300 um and their port buffers between x = 683 and 695 um, and these nets
carry up to 0.11 pF in run RB3S (``apb_paddr[11]``: 0.106 pF of wire, 0.110 pF in all at slow). With the total capacitance as a
lumped load the model's APB data arrived up to 15 ps late, pessimistic in setup and optimistic in hold. The session
therefore also measures every input arc with the constraints' driver on the data ports, while the clock ports keep
their ideal transitions, so that only the data side differs from the ideal measurement. For each arc, edge and clock
transition the model finds the capacitance at which the driver's delay beyond its unloaded one plus the arc, looked
up at the driver's transition into that capacitance, equals the arc measured with the driver. The arc itself is
matched rather than the arrival at the port buffer, because the constraint tables are indexed by the input
transition, and on these nets the transition moves the setup and hold figures about as much as the driver's delay
does. The late model takes the largest capacitance of its setup and recovery arcs, the early model the smallest of
its hold and removal arcs, so that no arc comes out optimistic. ``apb_paddr[11]`` thus gets 0.101 pF instead of
0.110 pF at slow and 0.069 pF instead of 0.088 pF at fast. Inputs without arcs (``scan_en``, ``test_mode`` and the
15 APB inputs that reach no register) keep the total capacitance. As for the clock pins, the capacitance holds for
the constraints' driver only.

.. list-table:: APB inputs in ``make check-models`` on the views of run RB3S, largest difference of model slack minus flat slack
   :header-rows: 1

   * - Corner
     - Setup, total capacitance
     - Hold, total capacitance
     - Setup, matched capacitance
     - Hold, matched capacitance
   * - slow
     - -15.0 ps
     - +15.3 ps
     - -0.7 ps
     - -0.8 ps
   * - typical
     - -12.6 ps
     - +10.5 ps
     - -0.6 ps
     - -0.6 ps
   * - fast
     - -12.8 ps
     - +11.2 ps
     - -0.5 ps
     - -0.5 ps

``make check-models`` compares the models with flat timing. It times the final netlist with each corner's SPEF and
the project constraints, and a wrapper of the late and the early model with the same budgets, its reference pins
replaced by their flat clock arrivals, the constraints' derates on everything but the model, and the model's arcs
underated. For every port group and check, and for every check of a reset port by clock and kind, the wrapper's
worst slack must lie within 20 ps of flat timing and never more than 5 ps above it, and the insertion range of each
clock within 20 ps at both ends and never narrower than flat by more than 5 ps. With ``sg13g2_buf_2``,
``sg13g2_buf_8`` and ``sg13g2_buf_16`` in turn on the clock ports, the insertion range must lie within 50 ps of flat
timing at both ends. The error moves every register of a clock alike, as skew against the chip's registers, so the
limit is the constraints' hold uncertainty, which a chip that keeps it on these clocks already covers. A model of
another corner fails the check (``CHECK_OPTIONS="--model-corner fast --flat-corner slow"``). The record Timing
models from flat timing gives the results. On release 2.0's views (run RB5) the check fails on that driver item at
slow and typical: with ``sg13g2_buf_2`` the ``clk`` registers come out 51.4 and 56.9 ps early, because this layout's
``clk`` port net shields more of its capacitance from a weak driver. Every other item passes there.

The project's SDC sources a helper of the sign-off installation, so the views stage reads it on the final netlist
with the SPEF of every corner, once for each mode, and writes it back with ``write_sdc``. The written files hold
plain commands only, and a port budget names the register clock pin nearest the mean clock arrival as its reference
pin. They apply to the netlist with its SPEF, not to the timing models. The abstract's TopMetal2 obstructions, which
the floorplan's blockage of the notch would carry over, are dropped, so that the chip's straps can cross the whole
outline.

The stage also checks the abstract and the models against the netlist. The LEF must have a pin for every port of
``ditso_rgbir.v``, VDD and VSS as power and ground pins on ``VIEWS_SUPPLY_LAYER``, and obstructions on every layer
of ``VIEWS_OBS_LAYERS``. Each model must read back into OpenSTA and have the same pins as the netlist.

ECO 1 and revision B
--------------------

ECO 1, the held bus's own reset synchronizer, was made on release 1.2's final database by connection and released as
1.3 (commit f2de1bf), with its patch, edit script and sign-off configuration in that commit. Revision B folds the
patch into ``rtl/``, ``constraints/``, ``design.json`` and ``tb/``, so the held bus synchronizer is synthesized and
placed with the rest, and the ECO stages are gone from the flow. To rebuild release 1.3 or earlier, check out its
commit and run ``make signoff`` there.

Release 2.0 is revision B's layout, built and signed off by run RB5, ``make signoff`` from a clean checkout. The
record Revision B in ``runs/`` gives its runs, from the first reset trees to RB5, with the figures before and after.

Results
-------

The figures below are those of run P2, before the fences. The table of runs in ``runs/`` gives the later ones. At placement entry the netlist
held 36,498 cells with 731,927 um2, which is 52.9% of the core's L.

.. list-table:: Netlist
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - Logic cells (buffers and ties aside)
     - 35,250
     - 35,250
   * - Flip-flops (all scan after ``scan_replace``)
     - 7,287
     - 7,287
   * - Clock gates
     - 51
     - 51
   * - Buffers
     - 9,299 (removed before placement)
     - 4,385
   * - Ties
     - 2
     - 1,248
   * - Standard cell area
     - 706,493 um2 with its buffers
     - 774,168 um2
   * - Utilization over the core's L
     -
     - 54.6%

.. list-table:: Placed timing, slow corner, ideal clocks, 5% OCV
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -0.035 ns
   * - Total negative slack
     - -0.035 ns
   * - Worst path
     - ``u_datapath.first_delayed[2]_reg`` to ``u_datapath.g_estimator[3].u_estimator.use_second_reg``
   * - Next paths
     - ``u_datapath.first_delayed[2]_reg`` to ``g_estimator[1].u_estimator.use_first_reg``, +0.066 ns, and
       ``u_datapath.u_slope.count[1]_reg`` to ``u_slope.cross_high[16]_reg``, +0.067 ns
   * - SRAM read path
     - ``A_DOUT[17]`` of ``g_buffer[2]`` to its capture register, +0.78 ns
   * - Core reset to the capture registers (recovery)
     - +0.44 ns
   * - Crossings, worst
     - +5.92 ns against one ``clk`` period

Only one endpoint fails. ``reports/placed_paths.txt`` holds the 20 worst paths of each group in full and
``reports/placed_summary.txt`` the figures above.

.. list-table:: Wall time of the stages
   :header-rows: 1

   * - Stage
     - Seconds
   * - ``synth``
     - 53
   * - ``scan``, ``floorplan``, ``macros``, ``pins``, ``grid``, ``slices``
     - 21
   * - ``global_place``
     - 258
   * - ``resize``
     - 47
   * - ``detail_place``
     - 7
   * - ``report``
     - 55

Synthesis through global placement takes about 5.5 minutes, and the whole flow about 7.5 minutes. A second run with
nothing changed finishes in 5 seconds. Two runs of global placement from the same database gave the same location
for every cell.

Global placement runs timing driven, which works here with the scan flip-flops in place. An earlier run on a
slightly older netlist, placed without timing, ended at -0.37 ns. The routability mode of global placement still
ends with a weighted congestion of about 1.6, which the global router will have to confirm or refute.

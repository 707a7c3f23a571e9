Release 2.3: diodes at the block's edges
========================================

Release 2.2's GDS broke the kit's antenna rule on nets into its SRAMs, which neither sign-off's antenna check nor the
flow's ``check_antennas`` could see. Both read each SRAM only through its LEF, and the fault shows only with the
metal and gates inside the SRAM. The project's strict antenna check (``make check-antenna``, section Own checks of
the verification document) measures the GDS with a copy of the kit's deck in which a driver or diode counts only
from the metal layer that joins it.

Run RF0 is ``make gds THREADS=8`` at release 2.2's last commit, d3b528a, from an empty build folder. Its detailed
route ended with 13 markers, as RE2's did. The strict check failed on its final GDS::

   FAIL   Ant.b_Metal3     ratio 220.6  at (410.780, 1449.610) um in u_linebuf.g_buffer[0].u_ram.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist)
   STANDS Ant.b_Metal3     ratio 218.9  at (410.780, 1281.270) um in u_linebuf.g_buffer[1].u_ram.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist)
   STANDS Ant.b_Metal3     ratio 205.5  at (558.880, 1080.263) um in u_linebuf.g_buffer[2].u_ram.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist)
   STANDS Ant.b_Metal3     ratio 201.0  at (651.565, 29.360) um in hold21608 (sg13g2_dlygate4sd3_1)
   STANDS Ant.b_Metal3     ratio 200.3  at (1298.690, 830.880) um in wire17212 (sg13g2_buf_4)
   check-antenna: FAIL 10 items fail and 0 have no ratio, in Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, with 45 standing up to 220, klayout 456.9 s

The first three gates lie inside the SRAMs, and only the one at 220.6 is over the allowance of 220. Each gate
is listed once for each layer from Metal3 up, since the cumulative ratio does not fall above it.

Runs RF1 and RF2
----------------

The global-route stage now puts an ``sg13g2_antennanp`` beside each SRAM input that has no driver within 40 um and
beside each gate that an SRAM output drives (commit 17c46e2). Run RF1 is ``make signoff THREADS=8`` at b68ad79 from an
empty build folder. On its global route, 1,235 of the 2,076 SRAM inputs and loads had a tie cell or buffer beside
them and 841 diodes were added, at a median of 9.4 um and at most 28 um from their pin or gate. The eco stage added
2 and the electrical rounds 1 more for the nets that their repairs made. Detailed routing ended with 2 markers.

RF1 signed off (SIGNOFF PASS, 30 checks, setup +0.256 ns, hold +0.088 ns, and 31 with ``--release`` on the same
build), and every own check passed. The strict check passed with no SRAM gate over 200, and one gate standing
above it::

   STANDS Ant.b_Metal3     ratio 202.8  at (651.565, 29.360) um in hold21586 (sg13g2_dlygate4sd3_1)
   check-antenna: PASS build/flow/ditso_rgbir/final.gds (ditso_rgbir), 31 rules, 10 items standing up to 220, klayout 539.0 s

That gate is the first load of the input port ``apb_pwdata[9]``, a hold buffer that the eco stage added. The port net
has no driver inside the block, and ``check_antennas`` read it at 198.9 against 200 (Metal2 6.7 and Metal3 192.2).

Run RF2 restarted RF1's build at its eco stage with the antenna rounds calling ``repair_antennas -ratio_margin 20`` after
every reroute, not only when ``check_antennas`` found a net over the limit. The command found nothing to repair on
that net within the margin, and RF2 gave RF1's figures in every check, the strict check's 202.8 among them. The
change was taken back.

Run RF3
-------

Run RF3 added a diode beside each gate that an input port drives as well, in a worktree restarted at RF1's clock
tree stage. Its global route added 995 diodes (154 more, at 167 input ports, up to 65 um from their gates), and
detailed routing ended with 5 markers. The eco stage then stopped while routing the touched nets again::

   [ERROR DRT-0255] Maze Route cannot find path of net apb_pwdata[3] in worker of routeBox ( 504000 0 ) ( 554400 50400 ).
   Error: eco.tcl, 51 DRT-0255

The diodes of the APB input pins crowd the rows along the bottom edge, where the port buffers already lie. The
change was not kept, so the port net at 202.8 stands in release 2.3 within the allowance of 220.

.. list-table:: Release 2.2 (run RE2, its GDS rebuilt as RF0) against release 2.3 (run RF1)
   :header-rows: 1

   * - Figure
     - RE2 / RF0
     - RF1
   * - Strict antenna check, gates over 200 (worst)
     - 5 (220.6, inside ``g_buffer[0]``), FAIL
     - 1 (202.8, ``hold21586``), PASS
   * - Diodes (``sg13g2_antennanp``)
     - 160
     - 966, 844 of them at the SRAMs' edges
   * - Setup slack at slow, sign-off (goal +0.15 ns)
     - +0.230 ns
     - +0.256 ns
   * - Hold slack at fast, sign-off (goal +0.05 ns)
     - +0.092 ns
     - +0.088 ns
   * - Setup slack at slow, kit's Liberty on sign-off's parasitics
     - +0.038 ns
     - +0.064 ns
   * - Standard-cell area (sign-off), power at the workload
     - 955,238 um2, 111.1 mW
     - 959,371 um2, 111.1 mW

Every own check of ``make signoff`` passed on RF1's build: scan shift 9 of 9, four-state reset 3 of 3, floorplan 29
of 29 and routed 28 of 28, slices 3,022 of 3,022, NWell, clock and reset reports, spare report 11 of 11, held bus
reset 168 of 168 and held bus load on the synthesis and on the views' netlist, check-models 3 of 3 (``clk`` driven
by ``sg13g2_buf_2`` up to 45.5 ps early, within 50 ps), check-abstract 22 of 22, check-sdc 12 of 12 and the strict
antenna check. ``signoff run --release`` on the same build passed with 31 checks. RF0 ran no sign-off, and its
layout is RE2's by the same detailed-routing marker count only; its GDS was not compared byte for byte with RE2's.

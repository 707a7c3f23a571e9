Runs
====

Every run of the full design at REG_H = 5 that decided something, newest last. Slack is at the slow corner with 5%
derates and 200 ps setup uncertainty, hold at the fast corner. Area is the standard-cell area without the SRAMs
(559,083 um2). A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC markers
     - Area
     - Record
   * - T1
     - 2bba9e2
     - synthesis at REG_H 5 and 7
     - -
     - -
     - -
     - -
     - -
     - 35,167 and 42,243 logic cells
     - Trial synthesis at REG_H 5 and 7
   * - P1
     - before 2bba9e2
     - detailed placement, wire-length-driven
     - -0.37 ns
     - not recorded
     - -
     - -
     - -
     - not recorded
     - Placement on the L-shaped floorplan
   * - P2
     - 2bba9e2
     - detailed placement, timing-driven
     - -0.035 ns
     - -0.035 ns
     - -
     - -
     - -
     - 774,168 um2
     - Placement on the L-shaped floorplan
   * - P3
     - bc43d03
     - detailed placement, scan stitched
     - -0.102 ns
     - -0.102 ns
     - -
     - -
     - -
     - 791,541 um2
     - Placement on the L-shaped floorplan
   * - C1
     - bc43d03
     - clock tree, repair at slow and fast
     - -0.03 ns
     - -0.06 ns
     - +0.01 ns
     - -
     - -
     - not recorded
     - Clock tree and routing
   * - G1
     - bc43d03
     - global route and antenna repair
     - +0.40 ns (estimate)
     - 0.00 ns
     - -0.02 ns
     - 2,823
     - -
     - 882,867 um2
     - Clock tree and routing
   * - R1
     - bc43d03
     - detailed route, fill, GDS, extraction
     - -2.99 ns
     - -89.3 ns
     - -0.078 ns
     - -
     - 693 after 10 passes
     - -
     - Clock tree and routing
   * - P4
     - f37ff50
     - detailed placement, fenced
     - -0.043 ns
     - -0.043 ns
     - -
     - -
     - -
     - 788,037 um2
     - Second pass: fenced placement and routing
   * - C2
     - f37ff50
     - clock tree, repair at slow and fast
     - -0.03 ns
     - -0.03 ns
     - +0.04 ns
     - -
     - -
     - not recorded
     - Second pass: fenced placement and routing
   * - G2
     - d7f9b84
     - global route and antenna repair
     - +0.46 ns (estimate)
     - 0.00 ns
     - -0.09 ns
     - 0
     - -
     - not recorded
     - Second pass: fenced placement and routing
   * - R2
     - fb78600
     - detailed route, repair on the routed wires, fill, GDS, extraction
     - -0.168 ns (flow's extraction)
     - -1.166 ns
     - +0.030 ns
     - -
     - 0 after the repair
     - -
     - Second pass: fenced placement and routing
   * - S1
     - fb78600
     - full sign-off run on R2, both modes, three corners
     - passes
     - -
     - passes
     - -
     - 0 (routing check)
     - -
     - Second pass: fenced placement and routing
   * - P5
     - faccd33
     - detailed placement, 2.5 um halo, channel cells carried
     - -0.052 ns
     - -0.052 ns
     - -
     - -
     - -
     - 803,220 um2
     - Third pass: NWell halo, long channel wires and electrical rounds
   * - C3
     - faccd33
     - clock tree, repair at slow and fast
     - -0.23 ns
     - -0.58 ns
     - +0.01 ns
     - -
     - -
     - not recorded
     - Third pass: NWell halo, long channel wires and electrical rounds
   * - G3
     - faccd33
     - global route and antenna repair
     - +0.34 ns (estimate)
     - 0.00 ns
     - 0.00 ns
     - 0
     - -
     - 893,398 um2
     - Third pass: NWell halo, long channel wires and electrical rounds
   * - R3
     - 5e70458
     - detailed route, repair on the routed wires, three electrical rounds, fill, GDS, extraction
     - -0.336 ns (flow, kit Liberty)
     - -0.602 ns
     - +0.030 ns
     - -
     - 1 marker net
     - 894,857 um2
     - Third pass: NWell halo, long channel wires and electrical rounds
   * - S2
     - 5e70458
     - ``make signoff`` from an empty build folder: full sign-off run on R3 and the project's own checks
     - -0.198 ns
     - -
     - +0.053 ns
     - -
     - 1 (routing check), 0 (DRC)
     - 894,857 um2
     - Third pass: NWell halo, long channel wires and electrical rounds
   * - S3
     - 71c65b3
     - ``make signoff`` from an empty build folder: capture size, back band, upsizing rounds, through sign-off
     - -0.086 ns
     - -0.086 ns
     - +0.054 ns
     - 0
     - 1 (routing check), 0 (DRC)
     - 892,920 um2
     - Fourth pass: capture size, back band, pin-edge strip and clock skew
   * - S4
     - 74c159e, c6f6cbd from the eco stage on
     - ``make signoff`` from an empty build folder: S3's changes, Metal4 strip at the SRAM pin edges, clock skew in
       the electrical rounds, through sign-off
     - +0.043 ns
     - 0
     - +0.060 ns
     - 0
     - 0 (routing check), 0 (DRC)
     - 893,950 um2
     - Fourth pass: capture size, back band, pin-edge strip and clock skew
   * - E1
     - before 8b9de37
     - one electrical round with repeaters on S4's last electrical database
     - -
     - -
     - -
     - -
     - -
     - -
     - Fifth pass: repeaters at the far loads
   * - E2
     - 8774ba5
     - electrical stage with repeaters on S4's eco database, finish, GDS and sign-off
     - +0.123 ns
     - 0
     - +0.061 ns
     - -
     - 0 (routing check), 0 (DRC)
     - 893,360 um2
     - Fifth pass: repeaters at the far loads
   * - S5
     - b5cc15f (every stage)
     - ``make signoff`` from an empty build folder: repeaters in the electrical rounds, through sign-off
     - +0.123 ns
     - 0
     - +0.061 ns
     - 0
     - 0 (routing check), 0 (DRC)
     - 893,360 um2
     - Fifth pass: repeaters at the far loads
   * - S5G
     - 49082fe
     - S5's database, GDS written again without time stamps, sign-off
     - +0.123 ns
     - 0
     - +0.061 ns
     - -
     - 0 (routing check), 0 (DRC)
     - 893,360 um2
     - Timing models from flat timing
   * - V1
     - 03a1bef
     - hand-off views of release 1.2 from S5's database, models characterized from flat timing
     - -
     - -
     - -
     - -
     - -
     - -
     - Timing models from flat timing
   * - EC1
     - 7302cc5
     - ECO 1 on S5's final database: patch, synthesis, edit, views, sign-off of the ECO
     - +0.117 ns
     - 0
     - +0.061 ns
     - -
     - 0 (routing check), 0 (DRC)
     - 893,371 um2
     - ECO 1: glitch-free reset of the held bus
   * - S6
     - 7302cc5 to 6365293
     - ``make signoff`` from an empty build folder: the frozen design, sign-off, views, then ECO 1 and its sign-off
     - +0.123 ns (frozen), +0.117 ns (ECO)
     - 0
     - +0.061 ns
     - 0
     - 0 (routing check), 0 (DRC)
     - 893,362 um2 (frozen), 893,371 um2 (ECO)
     - ECO 1: glitch-free reset of the held bus
   * - RT
     - before f24a99d
     - reset trees on a scratch copy of the placed database, placement estimate, ideal clocks
     - -
     - -
     - -
     - -
     - -
     - -
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - G1 to G4
     - before f24a99d to a835739
     - global route of revision B with reset trees and spares, working build at eight threads
     - +0.44 to +0.47 ns
     - 0
     - +0.01 to +0.03 ns
     - 0
     - -
     - -
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RB1
     - a835739
     - ``make signoff`` from an empty build folder; stopped in detailed routing (DRT-0255 in the pile of pulled port
       buffers)
     - -
     - -
     - -
     - 0
     - -
     - -
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - G5
     - 063d557
     - global route, pulled cells spread over a band, four threads
     - +0.46 ns
     - 0
     - +0.03 ns
     - 0
     - -
     - -
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RB2
     - 063d557
     - ``make signoff`` from an empty build folder; stopped in the first detailed routing pass (DRT-0255, a buffer
       above a bottom pin)
     - -
     - -
     - -
     - 0
     - -
     - -
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - G6
     - c3729f6
     - global route and the first detailed routing passes, band clear of the pins
     - +0.47 ns
     - 0
     - +0.03 ns
     - 0
     - 8,777 after three passes (stopped)
     - -
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RB3
     - c3729f6, d9016af from the eco stage
     - ``make signoff`` from an empty build folder; routed, eco stage and three electrical rounds, stopped in the
       fourth when the session ended
     - -0.039 ns (kit Liberty, after round 3)
     - -
     - -
     - 0
     - 2 after routing, 1 net after round 3, all against the SRAM edge strips
     - 823,444 um2 placed
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RB3S
     - fd258e8 on RB3's build
     - RB3's eco database taken to sign-off without electrical rounds; SIGNOFF FAIL (electrical, goals)
     - +0.084 ns (sign-off), -0.149 ns (kit Liberty)
     - -
     - +0.089 ns
     - -
     - 0 (sign-off's routing and DRC pass)
     - 921,330 um2 (sign-off)
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - ST1
     - b6dd9e5 on RB3's placement
     - resize to global route with the data slew target of 0.5 ns and the margin of 0.2 ns after the tree
     - +0.44 ns (global route estimate)
     - 0
     - +0.02 ns
     - 0
     - -
     - 853,167 um2 placed
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RB4
     - b6dd9e5, ab3a347 from the views
     - ``make signoff`` from an empty build folder; SIGNOFF PASS (30), own checks failed: slices (55 capture
       registers resized) and the kit's Liberty (-0.038 ns)
     - +0.208 ns (sign-off), -0.038 ns (kit Liberty)
     - 0
     - +0.074 ns
     - 0
     - 0
     - 952,770 um2 (sign-off)
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RB5
     - 2bbe68d, 40566b7 from the electrical rounds
     - ``make signoff`` from an empty build folder; SIGNOFF PASS (30), release 2.0; own checks pass but
       check-models (a weaker ``clk`` driver, 56.9 ps against 50 ps)
     - +0.256 ns (sign-off), +0.053 ns (kit Liberty)
     - 0
     - +0.093 ns
     - 0
     - 0
     - 952,353 um2 (sign-off)
     - Revision B: reset trees, spare cells and closure on both Liberty revisions
   * - RC1
     - c0bdab1
     - ``make gds`` from an empty build folder, stopped in the eco stage (RSZ-0074); its database tested the eco
       stage's setup repair procedure, and its RTL was replaced after the review's first round
     - -0.552 ns routed, -0.025 ns after the repair
     - -
     - -
     - 0
     - 0 (detailed route)
     - 855,967 um2 placed
     - Release 2.1: repairs at the ports
   * - RC2
     - bc2d868
     - ``make gds``, stopped in detailed routing when the review's second round changed the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.1: repairs at the ports
   * - RC3
     - 3ea77bd
     - ``make gds``, stopped at the clock tree when the review's third round changed the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.1: repairs at the ports
   * - RC4
     - 4e285c7, 6f273a4 from the eco stage, 2f14379 (testbench) for its sign-off
     - ``make signoff`` from an empty build folder; SIGNOFF PASS (30, and 31 with ``--release``), release 2.1; every own check
       passes, check-models among them
     - +0.273 ns (sign-off), +0.069 ns (kit Liberty)
     - 0
     - +0.096 ns
     - 0
     - 0
     - 954,576 um2 (sign-off)
     - Release 2.1: repairs at the ports
   * - F1
     - 8bb5763
     - testbench only, ``first_load_bound`` at 22 release cases; worst first accepted start of frame 109.19 ns without
       and 156.83 ns with a request standing through the core reset
     - -
     - -
     - -
     - -
     - -
     - -
     - First accepted start of frame after a reset
   * - RE1
     - 5223169
     - ``make signoff`` from an empty build folder at four threads, stopped in detailed routing, where its marker
       counts matched RE2's pass for pass
     - -0.040 ns placed (flow)
     - -
     - -
     - 0
     - 10,177 after the first pass
     - 855,148 um2 placed
     - Release 2.2: mended resets
   * - RE2
     - 5223169, 2647e25 (testbench, documents) from the eco stage
     - ``make signoff THREADS=8`` from an empty build folder; SIGNOFF PASS (30), release 2.2; every own check passes,
       check-models among them
     - +0.230 ns (sign-off), +0.038 ns (kit Liberty)
     - 0
     - +0.092 ns
     - 0
     - 13 after detailed routing, 4 after the eco stage's reroute (against the column's routing blockages), 0 at
       sign-off's DRC
     - 955,238 um2 (sign-off)
     - Release 2.2: mended resets
   * - RF0
     - d3b528a
     - ``make gds THREADS=8`` from an empty build folder, then the strict antenna check: FAIL, 5 gates over 200, worst
       220.6 inside ``g_buffer[0]``
     - -
     - -
     - -
     - 0
     - 13 after detailed routing
     - -
     - Release 2.3: diodes at the block's edges
   * - RF1
     - b68ad79
     - ``make signoff THREADS=8`` from an empty build folder; SIGNOFF PASS (30, and 31 with ``--release``), release
       2.3; every own check passes, the strict antenna check with one gate standing at 202.8
     - +0.256 ns (sign-off), +0.064 ns (kit Liberty)
     - 0
     - +0.088 ns
     - 0
     - 2 after detailed routing, 0 at sign-off's DRC
     - 959,371 um2 (sign-off)
     - Release 2.3: diodes at the block's edges
   * - RF2
     - b68ad79 with ``repair_antennas`` after every reroute
     - RF1's build from the eco stage, ``make signoff THREADS=8``; RF1's figures in every check, change taken back
     - +0.256 ns (sign-off)
     - 0
     - +0.088 ns
     - 0
     - as RF1
     - 959,371 um2 (sign-off)
     - Release 2.3: diodes at the block's edges
   * - RF3
     - b68ad79 with diodes at the input ports
     - RF1's build from global routing, stopped in the eco stage's reroute (DRT-0255 on ``apb_pwdata[3]``)
     - -
     - -
     - -
     - 0
     - 5 after detailed routing
     - -
     - Release 2.3: diodes at the block's edges

The layout picture (layout.png) is of the routed design of S5, drawn by scripts/layout_picture.py from its GDS, and
revision_b_final.png is of RB5's final database, release_2_1_final.png of RC4's, release_2_2_final.png of RE2's and release_2_3_final.png of RF1's,
drawn by the same script from their final DEF.

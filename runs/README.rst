Runs
====

One row for each flow run that decided something. Slack figures are at the slow corner with 5%
derates, 215 ps setup and 50 ps hold uncertainty. Up to placement the clocks are ideal and the
parasitics are placement estimates. After the clock tree the clocks are propagated, and hold is
at the fast corner where it is given. Sign-off figures are from extracted parasitics. The record
of each run is in the file named in the last column.

``core_final.png`` is drawn by ``flow/core/image.py`` from core run 29's
``build/gsbf_core/6_final.def`` (09c1eec), with ``TECH_LEF``, ``SC_LEF`` and ``MACRO_LEFS`` (the
SRAM's LEF and the tile's abstract) set as in the ``image-core`` target.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - own cell area (um2)
     - record
   * - tile
     - first outline, 54% of synthesized area
     - 90b9025
     - placed, congestion probe fails (14 GCells above 90%, worst 93.5%)
     - +0.047
     - 0
     - +0.287
     - 0
     - not routed
     - 508,163
     - ``tile_placement.rst``
   * - tile
     - outline for 54% placed, old placement settings
     - e4e046c, modified tree
     - global placement diverged (GPL-0305)
     -
     -
     -
     -
     - not routed
     -
     - ``tile_placement.rst``
   * - tile
     - target density 0.70
     - e4e046c, modified tree
     - placed, probe fails (9 above 90%, worst 93.5%)
     - -0.029
     - -0.750
     - +0.286
     - 0
     - not routed
     - 508,633
     - ``tile_placement.rst``
   * - tile
     - target 0.62, equal bands
     - e4e046c, modified tree
     - placed, probe fails (7 above 90%, worst 93.5%)
     - -0.051
     - -0.405
     - +0.288
     - 0
     - not routed
     - 508,547
     - ``tile_placement.rst``
   * - tile
     - partial blockage over the history band
     - c7c4265
     - placed, probe passes (worst 87.1%)
     - +0.011
     - 0
     - +0.287
     - 0
     - not routed
     - 508,644
     - ``tile_placement.rst``
   * - core
     - first core placement
     - b61db12
     - placed, tile view with 8 ns insertion
     - -6.267
     - -8,157
     - -7.721
     - not run
     - not routed
     - 398,675
     - ``core_placement.rst``
   * - core
     - repair to 0.75 ns slew
     - 429c465 tree
     - placed, frame start across the die
     - -6.456
     - -2,186
     - -0.667
     - not run
     - not routed
     - 458,931
     - ``core_placement.rst``
   * - core
     - slot issue registered to the output side
     - 429c465
     - placed, bo_ready to output register
     - -1.044
     - -31.0
     - -0.646
     - not run
     - not routed
     - 460,157
     - ``core_placement.rst``
   * - core
     - gated output register
     - 98a5d52
     - placed, AHB read from the weight SRAMs
     - -0.782
     - -16.9
     - -0.639
     - not run
     - not routed
     - 456,815
     - ``core_placement.rst``
   * - core
     - SRAM halves registered beside each SRAM
     - 7afd5be
     - placed, within 5% of the period
     - -0.284
     - -5.4
     - -0.639
     - not run
     - not routed
     - 465,297
     - ``core_placement.rst``
   * - tile
     - clock tree, routing, final repair, GDS
     - f4546b1
     - routed, full sign-off: one slew miss and the record left
     - +0.0147 (sign-off)
     - 0
     - +0.048 (fast, sign-off)
     - 0
     - 0
     - 56.5% of the core
     - ``tile_route.rst``
   * - tile
     - ECO: ties of the constant outputs beside their ports
     - 5775a32
     - routed, SIGNOFF PASS
     - +0.0326 (sign-off)
     - 0
     - +0.0483 (fast, sign-off)
     - 0
     - 0
     - 531,294 (sign-off cell area)
     - ``tile_route.rst``
   * - core
     - global-route probe, 260 um north band, no scan flops
     - 7afd5be tree
     - probe: no overflow at the weight SRAMs, 35 GCells in the output channel
     - -2.905 (global route)
     -
     -
     - 42
     - not routed
     -
     - ``core_route.rst``
   * - core
     - run 7, probe with the core's scan chains
     - 8b4e736
     - probe: 9 GCells over at the weight SRAMs, 318 in the output channel
     - -2.803 (global route)
     - -540
     - -0.544 (placement)
     - 443
     - not routed
     - 544,558
     - ``core_route.rst``
   * - core
     - run 9, 300 um band, 150 um channel, clock tree, global route
     - f4546b1
     - clock tree; global route with 407 overflow above the tiles
     - -1.084 (tree)
     - -155
     - +0.032 (fast, tree)
     - 407
     - not routed
     - 634,514 with the tree
     - ``core_route.rst``
   * - core
     - run 10, sparse strip above the tiles
     - cfa643c
     - clock tree; global route with 9 overflow
     - -0.586 (tree)
     - -78.7
     - +0.029 (fast, tree)
     - 9
     - not routed
     - 644,480 at global route
     - ``core_route.rst``
   * - core
     - probe, run 10's tree with the clock on Metal4-Metal5
     - 064d47e, scratch script
     - global route with 58 overflow
     - -1.969 (global route)
     - -725.3
     - -1.598 (slow, global route)
     - 58
     - not routed
     - 644,480 at global route
     - ``core_route.rst``
   * - core
     - run 10, detailed route
     - cfa643c
     - routed, 3 antenna rounds
     - -1.597 (extracted)
     - -620.8
     - -1.540 (slow, extracted)
     - 9
     - 0
     -
     - ``core_route.rst``
   * - core
     - run 10, ECO with setup and hold repair
     - 29d4364
     - stopped in its ECO's detailed route (1,839 violations)
     - -1.296 (after repair)
     -
     - -0.104 (after repair)
     - 1,414 (incremental)
     - 1,839
     -
     - ``core_route.rst``
   * - core
     - run 10, ECO of loads and fanout, sign-off
     - dab2939
     - GDS, views, full sign-off (SIGNOFF FAIL at dab2939 on stale pending rows, SIGNOFF OPEN at ffaec2b)
     - -1.626 (sign-off)
     - -614.6
     - -1.131 (slow, sign-off)
     - 9
     - 0 (router and sign-off deck)
     -
     - ``core_route.rst``
   * - core
     - north band 185 um with the strip
     - 064d47e, make overrides
     - global placement did not converge
     -
     -
     -
     -
     - not routed
     -
     - ``core_utilization.rst``
   * - core
     - north band 245 um with the strip
     - 064d47e, make overrides
     - global placement did not converge
     -
     -
     -
     -
     - not routed
     -
     - ``core_utilization.rst``
   * - core
     - north band 249 um, strip at 50%, density 0.70
     - 064d47e, make overrides
     - global route with 1,490 overflow
     - -9.314 (global route)
     - -1,000.9
     - -1.159 (slow, global route)
     - 1,490
     - not routed
     - 645,115 at global route
     - ``core_utilization.rst``
   * - core
     - run 11, region taps and trunk, ``A_DOUT`` buffers
     - 092e500
     - global route (BU-3 shown, ``make check-bu3`` passes)
     - -0.374 (after the tree)
     - -11.5
     - +0.040 (fast, after the tree)
     - 5
     - not routed
     - 550,126 placed
     - ``core_route.rst``
   * - core
     - run 11, route, ECO with setup and hold repair, sign-off
     - 62d21b9
     - GDS, views, full sign-off (SIGNOFF OPEN: slack, clocks, electrical)
     - -0.630 (sign-off)
     - -7.774
     - met (sign-off)
     - 0 (incremental, ECO)
     - 0 (router and sign-off deck)
     - 659,663 routed
     - ``core_route.rst``
   * - tile
     - tall tile (aspect 2.30), first run, four threads
     - f621bdf
     - GDS, full sign-off (SIGNOFF OPEN: slack, electrical)
     - -0.887 (sign-off)
     -
     - +0.053 (sign-off)
     - 0, history worst 93.5%
     - 0
     -
     - ``tile_route.rst``
   * - tile
     - tall tile, second run: wide inputs on buf_4, weak cells out of the final repair, history
       spread 1.45
     - 32d5d93, spread 1.45 then uncommitted
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.101 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0, history worst 88.9%
     - 0
     - 534,237 routed
     - ``tile_route.rst``
   * - core
     - run 13, tall tile, capture registers held, channel repeaters, reset tree
     - 40f00ee
     - GDS and views; sign-off cut off before its verdict
     - -0.439 (sign-off, partial)
     -
     - +0.013 (sign-off, partial)
     - 0
     - 0 (router)
     -
     - ``core_route.rst``
   * - core
     - run 14 trials a to e (half words held, SRAM clock lift, far-sink reach)
     - 24ccd71 to 780f452, make overrides
     - global route; d and e overflowed and were stopped
     - -0.718 (c, global route)
     - -74.0 (c)
     - -0.018 (c, slow)
     - 0 (a to c)
     - not routed
     - 649,628 at global route (c)
     - ``core_route.rst``
   * - core
     - run 14, trial c's settings, frozen RTL
     - d3262c0
     - global route, then stopped in detailed routing
     - -1.283 (global route)
     - -17.3
     - -0.156 (fast, global route)
     - 0
     - not routed
     - 650,292 at global route
     - ``core_route.rst``
   * - core
     - trials of the count RTL change: sample count alone, then with the dropped-frame count
     - 3edbc61 (second)
     - global route
     - -0.561, -0.440 (global route)
     - -4.9, -33.0
     - -0.128 (slow), -0.170 (fast)
     - 0
     - not routed
     - 643,292 at global route (first)
     - ``core_route.rst``
   * - tile
     - tall tile, third run: history gate open during reset, placement target 0.65
     - 118892e
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.071 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0, history worst 87.1%
     - 0
     - 534,497 routed
     - ``tile_route.rst``
   * - core
     - run 16: both RTL changes, on the tile's third run
     - 26785cc
     - GDS, views, full sign-off (SIGNOFF OPEN at 3cb828e: antenna, slack, clocks, goals; FAIL at 26785cc on two pending rows)
     - -0.345 (sign-off)
     - -8.169
     - +0.029 (shift, fast, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 647,846 at global route
     - ``core_route.rst``
   * - core
     - run 17: slot issue copies, output SRAM clocks at the mean, rebuffer chains and ``buf_1``
       out of repair
     - 3cb9021
     - GDS, views, full sign-off (SIGNOFF FAIL on a stale pending row, the tile's older report
       and the recorded figures; open slack, clocks, goals)
     - -0.099 (sign-off)
     - -0.861
     - -0.014 (fast, sign-off)
     - 0
     - 0
     - 668,250 routed
     - ``core_route.rst``
   * - core
     - run 17, clean-checkout build by ``make signoff``
     - 3cb9021
     - both levels, hand-off, both sign-offs and the own checks (tile SIGNOFF PASS; core SIGNOFF
       FAIL on two stale pending rows and the record, open slack and goals)
     - -0.116 (sign-off)
     - -0.899
     - -0.033 (fast, sign-off)
     - 0
     - 0
     - 668,260 routed
     - ``release.rst``
   * - core
     - run 17 with the ECO's clock-pin buffer and 0.06 ns setup margin
     - 6a503d8
     - GDS, views, full sign-off with ``--record`` at b458613 (SIGNOFF OPEN: slack, goals)
     - -0.104 (sign-off)
     - -1.003
     - -0.011 (fast, sign-off)
     - 0
     - 0
     - 668,784 routed
     - ``core_route.rst``
   * - core
     - run 18: read-address registers clocked one buffer later; the development build's own
       detailed placement (not repeatable)
     - cb22761
     - GDS, views, full sign-off (SIGNOFF OPEN: slack, goals; not recorded)
     - -0.054 (sign-off)
     - -0.153
     - -0.011 (fast, sign-off)
     - 0
     - 0
     - not read
     - ``core_route.rst``
   * - core
     - run 18 on the detailed placement that the stage repeats
     - cb22761
     - GDS, views, full sign-off with ``--record`` at e8be832 (SIGNOFF OPEN: slack, goals)
     - -0.121 (sign-off)
     - -0.336
     - -0.025 (fast, sign-off)
     - 0
     - 0
     - 668,897 routed
     - ``core_route.rst``
   * - core
     - run 18, release 1.0: clean-checkout build by ``make signoff``
     - e8be832 (flow of cb22761)
     - both levels, hand-off, both sign-offs and the own checks (tile SIGNOFF PASS; core SIGNOFF
       OPEN on slack and goals, ``record`` passing); ``--release``: tile PASS, core FAIL on slack
       and goals
     - -0.121 (sign-off)
     - -0.336
     - -0.025 (fast, sign-off)
     - 0
     - 0
     - 668,897 routed
     - ``release.rst``
   * - core
     - run 19: ``bo_ready`` in the SRAM enables' last gate only (RTL after the freeze); first ECO
       only
     - e199e87 (RTL of 07f5a04)
     - GDS, views, sign-off of slack, clocks and electrical only
     - -0.139 (sign-off)
     - -0.938
     - -0.105 (fast, sign-off)
     - 0
     - 0
     - not read
     - ``core_route.rst``
   * - core
     - run 19 with the second ECO (delay cells at the SRAM enables), development build
     - 8ab0882
     - GDS, views, full sign-off with ``--record`` (SIGNOFF OPEN: goals); flat timing -0.014
     - +0.040 (sign-off)
     - 0
     - +0.038 (fast, sign-off)
     - 0
     - 0
     - 674,309 routed
     - ``core_route.rst``
   * - core
     - run 19, release 1.1: ``make signoff`` into an empty folder (buf_1 hold cells, their own
       hold margin)
     - aaf1dee
     - both levels, hand-off, both sign-offs and the own checks (tile SIGNOFF PASS; core SIGNOFF
       FAIL on ``record`` alone, then OPEN on goals with ``--record``); ``--release``: see
       ``release.rst``
     - +0.034 (sign-off)
     - 0
     - +0.031 (fast, sign-off)
     - 0
     - 0
     - 674,062 routed
     - ``release.rst``
   * - core
     - run 20: the trunk balances each tile by its registers' mean clock arrival, development
       build
     - 5d3927d
     - GDS and views; flow's final figures and flat timing on the flow's files only
     - -0.134 (flow)
     - -0.263
     - +0.038 (fast, flow)
     - 0
     - 0
     - not read
     - ``core_route.rst``
   * - core
     - run 20b: run 20 with the hold cells at the SRAM enables counted from their slacks before
       any is added
     - 1999d66
     - GDS and views; flow's final figures only
     - -0.019 (flow)
     - -0.050
     - -0.006 (fast, flow)
     - 0
     - 0
     - not read
     - ``core_route.rst``
   * - core
     - run 21, release 1.2: run 19's database to the first ECO, second ECO with the new count
     - badfe43
     - both levels, hand-off, both sign-offs and the own checks (tile SIGNOFF PASS; core SIGNOFF
       OPEN on goals, ``record`` passing; flat timing passes; strict antenna deck fails on the
       core); ``--release``: see ``release.rst``
     - +0.034 (sign-off)
     - 0
     - +0.021 (fast, sign-off)
     - 0
     - 0
     - 674,048 routed
     - ``release.rst``
   * - core
     - run 22, release 1.3: run 21 with a second diode at one tile input
     - 62b3f84 (in the release folder as 4635358, the same tree)
     - both levels, hand-off, both sign-offs and the own checks (tile SIGNOFF PASS; core SIGNOFF
       OPEN on goals, ``record`` passing; flat timing and both strict antenna decks pass);
       ``--release``: see ``release.rst``
     - +0.034 (sign-off)
     - 0
     - +0.022 (fast, sign-off)
     - 0
     - 0
     - 674,053 routed
     - ``release.rst``
   * - both
     - release 1.4: one ``make signoff`` from an empty folder, which rebuilt run 22 byte for byte
     - 69710b7
     - both levels, hand-off, both sign-offs and the own checks (tile SIGNOFF PASS; core SIGNOFF
       OPEN on goals, lock and ``record`` passing; flat timing and both strict antenna decks
       pass); ``--release``: tile PASS, core FAIL on goals alone; ``--record`` wrote
       ``signoff.csv``
     - +0.034 (sign-off)
     - 0
     - +0.022 (fast, sign-off)
     - 0
     - 0
     - 674,053 routed
     - ``release.rst``
   * - tile
     - 65 um clusters, a buffer every 200 um, no dummy loads (two ECO margins)
     - 3e6cde4 (and 5da34f3 with that tree)
     - routed; tile sign-off fails slack and electrical at ports (``tile_qy`` / ``tile_qx``
       paths, ``bc_data`` port buffers over 300 fF); history region 86.2%; power 41.826 mW
     - -0.026 (sign-off)
     - 0
     - +0.035 (fast, sign-off)
     - 0
     - 0
     -
     - ``power.rst``
   * - core
     - run 23: trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, leaves sized from their slew,
       ``sg13g2_buf_4`` pads, on release 1.4's tile
     - 79f7891
     - routed with hand-off views; core sign-off fails hold alone (-0.015 ns, ``bo_ready`` to
       output SRAM ``A_MEN``); power 229.427 mW; not taken
     - +0.021 (flow)
     - 0
     - -0.015 (fast, sign-off)
     - 0
     - 0
     -
     - ``power.rst``
   * - core
     - run 24: run 23 from the first ECO on, hold cells counted per output SRAM enable
     - 79f7891 with the counts of ``runs/power.rst`` (not committed on their own)
     - core sign-off passes every check but the die-area goal and its record; power 229.43 mW;
       flat timing fails (setup -0.049 ns, ``bo_ready`` to SRAM 1 high's enable); not taken
     - +0.027 (sign-off)
     - 0
     - +0.021 (fast, sign-off)
     - 0
     - 0
     -
     - ``power.rst``
   * - core
     - run 25: run 24 with mixed hold cells and the a21o and wire buffer in front of them sized up
     - 471dd45 (trial, reverted in 61549de)
     - routed with hand-off views; flat timing fails (setup -0.028 ns, ``bo_ready`` to SRAM 0
       low's enable); core sign-off fails on its record alone (29 pass, die area open); not
       taken
     - +0.045 (sign-off)
     - 0
     - +0.026 (fast, sign-off)
     - 0
     - 0
     -
     - ``power.rst``
   * - core
     - run 26: ``make signoff`` of the STATUS and reset repairs, clean clone, empty folder
     - 1c23452
     - core sign-off fails slack (setup -0.054 ns, accumulator bits 138 and 139) and record;
       flat timing (-0.101 ns), the strict antenna deck (2 nets) and check-xprop fail
     - -0.054 (sign-off)
     - -0.058
     - +0.044 (fast, sign-off)
     - 0
     - 0
     - 677,169
     - ``reset_repair.rst``
   * - core
     - run 26a: run 26 from the second ECO, with cells sized after its repair
     - ce690c1
     - core sign-off fails slack (setup -0.003 ns, SRAM 1 into staged word 363) and record, 28
       checks pass; flat timing (-0.101 ns) and the strict antenna deck (2 nets) fail; main's
       design
     - -0.003 (sign-off)
     - -0.003
     - +0.043 (fast, sign-off)
     - 0
     - 0
     - 677,179
     - ``reset_repair.rst``
   * - core
     - run 27: ``make tile`` and ``make core`` from an empty folder, second ECO with late
       registers and diodes at macro pins
     - 32891a2
     - core sign-off fails electrical (weight SRAM 1 ``A_DOUT[26]`` 65.09 fF against 64), 27
       checks pass; flat timing (-0.014 ns) and the strict antenna deck (2 nets) fail
     - +0.005 (sign-off)
     - 0
     - +0.046 (fast, sign-off)
     - 0
     - 0
     - 677,241
     - ``reset_repair.rst``
   * - core
     - run 27b: run 27's second ECO with a last round that destroyed the old tie net
     - working tree
     - second ECO stopped: detailed router, signal 11 in pin access
     -
     -
     -
     -
     -
     -
     - ``reset_repair.rst``
   * - core
     - run 27c: run 27's second ECO with the last round (late registers, ``wire6907`` sized, a tie
       cell beside one SRAM pin)
     - working tree, the flow of the next row but for ``CORE_ECO_TIE_PINS``
     - core sign-off passes every check but the die-area goal and the two pending rows that
       nothing failed under; flat timing passes; the strict antenna deck (2 nets) fails
     - +0.005 (sign-off)
     - 0
     - +0.046 (fast, sign-off)
     - 0
     - 0
     - 677,303
     - ``reset_repair.rst``
   * - core
     - run 27d: run 27c with tie cells beside ten tie pins of output SRAM 1 high
     - e35c5a8
     - core sign-off ``SIGNOFF OPEN`` on the die-area goal alone, 29 checks pass, record written;
       flat timing passes; the strict antenna deck (2 nets) fails
     - +0.005 (sign-off)
     - 0
     - +0.046 (fast, sign-off)
     - 0
     - 0
     - 677,368
     - ``reset_repair.rst``
   * - core
     - run 28: ``make signoff`` from a clean clone into an empty folder, second ECO without the
       cells named by synthesis and repair counters
     - cb4ce3b
     - core sign-off ``SIGNOFF FAIL`` on slack (-0.099 ns, accumulator carry chain) and antenna
       (2 nets), open on the die area, 27 checks pass; flat timing (-0.099 ns) and the strict
       antenna deck (4 nets) fail; every other step passes
     - -0.099 (sign-off)
     - -0.315
     - +0.036 (fast, sign-off)
     - 0
     - 0
     - 677,207
     - ``reset_repair.rst``
   * - core
     - run 29: ``make signoff`` from a clean clone into an empty folder, with two closing ECO
       rounds that repair on the extraction of the second ECO's result
     - 09c1eec
     - core sign-off ``SIGNOFF FAIL`` on electrical (weight SRAM 1's ``A_DOUT[22]``, 73.14 fF
       against 64) and on the antenna check's pending row, open on slack (-0.014 ns, weight SRAM
       1 into ``staged_words[347]``) and the die area, 26 checks pass; the antenna rule is met;
       flat timing (-0.040 ns, ``bo_ready``) and the strict antenna deck (3 nets) fail; every
       other step passes; the last finished layout
     - -0.014 (sign-off)
     - -0.022
     - +0.036 (fast, sign-off)
     - 0
     - 0
     - 678,145
     - ``reset_repair.rst``
   * - core
     - probe 29a: the closing rounds of 552c2c6 on run 29's second-ECO database, then the final
       and GDS stages and core sign-off in a scratch folder; not a clean run
     - 552c2c6
     - core sign-off fails only the pending rows of run 28 (nothing under them), open on the die
       area; electrical passes; flat timing passes (+0.015 ns); the strict antenna deck (3 nets)
       fails
     - +0.015 (sign-off)
     - 0
     - +0.036 (fast, sign-off)
     - 0
     - 0
     - 678,020
     - ``reset_repair.rst``

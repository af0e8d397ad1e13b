Power
=====

The macro's power is judged by sign-off's power check: the final netlist of each level with its
extracted parasitics, at the typical corner, on the workload run of the testbench
(``+test=workload``) at the signed-off period. The core's figure counts each tile at its own
sign-off's figure. Release 1.4 read 242.259 mW for the core and 42.964 mW for the tile. The
target of release 1.5 is at most 218 mW for the core, 10% lower, and less than 42.964 mW for the
tile, with nothing that passes in release 1.4 given up.

Where the power goes
--------------------

The tables come from ``flow/power_breakdown.py`` on sign-off's ``power/instances.tsv`` of the
release 1.4 design, rebuilt on 2026-12-28 from main at aa8e478 on a new machine. The tile's
sign-off figures came out equal to release 1.4's in every digit that ``runs/signoff.csv`` holds
(power 42.964 mW, setup +0.071259 ns, hold +0.044061 ns). The full reports are
``runs/power_tile_r14.txt`` and ``runs/power_core_r14.txt``.

Tile
~~~~

Half of the tile's 42.96 mW is its 3,201 scan flops, which take the clock every cycle and whose
data changes with every beam. The clock network is a fifth.

.. list-table:: ``gsbf_tile``, release 1.4, by kind of cell
   :header-rows: 1

   * - kind
     - cells
     - mW
     - share
   * - flops (``sg13g2_sdfrbpq_1``)
     - 3,201
     - 21.67
     - 50.4%
   * - clock network
     - 991
     - 9.37
     - 21.8%
   * - logic
     - 29,596
     - 7.12
     - 16.6%
   * - data buffers
     - 3,653
     - 3.35
     - 7.8%
   * - inverters
     - 3,462
     - 1.31
     - 3.0%
   * - hold delay cells
     - 162
     - 0.15
     - 0.3%

By unit, the eight beam units take 19.07 mW, the history 7.05 mW, the input registers 3.99 mW
and the cells that the flow added 12.86 mW. The clock network splits into 508 leaf buffers
(``sg13g2_buf_4``, 6.7 sinks each, 5.35 mW), 206 branch buffers (3.32 mW), 276 dummy loads
that the tree builder added to even out its levels (0.70 mW) and the history's clock gate. The
registers' own clock pins are inside the flops' figure. Sign-off's groups agree: clock
9.373 mW, sequential 21.670 mW, combinational 11.920 mW, leakage 0.007 mW.

The flow added 5,355 cells to the 36,279 synthesized ones:

.. list-table:: ``gsbf_tile``, release 1.4, cells added after synthesis
   :header-rows: 1

   * - step
     - cells
     - area (um2)
     - mW
   * - clock tree, with its dummy loads
     - 990
     - 15,684
     - 9.37
   * - load, slew and fanout repair (2,668 ``fanout`` ``sg13g2_buf_1`` for the kit's fanout
       limit of 8, 159 ``wire`` ``sg13g2_buf_8`` on long nets)
     - 2,938
     - 24,411
     - 2.27
   * - port buffers (a buffer at each switching port, for sign-off's electrical check)
     - 632
     - 4,654
     - 1.04
   * - hold repair
     - 162
     - 2,645
     - 0.15
   * - setup repair
     - 82
     - 709
     - 0.04
   * - antenna diodes, tie cells, antenna buffer
     - 570
     - 3,135
     - 0.00

Of these, only the dummy loads serve no need of the timing at the signed-off period: the tree's
skew and the hold repair cover level balance without them. The fanout trees and the port
buffers are held by sign-off's electrical check, the hold cells by hold at the fast corner.

Core
~~~~

The core's 242.26 mW is its four tiles at their own sign-off's 42.96 mW each (171.86 mW, 70.9%),
and 70.40 mW of its own. The reading of the task that opened this work holds, with one
correction: the clock network is 1,742 cells, of which 1,511 are ``sg13g2_buf_16``; the rest
are 46 ``sg13g2_buf_8`` at the SRAMs and far sinks, 24 ``sg13g2_buf_2`` SRAM delay buffers, 123
inverters of the dummy loads and the 38 clock gates.

.. list-table:: ``gsbf_core``, release 1.4, by kind of cell
   :header-rows: 1

   * - kind
     - cells
     - mW
     - share
   * - four tiles (their sign-off's figure)
     - 4
     - 171.86
     - 70.9%
   * - clock network
     - 1,742
     - 28.77
     - 11.9%
   * - flops
     - 4,791
     - 18.79
     - 7.8%
   * - data buffers
     - 7,781
     - 12.00
     - 5.0%
   * - SRAMs (four output SRAMs 1.87 mW each, four weight SRAMs 0.12 mW each)
     - 8
     - 7.95
     - 3.3%
   * - logic and inverters
     - 10,975
     - 2.48
     - 1.0%
   * - hold delay cells
     - 844
     - 0.41
     - 0.2%

.. list-table:: ``gsbf_core``, release 1.4, clock network by part
   :header-rows: 1

   * - part
     - cells
     - mW
   * - tree leaf buffers (``sg13g2_buf_16``, 4,791 registers and 38 gates below them)
     - 331
     - 10.54
   * - tree branch buffers
     - 807
     - 6.82
   * - trunk chains and pads to the clock-gate taps (``clktrunk_gates_*``)
     - 180
     - 4.92
   * - trunk chains and pads to the register region taps
     - 114
     - 3.22
   * - trunk chains to the tiles, port chain and hub
     - 40
     - 1.35
   * - region tap buffers
     - 23
     - 0.71
   * - far-sink buffers, SRAM clock buffers, ECO clock-pin buffers
     - 61
     - 0.68
   * - dummy loads
     - 148
     - 0.44
   * - clock gates
     - 38
     - 0.08

Sign-off's own groups read clock 28.966 mW, sequential 18.786 mW, combinational 14.698 mW,
macros 179.809 mW (tiles and SRAMs) and leakage 0.013 mW. Its clock group is 0.20 mW above the
named clock cells, since it takes every cell that the timer finds on the clock network. The
rebuilt core's sign-off ended ``SIGNOFF OPEN`` on the die-area goal alone with release 1.4's
figures (setup +0.033898 ns, hold +0.022349 ns, power 242.259 mW).

The trunk's pads exist to match the core's registers to the tiles' insertion: the gate taps
carry 9 to 16 pads each in release 1.4, since a gate's own tree is short. By unit, the output buffer takes
9.06 mW (7.48 mW of it its SRAMs), the pointing unit 7.29 mW, the combiner 5.79 mW, the sample
input 5.00 mW, the weight memory 0.91 mW and the register file 0.90 mW.

The flow added 17,561 cells to the 15,808 synthesized ones:

.. list-table:: ``gsbf_core``, release 1.4, cells added after synthesis
   :header-rows: 1

   * - step
     - cells
     - area (um2)
     - mW
   * - clock trees, trunk, taps and balance
     - 1,704
     - 70,596
     - 28.69
   * - load, slew and fanout repair (3,168 ``wire`` ``sg13g2_buf_8`` on the broadcast and other
       long nets, fanout trees)
     - 5,891
     - 111,994
     - 10.04
   * - partial-sum repeaters in the tile channels
     - 672
     - 9,754
     - 1.65
   * - hold repair
     - 870
     - 14,178
     - 0.46
   * - port buffers
     - 380
     - 2,963
     - 0.17
   * - SRAM read-data buffers (BU-3)
     - 494
     - 4,864
     - 0.07
   * - setup repair
     - 26
     - 552
     - 0.02
   * - reset tree
     - 292
     - 4,652
     - 0.00
   * - tie cells and antenna diodes
     - 7,232
     - 47,527
     - 0.00

Of these, the dummy loads serve no timing need, and the ``sg13g2_buf_16`` of the trees and the
trunk's pads are far larger than their loads: a leaf drives 5.8 sinks, and a pad drives the
next pad 10 um away. The long-wire buffers are held by the flow's slew target of 0.75 ns, and
their size was not tried in a routed run. The hold cells are few and small.

Recovery
--------

Each change was judged at the clock tree stage with the flow's own estimate
(``flow/power_estimate.tcl``: typical corner, placement parasitics, propagated clocks, every
input at an activity of 0.1). The estimate's clock figures do not depend on the data activity
and came within 4% of sign-off's on the tile (9.74 + 0.81 mW against 9.37 mW); its data figures
are far above sign-off's and serve only for comparison.

Tile clock tree
~~~~~~~~~~~~~~~

Release 1.4's tree filled its 419 register clusters with 6.4 sinks on average, since the
builder's clusters were at most 50 um across, put a buffer every 100 um above them and added
276 dummy loads. Probes of the tree stage on release 1.4's placement (``make cts-tile``'s script
with other settings, in scratch folders):

.. list-table:: ``gsbf_tile`` tree stage, estimates
   :header-rows: 1

   * - clusters, buffer distance, dummy loads
     - tree cells
     - clock mW
     - slow insertion mean (spread)
     - clock-pin slew, typical
     - history region after global route
   * - 50 um, 100 um, yes (release 1.4)
     - 989
     - 10.55
     - 1.77 (0.32) ns
     - 65 ps
     - 87.1%
   * - 50 um, 100 um, no
     - 713
     - 9.31
     - 1.76 ns
     -
     -
   * - 80 um, 100 um, yes
     - 717
     - 9.14
     - 1.76 ns
     -
     -
   * - 50 um, 200 um, no
     - 649
     - 9.58
     - 1.42 (0.23) ns
     - 62 ps
     - 88.9%
   * - 65 um, 200 um, no (routed)
     - 581
     - 9.03
     - 1.42 (0.24) ns
     - 70 ps
     - 86.2%
   * - 80 um, 200 um, no
     - 551
     - 8.72
     - 1.40 (0.33) ns
     - 81 ps
     - 93.5%, fails
   * - 80 um, 100 um, no, ``sg13g2_buf_2`` leaves
     - 607
     - 7.59
     - 1.77 ns
     - 141 ps
     -

Leaves of ``sg13g2_buf_2`` would save the most but come within 9 ps of the 150 ps clock-pin
limit before routing. Clusters of 80 um put one GCell of the history region at 93.5% after
global routing. The routed trial took 65 um clusters, a buffer every 200 um and no dummy loads. The
repair's power recovery (``repair_timing -recover_power``) resized 122 cells of the tile for
0.1% of area and was not taken.

Core clock tree
~~~~~~~~~~~~~~~

Offered ``sg13g2_buf_16`` among its buffers, the tree builder took it for every level, and the
trunk's chains and pads were ``sg13g2_buf_16`` by setting. Probes of the tree stage ran on one
placement with the new tile's views (clusters of 80 um), the first row with release 1.4's
buffers but without dummy loads; the last row is the decided run's own tree stage, on its own
placement, against release 1.4's tree stage rebuilt from aa8e478:

.. list-table:: ``gsbf_core`` tree stage, estimates
   :header-rows: 1

   * - trees (branches / leaves), pads
     - clock cells
     - clock mW
     - clock-pin slew, typical
     - slow setup / hold after the tree's repair
   * - ``buf_16`` everywhere (release 1.4's buffers)
     - 1,559
     - 32.82
     - 72 ps
     - +0.021 / +0.027 ns
   * - ``buf_4``, ``buf_8`` / ``buf_4``, pads ``buf_4``
     - 1,516
     - 18.90
     - 148 ps
     - +0.013 / +0.004 ns
   * - ``buf_4``, ``buf_8`` / ``buf_8``, pads ``buf_4``
     - 1,514
     - 20.90
     - 91 ps
     - -0.004 / +0.045 ns
   * - ``buf_4``, ``buf_8`` / ``buf_4`` sized up above 0.13 ns, pads ``buf_4``
     - 1,515
     - 19.12
     - 89 ps
     - +0.007 / +0.008 ns
   * - the same with 100 um clusters
     - 1,505
     - 19.15
     - 89 ps
     - +0.005 / +0.008 ns
   * - release 1.4, rebuilt
     - 1,730
     - 34.08
     - 75 ps
     - -0.014 / +0.030 ns
   * - run 23
     - 1,513
     - 19.16
     - 89 ps
     - +0.009 / +0.024 ns

Small leaves alone left the south band's leaves at 148 ps, near the 150 ps clock-pin limit
before routing. Sizing the 37 leaves above 0.13 ns at the slow corner up to ``sg13g2_buf_8``
keeps the slew at release 1.4's level for 1.8 mW less than large leaves everywhere. The pads
fall from about 150 ``sg13g2_buf_16`` to ``sg13g2_buf_4``, and the trunk from 8.9 to 4.4 mW.

Repair of the core's loads with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` kept out (a probe of the
repair stage on the same global placement) took the combinational estimate from 17.6 to
16.0 mW and 24,000 um2 of area out, but the placed setup from -0.36 to -0.44 ns, with 697 cells
sized up. It was not taken.

The tile was routed twice with this tree (``build`` of the development worktree, both from the
same tree stage). Its history region stayed at 86.2% after global routing, and the registers
sit at 1.23 to 1.50 ns, mean 1.44 ns, at the slow corner (0.52 ns at the fast). The routed
tile missed sign-off both times:

.. list-table:: ``gsbf_tile`` with the 65 um tree, routed
   :header-rows: 1

   * - final ECO margins (load / setup)
     - flow's final setup
     - sign-off
   * - 5% / 0.03 ns (release 1.4's)
     - +0.004 ns
     - electrical: ``input330`` 322.5 fF and ``input264`` 304 fF against 300 fF (port buffers
       ``sg13g2_buf_1`` of two ``bc_data`` bits); setup -0.011 ns, ``tile_qy`` to
       ``g_unit[3].u_beam_unit.tap[43]_reg``
   * - 20% / 0.06 ns
     - -0.023 ns (-0.004 ns after the tie-cell ECO)
     - electrical: 6 port buffers over 300 fF (worst ``input362``, 335.4 fF); setup
       -0.026 ns, ``tile_qx`` to ``g_unit[3].u_beam_unit.tap[44]_reg``; 26 checks pass,
       ``record`` fails with the two; power 41.826 mW, clock network 8.158 mW
       (``runs/power_tile_tree65.txt``)

The larger margins made the ECO buffer 103 nets and route 222 again, and the rerouted nets came
out longer than the ECO had estimated. Both misses are at ports whose buffers the ECO does not
size: the broadcast bits' ``sg13g2_buf_1`` port buffers each drive one register, over nets
that release 1.4's routing kept under 300 fF and these routes did not (the cause was not
traced), and the ``tile_qx`` and ``tile_qy`` paths are timed by ``set_max_delay`` alone. The tile keeps release 1.4's tree until one of them is fixed
at its cause, for example a larger port buffer for an input whose register lies far from the
port. At sign-off the new tree saves 1.14 mW a tile (4.5 mW in the core's figure), of which
1.22 mW is the clock network's 13%.

Small items
-----------

- The core's TopMetal1 and TopMetal2 supply pins carry, besides the flow's 10 um pin at each
  strap end, a pin of the layer's least width (1.64 um on TopMetal1) that pdngen makes itself,
  which the abstract nests in the other. Run 23's power-grid stage removed pdngen's pins before
  making its own, and its grid database held 160 ``VDD`` and 161 ``VSS`` shapes, each 10 um
  long, where release 1.4's holds 320 and 322. The fix changes the core's database, so it went
  back with run 23's clock change and lands with the next core run that signs off (commit
  5da34f3, ``flow/core/pdn.tcl``); release 1.4's LEF still has the nested shapes.
- ``make -o abstract-tile`` let the core's extraction and ECO stages read the tile's Liberty
  views as they stood. ``flow/stage.sh`` has a check mode (``STAGE_CHECK=1``), and those five
  core stages first run the tile's Liberty stages in it (``TILE_VIEWS_CURRENT``). On a copy of
  the tile's build folder the check passed with the views current and failed, naming
  ``abstract_slow``, after one line was added to the slow SPEF.
- ``check-flat-timing`` and ``check-clocks`` run in folders of their own (``flat_timing`` and
  ``flat_clocks``), and a flat session is reused only while its inputs hold the same bytes,
  where it went by size and date before.
- The core's own timing views differed between release 1.3's and release 1.4's builds by 0.3 ps
  in 8 lines a corner. Written three times from this rebuild's ``6_final.odb`` (the build's own
  stage and two side by side at eight threads), the slow, typical and fast views agree byte for
  byte, and so do their SPEF files but for the date line. The difference was not reproduced and
  its cause is not known; it stays open.

Core run 23
~~~~~~~~~~~

Run 23 is the core's clock change alone on release 1.4's tile (the tile's tree kept as it was),
built from the floorplan on in a worktree of its own. Its clock network draws 16.21 mW at
sign-off against release 1.4's 28.77 mW, and the macro 229.427 mW against 242.259 mW, 5.3% less
(``runs/power_core_run23.txt``). The leaves fell from 10.54 to 5.69 mW, the branches from 6.82
to 3.89 mW and the trunk from 9.49 to 4.99 mW, and the dummy loads are gone.

It does not hold closure. Sign-off misses hold at the fast corner by 0.015 ns on four
endpoints, all from ``bo_ready`` into the output SRAMs' ``A_MEN``, the window that the second
ECO sizes its hold cells for. With the new tree the ECO found these pins 0.085 to 0.126 ns
short on hold with 0.35 to 0.50 ns of setup, and each ``sg13g2_buf_1`` that it may add gains
0.040 ns of hold for 0.125 ns of setup, so it stopped at 2 or 3 cells with -0.021 to +0.020 ns
expected. Release 1.4's build left these pins +0.022 ns at sign-off. The enables' window is
set by the output SRAMs' clock against the registers' mean (``CORE_SRAM_GATE_LAG``, 4 delay
buffers a pin in run 23); the window was not rebalanced in this session. Main therefore keeps
release 1.4's core flow, and the change stays on record here and in the flow of commit
79f7891 (``flow/core/cts.tcl``, ``flow/core/clock_trunk.tcl`` and the ``CORE_CTS_*`` settings of
``flow/core/core.mk``) until a run closes it. Rebalancing that window, by the output SRAMs'
clock lag or by a hold cell with a better ratio of fast to slow delay, is the next step.

Core run 24: hold cells counted per pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24 is run 23's database from the first ECO on, in the same worktree, with the second ECO
given its count of ``sg13g2_buf_1`` hold cells per enable instead of the estimate (3, 3, 4 and
4 for SRAM 0 high, 0 low, 1 high and 1 low). The counts came from run 23's own figures: from
the first ECO's extraction to sign-off, each routed cell had given 0.031 to 0.045 ns of hold and
cost 0.080 to 0.115 ns of setup, less setup than the 0.125 ns that the estimate assumes.

Core sign-off then passed every check but the die-area goal and its record (which the release
build rewrites): power 229.43 mW, setup +0.027 ns (slow, ``bo_ready`` into SRAM 1 high's enable),
hold +0.021 ns (fast). BU-3 was not run; scan, clocks, views, floorplan, TopMetal2 and the strict
antenna deck (none above 1.1 times the limit, worst 205.1 against 200) passed. Flat timing
failed:

::

    Endpoint: u_out_buffer.u_sram1_high.u_macro
                                4.138    4.138   clock network delay (propagated)
                                4.640    8.778 v input external delay
    ...
                                        -0.049   slack (VIOLATED)
    FLAT FAIL: func slow: setup WNS -0.049 ns

Flat timing counts ``bo_ready`` from the mean over every register, 4.138 ns at the slow corner,
and with run 23's trunk the tiles' registers sit 0.33, 0.10, -0.18 and 0.16 ns from the core's
own mean (3.783 ns), where release 1.4's trunk balanced them to its mean. The enables' setup
in flat timing is 0.076 ns below sign-off's, and their four flat slacks were -0.049, -0.003,
+0.002 and +0.016 ns. With whole ``sg13g2_buf_1`` cells there is no count that meets both
flat setup and sign-off hold at SRAM 1 high.

Timing candidates on run 24's extraction (cells of the same footprint swapped in the timer,
slacks at both corners) found the cause in front of the hold cells: the ``sg13g2_a21o_1`` that
gates ``bo_ready`` into each enable drives a 33 to 59 fF wire at 0.19 to 0.31 ns of slew at the
slow corner. An ``sg13g2_a21o_2`` there, with an ``sg13g2_buf_16`` after it, gains about 0.09
ns of flat setup for 0.016 ns of sign-off hold, and ``sg13g2_buf_2`` or ``sg13g2_buf_4`` hold
cells trade in the same direction. Run 25 gives the second ECO those cells and sizes
(``CORE_ECO_HOLD_CELLS`` and ``CORE_ECO_SIZE_CELLS`` in ``flow/core/core.mk``); the timer
expected flat setup +0.035 to +0.067 ns and sign-off hold +0.020 to +0.032 ns at three of the
pins, and SRAM 0 low was given a fourth cell whose effect was estimated only.

Core run 25: sized drivers and mixed hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 25 is run 24 with those cells (trial commit 471dd45, reverted on main in 61549de). The second ECO
placed 15 hold cells and resized 6 drivers, routed 90 nets again with no routing or antenna
violation, and the flow's final extraction read setup -0.008 ns and fast hold +0.033 ns. At the
four enables the timer on the flow's extraction read:

.. list-table:: Output SRAM enables, run 25 (flow extraction; flat estimated as 0.076 ns below)
   :header-rows: 1

   * - enable
     - cells
     - setup (slow)
     - hold (fast)
   * - SRAM 0 high
     - buf_2, buf_1, buf_4
     - +0.091
     - +0.021
   * - SRAM 0 low
     - buf_2, buf_4, buf_1, buf_4 behind a21o_2 and buf_16
     - +0.048
     - +0.059
   * - SRAM 1 high
     - 4 x buf_4 behind a21o_2 and buf_16
     - +0.091
     - +0.048
   * - SRAM 1 low
     - buf_4, buf_4, buf_2, buf_4 behind a21o_2 and buf_16
     - +0.091
     - +0.046

Flat timing still failed: setup -0.028 ns at SRAM 0 low's enable, and -0.019 ns at
``u_out_buffer.enable_held_low[0]_reg``, another endpoint behind ``bo_ready`` (+0.022 ns in run
24). The sized drivers came out about 0.05 ns slower than the timer had expected on run 24's
wires, once they were placed and routed again, and SRAM 0 low's fourth cell cost more setup
than estimated. Core sign-off of run 25 ended ``SIGNOFF FAIL`` on its record alone (the figures
differ from release 1.4's, which only a release build rewrites) and open on the die-area goal,
with 29 checks passing, slack among them (setup +0.045 ns, hold +0.026 ns at fast) and DRC, and
``power_mw`` 229.44.

Runs 24 and 25 show that the enables' window is narrower than one hold cell once flat timing's
reference is counted. The window is set by the clock: with run 23's trunk the tiles' registers
sit up to 0.33 ns after the core's own mean, so flat timing counts ``bo_ready`` 0.076 ns later
than sign-off does, where release 1.4's trunk kept the two within about 0.02 ns (0.018 ns in
run 20). The next step is to
balance run 23's trunk to the tiles' mean again at the tree stage (the cause of the imbalance
was not traced), which widens the window by that much, and then to size the hold cells as in
run 24. Main keeps release 1.4's design until then.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - power (mW)
     - setup / hold (ns)
     - cells (own)
   * - release 1.4, rebuilt on 2026-12-28
     - aa8e478 (release 1.4's flow)
     - both sign-offs: tile ``SIGNOFF PASS``, core power check and its record as in release 1.4
     - core 242.259, tile 42.964
     - core +0.034 / +0.022, tile +0.071 / +0.044
     - core 33,365, tile 41,634
   * - tile, 65 um tree, release 1.4's ECO margins
     - 5da34f3 with the tree of 3e6cde4
     - tile sign-off: fails electrical and slack (stopped after those)
     - not read
     - tile -0.011 / not read
     - not read
   * - tile, 65 um tree, ECO margins 20% / 0.06 ns
     - 3e6cde4
     - tile sign-off: ``SIGNOFF FAIL`` on slack, electrical and record, 26 pass
     - tile 41.826
     - tile -0.026 / +0.035
     - 41,302
   * - core run 23: core trees of ``buf_4`` and ``buf_8``, ``buf_4`` pads, on release 1.4's tile
     - 79f7891
     - core sign-off: fails slack on hold alone (fast, both modes, -0.015 ns, ``bo_ready`` to
       the output SRAMs' ``A_MEN``, 4 endpoints); every other check that had ended when these
       records were written passed (power, IR, routing, LVS, gate-level bench and more); own
       checks not run
     - core 229.427 (clock network 16.21)
     - core hold -0.015 (fast); the flow's final read setup +0.021, hold -0.008
     - core 33,185
   * - core run 24: run 23 with hold cells counted per enable
     - 79f7891 and the counts above
     - core sign-off passes every check but the die-area goal and its record; flat timing fails
       (setup -0.049 ns); BU-3 and latency not run, the other own checks of the core pass
     - core 229.43
     - core +0.027 / +0.021 (sign-off)
     - not read
   * - core run 25: sized drivers and mixed hold cells at the enables
     - 471dd45 (trial, reverted in 61549de)
     - routed; flat timing fails (setup -0.028 ns); core sign-off fails on its record alone,
       29 checks pass, open on the die-area goal
     - core 229.44
     - core +0.045 / +0.026 (sign-off)
     - not read

What remains
~~~~~~~~~~~~

Against the target of 218 mW, 24.3 mW below release 1.4:

- The core's clock trees: the tree stage's estimate fell by 14.8 mW (34.1 to 19.3 mW). Release
  1.4's clock read 28.8 mW at sign-off against 34.1 mW estimated, so about 12.5 mW of the cut
  may reach sign-off (estimate, until run 23 is signed off).
- The tile's tree: 1.14 mW a tile at sign-off, 4.5 mW in the core's figure, once its two port
  misses are fixed.
- That leaves about 7 mW (estimate). The next contributors in size are the core's long-wire
  buffers (3,168 ``sg13g2_buf_8`` ``wire`` buffers of repair and 8.4 mW of ``sg13g2_buf_8``
  data buffers in all), where repair with smaller buffers cut the combinational estimate by
  1.7 mW but placed setup by 0.08 ns, and the tile's load, slew and fanout buffers (2.3 to
  2.7 mW a tile).
- The rest cannot be cut without changing the function: the tiles' 3,201 flops (21.7 mW a
  tile) take new data every cycle, since each beam unit forms two beams a sample and its
  broadcast word changes every cycle; the tiles' logic (7.1 mW a tile) is the beam datapath;
  the output SRAMs (1.87 mW each) are written and read once a beat; the weight SRAMs are idle
  outside pointing loads (0.12 mW each). The core's flops (18.8 mW) are mostly the sample,
  pointing, combine and output pipelines, which move every cycle. Its wide held words are
  behind clock gates already; registers that hold on an enable every other cycle, such as the
  pointing unit's 320 accumulator bits, are a small share (not measured on their own).

Not done: the per-unit figures of the core's data buffers (which nets they serve), and a flow
estimate with the workload's activity in place of a flat 0.1, which would let data-side changes
be judged before routing.

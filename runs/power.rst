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
   * - 65 um, 200 um, no (taken)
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
global routing. The tile takes 65 um clusters, a buffer every 200 um and no dummy loads. The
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
   * - release 1.5 candidate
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
sized up. It was not taken in this release.

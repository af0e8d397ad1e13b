Core clock tree and routing
===========================

These runs take the core from placement through the clock tree and global routing. BU-3 asks for
no overflow at the weight SRAMs and no ``A_DOUT`` net above 64 fF. The global-route stage
measures both over the SRAMs' footprints with a 50 um margin, and fails on either.

Run 6: global-route probe with a 260 um north band
-------------------------------------------------

The first probe of the placed core (before the scan flops went in) ran the global router on the
placement database. Metal2 and Metal3 keep 30% of their tracks. With a 181 um north band it left
414 overflowing GCells at the weight SRAMs and 20 ``A_DOUT`` nets over 64 fF (worst 98 fF),
because the SRAMs' pin rows and the staging registers share the band's tracks with the
broadcast. At 260 um the same probe, on the netlist before the last two RTL fixes, gave::

    weight SRAMs: 10992 GCells, 0 overflowed, worst usage 100% (Metal3 at 101 1714 um)
    output SRAMs: 13340 GCells, 35 overflowed, worst usage 107% (Metal4 at 3046 770 um)
    A_DOUT loads: 512 nets, worst 65.3 fF (u_weight_mem.g_sram\[1\].u_sram.read_data\[62\]), 1 over 64 fF
    worst setup -2.905 ns from u_combine.g_sum[0].g_part[1].tile_sum[28]_reg/Q to u_combine.beam_sum[0][9]_reg/D

The router closes its top layer over every macro that blocks the layer below it, so with Metal5
on top no wire could cross a tile or an SRAM. TopMetal1 joins the range with no capacity, and
the stage fails on any guide that lands on it (none did).

Run 7: the probe with the core's scan chains
--------------------------------------------

Scan replacement now runs before the grid and chains 4 and 5 are stitched after global
placement (4,691 flops on ``clk``, 92 on ``hclk``). Placement came out at -0.182 ns, with hold
at -0.544 ns before any hold repair. The probe took 50 extra iterations (about 55 minutes) and
ended with overflow in two places::

    Metal4          326888        116768           35.72%             0 /  2 / 269
    Metal5          913851        264958           28.99%             1 /  1 / 160
    Total          1847607        697382           37.75%             2 /  4 / 443
    weight SRAMs: 10992 GCells, 9 overflowed, worst usage 107% (Metal4 at 1267 1706 um)
    output SRAMs: 13340 GCells, 318 overflowed, worst usage 113% (Metal4 at 3089 986 um)
    A_DOUT loads: 512 nets, worst 65.3 fF (u_weight_mem.g_sram\[3\].u_sram.read_data\[44\]), 3 over 64 fF

Counted in 200 um squares, 337 of the 443 overflowing GCells lie in the output channel between
the two SRAM columns (x 3,000 to 3,200 um, y 200 to 1,200 um), where the write data to the four
SRAMs and their read data run along the channel on Metal4. The rest lie under the weight SRAMs
(y 1,400 to 1,600 um). The scan flops are larger than the flops that they replaced, and the
extra cells in both places took the run 6 outline over. The next run widens the output channel
from 100 to 150 um and the north band from 260 to 300 um.

The slow paths after the probe are the four-way partial sums (-2.8 ns), whose long nets were
buffered for the placement estimate only. The routing stage therefore repairs slew, load,
setup and hold again on the global route's parasitics before the nets are rerouted.

The clock tree
--------------

Three problems came up in the first tree runs, none of them in the RTL:

- The placed tile's timing view gave its ``clk`` pin 7.5 pF, the unbuffered clock net of the
  placed tile. The tree builder took that as the load of one leaf net, estimated about 18 ns
  across it, and then balanced every other branch to 40 ns with 1,550 delay buffers. The core
  now reads views written from the tile's database after its own clock tree (``clk`` at
  0.084 pF, insertion 1.34 to 1.64 ns at the slow corner), and sign-off reads the routed
  tile's views.
- Up to its clock tree the core times its registers with an ideal clock, so those stages read a
  copy of the tile's slow view without the clock-tree-path arcs. The tile's clock-to-output arcs
  still hold its insertion delay, so before the tree the scan outputs of the tiles read about
  1.6 ns late (-1.18 ns on ``scan_out[3]``). The tree balances that out.
- The builder puts the SRAMs on a macro tree of their own. Their clock pins are taken off the
  net before the tree is built and hung on it afterwards through a buffer each. The weight
  SRAMs take the input of the nearest leaf buffer of the register tree. For the output SRAMs
  that put the clock at 4.58 ns while the output register behind its clock gate captured the
  read data at 3.25 ns, and the SRAM's 5.5 ns access then missed by 0.89 ns. The output SRAMs
  are now fed from the net into that clock gate instead.

Run 9: clock tree and global route
----------------------------------

The north band grew to 305.92 um and the output channel to 150.24 um, which gave a die of
3,454.08 x 1,878.66 um (aspect 1.84). Placement ended at -1.179 ns on ``scan_out[3]``, the
insertion-delay effect above, and at -0.124 ns on the worst register path. The clock tree and
its repair gave::

    slow setup wns -1.084 ns  tns -155.095 ns
    slow hold wns 0.059 ns  tns 0.000 ns
    fast setup wns 0.820 ns  tns 0.000 ns
    fast hold wns 0.032 ns  tns 0.000 ns

The worst setup path is now ``bo_ready`` to the output SRAMs' enables (-1.084 ns). Feeding those
SRAMs from the output register's clock gate clocks them at 2.57 ns, about 1.3 ns before the
registers' mean arrival from which ``bo_ready`` is budgeted, so the 2.3 ns from ready to the SRAM
enable shrank by that much. The read path and the ready path pull the SRAM clock in opposite
directions. Both are met only if the output register behind its gate is clocked no earlier than
the SRAMs, with the SRAMs at the register tree's leaves. That needs delay in front of the output
register's clock gate, which is the next change to the tree stage. The second path is the read
of weight SRAM 3 into its AHB half register (-0.712 ns); that SRAM's nearest register leaf was
319 um away.

Clock nets lose their non-default rule before global routing. With the rule, the router ended
its 30 iterations with overflow, dropped the rule on one clock net and started its iterations
again, three times in 75 minutes. Without it the route took 25 minutes::

    Metal2          313233        139439           44.52%             0 /  1 / 15
    Metal3          386644        211063           54.59%             2 /  1 / 37
    Metal4          372187        139501           37.48%             1 /  3 / 233
    Metal5          975805        283937           29.10%             2 /  1 / 122
    Total          2047869        773940           37.79%             5 /  6 / 407

    weight SRAMs: 10534 GCells, 8 overflowed, worst usage 107% (Metal4 at 1282 1750 um)
    output SRAMs: 14950 GCells, 2 overflowed, worst usage 106% (Metal5 at 3096 1022 um)
    A_DOUT loads: 512 nets, worst 66.8 fF (u_weight_mem.g_sram\[3\].u_sram.read_data\[61\]), 7 over 64 fF
    BU-3 faults: 8

The wider channel cleared the output columns (318 GCells to 2). The overflow moved into the
lowest 200 um of the north band, above the tiles (x 800 to 2,200 um, y 1,400 to 1,600 um), where
the broadcast meets the tiles' north pins beside the pointing logic; 8 of those GCells lie within
the weight SRAMs' 50 um margin. Which nets overflow there has not been read yet. The placement
picture shows the pointing logic (red) and the weight memory's staging (orange) packed into that
strip at the placer's density of 0.60, with the upper half of the band, under the SRAMs, nearly
empty.

.. image:: core_run9_placed.png All 7 ``A_DOUT`` loads over 64 fF are on weight SRAM 3
(worst 66.8 fF), whose read registers were placed away from it. BU-3 is therefore not yet shown.

Timing on the global route's parasitics reads -5.04 ns setup and -4.77 ns hold at the slow
corner. The same database routed without extra iterations read -0.36 ns hold at worst (the
partial sums from ``u_tile1`` into the combine), so the large figures come from nets that the
overflow iterations detoured. Repair on the global route's parasitics did not finish a first
pass of ``repair_design`` in 30 minutes and is off (``CORE_GROUTE_REPAIR``), and the five rounds
of antenna repair had not ended after 20 minutes, so antennas are repaired after detailed
routing. Detailed routing of this database was stopped in its ninth iteration with 872
violations left, in favour of run 10.

Run 10: a sparse strip above the tiles
--------------------------------------

A partial placement blockage over the lowest 100 um of the north band, across the tile row,
keeps the global placer's density there low (``CORE_NORTH_STRIP``), and it is removed once global
placement ends, since legalization takes it for a full blockage and the tiles' antenna diodes
must stand in it. The pointing logic and the staging registers moved up under the weight SRAMs.

.. image:: core_run10_placed.png

The clock tree and its repair gave -0.586 ns (``beat_first`` in the south band to the phase
accumulators, now 1.8 mm away in the north band), hold +0.066 ns slow and +0.029 ns fast. Global
routing took 11 minutes where run 9 took 25::

    Metal4          372187        109477           29.41%             0 /  1 /  9
    Total          2047869        707261           34.54%             0 /  1 /  9

    weight SRAMs: 10534 GCells, 0 overflowed, worst usage 100% (Metal3 at 122 1750 um)
    output SRAMs: 14950 GCells, 0 overflowed, worst usage 100% (Metal4 at 2981 43 um)
    A_DOUT loads: 512 nets, worst 65.8 fF (u_weight_mem.g_sram\[0\].u_sram.read_data\[1\]), 3 over 64 fF
    slow setup wns -2.091 ns  tns -973.126 ns
    slow hold wns -1.793 ns  tns -827.232 ns
    BU-3 faults: 3

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - overflow, total
     - 407
     - 9 (Metal4)
   * - overflowing GCells near the weight SRAMs / output SRAMs
     - 8 / 2
     - 0 / 0
   * - ``A_DOUT`` loads over 64 fF (worst)
     - 7 (66.8 fF)
     - 3 (65.8 fF)
   * - setup / hold at slow, global-route parasitics
     - -5.04 / -4.77 ns
     - -2.09 / -1.79 ns
   * - setup after the tree
     - -1.084 ns
     - -0.586 ns

The weight SRAMs now escape without overflow, but three ``A_DOUT`` nets still exceed 64 fF by up
to 1.8 fF, so BU-3 is not yet shown. The slack on the global route's parasitics is still far
from met, and the global-route repair stays off until it has been tried again on this
placement. Detailed routing of run 10 took about 10 minutes an iteration at first and ended with
no violation after about 50 minutes. The antenna check then found 217 nets over the ratio, and
three rounds of diodes and detailed routing took that to 12, 4 and 0, each round's route ending
with no violation. The whole stage took 78 minutes at 6 threads::

    routing violations: 0
    antenna violations: 0
    # after detailed route, global-route parasitics
    slow setup wns -1.353 ns  tns -500.225 ns
    slow hold wns -1.330 ns  tns -336.369 ns
    fast hold wns -1.384 ns  tns -904.803 ns

.. list-table::
   :header-rows: 1

   * - detailed-route iteration
     - run 9 violations
     - run 10 violations
   * - 0
     - 20,853
     - 22,941
   * - 1
     - 12,328
     - 6,174
   * - 3
     -
     - 370
   * - 6
     - 1,083
     - 157
   * - 8
     - 872 (stopped in the ninth)
     - 118
   * - 10
     -
     - 31
   * - 36
     -
     - 0
   * - antenna rounds (nets over the ratio before each)
     -
     - 217, 12, 4, then 0

An earlier copy of this table gave 14,199 for iteration 0, the count at 100% of that iteration
before its repair pass. The stage was run again from the same global route at the same thread
count and gave the same counts from iteration 1 on.

Extracted parasitics and the timing ECO
---------------------------------------

The extraction stage (``flow/core/extract.tcl``) times the routed core with the routed tile's
views, as sign-off does. The SPEF reader first refused the tree stage's names for the SRAM
clock buffers, which kept the backslashes of the SRAM names' escaped brackets in front of
underscores (STA-1670). The extraction and ECO stages now rename those eight objects, and the
tree stage no longer makes such names. Run 10's first extraction and its first ECO removed every
backslash instead, and the final stage escapes the brackets again. On the extracted parasitics::

    register clock arrival, slow: min 0.912 max 5.219 ns
    u_weight_mem.g_sram[0].u_sram.u_macro/A_CLK arrival, slow: 3.358 ns
    u_weight_mem.g_sram[2].u_sram.u_macro/A_CLK arrival, slow: 4.918 ns
    slow setup wns -1.597 ns  tns -620.834 ns
    slow hold wns -1.540 ns  tns -377.478 ns
    fast hold wns -0.981 ns  tns -444.473 ns

Three leaf nets of the tree carried nine sinks, eight registers' leaf buffers and a weight SRAM's
clock buffer, against the kit's fanout limit of eight. The ECO clones each of those nets'
drivers beside it and feeds the SRAM's buffer from the clone.

The first ECO also repaired setup and hold. Repair took hold from -1.54 to -0.104 ns with 2,959
hold buffers and setup from -1.60 to -1.30 ns by resizing, but 2,967 new cells and 6,299 nets to
route again, most of them in the north band, left the incremental global route with 1,414
overflowing GCells among the rerouted nets, and its detailed route did not converge::

    timing ECO: 2967 cells added, 417 changed, 6299 nets to route again
    Total          1374504        118378            8.61%             8 / 13 / 1414
    violations by iteration: 25131 6007 6474 2983 2702 2520 2425 2236 2144 1839

It was stopped in its tenth iteration, 75 minutes in. The skew that those buffers make up for
belongs to the tree, so the ECO now repairs loads, slews and fanout only (``CORE_ECO_TIMING``),
and setup and hold wait for a tree with its trunk in the north band.

Run 10: final database, GDS and sign-off
----------------------------------------

The ECO of loads, slews and fanout added 10 cells, changed 13 and rerouted 23 nets, which routed
with no violation, and one antenna round cleared the two nets that the reroute left. The final
stage, the GDS (the tile's routed GDS and the kit's SRAM and cell GDS merged in), the report and
the views took under 3 minutes. The report stage's own extraction read setup -1.626 ns and hold
-1.131 ns at the slow corner, which sign-off then matched to the picosecond.

``signoff run signoff/gsbf_core.toml --record`` at dab2939 ended SIGNOFF FAIL after 58 minutes at
6 cores, 49 of them in DRC. DRC (the main and extra rules, density not checked), LVS (tile and
SRAMs as black boxes, the tile by its own passing run), equivalence, antennas, grid, IR drop,
placement, routing, macros, crossings, constraints, power, coverage, mutants, the bench on RTL
and on the routed netlist (24 of 24 runs) and the level checks all passed. Twenty-two groups are
marked FAIL only because their pending rows, written before the core was routed, had nothing
left to excuse, and those rows are gone. The same run at ffaec2b, with only the pending list
changed, ended SIGNOFF OPEN: 27 groups passed, and slack, clocks and electrical stay open, with
the same figures. What is missed::

    slack  setup/func/slow   -1.6257 ns  weight SRAM 2 A_DOUT[36] to u_weight_mem.staged_words[612]_reg/D
           hold/func/slow    -1.1307 ns  u_regs.weight_data[25]_reg/Q to weight SRAM 2 A_DIN[25]
           hold/func/fast    -0.82783 ns
           recovery/func/slow -1.0319 ns u_core_reset.stages[1]_reg/Q to u_pointing.accumulator[185]_reg/RESET_B
    clocks port_skew/func/slow/clk 1.0934 ns (at most 0.5), u_sample_in.beat_data[48]_reg/CLK at 4.987, mean 3.893
           slew/func/typ     889 ps (at most 150) at 15 partial-sum registers
    electrical  slew 13 pins, capacitance 42 pins at the slow corner
    figures: power_mw=236.99 cell_area_um2=6.4647e+05 wire_length_um=5.0793e+06

Flat timing across both levels (``make check-flat-timing`` on sign-off's netlists and SPEF) gives
the same slack and adds the boundary paths::

    func   slow   broadcast        0.936   -0.174  u_tile0/broadcast[420]_reg/D
    func   slow   feed             2.154    0.523  u_tile2/feed[37]_reg/D
    func   slow   partial_sums    -0.758   -0.620  u_combine.g_sum[1].g_part[1].tile_sum[28]_reg/D
    func   slow   clk   core             4691   2.9043   3.2100   4.0876   5.2363   2.0263
    func   slow   clk   u_tile0          3201   3.0655   3.3881   3.6488   3.7264   0.3382
    func   slow   clk   u_tile3          3201   3.6950   4.0839   4.3449   4.4225   0.3386

The core's own registers see 2.90 to 5.24 ns of insertion at the slow corner, 2.03 ns of spread,
and the tiles' registers sit 0.44 ns before to 0.26 ns after the core's mean. Every miss above
lies on a path between two branches of the core's tree, so the tree is the next change. The scan
shift simulation flushed all six chains (17,587 flops) on the final database, and the tile's two
chains on its own.

Probe: clock nets on Metal4 and Metal5
--------------------------------------

The tree is built for Metal4 wire (``set_wire_rc -clock -layer Metal4``), while the global router
was free to put the clock nets on Metal2 and Metal3, with four and two and a half times Metal4's
resistance in the platform's layer values. On run 10's global route the weight SRAMs 2 and 3
took their clock at 5.45 ns against 3.22 ns at the registers that write them, which left -1.79 ns
of hold at their data pins. The probe routed run 10's tree database again with
``set_routing_layers -clock Metal4-Metal5``, in a scratch folder outside the flow::

    Total          2047869        703632           34.36%             1 /  2 / 58
    weight SRAMs: 10534 GCells, 11 overflowed, worst usage 107% (Metal4 at 1721 1750 um)
    slow setup wns -1.969 ns  tns -725.331 ns
    slow hold wns -1.598 ns  tns -570.987 ns
    wsram 2 A_CLK slow 4.975863
    register clock slow min 1.234622 max 5.119473

The layers were not the cause. The skew comes from the tree's shape. Its root stands in the
channel between ``u_tile1`` and ``u_tile2`` at mid-height (1,485, 862 um), and the branch that
clocks weight SRAMs 2 and 3 runs east to the next channel (2,202, 869 um), up over ``u_tile2``
to the north band (1,598, 1,440 um) and back down to that channel (2,215, 1,070 um), two wires of
about 1.2 and 1.0 mm with one ``sg13g2_buf_16`` driving each (0.19 and 0.21 pF). With the
platform's clock wire values and placement estimates those two stages take 0.51 and 0.55 ns, and the leaf buffer at
(2,199, 1,641 um) sits 1.26 ns after the one that clocks the SRAMs' write registers. The overflow
rose from 9 to 58, so the flow keeps the clock on every layer. A tree with its trunk in the
north band, where most of the core's registers stand, is the next change to try.

Run 11: region taps and a balanced trunk
----------------------------------------

Run 11 keeps run 10's floorplan and placement settings and changes two things ahead of the
tree (``flow/core/cts.tcl``, ``flow/core/clock_trunk.tcl``).

The tree builder no longer sees the whole clock net. The sinks are split into regions that hold
no macro: the north band in two halves, the south band, the two columns east of the tile row,
each tile's clock pin, groups of clock gates, and spots for the few registers in the channels
that lie more than 250 um from any region. Each region gets a tap buffer at its sinks' centre
and its own tree from the builder below it. A trunk then joins the taps to the port: a hub in the
free cell where the slowest tap is fastest, and a chain of ``sg13g2_buf_16`` from the hub to
each tap along the shortest path through free 10 um grid cells, at most 250 um a stage. Each
chain is padded with buffers near the hub until the taps' mean arrivals agree. A tile's arrival
counts the mean of its view's clock-tree-path arcs, and a gate group's counts the registers
behind the gates, so gated and tiled registers are balanced with the rest. Pads are nearly all
cell delay, while long chains carry wire delay, and the two scale differently between corners:
balancing the slow corner alone left 0.46 ns between taps at the fast corner. The trunk balances
the mean of the slow arrival and the fast arrival scaled to the slow corner. The output
register's clock gate is clocked 0.3 ns late on purpose (``CORE_CTS_TAP_OFFSETS``), since
``bo_ready`` reaches its enable and its budget counts from the registers' mean arrival.

The second change is for BU-3: 490 of the 512 ``A_DOUT`` nets span more than 120 um and get a
``sg13g2_buf_2`` beside the SRAM pin, and the flow's copy of the SRAM views holds ``A_DOUT`` to
50 fF. Run 10's sign-off had read up to 85 fF on nets that the flow's own repair had left
alone.

Two faults were found on the way, with the tree stage run on run 10's placement. The first
trunk placed each chain from the tap end, so every chain ran from the hub to its tap, back to
the hub and out again, and global routing then read 9.8 ns of clock at ``u_tile1``. A chain
whose path from the hub was shorter than its pads could not take them, and the balance stalled
at 0.46 ns. Both are fixed. The tree stage of run 11 (11 minutes) gave::

    tile_0       1 sinks  chain  7 +  1 pads  latency 1.797 / 0.791 ns  mean arrival 4.363 / 1.828 ns
    north_0    617 sinks  chain  1 + 15 pads  latency 1.131 / 0.476 ns  mean arrival 4.336 / 1.759 ns
    south      546 sinks  chain  7 +  4 pads  latency 1.434 / 0.609 ns  mean arrival 4.303 / 1.765 ns
    east_1     284 sinks  chain 12 +  3 pads  latency 0.935 / 0.398 ns  mean arrival 4.344 / 1.782 ns
    taps' mean arrivals less offsets, slow corner 4.257 to 4.447 ns, fast corner 1.748 to 1.914 ns
    # after the tree and repair
    slow setup wns -0.374 ns  tns -11.525 ns
    slow hold wns 0.072 ns  tns 0.000 ns
    fast hold wns 0.040 ns  tns 0.000 ns

The taps agree within 0.19 ns at the slow corner, where run 10's registers spread over 2 ns.
The pads and chains add about 250 ``sg13g2_buf_16``. The worst setup path left after the tree is
``u_regs.enable_reg`` in the north band to the output buffer's frame count in the east column.
Global routing took 10 minutes::

    Metal4          372187        110106           29.58%             0 /  1 /  5
    Total          2047869        712382           34.79%             0 /  1 /  5
    weight SRAMs: 10534 GCells, 0 overflowed, worst usage 100% (Metal3 at 122 1750 um)
    output SRAMs: 14950 GCells, 0 overflowed, worst usage 100% (Metal2 at 2981 1138 um)
    A_DOUT loads: 512 nets, worst 52.8 fF (sram_dout_340), 0 over 64 fF
    BU-3 faults: 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - register clock arrival spread, slow (placement parasitics)
     - 2.03 ns
     - taps within 0.19 ns
   * - setup / hold after the tree and repair
     - -0.586 / +0.029 ns
     - -0.374 / +0.040 ns
   * - overflow after global routing
     - 9 (Metal4)
     - 5 (Metal4)
   * - ``A_DOUT`` loads over 64 fF after global routing (worst)
     - 3 (65.8 fF)
     - 0 (52.8 fF)
   * - setup / hold at slow, global-route parasitics
     - -2.09 / -1.79 ns
     - -6.32 / -0.28 ns
   * - fast hold, global-route parasitics
     -
     - -0.43 ns

BU-3 is shown at the core's global route: no overflow at the weight SRAMs and no ``A_DOUT`` load
over 64 fF. Hold on the global route's parasitics is now small. The setup figure comes from one
net: a partial-sum register of beam 1 placed at the top of ``u_tile0`` (284, 1,440 um) feeds the
four-way sum in the east column, 2.7 mm away, and the global route's detours on that path give
slews of up to 2.9 ns. The total is -162 ns against -973 ns in run 10.

Run 11: detailed route, ECO and final database
-----------------------------------------------

Detailed routing took 77 minutes at 6 threads, with violations by iteration 23,131, 6,480,
5,695, 420, 254 and so on to none. Three antenna rounds took 227 nets to 12, 1 and 0, each
round's route ending clean. On the route's own extraction (``flow/core/extract.tcl``)::

    register clock arrival, slow: min 0.776 max 5.183 ns   (the minimum is the AHB clock)
    u_weight_mem.g_sram[0].u_sram.u_macro/A_CLK arrival, slow: 4.608 ns
    u_weight_mem.g_sram[3].u_sram.u_macro/A_CLK arrival, slow: 4.753 ns
    slow setup wns -6.130 ns  tns -300.196 ns
    slow hold wns -0.259 ns  tns -2.113 ns
    fast hold wns -0.211 ns  tns -4.566 ns

The weight SRAMs now take their clock within 0.15 ns of each other, against 1.56 ns in run 10,
and hold is small. The setup figure is the partial sums of beam 1 again, now with a slew of up to
2.9 ns on the long wire from ``u_tile0``'s north edge to the east column. The ECO therefore
repairs timing once more (``CORE_ECO_TIMING``). Its load repair now runs on global-route
estimates of the nets it changes, with the extracted parasitics kept for the rest, leaves
``sg13g2_buf_1``, ``sg13g2_buf_2`` and the delay cells out, and repeats after each antenna
round. On run 10's routed database that repair alone took the flow's slew misses from 13 to 0
and its load misses other than ``A_DOUT`` from 2 to 0. Setup repair's buffer removal merged a
net that the incremental global route did not hold (GRT-0013), so setup repair keeps every
buffer. The ECO took 33 minutes::

    repair_design: 23 buffers and 3 resized cells in 29 nets, then 9 nets
    setup repair: -3.757 to -0.234 ns, 199 cells resized, 26 buffers
    hold repair: 280 buffers, +0.042 ns (margin 0.05 ns)
    timing ECO: 356 cells added, 212 changed, 1062 nets routed again
    repair after antenna rounds: 20 nets routed again
    routing violations: 0
    antenna violations: 0

The report stage's extraction of the final database gives::

    slow setup wns -0.630 ns  tns -7.847 ns
    slow hold wns 0.166 ns  tns 0.000 ns
    fast setup wns 1.305 ns  tns 0.000 ns
    fast hold wns 0.039 ns  tns 0.000 ns

The worst setup paths left are the same partial sums of beam 1 (-0.630 ns), whose first gate
(``u_combine.cell_1310``, ``sg13g2_nand2_2``) drives 0.48 pF across the die with a slew of
2.35 ns, under the kit's 2.5 ns limit, so load repair leaves it; weight SRAM 3's read into the
AHB read half (-0.303 ns); and the core reset into the pointing words (-0.13 ns).

Run 11: sign-off
----------------

``signoff run signoff/gsbf_core.toml -j 8 --record`` at 62d21b9 ended SIGNOFF OPEN after 60
minutes, 58 of them in DRC: 27 groups pass, among them hold at every corner and mode, the skew
at the port registers, DRC (main and extra rules, density not checked), LVS, equivalence,
antennas, grid, IR drop, crossings, the bench on RTL and on the routed netlist (24 of 24 runs),
coverage and mutants. The pending rows that the run read still carried run 10's reasons; they now
carry run 11's. Open::

    slack  setup/func/slow     -0.6295 ns  tile_sum[22] of beam 1, part 0, to beam_sum[0][39]; 90 of 12,523 endpoints, -7.774 ns in all
           recovery/func/slow  -0.13245 ns u_core_reset.stages[1]_reg/Q to u_pointing.active_word[566]_reg/RESET_B; 17 of 1,689 endpoints
    clocks slew/typ            173.07 ps (at most 150) at u_ahb_reset.stages[1]_reg/CLK, 1 of 4,783 pins
    electrical slew/slow       2 pins at 2.57 ns (at most 2.507): wire7785/A and tile_antenna_1810/A
    figures: setup_slack_ns=-0.6295 hold_slack_ns=0.027282 power_mw=240.4 cell_area_um2=6.5966e+05

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 10
     - run 11
   * - setup, slow
     - -1.626 ns
     - -0.630 ns (90 endpoints)
   * - hold, worst corner
     - -1.131 ns
     - +0.027 ns
   * - recovery, slow
     - -1.032 ns
     - -0.132 ns (17 endpoints)
   * - skew at port registers
     - 1.093 ns (limit 0.5)
     - within the limit
   * - clock-pin slew, typical
     - 889 ps on 15 pins
     - 173 ps on 1 pin
   * - slew and load misses
     - 13 and 42
     - 2 and 0
   * - power
     - 237.0 mW
     - 240.4 mW

Flat timing across both levels (``make check-flat-timing``) gives the same setup and one hold
miss that the core's sign-off, which times the tile by its views, does not see: -0.018 ns at the
fast corner from ``u_tile1`` into a partial-sum register of beam 1. The flat clock check passes::

    func   slow   clk   core             4691   3.9213   4.3341   4.6782   5.1563   0.8221
    func   slow   clk   u_tile0        tile mean minus core mean +0.513 ns
    func   slow   clk   u_tile2        tile mean minus core mean -0.226 ns
    func   slow   clk   u_tile3        tile mean minus core mean +0.358 ns
    func   slow   partial_sums     0.059    0.287  u_combine.g_sum[1].g_part[1].tile_sum[25]_reg/D
    func   fast   partial_sums     3.625   -0.018  u_combine.g_sum[1].g_part[1].tile_sum[25]_reg/D

The scan shift simulation flushed all six chains (17,587 flops) on run 11's final database, and
``make check-tm2`` passed on its GDS.

Probe: ECO load repair to a 1.0 ns slew target
----------------------------------------------

A copy of the ECO script with ``set_max_transition 1.0`` ahead of its load repair was run on run
11's routed database in a scratch folder, outside the flow. Load repair then found 104 slew
misses and added 116 buffers in 117 nets, setup repair ended at the same -0.234 ns on global-route
estimates, and the ECO added 457 cells and rerouted 1,248 nets, ending with one routing
violation. On the flow's extraction::

    slow setup wns -0.678 ns  tns -7.578 ns
    slow hold wns 0.168 ns  tns 0.000 ns
    fast hold wns 0.040 ns  tns 0.000 ns

The worst paths are still the partial sums of beam 1 (now from ``tile_sum[28]``), so a tighter
slew target alone does not close them, and the flow keeps the kit's limit. Those registers stand
at the top of ``u_tile0``, 2.7 mm from the four-way sum in the east column, and the path needs
its wire buffered as a whole or the registers placed near the sum.

Run 13: tall tile and structural fixes
--------------------------------------

Run 13 takes the tall tile (aspect 2.30, 654.72 x 1,485.54 um) and the floorplan adopted in
``runs/core_utilization.rst`` (306 um band, die 3,264 x 1,976.94 um, aspect 1.65), and fixes
each of run 11's misses at its cause rather than in the ECO's settings:

- Partial sums. The 448 capture registers are held in the combine band, level with their pins,
  while global placement runs (``flow/core/anchors.tcl``), so the four-way sums gather beside
  them, and each partial sum gets a ``buf_4`` in every tile channel it crosses (672 repeaters)
  before repair. Run 12, on run 11's floorplan with the registers held but without the channel
  repeaters, showed the need: repair's repeaters were legalized into the bands, one of them drove
  0.75 pF, and the path read -2.247 ns at global route.
- Slew target. Repair works to 0.75 ns, about a tenth of the 7.142 ns period, from placement
  through the ECO (``CORE_MAX_SLEW``), where run 11's ECO worked to the kit's 2.5 ns.
- Reset. The core reset gets a buffer tree of its own (292 buffers in 3 levels, split by
  location into groups of eight, ``flow/core/reset_tree.tcl``), with the tiles' reset pins on the
  synchronizer's net. Run 11's repair had strung 5.5 ns of buf_1 and buf_2 cells across the die.
- AHB clock. A sink farther than 150 um from its leaf buffer gets a buffer halfway (10 sinks).
- Views. The tile's and core's timing views are written without the SDC's driving cells and
  derates; the renames that were meant to do this never reached the global commands, so every
  earlier view had them in.

.. list-table::
   :header-rows: 1

   * - after
     - run 11
     - run 13
   * - placement, slow setup (placement parasitics)
     - -1.175 ns (scan port), -0.287 ns on a partial sum
     - -0.190 ns (SRAM read to an AHB half word)
   * - placement, worst recovery
     - +1.071 ns
     - +2.459 ns
   * - tree and repair, slow setup / hold / fast hold
     - -0.374 / +0.072 / +0.040 ns
     - -0.213 / +0.068 / +0.037 ns
   * - taps' mean arrivals, slow (placement parasitics)
     - 4.257 to 4.447 ns
     - 4.067 to 4.322 ns
   * - global route overflow
     - 5 GCells (Metal4)
     - none
   * - weight SRAMs at global route
     - no overflow, worst A_DOUT 52.8 fF
     - no overflow, worst A_DOUT 56.1 fF (``make check-bu3`` passes)
   * - slow setup / hold after global route
     - -6.315 / -0.277 ns
     - -0.514 / -0.163 ns
   * - global route time (8 threads against 6)
     - 695 s
     - 215 s

From the global route::

    Metal2          302374        113449           37.52%             0 /  0 /  0
    Total          2009727        609429           30.32%             0 /  0 /  0
    weight SRAMs: 10872 GCells, 0 overflowed, worst usage 100% (Metal3 at 29 1850 um)
    A_DOUT loads: 512 nets, worst 56.1 fF (sram_dout_339), 0 over 64 fF


Run 13: detailed route, ECO and final database
----------------------------------------------

Detailed routing (8 threads, 57 minutes) ended with 15 markers that no pass could clear, all of
them shorts to VSS on Metal3 at five partial-sum pins of ``u_tile3``: the tall tile puts its east
edge 0.5 um west of a TopMetal1 strap, whose via stacks drop onto each row's rail, and the pins
every third row (11.34 um) met them. The ECO now removes the supply vias below Metal5 within half
a micron of a tile pin's row (80 vias at 20 pins, the rails being fed by the next strap too) and
routes those pins' nets again, which cleared them. The final stage renames the 964 nets that
shared their names with the partial-sum repeaters and reset-tree buffers, which Verilator refuses.

.. list-table::
   :header-rows: 1

   * - flow's extraction, slow / fast
     - run 11
     - run 13
   * - before the ECO: setup, hold
     - -6.1 ns (partial sums), -0.26 ns
     - -0.786 / +1.278 ns, -0.072 / -0.078 ns
   * - final: setup
     - -0.630 ns (sign-off)
     - -0.439 ns (weight SRAM 3 to its AHB half word)
   * - final: hold, slow / fast
     - +0.027 ns (sign-off)
     - +0.118 / -0.011 ns
   * - ECO cells added, nets routed again
     - 356, 1,062
     - 211 + 13 in one antenna round, 912 + 28
   * - routing and antenna violations after the ECO
     - 0, 0
     - 0, 0

The worst setup paths of run 13 are the weight SRAMs' reads into their AHB half-word registers
(BU-6), which the floorplan review foresaw once the registers were free to drift from their
SRAM: the read leaves about 1 ns, and the 64 half-word registers of SRAM 3 were placed at x 1,412
to 1,709 um, between 740 and 1,820 um west of the SRAM's pins (x 2,447 to 3,231 um), drawn
toward the merge in the west band. The next run holds them beside their SRAM, as the capture
registers are held. The partial sums, the reset and the AHB clock, run 11's misses, are no longer among the worst.

Run 14: trials at global route
------------------------------

The machine that held run 13's build was replaced before its sign-off ended, so run 14 starts
from the committed files on the tall tile's second run (``runs/tile_route.rst``). Each trial
below ran from global placement (or from the tree) to global route at eight threads, and was
judged there; the first two and the last two share ``build/gsbf_core``, the third ran in a
folder of its own.

- Half words. The 128 AHB half-word registers are held beside their SRAM's pins during global
  placement (``anchors::hold_sram_reads``), against run 13's 740 to 1,820 um.
- SRAM clock. The first trial showed the read's other half: weight SRAM 3 was clocked at
  4.287 ns and its half-word registers, behind their clock gate, at 3.584 ns, so the 5.45 ns
  clock-to-output left -0.600 ns. Each weight SRAM is now clocked ``CORE_SRAM_CLOCK_LIFT``
  buffer levels above its nearest leaf.
- Far clock sinks. The split of far sinks from their leaves, added for run 13's 201.6 ps pin,
  split 89 ``clk`` sinks at a reach of 150 um and 18 at 300 um.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - slow setup, TNS at global route
     - hold, slow / fast
     - worst paths
   * - a
     - half words held, reach 150, no lift
     - -0.951 ns, -121.8 ns
     - -0.285 / -0.239 ns
     - beat pairing to the framing-error count (-0.951), SRAM 3 to a half word (-0.600)
   * - b
     - as a, lift 2
     - -0.912 ns, -115.4 ns
     - -0.023 ns
     - beat pairing to the sample count (-0.912), SRAM 1 to a staged word (-0.592)
   * - c
     - as b, reach 300
     - -0.718 ns, -74.0 ns
     - -0.018 ns
     - beat pairing to the framing-error count (-0.718), SRAM 1 to a staged word (-0.452)
   * - d
     - as b with the 1,024 staged-word registers held too, lift 3
     - overflow: stopped in the router's extra iterations
     -
     - four times the A_DOUT wires leave each pin row
   * - e
     - as c with the 83 sample-in counter registers held at ``smp_first``, lift 3
     - -1.036 ns after the tree; overflow at global route, stopped
     -
     - the increments' cells legalized apart at the crowded south edge (7 ns of logic)

None of the trials changed the floorplan: no overflow at the SRAMs in a, b and c, and the worst
A_DOUT load was 28.8 to 51.8 fF. Trial c's settings were adopted and committed (``CORE_CTS_CLK_REACH``
300, ``CORE_SRAM_CLOCK_LIFT`` 2); run 14 proper is the layout that ``make signoff`` began from them
at d3262c0 (trial c itself ran an earlier form of the half-word hold, which put every register of
one x in one spot).

The worst path left is the beat pairing's first-beat register, beside the sample pins on the
south edge, into the 32-bit framing-error count and the 48-bit sample count, which their readers
draw 1.7 mm north: about 1.3 ns of repeated wire, two 16-bit increments and 0.4 to 0.6 ns of clock
skew against the path. Holding the counters south (trial e) moved the problem rather than
removing it.

Run 14 at global route (``make signoff`` at d3262c0)::

    slow setup wns -1.283 ns  tns -17.269 ns
    slow hold wns -0.007 ns  tns -0.007 ns
    fast hold wns -0.156 ns  tns -5.195 ns
    A_DOUT loads: 512 nets, worst 52.8 fF (sram_dout_409), 0 over 64 fF

Every one of its worst paths ran from ``u_sample_in.beat_first_reg`` into the framing-error count
(``error_ones_reg`` at -1.283 ns: launch clock 4.341 ns, capture 3.674 ns, four ``buf_8``
repeaters, then the increment). Run 14 was stopped in detailed routing for the RTL change below.

RTL change after the freeze
---------------------------

The three counts that advance on a late flag (the sample count on the slot issue, the framing
errors on a framing error and the dropped frames on a drop) formed ``count + flag``, so the flag
entered at the bottom of a 16-bit increment and of the 16 and 32-bit all-ones terms behind it.
They now form the stepped value and its all-ones flags from their own registers, and the flag only
selects between the stepped and the held value. The registers, their names and every cycle of
the counts are unchanged. Yosys's ``equiv_make``, ``equiv_simple -seq 5`` and ``equiv_induct``
proved the new ``gsbf_sample_in`` (1,244 equivalence cells) and ``gsbf_out_buffer`` (1,544) equal to
the frozen ones, and the proof failed on a copy with one all-ones flag taken from the wrong term.
The core bench (16 of 16), the count unit bench, coverage (100% lines and branches) and mutants
(survivor 109 as before) pass on the new RTL.

.. list-table::
   :header-rows: 1

   * - at global route
     - run 14, frozen RTL
     - trial of the sample-in change alone
   * - slow setup, TNS
     - -1.283 ns, -17.3 ns
     - -0.561 ns, -4.9 ns
   * - worst path
     - beat register to the framing-error count
     - ``u_combine.slot_shift[19]_reg`` to ``beam_bytes[13]`` (-0.561), ``bo_ready`` to an output
       SRAM (-0.302)
   * - hold, slow
     - -0.007 ns
     - -0.128 ns

Gate-level bench from a random start
------------------------------------

Run 13's sign-off failed 8 of its 12 gate-level runs on the final netlist from one of its three
random starts, while the synthesized netlist passed from all of them. The same failure came back
on run 15's trial netlist after global route (``seed1``) and after placement, but not on the
netlist after global placement. Sign-off's gate-level bench was rerun on each stage's netlist to
find this, through a configuration copy in ``build/`` that named that netlist as the synthesized
one. The passing and failing stages are structurally equal: tracing every input pin of every
non-buffer cell back through buffers gave the same source on both, pin swaps aside. The RTL bench
built with sign-off's own command and run with Verilator's random start
(``+verilator+rand+reset+2 +verilator+seed+N``) then failed the ``stream`` test from 3 of 24
starts (5, 19 and 21), so the cause was in the RTL, and the netlists only drew other random values.

Waveforms of start 5 against start 1 showed the same pointing, weights and broadcast, and history
read data that differed in beam units 1 to 7 at the first slots, while unit 0 (tap 0) matched::

    start 1: core_rst_n 0 at 0 ns, 1 at 3.571 ns, 0 at 10.713 ns, 1 at 246.399 ns
    start 5: core_rst_n 0 at 0 ns,                                1 at 246.399 ns

The history's samples are reset asynchronously but clocked only through their write gate, which
is closed during reset. Where the reset synchronizer's random start gave 0 from the first edge,
the reset never fell, so simulation never ran the reset branch, and the history kept its random
start until eight samples had passed. Silicon would clear the flops, since the reset acts on its
level, but every simulator needs an edge. The output register and the active pointing words have
the same structure. Each of the three clock gates is now open while ``rst_n`` is low
(``write_valid | ~rst_n`` and likewise), which costs one gate input each and changes nothing out of
reset. The RTL bench then passed all 12 runs from 8 random starts each, and ``stream``,
``datapath`` and ``workload`` from 16 each (144 runs, none failing).

Run 16: both RTL changes, to GDS
--------------------------------

Run 16 is the core on the tall tile's third run, with both RTL changes (fa0f639) and run 14's
settings, built by ``make core`` (8 threads): placement 7 minutes, tree 2.5, global route 1.5,
detailed route 31, the ECO 60, final, GDS and views 2. Detailed routing ended with 10 Metal3
shorts at the tiles' partial-sum pins, which the ECO cleared as in run 13 (80 supply vias beside
tile pins removed, 20 nets routed again). An earlier start of the ECO read the previous tile's
Liberty, since the tile was still being routed, and was stopped and run again on the new tile's
views.

.. list-table::
   :header-rows: 1

   * - slow setup, TNS / fast hold, flow's extraction
     - run 13
     - run 16
   * - after the tree
     - -0.213 ns / +0.037 ns (placement parasitics)
     - -0.204 ns, -0.8 ns / +0.043 ns (placement parasitics)
   * - global route
     - -0.514 ns / -0.163 ns (slow hold)
     - -0.416 ns, -7.1 ns / -0.125 ns
   * - before the ECO
     - -0.786 ns / -0.078 ns
     - -0.471 ns, -10.7 ns / +0.006 ns
   * - final
     - -0.439 ns (sign-off) / -0.011 ns
     - -0.345 ns, -7.3 ns / +0.034 ns
   * - ECO cells added, changed, nets routed again
     - 211, not recorded, 912
     - 272, 1,003, 2,335
   * - routing violations after the ECO
     - 0
     - 0

Five endpoints fail in the final stage's report::

    u_sample_in.held_reg -> u_pointing.accumulator[262]_reg   -0.345
    u_sample_in.held_reg -> u_pointing.accumulator[261]_reg   -0.293
    u_sample_in.held_reg -> u_pointing.accumulator[65]_reg    -0.258
    bo_ready -> u_out_buffer.u_sram0_high.u_macro             -0.237
    bo_ready -> u_out_buffer.u_sram1_low.u_macro              -0.237

The slot issue is formed beside the sample pins on the south edge and steps the phase
accumulators in the north band, 1.7 mm away, within its own cycle. ``bo_ready`` reaches the
output SRAMs' enables through the drain logic with its port budget. Neither was changed in this
session. A register on the slot issue beside the pointing logic would give the accumulators a
cycle of their own. It is an RTL change whose effect on the accumulators' timing against the slot
was not worked out.

Run 16's sign-off
-----------------

``signoff run signoff/gsbf_core.toml --record`` ran twice on run 16. At 26785cc it ended ``SIGNOFF
FAIL``: the gate-level bench passed every run but failed on run 13's pending row, which had nothing
under it, and the antenna check found one net with no row. With those rows corrected, the run at
3cb828e ended::

    SIGNOFF OPEN gsbf_core (not signed off): 26 passed; open: antenna, slack, clocks, goals; not applicable: frozen, rebuilt, faults, record

DRC, LVS, equivalence, crossings, grid, IR (1.29%, 15.5 mV), routing, electrical, the gate-level
bench (24 runs), mutants and coverage pass. Setup misses by 0.345 ns on 69 endpoints, the
output registers' skew is 0.534 ns against 0.5 ns, one net breaks the antenna rule, and the die
exceeds its goal, each under its row in the pending list. Hold is +0.029 ns at the fast corner.

Run 17: the slot issue, the output SRAM clocks and the repair's weak buffers
----------------------------------------------------------------------------

Run 16's misses had three causes that its sign-off report names. Each was changed at its cause:

- The slot issue was formed from the beat registers beside the sample pins and had to reach the
  phase accumulators and the broadcast register in the north band within its cycle.
  gsbf_pointing now forms its own slot issue from copies of the beat valid, beat first and held
  registers, fed from the sample pins (3cb9021). The pins' 3.2 ns input budget covers the
  distance that the slot issue could not.
- The output SRAMs took their clock from the net into the output register's gate, 0.35 ns before
  the registers' mean arrival, while ``bo_ready``'s budget to their enables counts from that mean.
  The tree stage now puts ``sg13g2_buf_2`` delay buffers at each output SRAM's clock pin until it
  is clocked at the mean at the slow corner (four each, ``CORE_SRAM_GATE_LAG``). Their reads into
  the output register had 0.56 ns to spare.
- The output register's tap offset went from 0.3 to 0.2 ns, since its latest register stood
  0.534 ns after the mean against the 0.5 ns port-skew limit. The weight SRAMs are clocked three
  buffer levels above their leaf instead of two.

The first global route of these changes read -0.477 ns, worse than run 16. Its worst path, the
new slot issue into a broadcast register, carried 14 ``sg13g2_buf_1`` rebuffers in a chain
(1.6 ns) that the tree stage's setup repair had strung, and then five fanout buffers of
``sg13g2_buf_1`` at 0.4 ns each from placement repair. Two changes followed, judged at global
route in a scratch folder: rebuffers that drive only another rebuffer are removed after the
tree's setup repair, which then runs again without buffering, and ``sg13g2_buf_1`` is kept out of
placement and tree repair, as it already was out of the ECO's load repair.

.. list-table:: Global route, slow setup and fast hold (global-route parasitics)
   :header-rows: 1

   * - trial
     - WNS
     - TNS
     - hold, fast
     - worst path
   * - run 16
     - -0.416
     - -7.1
     - -0.125
     - sample beat register to a phase accumulator
   * - slot issue copies, SRAM delay, offset 0.2
     - -0.477
     - -23.9
     - -0.126
     - copied slot issue to ``bc_data[80]``, through 14 chained rebuffers
   * - and rebuffer chains removed
     - -0.381
     - -12.9
     - -0.161
     - copied slot issue to an accumulator, through five ``buf_1`` fanout stages
   * - and ``buf_1`` kept out of repair (run 17)
     - -0.262
     - -2.0
     - -0.260
     - ``u_combine.slot_shift[19]`` to a beam byte

Placement repair without ``sg13g2_buf_1`` ended at -0.71 ns against -0.79 ns, for 20,000 um2 more
cell area. Global route had no overflow and BU-3 no fault (worst A_DOUT 52.2 fF). The fast hold
misses at global route lie on ``bo_ready`` into the output SRAMs' enables, since the SRAMs are now
clocked later.

Run 17 was built by ``make core`` at 8 threads: placement 6 minutes, tree 2.5, global route 1.5,
detailed route 24, the ECO 23, final, GDS and views 1.5. Detailed routing ended with 15
violations, which the ECO's reroute cleared.

.. list-table:: Run 17 against run 16, the flow's extraction
   :header-rows: 1

   * - slow setup, TNS / fast hold
     - run 16
     - run 17
   * - after the tree and repair (placement parasitics)
     - -0.204 ns, -0.8 ns / +0.043 ns
     - -0.004 ns, -0.01 ns / -0.003 ns
   * - global route
     - -0.416 ns, -7.1 ns / -0.125 ns
     - -0.262 ns, -2.0 ns / -0.260 ns
   * - before the ECO
     - -0.471 ns, -10.7 ns / +0.006 ns
     - -0.250 ns, -4.2 ns / -0.042 ns
   * - final
     - -0.345 ns, -7.3 ns / +0.034 ns
     - -0.052 ns, -0.35 ns / -0.037 ns

``signoff run`` on this database at 3cb9021 ended ``SIGNOFF FAIL`` on bookkeeping: the pending
row for antennas had nothing under it (the ECO's rounds left no net), the tile's passing report
predated the RTL change (``levels``), and the recorded figures were run 16's. Its open items were
setup -0.099 ns on 25 endpoints (``bo_ready`` into the read-address and drain registers of the
output buffer), hold -0.014 ns on one (``bo_ready`` into output SRAM 1 low's enable, fast), one
clock pin at 163.3 ps of slew against 150 ps (typical) and the die area. The port-register skew
is met. DRC, LVS, IR (1.29%), equivalence, the gate-level bench (24 runs), coverage and mutants
pass.

The clock pin is ``u_regs.u_request_sync.first_stage_reg``, 330 um from the far-sink buffer that
the tree stage placed halfway to its leaf. The ECO now gives any register clock pin above
0.15 ns of slew at the slow corner (about 0.11 ns typical) a buffer beside it, routed in a round
of its own after the timing repair, and repairs setup to a 0.06 ns margin, the gap between
sign-off and the flow's extraction on the worst ``bo_ready`` path.

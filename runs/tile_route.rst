Tile clock tree, routing and sign-off
=====================================

The placed tile (run 5 of ``tile_placement.rst``) went through the clock tree, global and
detailed routing, a final repair, GDS and its hand-off views, and then the full sign-off. All
stages ran with 6 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - slow setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - notes
   * - clock tree
     - 56 to 75 s
     - +0.104 / 0
     - +0.049
     - 55.9% utilization, 153 hold buffers
   * - global route, before repair
     -
     - -0.693 / -66.4
     - +0.058
     -
   * - global route, after repair
     - 329 s
     - +0.057 / 0
     - +0.058
     - no overflow, 56.5% utilization
   * - detailed route
     - 1,656 s
     - -0.149 / -0.149 (extracted)
     - +0.049
     - no DRC marker, one antenna round of 3 diodes
   * - final
     - 939 s
     - +0.035 / 0
     - +0.050
     - no DRC marker, no antenna violation
   * - GDS
     - 9 s
     -
     -
     - 270,407 vias, the same in the DEF and the GDS

The tree has clusters of at most 8 sinks, 100 um between buffers, ``sg13g2_buf_16`` at the root
and ``buf_4`` and ``buf_8`` below. The registers' clock arrives at 1.43 to 1.77 ns at the slow
corner (mean 1.69 ns) and at 0.53 to 0.65 ns at the fast corner. The spread comes from the gated
history branch, which arrives early.

Global routing places 521 diodes at the input ports, since the core's abstract of the tile has
no antenna areas, and antenna repair added 65 more and one jumper. The final stage repairs once
more on the extracted parasitics (11 cells added, 2 resized, 25 nets rerouted), because some
long nets from the ``buf_1`` port buffers routed far longer than their global-route estimate.

History-region congestion
-------------------------

The first real global route, without any derating of the history region, failed the 90% bar::

    history region ... worst 90.3%

Taking a tenth of Metal3's tracks in the history region from the global router passes it.
Derating Metal3 and Metal4 together overflowed by 316, so only Metal3 is derated. The final
figure is::

    history region 446.0 to 945.0 um in y, 6650 GCells, worst 80.6%, 0 above 90%
    rest of the tile 11974 GCells, worst 100.0%, 23 above 90%
    GCell layers over capacity in the whole tile: 0

The congestion check counts the derated tracks as free. At a bar of 80% the same route fails
with 9 GCells over, which shows that the check can fail.

Sign-off
--------

The first full run missed setup by -0.036 ns (2 endpoints) and had 13 input buffers over the
300 fF load limit (worst 347 fF). Load and setup margins at global routing and the repair in the
final stage followed. The second run passes every check but two:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func at slow / shift at slow
     - +0.0147 ns / +0.167 ns
   * - hold, func and shift at fast
     - +0.048 ns
   * - DRC, routing, LVS, antennas, grid
     - clean
   * - static IR drop
     - 0.233% (limit 1.0%)
   * - clock latency, skew, port skew, slew
     - 1.607 ns, 0.322 ns, 0.249 ns (limit 0.3), 62.7 ps
   * - power, workload at typical
     - 41.9 mW
   * - bench, coverage, mutants, gate-level simulation, equivalence to RTL and netlist
     - pass
   * - electrical, slew at slow in both modes
     - fail: ``_32090_/X`` 2.517 ns against 2.507 ns
   * - record
     - fail: no row in ``runs/signoff.csv`` yet

The slew miss is the port buffer behind the tie cell of the constant output ``ps_data[120]``.
Placement put the tie and its buffer about 1,900 um of wire from the port, and timing repair
does not treat a constant net. The flow read 2.094 ns at the port, where sign-off read 2.517 ns
at the driver, so only sign-off showed it.

ECO: constant outputs
---------------------

A scripted stage (``flow/tile/eco.tcl``) on the routed database moves the tie cell of each output
port that a tie drives through buffers onto the nearest run of fillers within 40 um of its port,
removes the buffers and the diodes on those nets, legalizes with every other cell locked, and
reroutes only the port nets. It stops (FLW-70) if any constant output is still buffered or too
far from its tie, which a scratch copy of its check showed on the database before the ECO
(16 faults). It ran in 638 s and changed the 16 constant outputs ``ps_data[0]``, ``[8]``, ...,
``[120]``: 16 ties moved, 16 buffers and 2 diodes removed, 16 nets rerouted, no DRC marker and
no antenna violation after it. The ties now stand 7.3 to 11.3 um from their ports, and
``ps_data[0]`` 32.8 um, since input buffers fill the tile's north-east corner.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - before the ECO
     - after the ECO
   * - worst slew at slow (limit 2.507 ns)
     - 2.517 ns, 1 pin over
     - 1.815 ns (``broadcast[299]_reg/D``), none over
   * - setup, func at slow
     - +0.0147 ns
     - +0.0326 ns
   * - hold at fast
     - +0.0482 ns
     - +0.0483 ns
   * - wire length
     - 2,048,046 um
     - 2,015,497 um
   * - power, workload at typical
     - 41.95 mW
     - 41.90 mW

The full sign-off after the ECO, run with ``--record`` at 5775a32, ends ``SIGNOFF PASS gsbf_tile``
with 27 checks passed (frozen, macros, rebuilt, levels, goals, faults and record not applicable
on this first recorded run). Its figures are in ``runs/signoff.csv``. The router also rerouted a
few neighbouring nets, so the tile's Liberty views moved by 1 to 3 ps. The branch of the ECO
that makes a new tie, for a tie that drives other cells too, never ran on this design.

The tall tile
-------------

The core's outline attempts took the tile from aspect 2.0 to 2.30 (die 654.72 x 1,485.54 um,
972,612 um2 against the 975,000 um2 goal), with a placement target of 0.66, since 0.70
diverged in global placement (GPL-0305) at 2.30, 2.33 and 2.36. The whole tile flow ran again in
``build/gsbf_tile`` at four threads (the first tile is kept in ``build/gsbf_tile_s8``), and its
constant outputs' tie cells now stand up to 80 um from their ports, since no filler gap lay
within 40 um of ``ps_data[0]``. The tile routes with no DRC marker and no antenna violation,
but it no longer signs off:

.. list-table::
   :header-rows: 1

   * - figure
     - first tile (5775a32)
     - tall tile
   * - slow setup after global route / detailed route / final
     - +0.057 / -0.149 / +0.035 ns
     - -0.151 / -0.291 / -0.868 ns
   * - slow setup at sign-off
     - +0.033 ns
     - -0.887 ns, 108 endpoints
   * - load misses at sign-off (300 fF)
     - none
     - 5 port input buffers, worst ``input323/X`` 326.1 fF
   * - history region after global route
     - worst 80.6%
     - worst 93.5%, 5 GCells above 90%

The failing paths run from the tied quadrant inputs (``tile_qy``, ``tile_qx``) through the tap
adders under their one-period bound. The final stage's repair on extracted parasitics made them
worse: it split the inputs' fanout behind a ``buf_1`` that drives 184 fF at 1.16 ns of slew, the
weak-buffer case that the core's ECO already keeps out of repair. The load misses are port input
buffers that the same repair leaves alone. The history band is 639 um wide instead of 685 um at
the same cell count, and five GCells in it rose above the 90% bar. These three stand in
``signoff/pending`` (``gsbf_tile:slack``, ``gsbf_tile:electrical``, ``tile_history_congestion``).
The next tile run needs the weak buffers kept out of the final stage's repair, the port buffers
sized there, and a taller or sparser history band; it was not made in this session, since the
core's closure run already stood on this tile.

The tall tile, second run
-------------------------

The second run of the tall tile (``make tile`` at 24ccd71 and after, four threads, pinned as
``TILE_THREADS``) makes the three fixes named above:

- Port buffers. The tile's inputs with more loads than the fanout limit of 8 (``rst_n``,
  ``tile_qx``, ``tile_qy``; ``scan_en`` has no port buffer, being under case analysis) get a
  ``buf_4`` port buffer (1.2 pF) in place of the ``buf_1`` (0.3 pF) that ``buffer_ports``
  gives. A first try gave every input a ``buf_4``: the 518 input buffers then crowded the
  north strip, where the broadcast enters, and global routing overflowed there (116 GCell
  layers, all at y 1,425 to 1,469 um), so that try was stopped at global route.
- Final repair. The final stage keeps ``buf_1``, ``buf_2`` and the delay cells out of load and
  setup repair, as the core's ECO does, and gives the delay cells back to hold repair.
- History band. ``TILE_HISTORY_SPREAD`` goes from 1.35 to 1.45, which gives the band 7% more
  height for the 7% of width that the taller outline took. Both spreads ran side by side to
  global route with the other two fixes, in folders of their own:

.. list-table::
   :header-rows: 1

   * - history region after global route
     - spread 1.35
     - spread 1.45
   * - worst GCell
     - 90.6%
     - 88.9%
   * - GCells above 90%
     - 5
     - 0
   * - band, y
     - 472.5 to 1,009.3 um
     - 461.2 to 1,020.6 um

The run at 1.45 was kept. Its figures, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - tall tile, first run (f621bdf)
     - tall tile, second run
   * - slow setup after global route / detailed route / final
     - -0.151 / -0.291 / -0.868 ns
     - +0.059 / -0.134 / +0.032 ns
   * - fast hold, final
     - not recorded
     - +0.050 ns
   * - load misses in the final stage's report
     - not recorded
     - none
   * - final stage's ECO
     - not recorded
     - 28 cells added, 1 changed, 57 nets routed again
   * - routing markers, nets over the antenna ratio
     - 0, 0
     - 0, 0
   * - history region after global route
     - worst 93.5%, 5 GCells above 90%
     - worst 88.9%, none above 90%

The whole flow took about 41 minutes at four threads on this machine (detailed route 21).

``signoff run signoff/gsbf_tile.toml --record`` on this tile at 32d5d93 (with the spread of 1.45
then still uncommitted in the Makefile; it is committed with this record) gave ``SIGNOFF PASS gsbf_tile: 28 passed`` after the three pending rows of
the first run were removed, which sign-off had failed as rows with nothing under them. Its
figures, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - tall tile, second run
   * - setup, slow, func / shift
     - +0.101 / +0.123 ns
   * - hold, fast, func and shift
     - +0.030 ns
   * - electrical, gatesim, DRC, LVS, routing, antenna
     - pass (gatesim 24 of 24)
   * - static IR drop
     - 0.165% (1.98 mV)
   * - clock skew, port skew, clock-pin slew
     - 0.373 ns, 0.270 ns, 62.9 ps
   * - clock arrival at the registers, slow / typical / fast
     - 1.732 / 1.080 / 0.720 ns
   * - placed cells, cell area, utilization
     - 41,645, 534,237 um2, 56.8%
   * - power (bench workload)
     - 42.6 mW

The tall tile, third run
------------------------

The history's clock gate is open during reset since fa0f639 (``runs/core_route.rst``, Gate-level
bench from a random start), which adds one gate input to the tile. With it, global placement at
the target of 0.66 diverged (GPL-0305). Targets of 0.65 and 0.67 both converged, and both kept the
history region under the bar after global routing (87.1% worst at each). 0.65 was kept, since it
was the one already running on toward routing, although 0.67 read better at global route (+0.026
against -0.118 ns on one broadcast input). The final stage's repair closed the gap.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - slow setup after global route / final stage
     - +0.059 / +0.032 ns
     - -0.118 / +0.063 ns
   * - history region after global route
     - worst 88.9%
     - worst 87.1%
   * - sign-off setup, slow, func / shift
     - +0.101 / +0.123 ns
     - +0.071 / +0.112 ns
   * - sign-off hold, fast
     - +0.030 ns
     - +0.044 ns
   * - static IR drop
     - 0.165%
     - 0.150% (1.80 mV)
   * - clock skew, port skew, clock-pin slew
     - 0.373 ns, 0.270 ns, 62.9 ps
     - 0.358 ns, 0.278 ns, 66.0 ps
   * - register clock arrival, slow / typical / fast
     - 1.732 / 1.080 / 0.720 ns
     - 1.726 / 1.077 / 0.718 ns
   * - placed cells, cell area, routed utilization
     - 41,645, 534,237 um2, 56.8%
     - 41,634, 534,497 um2, 56.9%

``signoff run signoff/gsbf_tile.toml --record`` at 118892e gave ``SIGNOFF PASS gsbf_tile: 28 passed``,
with the gate-level bench 24 of 24. The tile flow took about an hour this time, 37 minutes of it in
detailed routing, while the core's runs shared the machine.

Not checked
-----------

- The stricter antenna deck of the kit's closing notes was not run.
- The final utilization line of the flow counts fillers (100%). The placed cells fill 56.5%.
- The fast hold margin is +0.048 ns with the 50 ps uncertainty on top. The flow's 50 ps hold
  margin is a setting, not derived in a document.
- The flow scales resistance and capacitance by 11% for its corners, where sign-off scales only
  capacitance, by 1.12 and 0.88. The flow's final slow slack read about 20 ps better than
  sign-off's.

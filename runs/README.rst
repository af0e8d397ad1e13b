Runs
====

One row for each flow run that decided something. Slack figures are at the slow corner with 5%
derates, 215 ps setup and 50 ps hold uncertainty and ideal clocks, from placement parasitics.
No run has been routed yet, so overflow is from the congestion probe and there are no DRC counts.
The record of each run is in the file named in the last column.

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

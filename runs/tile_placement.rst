Tile placement: outline at 54% and history congestion
=====================================================

The tile is placed in three bands. The history file (sample flops, the eight read ports'
multiplexers and their read registers) takes the middle band, beam units 0 to 3 the band above
and units 4 to 7 the band below. The congestion requirement is that no GCell of the history band
is above 90% usage after global routing (``make congestion-tile``). Utilization is the tile's
standard-cell area over its core area, and the 54% target holds for the placed tile.

All runs are at the slow corner with derates and ideal clocks, with six threads. The first run
is the committed flow at 90b9025. The others ran on the working tree at e4e046c, with
``Makefile``, ``flow/tile/floorplan.tcl``, ``flow/tile/global_place.tcl``,
``flow/tile/congestion.tcl`` and ``flow/check_floorplan.tcl`` modified as described below.

Outline
-------

The committed floorplan held the synthesized area (436,432 um2) at 54%. Scan replacement, port
buffers and repair then grew the cell area to 508,163 um2, a factor of 1.163, so the placed tile
came out at 62.8%. The floorplan is now sized for the synthesized area times that growth
(``TILE_PLACED_GROWTH`` in the Makefile), with the core height twice its width:

- die 700.80 x 1387.26 um, core 685.44 x 1372.14 um (was 635.52 x 1319.22 um),
- expected placed area 507,571 um2, 54.0% of the core,
- placed 508,644 um2 in 39,740 cells, 54.1% (a growth of 1.165).

``flow/check_floorplan.tcl`` now holds the placed tile to 54% plus one point, and the floorplan
to 54% within 0.5 point once its cells are multiplied by the growth setting. On a copy of the
old database (``build/f3/old``) it fails both items::

    FAIL  gsbf_tile  utilization/placed       62.8% (508163 um2 of cells in 808751 um2, 5.7 points of it from scan flops), at most 55.0%
    FAIL  gsbf_tile  utilization/floorplan    the floorplan's cells times 1.163 fill 62.8% of it, target 54.0% within 0.5

On the new placed tile it passes with 54.1%, and on the global placement that CI checks with
51.8%.

Divergence at the new outline
-----------------------------

With the committed placement settings (target density 0.62, history band 1.25 times its share)
global placement at the new outline stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

The unit bands were at 60.7% with the placer's pin-density allowance, under a target of 0.62, so
the overflow stayed near 0.12 while the penalty grew without bound. In the old outline the same
bands were at 70.8%, above the target, and the placer had raised their target to 0.71 by itself
(GPL-0302). A target of 0.70 (run 3), or history and unit bands at equal share under 0.62
(run 4), converged. Both placed at 54.1% but still had 9 and 7 history GCells above 90%, with
the worst at 93.5%.

Congestion diagnosis
--------------------

We dumped the usage of every GCell and the global-route guides of run 4 and classed the nets by
what they connect:

- The history band averaged 55% usage (99th percentile 84%). The load is local.
- Its 24 GCells above 85% held cells at a density of 0.69 with 14.6 pins each, against 0.55 and
  7.6 for the band as a whole.
- In those GCells Metal2 was full (4.7 free tracks a GCell after the 0.65 adjustment), Metal3 was
  at 85 to 100% and Metal4 at 62 to 92%.
- Most of their demand was history-internal: each sample bit's inverter driving one NAND2 in
  each of the eight ports' multiplexers (12.1 guide segments a hot GCell, against 4.4 on
  average), the NAND2 and NOR2 trees of the multiplexers, and the repair buffers on the sample
  bits, ``rst_n`` and ``scan_en``. The broadcast to the southern units crosses the band on
  Metal4 at about 2.3 tracks a GCell.

The cause is the pin density of the read multiplexers where the placer packs them. The placer
fills each band to the one target density and leaves the spare room at the band's edges, so a
taller history band alone does not thin them out (which is why 1.25 and 1.5 did not help).

Fix
---

A partial placement blockage over the history band leaves 0.52 / 0.70 of its sites open
(``TILE_HISTORY_DENSITY`` 0.52 under ``TILE_PLACE_DENSITY`` 0.70), and the band takes 1.35 times
its share of the core so that its cells fit under that density. The blockage is removed after
global placement, with the regions.

The other candidates were weighed as follows:

- The layer adjustments are already those of the closing notes for IHP without Metal5 (0.65 on
  Metal2, 0.15 on Metal3 and Metal4), so they were left alone.
- Cell padding on the multiplexers was not tried. The global placer ignores
  ``set_placement_padding`` on instances (the movable area stayed at 542,847 um2 with one site
  on each side of every history cell), so padding would only act in legalization.
- Moving the read multiplexers and registers beside their beam units was not needed. It would
  send all 512 sample bits into both unit bands instead of 448 tap and read bits each way.

The placer charges the blockage to the other bands too, and raised their target to 0.89
(GPL-0302). The unit bands were no more congested for it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - utilization
     - history worst, above 90%
     - rest worst, above 90%
     - cells
     - cell area (um2)
   * - 1: committed outline and settings
     - congestion probe fails
     - +0.047
     - 0.000
     - +0.287
     - 62.8%
     - 93.5%, 14
     - 96.8%, 3
     - 39,713
     - 508,163
   * - 2: new outline, committed settings
     - global placement (GPL-0305)
     -
     -
     -
     -
     -
     -
     -
     -
   * - 3: new outline, target 0.70
     - congestion probe fails
     - -0.029
     - -0.750
     - +0.286
     - 54.1%
     - 93.5%, 9
     - 91.7%, 1
     - 39,732
     - 508,633
   * - 4: new outline, target 0.62, equal shares
     - congestion probe fails
     - -0.051
     - -0.405
     - +0.288
     - 54.1%
     - 93.5%, 7
     - 90.3%, 4
     - 39,733
     - 508,547
   * - 5: partial blockage, history band at 0.52
     - congestion probe passes
     - +0.011
     - 0.000
     - +0.287
     - 54.1%
     - 87.1%, 0
     - 90.3%, 3
     - 39,740
     - 508,644

Hold TNS is zero and global routing has no overflow in every run that placed. Run 5 is the one
in ``build/gsbf_tile``, and its abstract (LEF and the three Liberty views) was written from it.

What is open
------------

- Nothing is routed in detail, so there is no DRC count, and the 87.1% is the global router's
  figure.
- Three GCells in the northern unit band are at 90.3%. The requirement covers only the history
  band.
- ``input220/X`` (the input buffer of ``bc_data[281]``, which drives a southern broadcast register
  across the tile) is at its 0.30 pF limit with a slack of -0.00 pF after repair.
- Global placement reached its overflow target only after 3,062 iterations, with the density
  penalty at 5e29, as the committed run did. A small change of cell count or settings can tip it
  into GPL-0305 again.
- The growth of 1.163 was measured at the old outline. At the new one it was 1.165.

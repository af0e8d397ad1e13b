Core utilization attempts
=========================

The core's own cells fill 35.8% of its free area in run 10, against the 52% target. The die is
3,454 um wide whatever the bands are, because the row of four tiles (2,892 um), the west and
combine bands and the two output SRAM columns with their channel (428 um) stand side by side,
and the output columns (1,609 um high with their halos) and the weight SRAM row set a floor of
1,738 um on the core's height. Only the north band is free to shrink: every 100 um of it is
about 0.34 mm2 of free area. At 52% the placed own cells (546,875 um2) need 1.05 mm2, which the
floor of the outline (a north band of 181 um) gives almost exactly, at 49% to 50%. Each attempt
below took run 10's netlist and flow settings and changed only what its row names. They ran in
folders of their own at 3 or 4 threads (``CORE_DIR``), through the clock tree and global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - north band
     - own cells over free area
     - result
   * - first outline from the targets (run 6, before scan, output channel 100 um)
     - 181 um, no sparse strip
     - 1.01 mm2 free, which run 10's placed cells would fill to 54% (estimate)
     - global route: 414 GCells over at the weight SRAMs, 20 ``A_DOUT`` nets over 64 fF
   * - floor of the outline with the sparse strip
     - 185 um (``CORE_NORTH_BAND_MIN=181``), strip 100 um at 30%
     - 49% (estimate from the outline and run 10's placed cells)
     - global placement did not converge (GPL-1010 after 5,000 iterations), stopped in repair
   * - band cut by a quarter with the sparse strip
     - 245 um, strip 100 um at 30%
     - 41% (estimate from the outline and run 10's placed cells)
     - global placement did not converge (GPL-1010, overflow 0.63), stopped in repair
   * - same band, strip at 50% and placement density 0.70
     - 249 um
     - 40.9% placed (``check-floorplan``)
     - global route: 1,490 overflowing GCells, 448 of them at the weight SRAMs (worst 117% on
       Metal5), 6 ``A_DOUT`` nets over 64 fF (worst 72.8 fF); setup -9.31 ns on the global
       route's parasitics
   * - run 10 (kept)
     - 306 um, strip 100 um at 30%
     - 35.8% placed
     - global route: 9 GCells over on Metal4, none at the SRAMs; routed with no violation

The last attempt's global route::

    Metal3          344195        196368           57.05%             2 /  0 / 187
    Metal4          336118        129486           38.52%             1 /  2 / 760
    Metal5          924430        283597           30.68%             3 /  2 / 518
    Total          1883912        750868           39.86%             7 /  5 / 1490
    weight SRAMs: 10992 GCells, 448 overflowed, worst usage 117% (Metal5 at 1987 1663 um)

The north band carries the 448-bit broadcast along the whole row to the tiles' north pins, the
weight SRAMs' pin rows (about 200 pins each) and the pointing logic's own wiring, and every attempt below about
300 um either overflowed there or could not be placed at all. The target therefore stays open at
35.8%, limited by the wiring in the north band. The outline's aspect (1.84) moves the other
way as the band shrinks (1.97 at 185 um), since the width is fixed, so the two targets cannot
both be approached by the band. Narrower and taller tiles would shorten the row, but the die
area, and with it the free area, stays about the same, since the tiles' area is fixed by their
own 54% target, and the weight SRAMs would then need a 2 x 2 block with a taller band.

Cause of the north band's overflow
----------------------------------

The three attempts above vary one setting of one arrangement, the band's height, and count as
one attempt. The congestion they met has one main cause, the 448-bit broadcast, which we read
from the 249 um attempt's global route (``gsbf_core_u3``, 1,490 overflowing GCells) and from run
11's (306 um, 5 GCells) with a script over the global router's guides:

- Every ``bc_data`` bit runs from its register in the band to the north pins of all four tiles,
  so every vertical cut through the band between ``u_tile0``'s pins and ``u_tile3``'s is crossed
  by all 448 bits. Counting only the last segments (the nets on the tiles' pins), 503 to 518
  horizontal guides on Metal3 and Metal5 cross each cut over ``u_tile1`` and ``u_tile2`` in the
  249 um band, against about 100 for the pointing and weight memory logic and 50 for the weight
  SRAMs' pins. At the router's derating the band carries about 3.2 horizontal tracks a micron, so
  the broadcast alone takes about 160 um of it.
- The overflow lies over ``u_tile1`` and ``u_tile2`` (x 800 to 2,400 um) through the whole band
  height, horizontal and vertical alike. Of the 4,332 nets through overflowing GCells, traced
  back through repair's buffers to the cell that drives them, 1,457 carry the broadcast
  registers' outputs, 534 the weight SRAMs' read data, 513 other pointing logic, 345 the staging
  registers, active words and accumulators, and 163 the AHB write data to the SRAMs.
- The broadcast register of beam unit u selects between beams u and u + 8, whose words and
  accumulators stand under weight SRAMs k and k + 2, so the registers gather between them in the
  middle of the band, with their repeaters and their inputs from both halves. The sparse strip
  above the tiles leaves this logic less room, and a lower band packs it denser in the middle.

The weight SRAMs' pin rows add little horizontal demand (their nets are short and vertical), so
moving them out of the band relieves its pin access but not the broadcast's tracks.

Attempts that change the arrangement
------------------------------------

Three runs from the plan's outline attempts (Gingersnap-BF plan, Outline attempts) went through
the tree and global route side by side, each in a folder of its own at three threads, with the
tall tile (aspect 2.30, 654.72 x 1,485.54 um) from ``build/t_tall_a``. Placed utilization and
aspect are from ``make check-floorplan`` on each placed database, the rest from each run's
``reports/groute.txt`` and global-route log.

.. list-table::
   :header-rows: 1

   * - attempt
     - die, aspect
     - placed utilization
     - global route overflow
     - slow setup after global route
   * - run 11 (kept until now)
     - 3,454 x 1,879 um, 1.84
     - 36.0%
     - 5 GCells (Metal4), none at the weight SRAMs
     - -6.315 ns
   * - ``a4``: tall tile, 306 um band, broadcast registers held
     - 3,264 x 1,977 um, 1.65
     - 36.9%
     - 10 GCells (Metal4), 2 at the weight SRAMs' edge (capacity 0, usage 1)
     - -0.985 ns
   * - ``a5``: tall tile, 257 um band, broadcast registers held
     - 3,264 x 1,928 um, 1.69
     - 42.1%
     - 7,208 GCells, 1,778 at the weight SRAMs (worst 140% on Metal4)
     - -6.126 ns
   * - ``a6``: tall tile, weight SRAMs in a 2 x 2 block, 183 um band
     - 3,264 x 2,143 um, 1.52
     - 27.7%
     - 8,832 GCells, 2,294 at the weight SRAMs (worst 147% on Metal4)
     - -9.568 ns

``a5`` shows that spreading the broadcast registers does not free the band: below about 300 um
the band still overflows, now over the weight SRAMs' pin rows, where the staging and AHB paths
that the held registers pulled along the row cross the broadcast. ``a6`` moves the pin rows out of
the band, but the block's channel and the band under it overflow instead, and its outline leaves
0.7 mm2 of free area beside the block; its scan chain 4 also failed to close in the floorplan
check (``scan_in[4]`` stops at one net), which was not followed up. Neither improves on a lower
band, which is why both targets stay open.

``a4`` is adopted. It meets the aspect (1.65 within 1.6 +-0.1), keeps the band that routes, and
its placed utilization (36.9%) is a little above run 11's. The review of the tall tile (Gingersnap-BF
design review, Floorplan review of the tall tile) found that holding the broadcast registers drew
the weight words away from their SRAMs, so the closure run (run 13) leaves them free. The three
arrangements of this section and the band heights of the earlier one make three attempts at 52%,
and ``core_utilization`` stays pending at the best routable figure.

Arrangements not run
--------------------

The issue's other candidates were worked through on the floorplan script's arithmetic
(``flow/core/floorplan.tcl``) and not run, since by that arithmetic none of them reaches the goal
with the tile that signs off today. The figures below are that arithmetic, not layout results.

- What the goal leaves. The die is the core plus 7.68 um of margin left and right and 7.56 um
  above and below. At 6,040,000 um2 and today's width of 3,264 um the die may be 1,850.5 um high,
  which leaves a north band of 179.5 um (core 1,835.4 um less the south band of 41.58 um, the
  tile of 1,485.54 um and the weight row of 128.78 um). The row of four weight SRAMs
  (3,217.92 um with halos) sets the least core width, 30.7 um under today's, and at that width
  the band could be 197.1 um. The script's broadcast floor is 174.2 um (448 bits on Metal3 and
  Metal5 at the router's derating, with a quarter more for the band's own wiring). The band
  routes at 306 um, and 257 um overflowed in 7,208 GCells (``a5`` above).
- The broadcast over the tiles on Metal5. The tiles block Metal2 to Metal4, so over a tile the
  core has Metal5 alone, which runs east to west. A bit carried over the tiles would have to
  leave the band southward in a tile channel, the west band or the combine band on Metal2 or
  Metal4, and end on a tile pin open from above. A 29.76 um channel holds 62 vertical tracks on
  each of Metal2 and Metal4, about 75 of them usable at the router's adjustments (0.65 and 0.15),
  so the three channels and the west band give about 300 tracks against 448 bits, before the
  clock trunk, the reset and the repeaters that already stand there. The channels would have
  to widen by at least 60 um in total for the 148 missing tracks, and more for what stands there
  now. The band would then hold the pointing logic, the weight SRAMs' pins and the AHB write
  data without the broadcast; how little band that needs was not measured. With a band of
  150 um and 90 um more width the die would be about 3,354 x 1,821 um, 6.11 mm2 (estimate). The
  tile would need its broadcast pins open from above, on Metal4 inside its outline with no
  obstruction over them, and a new sign-off, and the core a new closure. It was not run.
- The output SRAMs in another place. Out of the east columns, the tile row with its west and
  combine bands is 2,820.5 um wide, but the row of four weight SRAMs still needs 3,218 um, so
  the core narrows by at most 30.7 um. The four output SRAMs would then need a second row of
  their own (128.78 um and a band for their logic), which makes the die taller by more than it
  gains in width.
- A narrower, taller tile. Below 646 um of width the weight row sets the core's width, so a
  narrower tile gains at most the same 30.7 um.

At today's arrangement the goal leaves the band below the 257 um that overflowed, and moving the
output SRAMs or narrowing the tile makes the die no smaller. Carrying the broadcast over the
tiles comes nearest, by estimate still above the goal, and needs a new tile.
The die-area goal and the utilization target therefore stay pending, limited by the broadcast's
448 bits along the north band.

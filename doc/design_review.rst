Design review
=============

The plan was reviewed against the requirements before any design work, by reading concrete cases
through it. The covers of the OP, LE and R2 rows were read again against the bench code after
core run 19 (every named bench run passes on its RTL; OP-3 and LE-5 were corrected to what the
bench does; LE-5's sweep was made self-checking after that), and the BU rows' figures follow
run 19, whose placement and global route runs 21 and 22 keep; release 1.4's ``make signoff``
from an empty folder rebuilt run 22 byte for byte, so the rows' figures hold for a clean build. A second reading of the plan added cases R2-1 to R2-4. Each row gives the failing case,
its severity, the fix now in the specification, and the testbench run or flow run that covers it.
Testbench runs are named by their ``+test=`` value (``tb/gsbf_tb.sv``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - OP-1
     - One extra broadcast or feed stage, or one extra partial-sum stage on one tile, makes a beam
       read the wrong sample or adds beam u of one tile to beam u + 8 of another.
     - serious
     - Stages are added only in balanced sets. The tile registers every input and output, and the
       core carries a slot tag that is balanced against the data path.
     - ``datapath``: samples back to back, second-cycle beams at taps 0 and 7, every beat against
       the model
   * - OP-2
     - With ``bo_ready`` high the first enabled edge loads stale SRAM output, and a framer that waits
       for ``bo_valid`` never drains.
     - serious
     - Address 0 is read when the bank becomes full, the SRAM output stage keeps a valid bit, and
       the read register loads on valid and (``bo_ready`` or not ``bo_valid``).
     - ``stream``: a sink that raises ``bo_ready`` only after ``bo_valid``, and ``workload`` with
       ``bo_ready`` held high, every beat checked
   * - OP-3
     - A long stall let frame F+2 overwrite a full frame F that was not yet draining.
     - minor
     - A bank is free only when empty. A frame whose bank is full or draining is dropped and
       counted.
     - ``stream``: the drop count and every delivered frame against the model; the run drops
       5 frames (13 delivered) and fails below two
   * - OP-4
     - Reading the 48-bit sample count in halves across a carry gives a count 2^32 off.
     - minor
     - Reading the low word captures the high word.
     - ``registers``: low-then-high reads while the high word is 0, since a carry of the low word
       needs 2^32 slots at the top level. The carry is reached by the unit bench
       ``tb/gsbf_count_tb.sv`` in CI, which starts the count just below the carries of bits 16
       and 32 and the 48-bit wrap (96 read pairs, 5 across the bit-32 carry).
   * - OP-5
     - At 6 or 7 beam units the low output SRAM would hold beams of both cycles.
     - minor
     - The low half holds the first cycle's beams and the high half the second cycle's.
     - model and testbench index beams by ``BEAM_UNITS``
   * - OP-6
     - An element phase just below one turn rounds to eight eighths and must give k = 0.
     - minor
     - The phase index is taken modulo 8.
     - ``datapath``: element phases just below one turn

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LE-1
     - A reset of one side clears the held transfer that the other side is capturing.
     - serious
     - Held address, data, direction and read data have no reset. Only request, acknowledge and
       state flops are reset.
     - ``crossing``: each reset alone at minimum length at every ``clk`` edge across a write and a
       read
   * - LE-2
     - A lone beat or a reset between beats pairs with a stale beat 0 and issues overlapping slots.
     - serious
     - A held flag set by ``smp_first`` and cleared at slot issue and by reset. A beat 1 without
       it, or a repeated ``smp_first``, is a counted framing error.
     - ``framing``
   * - LE-3
     - ``bo_valid`` waits for ``bo_ready``.
     - serious
     - As OP-2.
     - ``stream``
   * - LE-4
     - A dropped frame is invisible at the port, so the framer stamps every later frame early.
     - serious
     - ``bo_frame`` carries the frame number on every beat.
     - ``stream``: ``bo_frame`` across each drop
   * - LE-5
     - The switch compares against a live count written in two halves, and a pointing write during
       the load mixes two pointings.
     - serious
     - Arming copies the next pointing and the switch count. Comparison and load use the copy, and
       arming again restarts the load.
     - ``pointing``: registers rewritten while armed, a second arm while armed and staged, count
       already past, arms swept late against the switch (ten trials, which must end both late
       and on time by STATUS). A probe outside the bench put three of the ten with the count
       passing during the load, 2 to 5 cycles after the arm; the bench itself cannot tell those
       from a count already past, and the six trials before f3df025 reached none of them. A
       re-arm during the four-cycle load cannot reach the
       core, since the next AHB access arrives more than ten ``clk`` cycles after an arm
       (Gingersnap-BF interface, Pointings), and no run reaches it.
   * - LE-6
     - A short core reset lets the core perform a request already answered ERROR.
     - minor
     - The core accepts a request only after seeing it low since its reset ended, and the
       ``rst_n`` minimum length covers the AHB side's reaction.
     - ``crossing`` and ``resets``: ``rst_n`` at its minimum length in each cycle of a transfer,
       an access in the first cycle after each reset, and both resets at minimum length from random
       traffic

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BU-1
     - Tile area was underestimated, leaving no room for the output SRAMs.
     - serious
     - Tile area estimated at 0.78 to 0.95 mm2, shared row and column terms for the tap and phase
       adders, outline from the first synthesis.
     - first synthesis cell and area counts per unit (Gingersnap-BF plan, Sizes)
   * - BU-2
     - Core utilization was undefined, and the outline did not meet it.
     - serious
     - Core utilization is the core's own cells over the area left by tiles, channels, SRAMs and
       halos. The bands are sized to 52% of it.
     - floorplan check in CI on the placed core. It holds the placed core to 52% and fails below
       51% unless the miss stands in the pending list: run 19 placed 38.2% and is listed there
       (``core_utilization``), and its aspect of 1.65 passes.
   * - BU-3
     - The northern weight SRAMs of a 2 x 2 block cannot escape.
     - serious
     - A placement channel of at least 100 um between the two rows holds the northern pair's
       registers.
     - core global route, ``make check-bu3`` (``runs/core_route.rst``). The weight SRAMs sit in
       one row on the north edge, so no northern pair exists. Each ``A_DOUT`` net longer than
       120 um has a buffer beside the SRAM pin. On the tall tile's floorplan, run 19's global
       route has no overflowing GCell at the SRAMs and its worst ``A_DOUT`` load is 31.5 fF
       (64 fF allowed), and ``make check-bu3`` passes on it (run 17: 52.2 fF). Run 10, before the buffers, had 3
       loads over 64 fF at global route and 40 at its sign-off (slow corner).
   * - BU-4
     - Metal5 straps run parallel to the rotated output SRAMs' Metal4 supply stripes and miss them.
     - serious
     - A macro grid of vertical TopMetal1 straps with stacked vias over the rotated SRAMs.
     - core power grid run (every SRAM supply pin on the grid, ``runs/core_pdn_excerpt.txt``), and
       the routed core's sign-off grid, IR and macros checks, which pass (first at dab2939, and on
       run 19)
   * - BU-5
     - A uniform strap pitch can miss the VDD! band of a weight SRAM.
     - minor
     - One strap in each band, VDD! (y 0 to 38.8 um) and VDDARRAY! (y 45.5 to 118.8 um).
     - sign-off grid check
   * - BU-6
     - An SRAM read leaves about 1 ns to reach the west band.
     - minor
     - Each SRAM's selected half of the AHB read word is registered beside it, and the four are
       merged one cycle later. The half-word registers are held beside their SRAM in global
       placement, and each weight SRAM is clocked three buffer levels above its leaf.
     - the core's setup at sign-off. Run 13 missed it by 0.439 ns with SRAM 3's registers placed
       up to 1.8 mm from the SRAM. Run 14's trials took these paths off the worst list at global
       route (``runs/core_route.rst``, Run 14: trials at global route). Run 16's sign-off still missed it on SRAM 1 (10 half words and 4 staged words, worst -0.22 ns). Run 17's sign-off meets it: no SRAM read is among its misses. Run 19's sign-off meets setup
       on every endpoint.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - ``rst_n`` falling just before a ``clk`` edge clears the flops that drive a weight SRAM inside
       its setup window, so a stored pointing can be damaged without any flag.
     - serious
     - The core enters reset on ``clk`` edges, through a synchronizer, and the weight SRAMs'
       enable and write registers take that reset synchronously, so every SRAM input changes only
       after an edge and is timed. The weight memory keeps its contents across ``rst_n``.
     - ``registers``: ``rst_n`` during a pointing load and during AHB weight writes, then every
       weight read back and a pointing armed and checked. The reset-to-SRAM paths are data paths
       that sign-off's setup and hold checks time, and ``make check-sram-reset`` fails on any
       register with an asynchronous clear or preset at a weight SRAM pin.
   * - R2-2
     - The beam output budget leaves about 2.3 ns from the clock edge, and a clock trunk from the
       west edge plus the tile insertion delay would use most of it.
     - serious
     - The port budgets count from the mean clock arrival at the registers, not from the ``clk``
       pin, so the insertion delay is not part of them. What remains is the skew of the port
       registers against that mean.
     - sign-off clocks check (port registers within 3% of the period or 500 ps of the mean) and
       output slack after the clock tree; both pass on runs 19, 21 and 22
   * - R2-3
     - An arm performed in the cycle in which the previous switch is due can lose either pointing.
     - minor
     - The due switch completes with the old staged words, and the new arm is kept.
     - ``pointing``: an arm written to land on the switch slot, both outcomes checked against the
       model
   * - R2-4
     - ``enable`` has no defined effect on the sample count, so frame numbers and switch counts are
       ambiguous, and clearing it mid-frame is open.
     - minor
     - The count, the history and the phases advance with every slot regardless of ``enable``. A
       frame starts only at a multiple of 256 with ``enable`` set, and a started frame completes.
     - ``enable``

Floorplan review of the tall tile
---------------------------------

The tall-tile arrangement of the plan's outline attempts (tile at aspect 2.30, row of four weight
SRAMs, capture registers held in the combine band, partial-sum repeaters in the tile channels)
was reviewed against the requirements and the plan before its closure run, on the attempts'
databases at the tree stage (``build/a4``, ``build/a5``, ``build/a6``). Fault rows were found and
shown there, and the fix column gives what the closure run (run 13) took from them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FP-1
     - With the broadcast registers held above their tiles, the active and staging words follow
       them along the row, away from their SRAMs: 236 SRAM-to-staging endpoints fail at the tree
       stage (-0.544 ns) in the 300 um band and 422 in the 257 um band, against 4 in run 11.
     - serious
     - The broadcast registers are left free at the 306 um band (``CORE_BROADCAST_ROWS`` 0).
       A lower band that needs them held would need the staging and AHB read registers held
       beside their SRAMs too.
     - core setup at the tree stage and after the ECO (``runs/core_route.rst``, run 13)
   * - FP-2
     - The core reset tree grouped ``u_tile3``'s reset pin with registers in the east columns, and
       the reset reached the tile by way of the north band (-0.385 ns at the tree stage in the
       257 um band, +0.086 ns in the 300 um band).
     - serious
     - The tiles' reset pins stay on the synchronizer's net, outside the tree.
     - core setup (reset to tile pins) after the ECO
   * - FP-3
     - The slot issue from the south band to the broadcast registers and accumulators crosses the
       taller tile: 360 failing endpoints (-0.610 ns) at the tree stage in the 257 um band with
       the registers held, 63 (-0.160 ns) in the 300 um band, 126 (-0.215 ns) in run 11.
     - minor
     - None at the 306 um band. A lower band would take a spare pipeline cycle on both the
       broadcast and the feed, as the plan's pipeline rules allow.
     - core setup after the ECO
   * - FP-4
     - The die-area goal (6,040,000 um2) needs a north band of about 180 um at 3,264 um of width,
       below every band that has routed. The tall tile's outlines are 6.45 mm2 (306 um band) and
       6.29 mm2 (257 um band).
     - serious
     - None found. The goal stays pending (``gsbf_core:goals:die_area_um2``).
     - sign-off goals
   * - FP-5
     - The floorplan report's free area leaves out the sparse strip, which the project's
       definition counts (1.05 against 1.32 mm2 in the 257 um attempt), and the band of that
       attempt came from its command line (250 um), not from the script's cell sizing (145 um).
     - minor
     - The plan quotes the free area by the definition, as the floorplan check measures it, and
       names each attempt's settings.
     - ``make check-floorplan``
   * - FP-6
     - ``bo_data[74:64]`` stand 8.7 to 64.9 um above their ``A_DOUT`` rows, and the 20 status
       pins do not fit in the 17 um between the low and high SRAMs.
     - minor
     - None. The pins keep off the supply pins' heights, which pushes them up.
     - output port timing (sign-off)

The review also found the ports on their planned edges, the sample pins midway between the feed
pins they reach, channels of 29.76 um between tiles and 150.24 um between the output columns,
every capture register in the combine band, every partial-sum repeater in a channel within
7.4 um of its pin's height, no cell in an SRAM halo, and the weight SRAMs' straps on their
VDD! and VDDARRAY! bands.

Clock power review
------------------

The clock changes made for lower power (the tile's tree with 65 um clusters, a buffer every
200 um and no dummy loads; the core's trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with leaves
sized from their slew, and ``sg13g2_buf_4`` pads in the trunk) were each reviewed against the
requirements and the plan's new clock paragraph before their first decided run, by working
cases through them. Both were then routed: the tile's missed its sign-off at two ports and the
core's (run 23) missed hold at the output SRAMs' enables by 0.015 ns (``runs/power.rst``), so
the plan keeps release 1.4's trees for now. The tile's and the core's reviews found these faults. Cases that were worked and hold:
the tile boundary in flat timing (over 1.8 ns of room on the boundary budgets against 0.8 ns of
worst port-register skew), the on-chip variation inside the tile (0.142 against 0.160 ns),
scan shift at 40 ns, fanout, the pads' tracking between corners (under 0.1 ns at the fast
corner for the tiles' extra 0.35 ns of pads, against the 0.5 ns port-skew bar), and the weight
SRAMs' lift, which clocks them earlier with slower levels.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - The plan's tile insertion of 1.43 to 1.77 ns came from an early tile run (5775a32), so the
       cut to 1.42 ns read as a mean against a maximum, and the new tree had no spread,
       fast-corner or port-skew figure.
     - minor
     - Release 1.4's tree stage gives 1.52 to 1.83 ns, mean 1.78 ns (slow); the plan's table
       is replaced by the new run's figures at both corners.
     - tile sign-off (port skew at every corner), the tile's clock report
   * - CK-2
     - A branch buffer of the tile or the core can drive two children 200 um away or more, and
       the core's leaves start at ``sg13g2_buf_4``; nothing but the register clock pins gets an
       ECO buffer, so a gate, an SRAM clock buffer or a halfway buffer over the slew bar would
       stay over it.
     - medium
     - Checked on the probes at the tree stage: register clock pins 70 ps (tile) and 89 ps
       (core) at the typical corner, and every other clock-net input of the core within 9 ps of
       release 1.4's tree at the same pins, the worst being the SRAM clock buffers' inputs
       (228 against 219 ps), which release 1.4 signed off with.
     - sign-off clocks (clock-pin slew) and electrical (slew) checks on the routed levels
   * - CK-3
     - A shorter tile insertion changes the macro's clock insertion, which the chip top must
       match.
     - minor
     - The integration note gives the new insertion at each corner from the release build.
     - ``make check-views``, ``doc/integration.rst``
   * - CK-4
     - The last pad of a chain drives the first ``sg13g2_buf_16`` stage, not another pad, and the
       plan named no corner for the taps' balance.
     - minor
     - The plan says so, and names the balance on the blend of the slow and scaled fast
       arrivals, which the trunk already used.
     - the tree stage's trunk report, the flat clock check

Gingersnap-BF plan
==================

Gingersnap-BF is the receive beamformer of the tile beamformer chip. It takes 2-bit complex
samples from the 64 elements of one 8 x 8 array tile at 70 MS/s, forms 16 beams by a delay and a
phase per element, and writes 4-bit complex beam samples into ping-pong output SRAMs that the
framer drains. It is a hard macro in IHP SG13G2 with a 140 MHz core clock and a 50 MHz AHB-Lite
fabric clock. What is seen at its ports and registers is specified in the Gingersnap-BF interface
note. This note gives the structure, the pipeline, the clocking and the floorplan, and derives the
main sizes and margins.

Structure
---------

The design has two levels. ``gsbf_tile`` is a hardened partition, laid out once and placed four
times as ``u_tile0`` to ``u_tile3``. ``gsbf_core`` holds the four tiles, eight SRAMs and the
core's own logic. The size of a tile is set by ``BEAM_UNITS`` in ``rtl/gsbf_pkg.sv``. The tile is
instantiated with no parameter override.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - function
   * - ``gsbf_ahb_slave``
     - core
     - ``hclk``
     - AHB-Lite slave, one transfer at a time through a four-phase handshake with held address and
       data
   * - ``gsbf_regs``
     - core
     - ``clk``
     - control and status registers, core side of the handshake
   * - ``gsbf_weight_mem``
     - core
     - ``clk``
     - four weight SRAMs, arbitration between pointing loads and AHB accesses
   * - ``gsbf_pointing``
     - core
     - ``clk``
     - arming, staging, the atomic switch, active words, sixteen phase accumulators, broadcast
       register
   * - ``gsbf_sample_in``
     - core
     - ``clk``
     - beat registers, beat pairing, sample counter, tile feed, slot issue
   * - ``gsbf_combine``
     - core
     - ``clk``
     - partial-sum capture, exact four-way sums, requantizer
   * - ``gsbf_out_buffer``
     - core
     - ``clk``
     - two banks of two output SRAMs, bank states, drain and output register
   * - ``gsbf_history``
     - tile
     - ``clk``
     - 16 elements x 8 samples x 4 bits in flops, one write port, one read port per beam unit
   * - ``gsbf_beam_unit``
     - tile
     - ``clk``
     - tap and phase per element, rotation, carry-save counter tree, partial sum
   * - wrappers
     - both
     -
     - ``gsbf_sram_256x64`` (``RM_IHPSG13_1P_256x64_c2_bm_bist``, BIST port tied off, ``A_DLY``
       tied high), ``gsbf_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``),
       ``gsbf_sync``, ``gsbf_reset_sync``

A sample takes a slot of two ``clk`` cycles. In the first cycle beam unit u of every tile forms
beam u, in the second beam u + ``BEAM_UNITS``. All four tiles work on the same beam in the same
cycle, each over its own 4 x 4 quadrant, and the core adds the four partial sums exactly.

Pipeline
--------

Edge 1 is the ``clk`` edge that takes beat 1 of a sample at the pins.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 1
     - beat register, beat 0 held
     - core, south band
   * - 2
     - slot issue, feed register, broadcast register for the first cycle's beams
     - core
   * - 3
     - tile broadcast and feed registers, broadcast of the second cycle's beams
     - tile edges
   * - 4
     - history write, tap and phase registers
     - tile
   * - 5
     - history read register
     - tile, beside each beam unit
   * - 6
     - rotation and first counter levels
     - beam unit
   * - 7
     - counter tree and final add, partial-sum register
     - tile east edge
   * - 8
     - partial-sum capture
     - core, beside ``gsbf_combine``
   * - 9
     - four-way sum
     - core
   * - 10
     - requantized beam bytes
     - core
   * - 11
     - SRAM write of the first cycle's beams (second cycle's at 12)
     - output SRAMs

The last beam of a sample is written at edge 12, against a limit of 15. The three spare cycles may
only be spent in balanced sets: the broadcast and the feed get the same number of added stages, and
every tile's broadcast, feed and partial-sum paths get the same count. The history write at edge 4
comes before both reads of the slot (edges 5 and 6), and the next write is at edge 6 at the
earliest, so both cycles of a slot see the same history.

Clocks and resets
-----------------

``clk`` runs at 7.142 ns and ``hclk`` at 20 ns, asynchronous to each other. In the ``shift`` mode
both run at 40 ns with ``scan_en`` and ``test_mode`` at 1. Only the AHB slave is on ``hclk``. The
two domains meet only at the handshake: a request and an acknowledge, each through a two-flop
synchronizer, with the address, data and direction held stable while the request is high, and
the read data held while the acknowledge is high. The core also sends a core-ready level through
a synchronizer, so that the AHB side can answer ERROR while the core is in reset.

The core enters and leaves reset on ``clk`` edges. ``rst_n`` goes through a two-flop synchronizer
without an asynchronous clear, and the registers that drive the weight SRAMs' enable and write
pins take the synchronized reset as data (the address and data registers have no reset). Every
register that drives a weight SRAM pin therefore changes only just after a clock edge, and the
reset reaches those pins through ordinary paths that sign-off's setup and hold checks time.
``make check-sram-reset`` lists those registers and fails on any with an asynchronous clear or
preset, since the timer follows no path through those arcs. This keeps the stored pointings
intact across a core reset. The ``hclk`` domain uses an ordinary synchronizer that asserts at
once and releases on the second edge. In test mode both synchronizers are bypassed, so that shift
never resets a flop. The tile receives the core's synchronized reset.

Clock gates (``gsbf_clock_gate``) load the wide registers that change rarely: the history, the
staging registers and the active words. Their test enable is ``scan_en``.

Test
----

Scan replaces every flop and stitches chains by location, one clock domain a chain. Each tile has
two chains. The core has six scan chains: one for each tile, which runs through the tile's two
chains and a share of the core's ``clk`` flops, one more for ``clk`` flops, and one for the
``hclk`` flops.

The core has a self-checking testbench written from the interface note against a bit-exact
reference model. It tests each tile where it stands. Its workload run prints
``FIGURE beams_per_cycle`` over whole frames at steady state, where 16 beams every 2 cycles is 8.0.

Sizes
-----

Cells and areas below are from the first synthesis of the full design (``make synth-tile`` and
``make synth-core``, ``flow/synth.tcl``, slow corner, 7.142 ns), before scan and placement repair.
Buffers are those that ABC inserts, which the flow removes before placement.

.. list-table:: Tile at 8 beam units
   :header-rows: 1

   * - unit
     - copies
     - cells
     - ABC buffers
     - cells without them
     - area (um2)
   * - ``gsbf_history``
     - 1
     - 13,056
     - 1,088
     - 11,968
     - 137,171
   * - ``gsbf_beam_unit``
     - 8
     - 24,990
     - 1,199
     - 23,791
     - 290,736
   * - tile top (input and output registers)
     - 1
     - 504
     - 0
     - 504
     - 25,131
   * - total
     -
     - 38,550
     - 2,287
     - 36,263
     - 453,038

.. list-table:: Core's own logic
   :header-rows: 1

   * - unit
     - cells
     - ABC buffers
     - cells without them
     - area (um2)
   * - ``gsbf_ahb_slave``
     - 245
     - 8
     - 237
     - 6,272
   * - ``gsbf_regs``
     - 928
     - 53
     - 875
     - 14,121
   * - ``gsbf_weight_mem``
     - 1,731
     - 28
     - 1,703
     - 59,262
   * - ``gsbf_pointing``
     - 6,973
     - 522
     - 6,451
     - 126,456
   * - ``gsbf_sample_in``
     - 1,687
     - 73
     - 1,614
     - 39,403
   * - ``gsbf_combine``
     - 4,167
     - 111
     - 4,056
     - 69,603
   * - ``gsbf_out_buffer``
     - 1,391
     - 82
     - 1,309
     - 25,240
   * - core top
     - 7
     - 0
     - 7
     - 250
   * - total
     - 17,129
     - 877
     - 16,252
     - 340,609

The core's own count is close to the 15,000 cells of the estimate. The tile is about twice the
estimate of 18,000 cells, and its area (453,000 um2) lies inside the 420,000 to 510,000 um2 that
the unit list gave. Most of the difference in count is the mapping: the delay-oriented ABC script
builds the history read multiplexers and the tap adders from many small cells. Yosys's default
ABC script gave 23,277 cells and 396,858 um2 for the same tile, with the tap stage at about 80% of
the period before wires and derates.

``BEAM_UNITS`` was tried at 6, 7 and 8 with the flow's synthesis script.

.. list-table:: Tile size by beam units
   :header-rows: 1

   * - ``BEAM_UNITS``
     - beams
     - cells
     - cells without ABC buffers
     - area (um2)
   * - 6
     - 12
     - 29,166
     - 27,398
     - 347,646
   * - 7
     - 14
     - 33,854
     - 31,823
     - 400,320
   * - 8
     - 16
     - 38,164
     - 35,976
     - 442,920

Six beam units come nearest the 18,000-cell estimate, but they form 12 beams, 6.0 beams per cycle,
where the requirements ask for 16 beams every two cycles (8.0 beams per cycle). We therefore keep
``BEAM_UNITS`` at 8, the smallest value that keeps the function. The counts at 6 and 7 come from
runs of the same script on a copy of the package with the value changed.

Floorplan
---------

The tile is laid out first. The core is placed and its tree built from an abstract of the tile
after the tile's own clock tree, and sign-off reads the routed tile's views. The outlines below
are from ``runs/tile_placement.rst``, ``runs/tile_route.rst`` and ``runs/core_route.rst``.

Tile utilization is the tile's standard-cell area over its core area, and the 54% target holds for
the placed tile. Scan replacement, port buffers and placement repair add 16.3% to the synthesized
area, so the floorplan is sized for the synthesized area times 1.163. This gives a core of
685.44 x 1,372.14 um in a die of 700.80 x 1,387.26 um. The placed tile came out at 54.1%, and
the clock tree, hold buffers, diodes and routing repair took it to 56.5%.
The history file takes the middle band and the beam units the bands above and below it. Broadcast
pins are spread along the north edge, feed pins along the south edge, partial sums on the east
edge, and the clock, reset, quadrant and scan pins on the west edge. Every history bit drives eight
read ports, and the read multiplexers packed Metal2 full in the first run. A partial placement
blockage over the history band holds its cell density at 0.52, and the global router keeps a
tenth of the band's Metal3 tracks free, which holds every GCell of the band under 90% after global
routing.

The core places the four tiles in one row, west to east ``u_tile0`` to ``u_tile3``, with channels
of 29.76 um. The tile is the tall outline of 654.72 x 1,485.54 um (aspect 2.30, see Outline
attempts), and the row with the output SRAM columns is still over 3 mm wide, so the four weight
SRAMs sit in one row on the north edge, pins facing south onto the
pointing logic. The output SRAMs are rotated by 90 degrees in two columns at the east edge, facing
each other across a 150 um channel that holds the read registers and carries the SRAMs' write
and read data along its length. The south band holds the beat registers under the sample pins,
and the west band the AHB slave, the registers and the synchronizers. The north band is
305.92 um, which the broadcast, the pointing logic and the weight SRAMs' pin rows need, and its
lowest 100 um above the tiles is held sparse in global placement for the broadcast's wires. The die
is 3,264 x 1,976.94 um (aspect 1.65). Registers that take one input from far off and feed a
place of their own are held beside that input while global placement runs: the partial sums'
capture registers in the combine band level with their tile pins, and the AHB half-word
registers beside their weight SRAM (BU-6).

Core utilization is the core's own standard-cell area over the core area left after the tile
footprints, the tile channels, the SRAM footprints and their halos. At this outline that free area
is 1.53 mm2 and the placed core's own cells (550,126 um2 with scan and repair, run 11) fill 36.0% of it,
short of the 52% target, and the aspect is 1.84 against the 1.6 asked for. Both follow from the
row of tiles and from the bands and the channel that global routing needed, each of which grew
the outline. Three attempts at a lower north band (185, 245 and 249 um) either did not place or
overflowed at the weight SRAMs in global routing (``runs/core_utilization.rst``). A narrower,
taller tile would bring the aspect down but not the free area, since the tiles' area is fixed by
their own target and the weight SRAMs would then need a 2 x 2 block with a taller band.

Clock trees. Both levels build their trees with clusters of at most 8 sinks, for the kit's fanout
limit. The tile's tree puts the sinks within 50 um of each other under one ``sg13g2_buf_4``, has
``sg13g2_buf_4`` and ``sg13g2_buf_8`` at most 100 um apart above them, and 276 dummy loads that
the tree builder adds to even out its levels. Its registers see 1.52 to 1.83 ns of insertion
at the slow corner (mean 1.78 ns, release 1.4's tree stage). A tree with 65 um clusters, a
buffer every 200 um and no dummy loads (1.44 ns mean, 9.0 against 10.5 mW at the tree stage)
was routed but missed the tile's sign-off at two port buffers' loads and one path from
``tile_qy`` (``runs/power.rst``), so it is not yet the plan. The tile's insertion sets the
core's, since the core's registers are balanced to the tiles'. At the core the
sinks are split into regions that hold no macro (the north band in two halves, the south band,
the columns east of the tiles, each tile's clock pin, groups of clock gates), the tree builder
makes a tree below a tap buffer in each, and a trunk of buffer chains through the channels joins
the taps to the port. The chains are padded until the taps' mean arrivals agree, a tile's
counting its view's insertion delay and a gate group's the registers behind the gates, and the
output register's clock gate is clocked 0.2 ns late for ``bo_ready``. The SRAMs are hung on the
register tree through a buffer each. The weight SRAMs are clocked three buffer levels above the
nearest register leaf, ahead of the gated registers that take their reads, and the output SRAMs
from the net that feeds the output register's clock gate, delayed by buffers at their pins until
they are clocked at the registers' mean arrival (slow corner), where their enables behind
``bo_ready`` and their reads into the output register both have room. A sink more than 300 um
(``clk``) or 150 um (``hclk``) from its leaf gets a buffer halfway, for the clock-pin slew limit,
and the ECO puts a buffer beside any register clock pin still above 0.15 ns of slew at the slow
corner.

The core's trees below the taps use ``sg13g2_buf_16`` throughout, as the tree builder chooses
when it is offered that cell, and so do the trunk's pads. Trees of ``sg13g2_buf_4`` and
``sg13g2_buf_8`` with leaves sized from their slew and ``sg13g2_buf_4`` pads (core run 23) cut
the clock network from 28.8 to 16.2 mW at sign-off but left the output SRAMs' enables 0.015 ns
short on hold (``runs/power.rst``), so they are not yet the plan.

Power grid. The tile has Metal1 rails and vertical Metal4 straps, which carry its VDD and VSS pins.
The core has TopMetal2 horizontal and TopMetal1 vertical straps over the whole core, Metal5
straps over the tiles onto their Metal4 straps, Metal5 straps over each weight SRAM with one in
its VDD! band and one in its VDDARRAY! band, and vertical TopMetal1 straps with stacked vias down
to the Metal4 supply stripes of the rotated output SRAMs. The static IR drop limit of 3% a rail is
shared as 1.0% inside the tile and 2.0% in the core's own grid, because the drops of the two levels
add.

Budgets
-------

The core clock leaves 7.142 - 0.215 = 6.927 ns a cycle after the setup uncertainty, with 5% OCV on
cells and nets. ``bo_ready`` arrives 4.64 ns after the clock at the registers' mean arrival, so
about 2.3 ns remain to the SRAM enables and to the output register's clock gate. The output
register has the same 2.3 ns to the ``bo_*`` pins.

Tile ports. Every tile port except the clock and the quadrant tie-offs meets a register on both
sides of the boundary, so each budget splits one period between a core register and a tile
register. Inside the tile a path crosses only the port buffer and a short wire, under 1 ns at the
slow corner with the uncertainty. The core's part runs up to about 1.5 mm, for the broadcast from
the north band to the farthest tile and for the partial sums from ``u_tile0`` to the combine. The
core therefore gets 60% of the period for the tile's inputs (input delay 4.285 ns) and 55% for its
outputs (output delay 3.928 ns). The reset reaches every flop on both sides and splits the period
evenly (3.571 ns). The quadrant inputs are tied at the core and get a one-period bound.

RTL freeze
----------

The RTL is frozen from the first full pass on. Later RTL changes need a reason from a report, a
review finding or a failing test. The first pass called for no RTL change. Core run 14's global
route then found its worst paths from the beat register at the sample pins into the framing-error
and sample counts, whose flag entered at the bottom of a 16-bit increment. The three counts with a
late flag (sample count, framing errors, dropped frames) now form their stepped value from their
own registers, and the flag only selects it. The change keeps every register and cycle, was
proven equal to the frozen modules, and took the core's global-route setup from -1.283 to
-0.440 ns (``runs/core_route.rst``, RTL change after the freeze). A second change came from
the gate-level bench, which failed from one random start in three: the clock gates of the
history, the active pointing words and the output register are open during reset, so that their
asynchronously reset flops are cleared on a clock edge even when the reset never fell in
simulation (``runs/core_route.rst``, Gate-level bench from a random start). A third change came
from core run 16's sign-off, whose worst setup paths ran from the beat register beside the sample
pins to the phase accumulators and the broadcast register 1.7 mm north: gsbf_pointing now forms
its own slot issue from copies of the beat valid, beat first and held registers, fed from the
sample pins, so that the distance can fall on their 3.2 ns input budget rather than on the slot
issue's cycle. The copies take the same values in every cycle as the sample input's registers.
In run 17, global placement still put them beside the sample pins, and the slot issue met timing
for other reasons (``runs/core_route.rst``, Run 17). The
bench, coverage, mutants, latency and four-state checks pass on the change; no formal proof of
equality with the frozen core was run (``runs/core_route.rst``, Run 17). A fourth change came from
core run 18's sign-off, whose worst setup path ran from ``bo_ready`` through four levels of logic
and 340 to 450 um of wire into an output SRAM's enable: each output SRAM's enable, and the output
register's clock gate, now take ``bo_ready`` in their last gate only, and every other term is
held in a register loaded with the value that it takes in the next cycle. ``make
check-enables`` proves by induction that the held registers equal those terms in every cycle
from reset, so the enables are the same functions as before; the bench, coverage, mutants and
latency check pass on it (``runs/core_route.rst``, Run 19). A fifth change came from a failing
bench item and from reading the reset's timing: ``staged`` clears at a pointing switch, and the
weight SRAMs' enable and write registers take the synchronized reset as data, so that the
reset's entry into those pins is timed. The bench, coverage, mutants, latency, enable, four-state
and SRAM-reset checks pass on it (``runs/reset_repair.rst``). The tile signs off as it
is. The core's worst paths after routing are set by its clock tree, not by logic depth: the
worst setup path of the placed core (sample beat to the phase accumulators) had 0.82 ns of skew
against it and would have met timing without it, and the routed core's setup, hold and port-skew
misses follow the skew between the tree's branches (``runs/core_route.rst``).

.. list-table:: Cell areas
   :header-rows: 1

   * - level
     - synthesized (um2)
     - placed (um2)
     - routed (um2)
   * - tile
     - 442,920
     - 508,644
     - 531,294
   * - core's own cells
     - 340,609
     - 546,875
     - 646,473

The targets give these outlines. The tile's core at 54% of its placed area is 941,932 um2, which
the tile's 685.44 x 1,372.14 um core holds (54.1%). The core's free area at 52% of its own placed
cells is 1,051,683 um2. The four tile footprints (972,192 um2 each), the three tile channels
(41,285 um2 each) and the eight SRAMs with their 10 um halos (111,646 um2 each) add
4,905,788 um2, so the core area from the targets is 5.96 mm2, or 3,087 x 1,930 um at 1.6:1.
The row of tiles with the west and combine bands and the output columns needs 3,438.72 um of
width, however, and the output columns with the weight SRAM row need 1,737.7 um of height, so
the smallest core that holds the floorplan is 3,438.72 x 1,737.7 um (5.98 mm2, aspect 1.98),
which already lies at the target. Its north band of 181 um did not route, and the core is
3,438.72 x 1,863.54 um with a 306 um band (``runs/core_utilization.rst``).

.. list-table:: Utilization and clock trees, slow corner
   :header-rows: 1

   * - figure
     - tile
     - core
   * - utilization, placed
     - 54.1%
     - 36.0%
   * - utilization, routed
     - 56.5%
     - 43.2%
   * - register clock insertion
     - 1.43 to 1.77 ns, 0.34 ns spread
     - 3.92 to 5.16 ns, 0.82 ns spread
   * - skew at port registers (sign-off)
     - 0.249 ns
     - within 0.5 ns

The tile's figures are from its signed-off run (5775a32), its insertion from the final stage's
clock report. The core's are from run 11 after its ECO: the routed area counts every own cell
but fill (2,887 antenna diodes included), the insertion is from the flat clock check, and the
skew from the core's sign-off run at 62d21b9 (``runs/core_route.rst``). Run 10's tree had
spread the core's registers over 2.03 ns and missed the skew limit (1.093 ns). The core's
remaining misses are a few long paths and one reset net, which the flow's ECO can reach, so the
freeze stands.

Outline attempts
----------------

The attempts at a lower north band (185 to 249 um) all kept one arrangement, so they count as
one. The band's overflow has one main cause, the broadcast: each of its 448 bits runs from its
register to all four tiles, so every cut through the band is crossed by all of them (about
160 um of the band's horizontal tracks at the router's derating), and the registers gather in
the middle of the band between the beams that they select from (``runs/core_utilization.rst``).
The two further attempts change the arrangement instead. Their figures follow the floorplan
script's own arithmetic (``reports/floorplan.txt`` of each), with the free area counted as the
floorplan check counts it, that is with the sparse strip included, and the run 11 placed own cells
of 546,875 um2.

The width of the core is the west band, the row of four tiles with its three 29.76 um channels,
the combine band and the output columns (two SRAMs of 118.78 um, four 10 um halos and a 150 um
channel, 427.6 um). A row of four weight SRAMs needs 4 x 784.48 + 8 x 10 = 3,218 um of it. The
height is the south band, the tile, the north band and the weight SRAMs (128.8 um in a row, or
2 x 118.78 + 3 x 10 + 150 = 417.6 um in a 2 x 2 block), and never less than the output columns
(1,609 um) with the weight row above them. At 1.6:1 the 6.04 mm2 die of the area goal would be
3,109 x 1,943 um. The tile row and the output columns alone need 3,438.72 um with today's tile
and 3,248.64 um with a tile 2.3 times as tall as it is wide, and a core that wide is 6.6 mm2 at
1.6:1, so the two targets cannot both be met while the tiles stand in one row with the output
columns beside them. A tile narrower than about 646 um would also leave the core too narrow for
a row of four weight SRAMs, and a 2 x 2 block leaves about 0.7 mm2 of free area beside it.

- Tall tile. The tile's aspect goes from 2.0 to 2.3 (die 654.72 x 1,485.54 um, 972,612 um2,
  within its 975,000 um2 goal), which takes 184 um off the tile row and brings the core to
  3,248.64 um, still wide enough for a row of four (30.7 um to spare). With run 11's 306 um band
  the die is 3,264 x 1,976.94 um (aspect 1.65, 6.45 mm2) and the free area 1.48 mm2, 36.9% with
  the attempt's own placed cells (``build/a4``, which also held the broadcast registers as
  below).
- Tall tile, broadcast registers spread, lower band. The broadcast registers are held in global
  placement above one of their four tiles each (bit b over u_tile(b mod 4), in four rows above
  the sparse strip), which costs no wire, since every bit spans the row anyway, and spreads their
  nets and repeaters over the whole band. The band is set to 250 um on the command line (256.78 um
  after rounding to rows), between the 249 um that overflowed and the 306 um that routed; the
  script's own sizing from the north cells would give 145 um. Die 3,264 x 1,927.8 um (aspect
  1.69, 6.29 mm2), free area 1.32 mm2, 42.1% placed (``build/a5``).
- Tall tile, weight SRAMs in a 2 x 2 block over the middle of the row, both rows facing the
  150 um channel between them that holds the read and staging registers, so that their pin rows
  leave the broadcast's band, with the broadcast registers spread as above and the band at its
  broadcast floor (183.46 um): die 3,264 x 2,143.26 um (aspect 1.52, 6.99 mm2), free area
  2.01 mm2, 27.7% placed (``build/a6``).

The free areas above follow the project's definition, as ``make check-floorplan`` measures it,
with the sparse strip counted; the script's own report leaves the strip out. The partial-sum
capture registers are held in the combine band and the core reset gets its own buffer tree in
all three, and the first two have a repeater in each tile channel that a partial sum crosses.
Their global routes are compared in ``runs/core_utilization.rst``, and the tall tile was reviewed
before its closure run (Gingersnap-BF design review, Floorplan review of the tall tile). Run 13
takes the tall tile with the 306 um band and leaves the broadcast registers free, since holding
them drew the weight words away from their SRAMs.

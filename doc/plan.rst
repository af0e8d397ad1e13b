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

Cycle 0 is the ``clk`` edge at which beat 1 of a sample is presented at the pins.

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
without an asynchronous clear, so every register that drives a weight SRAM pin changes only just
after a clock edge, and the path is timed. This keeps the stored pointings intact across a core
reset. The ``hclk`` domain uses an ordinary synchronizer that asserts at once and releases on the
second edge. In test mode both synchronizers are bypassed, so that shift never resets a flop. The
tile receives the core's synchronized reset.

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

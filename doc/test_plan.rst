Gingersnap-BF test plan
=======================

The core is verified by one self-checking testbench, ``tb/gsbf_tb.sv``, written from the
interface note. It drives the ports of ``gsbf_core`` only and checks every output beat, every AHB
response and every register read against its own model of the note. Where the note leaves an
order free, the model carries each open outcome until an output or a status read decides it. The
same twelve runs are signed off twice, once for the core (``design.json``) and once for the tile
(``designs/gsbf_tile.json``), which is tested where it stands as ``dut.u_tile0`` to
``dut.u_tile3``. Together they take about 18 s of simulation. CI (``.ci/run``) runs the bench,
mutants and coverage at both levels, the unit bench below, and the short own checks.

Bench runs
----------

A run is named by its ``+test=`` value. Each run draws its seed from that name unless ``+seed``
is given, and the seed also sets the phase of ``hclk`` against ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it covers
     - review items
   * - ``workload``
     - the generated case in ``tests/cases/workload``: 1,024 samples back to back with ``bo_ready``
       high, two pointings switched on time, every beat against ``expected.memh`` and the model,
       and ``FIGURE beams_per_cycle`` (8.000)
     - OP-2
   * - ``datapath``
     - taps 0 and 7 on the second-cycle beams, clipped taps, element phases just below one turn,
       every ``SHIFT`` with full-scale and saturated sums, each quadrant alone, ``SHIFT`` written
       while samples flow, random words with gaps in the stream
     - OP-1, OP-6
   * - ``stream``
     - a sink that waits for ``bo_valid``, random and held-low ``bo_ready``, at least two dropped
       frames, ``bo_frame`` and ``DROPPED_FRAMES`` across each drop
     - OP-2, OP-3, LE-3, LE-4
   * - ``pointing``
     - switches on time with samples flowing, arming again and rewriting the registers while
       armed, a switch count moved through zero, a count already passed, the signed 48-bit
       difference, arms too late for the load (the sweep must end both late and on time), an
       arm in the cycle of a due switch, and a weight write right behind the arm (the old word
       must be staged)
     - LE-5, R2-3
   * - ``enable``
     - ``enable`` clear across a frame start, set mid-frame, cleared during a frame, and written
       while samples flow
     - R2-4
   * - ``framing``
     - 700 groups of well-formed and malformed beats, and ``rst_n`` between beat 0 and beat 1 with
       beats during the reset and at the first edges after it
     - LE-2
   * - ``crossing``, ``crossing`` seed 4
     - ``rst_n`` alone, ``hresetn`` alone and both together at minimum length, asserted at each of
       the 27 ``clk`` edges of a write and of a read, with samples and the output stream flowing,
       and an access whose address phase is the first ``hclk`` edge after each of those resets
     - LE-1, LE-6
   * - ``resets``, seeds 2 and 3
     - five resets a run at minimum length, ``rst_n``, ``hresetn`` and both in turn from a random
       first one, each after 200 to 1,500 cycles of random AHB, sample and output traffic, then
       registers, weights and beams checked. In test mode each reset from its pin, an access in
       reset and the first beat after the rise.
     - LE-6
   * - ``registers``
     - reset values, every register written and read back, writes to read-only registers, the
       whole weight memory, back-to-back transfers, every ERROR case, IDLE, BUSY and unselected
       transfers, an access in reset, sample count pairs while samples flow, and ``rst_n`` swept
       across a pointing load and across weight writes with every weight word read back
     - OP-4 at small counts, R2-1

Unit bench
----------

``tb/gsbf_count_tb.sv`` covers OP-4, the carry of the 48-bit sample count under a low-then-high
read, which the core bench cannot reach because it needs 2^32 slots (61 s of chip time). It joins
``gsbf_sample_in`` and ``gsbf_regs`` by the sample count and drives the request and acknowledge
handshake in the ``clk`` domain. The count is deposited by a hierarchical assignment just below the
carries of bits 16 and 32 and below the 48-bit wrap, together with the unit's carry flags. No RTL
is changed for it.

- The sample count is compared with the bench's own slot count at every cycle.
- At each carry, 12 passes start the stream at different offsets, and low-then-high pairs are
  read with 0 to 3 cycles between them. Each pair must be one count held while the low read was
  in flight.
- At least one pair must have the carry of bit 32 between its low and its high read.
- ``SAMPLE_COUNT_HI`` reads 0 after reset before any low read, keeps the captured word, and reads
  0 again after ``rst_n``.

The run reads 96 pairs, 5 of them across the carry of bit 32 and 5 across the wrap, in about 1 s
under Icarus (``.ci/run`` step ``sample-count``). It was seen to fail with its expectation changed
to the live high word, on a copy of ``gsbf_regs`` whose ``SAMPLE_COUNT_HI`` reads the live count,
and on a copy of ``gsbf_sample_in`` whose carry into bits 47 to 32 ignores bits 15 to 0.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - target
     - what it checks
     - bad input that must fail
   * - ``make check-latency``
     - 15 cycles at most from sample to output SRAM, the same for every slot
       (``checks/latency.sh``)
     - ``check-latency-bad``
   * - ``make check-xprop``
     - no control output unknown after reset, four-state, on the synthesized netlists, from the
       second ``clk`` edge after ``rst_n`` falls (the weight SRAMs' controls from the third)
       (``checks/xprop.sh``)
     - ``check-xprop-bad``
   * - ``make check-sram-reset``
     - every register whose output reaches a weight SRAM pin, none with an asynchronous clear or
       preset, on the RTL (``checks/sram_reset.sh``)
     - ``check-sram-reset-bad``
   * - ``make check-enables``
     - the output buffer's five held enable terms equal the terms that they stand for in every
       cycle from reset, an induction proof with Yosys ``sat -tempinduct`` on the RTL
       (``checks/enable_invariant.sh``)
     - ``check-enables-bad`` (a held term that takes the wrong write must fail to prove)
   * - ``make check-scan-tile``, ``check-scan-core``
     - a shift through every scan chain (``checks/scan_shift.py``)
     - ``check-netlist-bad-inputs``
   * - ``make check-flat-timing``, ``check-clocks`` and their ``-placed`` forms
     - timing across both levels flat, and the clock insertion at the registers
       (``checks/flat_timing.py``)
     - ``check-netlist-bad-inputs``
   * - ``make check-tm2``
     - 5 um between TopMetal2 lines wider than 5 um over 50 um (``checks/tm2_spacing.py``)
     - ``check-tm2-bad``
   * - ``make check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers
       (``flow/check_floorplan.tcl``)
     -
   * - ``make check-bu3``
     - no overflow at the weight SRAMs and no ``A_DOUT`` load over 64 fF after global routing
     -
   * - ``python3 model/test_model.py``
     - self-checks of the reference model
     -

Reset cases
-----------

The requirements ask for the cases below. Every pulse is at its minimum length from the interface
note: 108.568 ns for ``rst_n`` and for both together, 80 ns for ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - covered by
   * - ``rst_n`` alone in mid-traffic
     - ``resets`` (three seeds) and ``crossing`` (two seeds)
   * - ``hresetn`` alone in mid-traffic
     - ``resets`` and ``crossing``
   * - both at minimum length together
     - ``resets`` (each run has at least one) and ``crossing``
   * - an access in the first cycle after ``rst_n``, ``hresetn`` and both end
     - ``crossing``: a write or a read at the first ``hclk`` edge after the rise and a read behind
       it, twice for each reset and direction. ``resets`` repeats it in test mode.
   * - a beat in the first cycles after ``rst_n`` ends
     - ``framing`` (a beat at each of the first five edges after the rise) and ``resets`` in test
       mode
   * - from a random start state
     - ``resets``: each reset falls at a random cycle of random traffic, in a state that the seed
       sets. Power-up from random flop values is the sign-off gate-level check, which runs every
       bench run from three random starts and from all ones. The RTL bench, as sign-off builds
       it, ran from Verilator's random start (``+verilator+rand+reset+2``) at starts 1 to 8 for
       all 12 runs and 9 to 16 for ``workload``, ``datapath`` and ``stream`` on the RTL of
       3cb9021, again on the RTL of 07f5a04, and with the bench of f3df025: 120 of 120 passed
       each time (``make check-random-starts``, with a ``-bad`` target). ``make check-xprop`` starts from unknown
       values.
   * - in each cycle of a transfer between the clocks
     - ``crossing``: each reset alone and both together at each ``clk`` edge of a write and of a
       read, 27 edges in all
   * - no transfer accepted while the logic behind a port is in reset
     - ``bo_valid`` is checked low in reset in every run, beats in reset in ``framing``, AHB ERROR
       in reset in ``registers`` and ``resets``
   * - weight memory kept across ``rst_n``
     - ``registers``: ``rst_n`` at each edge of a pointing load and of a weight write

Mutant survivors
----------------

The bench catches 30 of 30 drawn mutants at each level. In control logic it catches 19 of 20 in
the core and 3 of 4 in the tile, whose draw finds only four that are not equivalent. Line and
branch coverage are 100% at both levels. The one survivor at each level, listed below, cannot be
caught by stimulus that the interface note allows. Sign-off runs mutants only on benches of the
same top, so a unit bench would not count either. Mutant numbers are those of the current draw,
which the count and clock-gate changes after the freeze renumbered (they were 109 and 91).

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - mutant
     - change
     - why no legal stimulus shows it
   * - core 110
     - ``gsbf_ahb_slave.sv`` line 89: a refused transfer also loads ``request_address`` and
       ``request_write``
     - The core copies these registers only when it accepts a request. The slave raises a request
       only for a transfer that it has just captured, and takes no other transfer until that
       request falls, by which time the core has copied it. Only ``hresetn`` drops a request
       that the core has not yet accepted. The core then accepts within two ``clk`` periods
       (14.3 ns) or never, while the slave takes its first transfer at the fourth ``hclk`` edge
       after ``hresetn`` rises, at least 140 ns after the fall. The mutant needs ``hclk`` more than
       about 3.5 times as fast as ``clk``. We showed it on the mutated core with ``hclk`` at 1 ns.
       ``hresetn``, low for four ``hclk`` periods just after the core's synchronizer had taken the
       request of a write to ``SHIFT``, and a byte write to ``CTRL`` right after it made the core
       write the cut write's data into ``CTRL``. With ``hclk`` at 20 ns the same sequence changes
       nothing.
   * - tile 95
     - ``gsbf_tile.sv`` line 27: ``feed_valid`` is not reset
     - It changes no output under any stimulus. A ``feed_valid`` left high across a reset enables
       one history write at the first edge after it, but that write shifts the reset value of
       ``feed`` (all codes 0) into a history that the same reset has cleared to all codes 0. The
       sign-off proof does not find this, so the mutant stays a survivor.

Not covered
-----------

- An AHB access waiting behind a pointing load in ``gsbf_weight_mem`` is never exercised, because
  it cannot happen at the ports (interface note, Requests that meet). No unit bench drives it.
- The bench runs only the nominal clocks. Other ratios of ``hclk`` to ``clk`` are not simulated.
- The 16-bit group carries of ``FRAMING_ERRORS`` and ``DROPPED_FRAMES`` need 65,536 events and are
  not reached.
- Power-up from random flop values is simulated only at sign-off, on the netlists, and not in CI.

Core runs 26 and 26a: the STATUS and reset repairs
===================================================

Two repairs changed the core's RTL at 1c23452. ``staged`` now clears at a pointing switch, as the
interface note's Pointings section gives. With the locked bench, release 1.4's RTL failed 7 of
the core's 16 bench items at a STATUS read after a switch (0x214 read where 0x014 was expected),
and with the repair all 16 pass, and the tile's 15. The weight SRAMs' enable and write registers
(``u_weight_mem.sram_enable`` and ``sram_write``) take the synchronized core reset as data
instead of as an asynchronous clear. OpenSTA follows no path through a clear arc by default, so
the reset's entry into ``A_MEN``, ``A_WEN`` and ``A_REN`` was not timed. It is now an ordinary
path that setup and hold cover. ``make check-sram-reset`` lists every register that reaches a
weight SRAM pin (five on this RTL) and fails on release 1.4's RTL, where it finds the two
registers asynchronous.

Run 26: make signoff of 1c23452
-------------------------------

We ran ``make signoff`` on a clean clone of 1c23452 in an empty build folder, at the flow's
pinned thread counts and ``SIGNOFF_JOBS`` 6, from 21:55 to 01:48. The tile was rebuilt and
signed off as before (``SIGNOFF PASS``, 29 checks, setup +0.071 ns, hold +0.044 ns, 42.964 mW).
The new core netlist placed differently, and the routed core read before its first ECO::

    slow setup wns -0.922 ns  tns -11.289 ns
    fast hold wns -0.109 ns  tns -0.744 ns

The worst path ran from ``u_pointing.active_word[356]`` through the 30-stage carry chain of the
phase increment into ``u_pointing.accumulator[138]``. The active words are loaded through a
clock gate, so the launch came 0.41 ns after the capture (4.158 against 3.759 ns). The two ECOs
brought it to -0.054 ns, which sign-off read exactly (two endpoints, 0.058 ns in all). The
other miss was SRAM 1's read into ``u_weight_mem.staged_words[363]`` through seven wire buffers
(-0.003 ns).

.. list-table:: Run 26, make signoff
   :header-rows: 1

   * - step
     - result
   * - tile and core layout, hand-off
     - passed
   * - tile sign-off
     - ``SIGNOFF PASS``, 29 checks
   * - core sign-off
     - ``SIGNOFF FAIL``: slack (setup -0.054 ns, accumulator bits 138 and 139), record
       (excepted endpoints 3,774 against release 1.4's 3,790); open on the die area; 28 checks
       pass, DRC, LVS, IR (1.29%), equivalence, bench, gate-level bench and mutants among them;
       power 241.87 mW, hold +0.044 ns
   * - check-xprop
     - failed: the weight SRAMs' controls unknown at 43 ns, one edge before the synchronous
       reset clears them (the check's window was mended at 58e2746; it passes on these
       netlists)
   * - check-flat-timing
     - failed: func, slow setup -0.101 ns; hold +0.044 ns
   * - strict antenna deck, core
     - failed: 2 nets above 1.1 times the limit (261.5 on Metal4 into output SRAM 1 high, 234.9
       on Metal3 into ``u_tile2``'s ``bc_data[141]``), one more at 200.1
   * - every other own check
     - passed: check-bu3, check-latency, check-enables, check-floorplan, check-scan-tile,
       check-scan-core, check-clocks, check-views, check-tm2 and the tile's strict antenna deck

Run 26a: sized cells after the second ECO
-----------------------------------------

The second ECO now swaps the masters that ``CORE_ECO_SIZE_CELLS`` names after its repair
(ce690c1). Candidates were timed on run 26's final extraction first. A ``sg13g2_buf_2`` for the
rebuffer and four ``sg13g2_nand2_2`` on the carry chain gave +0.206 and +0.302 ns at bits 139
and 138. A ``sg13g2_buf_16`` for the first wire buffer behind ``A_DOUT[43]`` read +0.007 ns by
the same estimate, but once routed it drew a load buffer at the SRAM pin and read -0.103 ns, so
it was dropped. The run restarted from run 26's first ECO, in a copy of its build folder.

.. list-table:: Core, sign-off
   :header-rows: 1

   * - figure
     - release 1.4
     - run 26
     - run 26a
   * - setup, slow (ns)
     - +0.034
     - -0.054
     - -0.003
   * - hold, fast (ns)
     - +0.022
     - +0.044
     - +0.043
   * - power (mW)
     - 242.26
     - 241.87
     - 241.87
   * - own cell area (um2)
     - 674,053
     - 677,169
     - 677,180

Run 26a's core sign-off ends ``SIGNOFF FAIL`` on slack and record, open on the die area, with
the other 28 checks passing. Its one miss is ``staged_words[363]`` at -0.003349 ns. That path
starts at the SRAM's clock-to-output (5.54 ns at slow with 50 fF on ``A_DOUT[43]``), and the
staging register is clocked 0.14 ns before the SRAM through its gate. The strict antenna deck
reads the same two nets as in run 26. Flat timing and the other layout checks on run 26a are
in the table below.

.. list-table:: Run 26a, own checks on the layout
   :header-rows: 1

   * - check
     - result
   * - check-flat-timing
     - failed: func, slow setup -0.101 ns (TNS -0.281 ns), ``bo_ready`` into
       ``u_out_buffer.read_at_once[1]``, then the held enables of output SRAM 1; hold +0.043 ns;
       every path through the tile boundary meets
   * - strict antenna deck, core
     - failed: the same two nets as in run 26 (261.5 and 234.9), one more at 200.1
   * - check-scan-core, check-scan-tile
     - passed: 6 core chains of 92 to 4,699 flops; 2 tile chains of 1,600 and 1,601
   * - check-clocks, check-views, check-tm2
     - passed
   * - check-bu3, check-floorplan, check-latency, check-enables, check-xprop, check-sram-reset
     - passed (worst A_DOUT 48.6 fF; 12 cycles; 5 held terms; 5 registers at the weight SRAMs)

Flat timing counts ``bo_ready`` from the mean clock arrival over every register, the tiles'
included (4.165 ns at slow), while sign-off counts it from the core's own (4.062 ns). The
0.103 ns between them is the whole miss, as in runs 24 and 25. Release 1.4's trunk kept the two
means within about 0.02 ns.

Not tried: a diode at ``u_tile2``'s ``bc_data[141]`` through ``CORE_ECO_DIODE_PINS``, and one at
the output SRAM input that the deck finds (the net was not identified, and the second ECO places
diodes at tile pins only). The second diode at ``u_tile1``'s ``bc_data[123]``, which runs 19 and
21 needed, is still placed; whether this layout needs it was not checked.

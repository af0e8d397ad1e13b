Core runs 26 to 28: the STATUS and reset repairs
================================================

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

Run 27: the second ECO's late registers and macro diodes
--------------------------------------------------------

Run 27 is ``make tile`` and ``make core`` of 32891a2 from an empty build folder on a new machine,
at the flow's pinned thread counts. The tile came out as in runs 26 and 26a (``SIGNOFF PASS``, 29
checks, setup +0.071 ns, hold +0.044 ns, 42.964 mW), and check-scan-tile and the tile's strict
antenna deck passed. The routed core read the same slow setup before its first ECO as run 26
(-0.922 ns, TNS -11.289 ns), so the layout up to the second ECO is run 26's.

The second ECO clocked six registers one ``sg13g2_buf_2`` later ahead of its repair
(``CORE_ECO_LATE_CELLS``): ``staged_words[363]``, which SRAM 1's ``A_DOUT[43]`` reaches through
seven wire buffers, and the five registers behind ``bo_ready``. It put diodes at ``u_tile1``'s
``bc_data[123]``, ``u_tile2``'s ``bc_data[141]`` and output SRAM 1 high's ``A_BIST_ADDR[2]``
(a tie net whose ``sg13g2_tielo`` stands 340 um from the pin). It added 43 cells, changed 96 and
routed 253 nets again, with no routing or antenna violation, and the flow's extraction of the
final database read setup +0.005 ns and hold +0.048 ns.

.. list-table:: Run 27, core
   :header-rows: 1

   * - check
     - result
   * - core sign-off (``--record``)
     - ``SIGNOFF FAIL``, 27 checks pass: setup +0.0048 ns and hold +0.0458 ns, so nothing
       failed under the pending rows for setup and the record (the record was written); the
       electrical check failed on weight SRAM 1's ``A_DOUT[26]`` at 65.09 fF against 64, in
       both modes; the die-area goal open; power 241.90 mW
   * - check-flat-timing
     - failed: func, slow setup -0.014 ns (TNS -0.020 ns), ``bo_ready`` into
       ``u_out_buffer.read_at_once[1]`` and ``read_address_next[6]`` (-0.005 ns); hold +0.046 ns;
       every path through the tile boundary meets
   * - strict antenna deck, core
     - failed: the same two nets as in run 26 (261.5 and 234.9), one more at 200.1
   * - check-bu3, check-latency, check-enables, check-sram-reset, check-floorplan,
       check-scan-core, check-tm2, check-xprop
     - passed (worst A_DOUT at global route 48.6 fF; 12 cycles; 5 held terms; 5 registers;
       38.1% placed; 6 chains)

The late registers did what the estimates on the first ECO's extraction gave: the staging
register met, and flat timing came from -0.101 to -0.014 ns. Flat timing now counts ``bo_ready``
0.129 ns after the core's own mean. ``A_DOUT[26]`` has one load, the wire buffer ``wire6907``
(``sg13g2_buf_8``) 180 um away on the same wire as before the second ECO. The flow's extraction
read it at 0.06 pF before the second ECO and 0.07 pF after it, so the growth is coupling to
neighbours that the second ECO routed again. The strict deck read the SRAM net with no diode on
it (``has_diode`` 0), though the new diode joins the pin's wire on Metal2, 21 um from the pin;
the tile net's figure did not move either.

Run 27b: last changes, stopped by the router
--------------------------------------------

The second ECO gained a last round, after its antenna rounds and without repair: four staging
registers clocked later, ``wire6907`` sized to ``sg13g2_buf_4`` (3.5 fF of input against 8.0 fF),
and a tie cell of its own beside output SRAM 1 high's ``A_BIST_ADDR[2]``. The old tie cell, its
net and the diode were destroyed. The detailed router then stopped with signal 11 in pin access
(``FlexPA::genPatternsGC``), and the stage failed after 532 s. The round no longer destroys
anything: the old net keeps its tie cell and diode, with no gate on it.

Run 27c: last changes
---------------------

Run 27c is run 27b's round without the destruction, and with ``read_at_once[1]``,
``read_address_next[6]`` and ``read_address_next[5]`` clocked one more ``sg13g2_buf_2`` later for
flat timing. Each change was timed first on run 27's final extraction, in the core's view:

.. list-table:: Run 27's final extraction, slow setup (ns)
   :header-rows: 1

   * - endpoint
     - run 27
     - ``wire6907`` as ``sg13g2_buf_4``
     - and the round's late clocks
   * - ``staged_words[346]``
     - +0.030
     - -0.065
     - +0.027
   * - ``staged_words[410]``
     - +0.050
     - -0.044
     - +0.047
   * - ``staged_words[282]``
     - +0.063
     - -0.031
     - +0.059
   * - ``staged_words[474]``
     - +0.082
     - -0.012
     - +0.079
   * - ``read_at_once[1]``
     - +0.115
     -
     - +0.205
   * - ``read_address_next[6]``
     - +0.124
     -
     - +0.222
   * - ``read_address_next[5]``
     - +0.136
     -
     - +0.233

Hold at those registers stayed at 0.146 ns or more at D and 0.052 ns or more at the scan input
(fast corner), and the paths that they launch kept 4.8 ns or more. The round routed 18 nets again
with no routing or antenna violation, and the flow's extraction read setup +0.005 ns and hold
+0.047 ns.

.. list-table:: Run 27c, core
   :header-rows: 1

   * - check
     - result
   * - core sign-off (``--record``)
     - 28 checks pass, the electrical check among them; setup +0.0048 ns (slow, at
       ``staged_words[332]``, which SRAM 1 reads), hold +0.0458 ns (fast); power 241.92 mW, own
       cell area 677,303 um2; it failed only on the pending rows for setup and the record, under
       which nothing failed, and those rows were then removed; the die-area goal open
   * - check-flat-timing
     - passed: func, slow setup +0.005 ns (the same staging register), hold +0.046 ns
   * - check-clocks, check-views
     - passed
   * - strict antenna deck, core
     - failed: 261.5 at output SRAM 1 high and 234.9 at ``u_tile2``'s ``bc_data[141]``, as
       before; one more at 200.1
   * - check-bu3, check-latency, check-enables, check-sram-reset, check-floorplan,
       check-scan-core, check-tm2, check-xprop
     - passed

The tie cell beside ``A_BIST_ADDR[2]`` took that net from 338 um of Metal4 to 2.2 um of Metal2
and 20.6 um of Metal3, and the deck's figure stayed at 261.5, so the net at the gate it names,
(3166.4, 1217.6) um inside the SRAM, is another. That SRAM's tie pins between y 1200 and 1235 um
carry 316 to 419 um of Metal4 each (``A_BIST_ADDR[1]``, ``[3]``, ``[5]``, ``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_REN``, ``A_BIST_WEN``, ``A_BIST_MEN``, ``A_DLY``), and the gate lies at
the height of ``A_BIST_ADDR[5]``'s pin (1217.37 to 1217.63 um).

Run 27d: tie cells beside ten SRAM pins
---------------------------------------

Run 27d is run 27c with ``CORE_ECO_TIE_PINS`` naming those nine pins and ``A_BIST_ADDR[2]``
(e35c5a8). The round placed nine ``sg13g2_tielo`` and one ``sg13g2_tiehi`` beside the pins and
routed 36 nets again, with no routing or antenna violation. The flow's extraction read setup
+0.005 ns and hold +0.047 ns. The old tie nets keep their tie cells with no gate on them.

.. list-table:: Run 27d, core
   :header-rows: 1

   * - check
     - result
   * - core sign-off (``--record``)
     - ``SIGNOFF OPEN`` on the die-area goal alone, 29 checks pass; setup +0.004793 ns (slow,
       weight SRAM 1's ``A_DOUT[12]`` into ``staged_words[332]``), hold +0.045791 ns (fast);
       power 241.91 mW; own cell area 677,368 um2; port skew 0.378 ns; clock-pin slew 72.0 ps;
       IR 1.29%; the record was written by this run and so not compared
   * - check-flat-timing, check-clocks, check-views
     - passed: func, slow setup +0.005 ns (the same path), hold +0.046 ns
   * - strict antenna deck, core
     - failed: 261.5 at the same SRAM gate and 234.9 at ``u_tile2``'s ``bc_data[141]``, one more
       at 200.1
   * - check-bu3, check-latency, check-enables, check-sram-reset, check-floorplan,
       check-scan-core, check-tm2, check-xprop
     - passed (worst A_DOUT at global route 48.6 fF; 12 cycles; 5 held terms; 5 registers; 38.1%
       placed; 6 chains)

The deck's 261.5 did not move, so the net at that gate is none of the ten, and it is not
identified. The deck counted no Metal5 on it (``m5_ratio`` 0) and no diode, which fits a net
whose driver is joined to the gate only through Metal5. Of the other nets at that SRAM's pins
between y 1200 and 1235 um, two have a Metal5 hop: ``A_ADDR[4]`` (246.6 um of Metal4, 5.8 um of
Metal5, pin at y 1218.9 um) and ``A_WEN`` (268.4 and 47.0 um), both behind wire buffers. This is
reasoning from the route lengths, not a trace of the GDS, and neither net was changed. The
tile net ``bc_data[141]`` kept 234.9 with its second diode. Both stay in ``signoff/pending``.
The tile was not built again after run 27; its sign-off and own checks above are run 27's.

Run 28: make signoff from a clean clone
---------------------------------------

At cd90399 a clean ``make signoff`` stopped the core in the second ECO on two machines::

    [ERROR FLW-0124] ECO_SIZE_CELLS names rebuffer11656, which is not in the design

The second ECO sized cells by the names that synthesis and repair had numbered in runs 26 and
27 (``rebuffer11656``, four ``u_pointing.cell_*`` and ``wire6907``). The flow does not give the
same layout on every machine, so such a name may be missing or belong to another cell. With the
core's final database missing, ``check-scan-core`` read the placed one, in which the
partial-sum repeaters and reset-tree buffers shared their names with their output nets, and
Verilator refused it. At 29c3d3b a sized cell must be an RTL register or the one buffer at a
macro output pin, found by query, and the repeaters' and reset tree's nets are named apart where
they are made. The four carry-chain sizes are left to repair. ``make check-eco-names`` (cb4ce3b)
holds every ECO list to registers and macros of the synthesized netlist, and fails on
``tests/cases/eco_names/bad.mk``.

We ran ``make signoff`` of cb4ce3b on a clean clone in an empty build folder, at the flow's
pinned thread counts and ``SIGNOFF_JOBS`` 6, from 20:25 to 00:20. Every step ran. The tile came
out as in runs 26 and 27. The routed core read before its first ECO::

    slow setup wns -0.922 ns  tns -11.433 ns
    fast hold wns -0.108 ns  tns -0.743 ns

against -11.289 and -0.744 ns in runs 26 and 27, so this layout is not run 26's. Before the
second ECO it read -0.581 ns (TNS -43.058 ns). The second ECO added 65 cells, changed 115 and
routed 249 nets again with no routing violation, but left 2 antenna violations after its last
changes, and its extraction of the final database read setup -0.099 ns and hold +0.029 ns.

.. list-table:: Run 28, make signoff
   :header-rows: 1

   * - step
     - result
   * - tile and core layout, hand-off
     - passed
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks; setup +0.071 ns, hold +0.044 ns, 42.964 mW
   * - core sign-off
     - ``SIGNOFF FAIL``: slack (setup -0.098771 ns, ``u_pointing.active_word[357]`` into
       ``accumulator[138]``, 7 of 12,539 endpoints, 0.315 ns in all) and antenna (``_03394_`` at
       ``u_out_buffer.bo_data[123]_reg/D``, 213.13, and ``net346`` at output SRAM 1 high's
       ``A_BIST_BM[59]``, 270.58, both Metal4, against 200); open on the die area; 27 checks
       pass, DRC, LVS, IR (1.29%), equivalence, bench, gate-level bench and mutants among them;
       hold +0.036 ns (fast); power 241.93 mW; port skew 0.379 ns; clock-pin slew 71.8 ps
   * - lock (both levels)
     - not applicable in the clone's folder, which has no lock file beside it; ``signoff run
       --only lock`` in the working copy passed on both levels
   * - check-flat-timing
     - failed: func, slow setup -0.099 ns (TNS -0.355 ns) on the same path; hold +0.045 ns
   * - strict antenna deck, core
     - failed: 4 nets above 1.1 times the limit (276.0, 236.4 and 222.4 on Metal4 near the
       output SRAMs, 234.9 on Metal3 at ``u_tile2``'s ``bc_data[141]``), 8 above the limit
   * - every other own check
     - passed: check-eco-names, check-bu3 (worst A_DOUT 48.6 fF), check-latency (12 cycles),
       check-enables, check-xprop, check-sram-reset, check-floorplan, check-scan-tile,
       check-scan-core (6 chains), check-clocks, check-views, check-tm2 and the tile's strict
       antenna deck

The worst setup paths are the carry chain that runs 26a to 27d mended with four sized NAND
cells, named by synthesis numbering (``flow/core/retired/eco_sizes_run26.mk``). The late
registers, diodes and tie cells of the second ECO are named by RTL registers and macro pins and
were applied, but they were chosen on run 26's and 27's paths and not derived again for this
layout. The sign-off antenna nets appeared after the second ECO's last round of changes, which
routed 36 nets again after its antenna rounds. Neither miss was worked on in this run.

Run 29: closing ECO rounds, make signoff from a clean clone
----------------------------------------------------------

At 09c1eec the core gets two closing ECO rounds after the second ECO (``make eco-close-core``,
``flow/core/eco_close.tcl``). Each round extracts the database before it, repairs on that
extraction where setup or hold falls short, routes its changes and runs antenna rounds until the
router's antenna check is clean. The final database is read from the last round.

We ran ``make signoff`` of 09c1eec on a clean clone in an empty build folder, at the flow's pinned
thread counts and ``SIGNOFF_JOBS`` 6, from 15:02 to 19:25. Every step ran. The tile and the core
up to the second ECO came out as in run 28 (routed core -0.922 ns, TNS -11.433 ns, before the
first ECO; second ECO's result -0.099 ns, TNS -0.315 ns, on its extraction). The rounds read, on
the flow's extraction::

    round 1  start -0.099 ns; repair to +0.015 ns on estimates (RSZ-0062: not every path
             repaired); 45 cells changed, 62 nets routed again; antenna round 0 took the two
             nets (2 cells added, 12 changed, 4 nets routed again); routed result -0.122 ns
    round 2  start -0.122 ns; repair to -0.025 ns on estimates; 26 cells changed, 30 nets
             routed again; routed result -0.014 ns (TNS -0.022 ns); hold +0.030 ns (fast)

.. list-table:: Run 29, make signoff
   :header-rows: 1

   * - step
     - result
   * - tile and core layout, hand-off
     - passed
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks; setup +0.071 ns, hold +0.044 ns, 42.964 mW
   * - core sign-off
     - ``SIGNOFF FAIL``: electrical (weight SRAM 1's ``A_DOUT[22]`` at 73.14 fF against 64,
       slow, in both modes, 68.14 fF typical) and antenna, whose only failed item is the
       pending row for the antenna nets, under which nothing fails now; open on slack (setup
       -0.014346 ns at the slow corner, weight SRAM 1's ``A_DOUT[27]`` into
       ``u_weight_mem.staged_words[347]``, 3 of 12,539 endpoints, 0.022 ns in all) and the die
       area; 26 checks pass, DRC, LVS, IR (1.29%), equivalence, bench, gate-level bench and
       mutants among them; hold +0.036 ns (fast); power 241.94 mW; port skew 0.378 ns;
       clock-pin slew 71.4 ps; cell area 678,145 um2
   * - lock (both levels)
     - not applicable in the clone's folder, which has no lock file beside it
   * - check-flat-timing
     - failed: func, slow setup -0.040 ns (TNS -0.061 ns), ``bo_ready`` into
       ``u_out_buffer.bank_busy[0]``, then ``staged_words[347]`` at -0.014 ns and
       ``accumulator[138]`` at -0.004 ns; hold +0.044 ns
   * - strict antenna deck, core
     - failed: 3 nets above 1.1 times the limit (236.4 on Metal4 at (3166.4, 1217.6) um, 234.9
       on Metal3 at ``u_tile2``'s ``bc_data[141]``, 222.4 on Metal4 at (2911.6, 1196.2) um), 6
       above the limit; run 28's 276.0 is gone
   * - every other own check
     - passed: check-eco-names, check-bu3 (worst A_DOUT 48.6 fF at global route),
       check-latency (12 cycles), check-enables, check-xprop, check-sram-reset,
       check-floorplan, check-scan-tile, check-scan-core (6 chains), check-clocks,
       check-views, check-tm2 and the tile's strict antenna deck

The carry chain into ``accumulator[138]`` is closed at sign-off's slow corner, and the antenna
rule is met. Three things went wrong. Repair worked towards the 0.06 ns margin on placement
estimates for the nets that it changed, and the routed result fell below 0 again on weight SRAM
1's reads into the staging words, which cross the core on seven wire buffers. The second round's
repair sized ``wire6933``, the one buffer at weight SRAM 1's ``A_DOUT[22]``, from
``sg13g2_buf_8`` to ``sg13g2_buf_16``, and the pin then drove more than its 64 fF. And
flat timing counts ``bo_ready`` from the mean over the tiles' registers, 0.10 to 0.13 ns later
than the core's own mean, so a path that the core meets by 0.06 ns fails there.

The gate at (2911.6, 1196.2) um lies inside output SRAM 0 high, about 46 um from its
``A_ADDR[6]``, ``A_BIST_ADDR[6]``, ``A_ADDR[7]`` and ``A_BIST_ADDR[7]`` pins, at the same height
as the gate of output SRAM 1 high at (3166.4, 1217.6) um. The deck does not name the net.

Probe 29a: the closing rounds of 552c2c6 on run 29's second ECO
--------------------------------------------------------------

At 552c2c6 a round acts only where its extraction reads setup or hold below 0, or a ``bo_ready``
path below 0.15 ns. It first clocks late, behind one ``sg13g2_buf_2``, each RTL register at the
end of a path below 0.02 ns, or of a ``bo_ready`` path below 0.15 ns, whose data inputs have
0.1 ns of hold in both modes and whose launched paths have 0.3 ns of setup, found by a timing
query, at most 16 of each kind. It repairs only where setup or hold is still below 0, and the
nets at the SRAM outputs and their cells are ``dont_touch`` while it does.

This is a development probe, not a clean run. In a scratch folder we ran the two rounds of
552c2c6 on run 29's second-ECO database and its extraction (``5_4_eco``), then the final and GDS
stages and ``signoff run`` on the core, with run 29's tile and tile sign-off::

    round 1  start -0.099 ns; 20 registers clocked late (16 below 0.02 ns: accumulator,
             bc_data and staged_words registers; 4 on bo_ready paths: bank_busy[0],
             enable_held_high[1], enable_held_low[1], read_address[5]); -0.007 ns with them;
             repair to +0.015 ns on estimates; 26 cells added, 54 changed, 114 nets routed
             again; no antenna violation; routed result +0.015 ns, hold +0.029 ns (fast)
    round 2  start +0.015 ns, bo_ready paths at 0.15 ns or more: no change

.. list-table:: Probe 29a, core from 552c2c6's closing rounds on run 29's second ECO
   :header-rows: 1

   * - step
     - result
   * - core sign-off (scratch folder, run 29's tile and tile sign-off)
     - ``SIGNOFF FAIL`` on two items alone, the pending rows for setup and for the antenna nets
       (of run 28, as main's ``signoff/pending`` stood at 552c2c6), under which nothing fails;
       open on the die area; setup +0.014618 ns (slow), hold +0.036257 ns (fast); electrical
       19 of 19, no SRAM output over 64 fF; the antenna rule met; 27 checks pass, DRC and LVS
       among them; power 242.01 mW; cell area 678,020 um2
   * - check-flat-timing
     - passed: func, slow setup +0.015 ns; hold +0.045 ns
   * - strict antenna deck, core
     - failed: the same 3 nets as run 29 (236.4, 234.9 and 222.4), 6 above the limit

The closing rounds met setup, flat timing and the SRAM output loads on this database, and left
the strict antenna deck's three nets as they were. The hand-off views, the scan and other own
checks were not run on the probe. Main's layout remains run 29 until one ``make signoff`` of the
flow at main's head runs from a clean clone; that run will find the pending rows of run 29's
setup and electrical misses with nothing under them, as the probe found run 28's.

Release 1.4: one make signoff from an empty folder
==================================================

Release 1.4 is one ``make signoff`` from a clean clone of main at 69710b7, in a folder of its
own beside the project's, with an empty build folder, ``SIGNOFF_JOBS=10`` and the flow's pinned
thread counts, on 2026-12-27 from 15:54:51 to 19:28:39 (3 h 34 min). Nothing was built in that
folder before, and the clone was not moved during the run. The commits after 69710b7 change
records and documents only. The invocation ended ``make signoff: every step passed``; the
core's ``SIGNOFF OPEN`` counts as a passed step there, since its one miss stands in the pending
list. Here the lock check applies and passes on both levels, where the earlier release folders
gave it as not applicable.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - step
     - result
   * - tile layout, core layout, hand-off
     - passed; the tile's history region at 87.1% worst after global routing
   * - tile sign-off
     - ``SIGNOFF PASS``, 29 checks, lock among them: setup +0.071 ns, hold +0.044 ns
   * - core sign-off
     - ``SIGNOFF OPEN`` on ``goals`` (die area) alone, 30 checks pass, lock and ``record``
       among them (against release 1.2's figures): setup +0.034 ns, hold +0.022 ns
   * - check-bu3, check-latency, check-enables, check-xprop, check-floorplan (38 pass, utilization
       listed as pending), check-scan-tile, check-scan-core, check-flat-timing, check-clocks,
       check-views, check-tm2 (core), strict antenna deck on the tile
     - passed (scan: 6 core chains of 92 to 4,699 flops; flat timing setup +0.034 ns, hold
       +0.027 ns, every path through the tile boundary meets; tile antenna: no net above the limit)
   * - strict antenna deck, core
     - passed: 5 nets above 200, none above 220 (worst 208.0, Metal3)

The build repeats release 1.3's (core run 22, in release 1.1's folder) byte for byte: both
synthesized netlists, every core database from the floorplan to ``6_final.odb``, the final DEF
and netlist of both levels, the tile's placement and its timing views, and the core's LEF. The
GDS and SPEF files differ in their date stamps alone. The core's timing views in its own build
folder differ in 8 lines a corner, by 0.3 ps at most, written from identical inputs; the hand-off
views (``build/handoff``) are the same in both builds. So core run 22's figures stand for a clean build
as well, and this build is not given a run number of its own.

After ``make signoff`` ended its core sign-off, four more runs ran on the same build, each with
an output folder of its own: ``signoff run --release`` and ``signoff run --record`` on each
level::

    SIGNOFF PASS gsbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL gsbf_core (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS gsbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN gsbf_core (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

At the release bars the tile passes, and the core fails on the die-area goal alone, which stands
in ``signoff/pending``. The ``--record`` runs wrote ``runs/signoff.csv``: the tile's rows are
unchanged, and the core's hold is now +0.022349 ns (release 1.2: +0.021403), setup +0.033898 ns,
cell area 674,053 um2, power 242.259 mW and wire length 4,603,470 um.

Release 1.3: a second diode at one tile input
=============================================

Release 1.3 was built in the same folder as releases 1.1 and 1.2, with ``SIGNOFF_JOBS=10`` and
the flow's pinned thread counts, on 2026-12-27. The clone was moved to 4635358, whose tree is
that of 62b3f84 on main (the second ECO's diode at ``u_tile1``'s ``bc_data[123]``), and
``make signoff`` ran once, from 14:16 to 15:31. It found every stage before the core's second
ECO up to date and ran the second ECO and everything after it: core run 22
(``runs/core_route.rst``). The commits after 62b3f84 change records, documents and pending texts
only. The invocation ended ``make signoff: every step passed``; the core's ``SIGNOFF OPEN``
counts as a passed step there, since its one miss stands in the pending list.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - step
     - result
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks (lock not applicable in the clone's folder)
   * - core sign-off
     - ``SIGNOFF OPEN`` on ``goals`` (die area) alone, 29 checks pass, ``record`` among them (against
       release 1.2's figures): setup +0.034 ns, hold +0.022 ns
   * - check-bu3, check-latency, check-enables, check-xprop, check-floorplan (utilization listed as
       pending), check-scan-tile, check-scan-core, check-flat-timing, check-clocks, check-views,
       check-tm2 (core), strict antenna deck on the tile
     - passed (scan: 2 chains, 3,201 flops and 6 chains, 17,595 flops; flat timing setup +0.034 ns,
       hold +0.027 ns)
   * - strict antenna deck, core
     - passed: 5 nets above 200, none above 220 (worst 208.0, Metal3)

``signoff run --release`` ran on both levels of the same build, each with an output folder of
its own. The core's first try started while ``make signoff`` was still writing the tile's
sign-off folder, which the core's LVS reads. Its LVS check ended in an error for want of the
tile's result, so that run was stopped and started again at 14:35, once the tile's sign-off had
ended::

    SIGNOFF PASS gsbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL gsbf_core (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

At the release bars the tile passes, and the core fails on the die-area goal alone, which stands
in ``signoff/pending``. ``record`` passes against release 1.2's figures in ``runs/signoff.csv``
(setup +0.034 ns and hold +0.022 ns against +0.034 and +0.021 ns), so they were not recorded
again. The layout picture ``runs/core_final.png`` is drawn from this build's final DEF.

Release 1.2: run 19 with the new hold-cell count
================================================

Release 1.2 was built in release 1.1's folder: the same clone of main and its build folder, with
``SIGNOFF_JOBS=10`` and the flow's pinned thread counts, on 2026-12-27. Each stage is redone only
when its inputs' content changes, so the stages that the new commits leave alone were taken over
from release 1.1.

.. list-table:: Invocations after release 1.1's
   :header-rows: 1

   * - time
     - command, commit
     - what it built
   * - about 12:03 to 12:09
     - ``make core`` on a local branch whose tree equals badfe43's (main at 1999d66 with the trunk
       change of 5d3927d reverted)
     - the core's second ECO with the new hold-cell count and everything after it to the
       core's views; every stage before the second ECO was up to date from release 1.1
   * - 12:17 to 13:26
     - ``make signoff`` at badfe43
     - the hand-off files, both sign-offs and the own checks; every layout stage was up to date

The commits after badfe43 change records, documents and pending texts only. The invocation ended
``make signoff: 1 failed: check-antenna-core``.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - step
     - result
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks (lock not applicable in the clone's folder)
   * - core sign-off
     - ``SIGNOFF OPEN`` on ``goals`` (die area) alone, 29 checks pass, ``record`` among them
       (against release 1.1's figures): setup +0.034 ns, hold +0.021 ns
   * - check-bu3, check-latency, check-enables, check-xprop, check-floorplan (utilization listed as
       pending), check-scan-tile (2 chains, 3,201 flops), check-scan-core (6 chains, 17,595 flops),
       check-flat-timing (setup +0.034 ns, hold +0.027 ns), check-clocks, check-views, check-tm2
       (core), strict antenna deck on the tile
     - passed
   * - strict antenna deck, core
     - failed: 6 nets above 200, one above 220 (256.4, Metal2, behind ``u_tile1``'s
       ``bc_data[123]``)

Then, on the same build and each with an output folder of its own, ``signoff run --record`` on
the core (13:18 to 13:41) ended ``SIGNOFF OPEN`` on the die-area goal alone and wrote the
figures that bf9a40f commits to ``runs/signoff.csv`` (hold +0.021 ns where release 1.1 had
+0.031 ns, the rest within rounding). With the clone at bf9a40f, ``signoff run --release`` ran
on both levels::

    SIGNOFF PASS gsbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL gsbf_core (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

At the release bars the tile passes, and the core fails on the die-area goal alone, which stands
in ``signoff/pending``. The lock comparison is not applicable in the clone's folder; in the
project's own folder ``signoff run --only lock`` passes on both levels at 1bf7122.

The layout picture ``runs/core_final.png``, drawn from this build's final DEF, is the same file
as release 1.1's.

Release 1.1: clean-clone build of run 19
========================================

``make signoff`` built both levels into an empty build folder from a clone of main, with
``SIGNOFF_JOBS=10`` and the flow's pinned thread counts, on 2026-12-27. The clone followed
main as that day's commits landed, and the build ran in four invocations in the same folder;
each stage is redone only when its inputs' content changes, so every later invocation took over
what the earlier ones had built:

.. list-table:: Invocations
   :header-rows: 1

   * - time
     - command, commit
     - what it built
   * - 05:45 to 06:45
     - ``make tile`` at d7ee793
     - the tile from synthesis to its hand-off views
   * - 07:10 to 08:33
     - ``make signoff`` at 176bc96 (the output buffer's RTL change and the second ECO stage);
       fast-forwarded at 07:49 to 8ab0882 (second ECO's placement estimates) during the core's
       detailed route, and at 08:25 to def4b3f (records) during the first ECO
     - the tile's synthesis again, which gave the same netlist, so that no later tile stage ran;
       the core from synthesis through the first ECO. Stopped in the second ECO after the hold
       cell changed.
   * - 08:33 to 08:41
     - ``make signoff`` at 94e3ab6 (``sg13g2_buf_1`` as hold cell)
     - the second ECO to the hand-off views; stopped after the hold margin at the SRAM enables
       changed
   * - 08:41 to about 10:00
     - ``make signoff`` at aaf1dee
     - the second ECO again and everything after it: final database, GDS, views, hand-off, both
       sign-offs and the own checks. Every stage before the second ECO was up to date.

The commits after aaf1dee change records, documents and pending texts only. The last
invocation ended ``make signoff: 3 failed: core-signoff check-flat-timing check-antenna-core``.

.. list-table:: Steps of the last invocation
   :header-rows: 1

   * - step
     - result
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks (lock not applicable in the clone's folder)
   * - core sign-off
     - ``SIGNOFF FAIL`` on ``record`` alone, with ``goals`` (die area) open: 28 checks pass,
       setup +0.034 ns, hold +0.031 ns. ``runs/signoff.csv`` held the development build's
       figures, and the count of excepted endpoints differed (3,790 against 3,786); the two
       builds' detailed placements differ in two flop orientations (``runs/core_route.rst``,
       Run 19, release 1.1 build)
   * - check-bu3, check-latency, check-enables, check-xprop, check-floorplan (38 pass,
       utilization listed as pending), check-scan-tile (2 chains, 3,201 flops), check-scan-core
       (6 chains, 17,595 flops), check-clocks, check-views, check-tm2 (core), strict antenna
       deck on the tile
     - passed
   * - check-flat-timing
     - failed: setup -0.002 ns at slow in ``func`` on ``bo_ready`` into output SRAM 0 high's
       enable; hold and every path through the tile boundary meet
   * - strict antenna deck, core
     - failed: 6 nets above 200, one above 220 (256.4, Metal2, inside ``u_tile1``)

Then, on the same build and each with an output folder of its own, ``signoff run --record`` on
the core (09:22 to 09:50) ended ``SIGNOFF OPEN`` on the die-area goal alone and wrote the
figures that a10ecad commits to ``runs/signoff.csv``; with the clone at a10ecad,
``signoff run --release`` ran on both levels::

    SIGNOFF PASS gsbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL gsbf_core (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

At the release bars the tile passes, and the core fails on the die-area goal alone, which stands
in ``signoff/pending``; ``record`` passes against the committed figures. The lock comparison is
not applicable in the clone's folder, which has no parent with the specification's lock; the
development sign-off in the project's own folder compares it and passes.

The layout picture ``runs/core_final.png`` is drawn from this build's final DEF.

Release 1.0: clean-checkout build
=================================

``make signoff`` ran once, with ``SIGNOFF_JOBS=10`` and the flow's pinned thread counts, into an
empty build folder from a clone of main, from 01:54 to 05:24. It ended ``make signoff: 3 failed:
check-flat-timing check-views check-antenna-core``, the three own checks that stand in
``signoff/pending``.

The clone was made at cb22761, the last change to any file that the flow, the checks or
sign-off read as an input of the build. At 02:17, while the tile's detailed routing ran and
before any step had read them, it was fast-forwarded to e8be832, which changes only ``runs/``
(the recorded figures of run 18's development sign-off) and the text of ``signoff/pending``. The
commits after e8be832 change records and documents, the texts of pending rows, and add one own
check (``make check-random-starts``) that ``make signoff`` does not run. Release 1.0 is the
commit that records this run; its README and ``runs/signoff.csv`` come from it.

The build is byte-identical to the development build of run 18 wherever compared: the tile's
final database, and the core's placement, tree, routed, ECO and final databases
(``3_place.def``, ``4_cts.odb``, ``5_2_route.odb``, ``6_final.odb``) and its route, ECO and final
reports. Sign-off therefore read the figures recorded at e8be832, and its ``record`` check
passed.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - step
     - result
     - finished
   * - tile layout (``make tile``)
     - passed
     - 02:56
   * - core layout (``make core``)
     - passed
     - 04:06
   * - hand-off views (``make handoff``)
     - passed
     - 04:09
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks, setup +0.071 ns, hold +0.044 ns, IR 0.150%
     - 04:19
   * - core sign-off
     - ``SIGNOFF OPEN``: open slack (setup -0.121 ns on 5 endpoints, hold -0.025 ns on one) and
       goals (die area); 28 checks pass, ``record`` among them
     - 04:43
   * - check-bu3, check-latency, check-xprop, check-floorplan (38 pass, utilization listed as
       pending), check-scan-tile (2 chains, 3,201 flops), check-scan-core (6 chains, 17,590 flops),
       check-clocks, check-tm2 (core)
     - passed
     -
   * - check-flat-timing
     - failed: setup -0.228 ns (slow), hold -0.004 ns (fast, both modes), the core's own paths;
       every path through the tile boundary meets
     -
   * - check-views
     - failed: one row, slow, ideal clocks, ``bo_*`` inputs, hold, view 58 ps below the layout
     -
   * - strict antenna deck, tile
     - passed, no net above 200
     -
   * - strict antenna deck, core
     - failed: 9 nets above 200, 3 above 220, worst 260.3 (Metal4)
     - 05:24

The lock comparison was not applicable in either sign-off, since the clone's folder has no
parent with the specification's lock; the development sign-offs in the project's own folder
compare it and pass.

``signoff run --release`` on this build, each level in its own output folder, the tile's beside
the core's sign-off and the core's beside the own checks::

    SIGNOFF PASS gsbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL gsbf_core (not signed off): 28 passed; failed: slack, goals; not applicable: lock, frozen, rebuilt, faults

At the release bars the tile passes. The core fails on exactly its two open items, slack and the die-area goal,
each of which stands in ``signoff/pending``; no bookkeeping item fails.

Earlier candidate: clean-checkout build of 3cb9021
==================================================

``make signoff`` ran once on a clean checkout of 3cb9021 into an empty build folder, with
``SIGNOFF_JOBS=6`` and the flow's pinned thread counts, beside the development runs of the same
session, from 19:57 to 23:29. It ended ``make signoff: 4 failed: core-signoff check-flat-timing
check-views check-antenna-core``. It is a candidate for release 1.0 and not the release: main
changed after 3cb9021 (the ECO's clock-pin buffer and setup margin, 6a503d8), so the README's
figures come from the development build of run 17, and release 1.0 needs this run again at one
fixed commit.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - step
     - result
     - finished
   * - tile layout (``make tile``)
     - passed
     - 20:58, 61 minutes
   * - core layout (``make core``)
     - passed
     - 22:12, 74 minutes
   * - hand-off views (``make handoff``)
     - passed
     -
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks, setup +0.071 ns, hold +0.044 ns (the figures of 118892e)
     - 22:28
   * - core sign-off
     - ``SIGNOFF FAIL``: antenna, clocks, record; open slack, goals; 25 passed
     - 22:52
   * - check-bu3, check-latency, check-xprop, check-floorplan, check-scan-tile, check-scan-core,
       check-clocks, check-tm2 (core)
     - passed
     -
   * - check-flat-timing
     - failed: setup -0.202 ns (slow), hold -0.007 ns (fast), both the core's own ``bo_ready``
       paths
     -
   * - check-views
     - failed: one row, slow, ideal clocks, ``bo_*`` inputs, hold, view 51 ps below the layout
     -
   * - strict antenna deck, tile
     - passed, no net above 200
     -
   * - strict antenna deck, core
     - failed: 9 nets above 200, 3 above 220, worst 260.3 (Metal4)
     - 23:29

The core's sign-off failed on bookkeeping, not on a new miss: the pending rows for antennas and
clocks had nothing under them (this build meets both), and the recorded figures were run 16's
(``record``: setup and cell area moved). Its open items were setup -0.116 ns on 23 endpoints
(``output_count[4]`` into ``dropped_frames[29]`` at worst, and ``bo_ready`` into the output
buffer), hold -0.033 ns on one (``bo_ready`` into output SRAM 1 low's enable) and the die area.

This build differs from the development build of the same commit from detailed placement on.
``optimize_mirroring`` gave two ``u_combine`` flops other orientations, detailed routing then
ended with 20 violations against 15, and the ECO and sign-off followed their own course: setup
-0.116 against -0.099 ns, hold -0.033 against -0.014 ns, and no clock-pin slew miss here against
one at 163.3 ps there. The reports of placement, the tree stage and global route are byte for
byte the same in both builds.

``signoff run --release`` on this build (separate output folders, after ``make signoff``)::

    SIGNOFF PASS gsbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL gsbf_core (not signed off): 25 passed; failed: antenna, slack, clocks, goals, record; not applicable: lock, frozen, rebuilt, faults

At the release bars the tile passes and the core fails on its open items (slack, goals) and on
the three bookkeeping items above. The lock comparison was not applicable in the clean checkout's
folder.

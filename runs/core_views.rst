Hand-off views of the core
==========================

``make handoff`` writes the files that the chip top takes into ``build/handoff``, one folder a
level. We ran it on run 11's final core database and the routed tile, the files that run 11's
sign-off at 62d21b9 read (``6_final.odb`` and ``6_final.gds`` of both levels, with the same
SHA-256 as in its report). The source folder was given on the command line, so no stage of the
flow ran again.

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - content
   * - ``gsbf_core.gds``
     - the core's GDS stage, copied
     - the core with the four tiles and the eight SRAMs merged in
   * - ``gsbf_core.lef``
     - ``write_abstract_lef`` with antenna figures added
     - ``smp_*`` on the south edge (Metal2), ``bo_*`` on the east edge, AHB, clocks, resets and
       scan on the west edge (Metal3), ``VDD`` and ``VSS`` on TopMetal1 and TopMetal2, and one
       obstruction over the whole block on each layer from Metal1 to TopMetal2
   * - ``gsbf_core_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model``, one session a corner
     - written without drivers or derates, from the corner's own SPEF
   * - ``gsbf_core_slow.spef``, ``_typ``, ``_fast``
     - the same sessions
     - sign-off's capacitance at each corner, 12% above nominal at slow and below at fast
   * - ``gsbf_core.v``, ``gsbf_core_power.v``
     - ``write_verilog``
     - the netlist without fill cells, and the same with ``VDD`` and ``VSS`` on every cell and
       macro for the chip's LVS
   * - ``gsbf_core_func.sdc``, ``_shift``
     - ``write_sdc`` after reading each mode's constraints on the layout
     - the port budgets with the reference register chosen at the slow corner, so that the file
       needs nothing from the sign-off installation

The tile's folder holds the same set. Its timing views are written again from its own SPEF (see
below), and its SPEF and GDS are copies. The core's sessions time the tiles by these views.

The antenna figures are summed from the database: the gate area of every cell input on the
port's net, the diffusion area of its drivers and diodes, and its routed metal inside the block,
layer by layer. On the core, 198 inputs carry a gate
area (at most 4.35 um2) and 187 pins a diffusion area. The eight unread AHB inputs carry
neither.

Times at two threads:

.. list-table::
   :header-rows: 1

   * - stage
     - core (s)
     - tile (s)
   * - GDS copy
     - 0
     - 0
   * - LEF and antenna figures
     - 10
     - 8
   * - timing view and SPEF, slow, typical, fast
     - 56, 50, 55
     - 30, 29, 30
   * - netlists
     - 3
     - 3
   * - constraints, func and shift
     - 19, 23
     - 26, 26

The whole target took 6.1 minutes, ``make check-views`` 3.0 and ``make check-views-bad`` 3.1.

Drivers and derates in the views
--------------------------------

The level view scripts (``flow/core/views.tcl``, ``flow/tile/abstract.tcl`` and
``flow/core/tile_views.tcl``) hold back the constraints' driving cells and derates by renaming
the commands in ``::sta`` and putting empty procedures in their place. OpenSTA reads an SDC at
global level (``uplevel #0``), where the imported commands follow the renamed originals, so both
stayed in every view that the flow has written. The hand-off runs the same scripts under
``flow/handoff/views.tcl``, which first replaces the global commands by ones that call ``::sta``
by name, and then stops if the empty procedures are not in place.

The views written so differ from the flow's own by the clock driver's delay and the derates:

.. list-table::
   :header-rows: 1

   * - view, corner
     - clock to output
     - setup values
     - hold values
   * - tile, slow
     - +193 ps
     - -109 to -173 ps
     - +109 to +173 ps
   * - tile, fast
     - +61 ps
     - -39 to -55 ps
     - +39 to +55 ps
   * - core, slow
     - -39 to +1,330 ps
     - -92 to -410 ps
     - +92 to +410 ps

Each figure is the flow's view minus the hand-off view. The core's own flow view also takes
nominal parasitics, and the tile's views from after its clock tree, which adds to the spread.
The largest core figures are on ``scan_out``. Core sign-off reads the tile's flow views, which
give its outputs 61 ps too late at fast, so hold on the partial sums is read optimistic by about
that much. Flat timing shows a hold miss of -0.018 ns there that the core's sign-off does not,
which an error of this size would explain. The flow's own views are unchanged.

Check of the timing view against the layout
-------------------------------------------

``make check-views`` times the port paths of the core twice at each of the slow and fast
corners, in a session of its own each. The layout side reads the routed core with the
corner's hand-off SPEF. The view side builds a wrapper with the core's ports around one
instance of the core, read from the hand-off LEF and Liberty, with no wire between them. Both
read the core's functional constraints with the clocks ideal, so every budget counts from the
clock edge at the port and not from the mean arrival, and then propagate the clocks. The script
records the worst setup and hold slack of every ``smp_*``, ``bo_*`` and ``ahb_*`` port in three
passes:

- ideal: the constraints' drivers on the data inputs only, no derates. This matches how the view
  was written and is judged.
- driven: ``sg13g2_buf_4`` on the clock ports too, as in sign-off. Shown only.
- ocv: 5% derates as well, which reach only the view's delay arcs. Shown only.

A row fails when the worst slack of a group differs by more than 50 ps, when a group has no
timed path on a side, or when a port is timed on one side only. The limit is the hold
uncertainty that the specification leaves for clock effects that timing does not model, which
an error in the view would otherwise use up at the chip top. The view's setup and hold values
are single numbers taken at an ideal transition at the port, so a driven data input reads up to
41 ps apart, and that stays inside the limit.

Results for run 11 (view minus layout)::

    corner pass group ports check      layout ns   view ns  diff ps  port ps  worst port (layout, view)
    slow ideal ahb_* in setup              7.496     7.514      +18      +21  ahb_hready, ahb_hready
    slow ideal ahb_* in hold               0.163     0.148      -14      -19  {ahb_haddr[13]}, {ahb_haddr[13]}
    slow ideal ahb_* out setup             9.326     9.326       +0       +1  ahb_hreadyout, ahb_hreadyout
    slow ideal ahb_* out hold              1.409     1.409       +0       +0  {ahb_hrdata[4]}, {ahb_hrdata[4]}
    slow ideal bo_* in setup               4.319     4.349      +30      +30  bo_ready, bo_ready
    slow ideal bo_* in hold               -3.200    -3.242      -41      -41  bo_ready, bo_ready
    slow ideal bo_* out setup             -3.590    -3.589       +1       +1  {bo_data[67]}, {bo_data[67]}
    slow ideal bo_* out hold               4.687     4.686       -1       -1  bo_valid, bo_valid
    slow ideal smp_* in setup              6.025     6.042      +17      +17  {smp_data[125]}, {smp_data[125]}
    slow ideal smp_* in hold              -3.103    -3.122      -19      -21  {smp_data[89]}, {smp_data[89]}
    fast ideal ahb_* in setup             10.350    10.354       +5       +6  ahb_hready, ahb_hready
    fast ideal bo_* in hold               -1.576    -1.585       -9       -9  bo_ready, bo_ready
    ...
    VIEW TIMING PASS

The fast corner agrees within 9 ps. The "port ps" column is the largest difference of a single
port in the group, and the worst port is the same on both sides in every row. The slacks are
not sign-off's port slacks, since the budgets count from the clock port here.

.. list-table:: Largest group difference of the judged pass, by view
   :header-rows: 1

   * - Liberty given to the check
     - slow
     - fast
     - verdict
   * - hand-off views
     - 41 ps
     - 9 ps
     - pass
   * - hand-off views at nominal capacitance
     - 307 ps
     - 106 ps
     - fail, 13 rows
   * - the flow's views (``views-core``)
     - 419 ps
     - 219 ps
     - fail, 18 rows
   * - the other corner's view (``make check-views-bad``)
     - 3,338 ps
     - 3,336 ps
     - fail, 20 rows

The passes that are only shown give what the view cannot carry:

- With ``sg13g2_buf_4`` on the clock ports, the tree starts later than the view assumes, by up
  to 59 ps on the ``hclk`` outputs and 32 ps on ``bo_*`` at slow (12 and 22 ps at fast). The view
  then reads setup on those outputs optimistic by that much.
- With 5% derates, the view's input checks keep no derate, while the layout derates the data
  path late and the capture tree early. The view reads the input setup and hold slacks
  optimistic by 213 to 283 ps at slow (``smp_*``, ``bo_ready``, ``ahb_*``) and 39 to 152 ps at
  fast. Outputs stay within 62 ps. The chip top must keep that margin on the core's inputs, or
  the views must be written with the derates in and the core's instance then timed without
  derates.

Run 16
------

``make handoff`` and ``make check-views`` ran again on core run 16's final database, with the
tile of its third tall run. Every row of the ideal pass is within 50 ps but one, which fails the
check by a picosecond::

    slow ideal bo_* in setup    3.838   3.875   +37  +37  bo_ready
    slow ideal bo_* in hold    -2.840  -2.890   -51  -51  bo_ready
    fault: slow ideal bo_* in hold: view minus layout -51 ps
    VIEW TIMING FAIL: 1 faults

The view is 51 ps pessimistic on ``bo_ready``'s hold at the slow corner, where the path has
2.84 ns of margin. It stands in the pending list (``core_views``). The fast corner's rows are
within 12 ps.

Not compared
------------

- Scan shift mode, the typical corner, the scan, reset and clock ports themselves, and the
  clocks' pulse-width and period checks in the view.
- The tile's views, which the check does not time.
- The LEF against the layout's geometry, and the antenna figures against an antenna run at a
  chip top.
- The hand-off GDS and power netlist against each other (LVS). The GDS is a copy of the one
  that run 11's sign-off passed through DRC and LVS.
- The rewritten constraints were read back on the layout once by hand, with the same worst
  setup and hold slack (-0.630 and +0.166 ns at slow) as the committed ones.

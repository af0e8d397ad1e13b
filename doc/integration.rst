Gingersnap-BF integration
=========================

``gsbf_core`` is the beamformer of the tile beamformer chip, a hard macro in IHP SG13G2 that
takes the 2-bit samples of one 8 x 8 array tile on its south edge, streams 16 beams out of its
east edge and is loaded over AHB-Lite on its west edge. Its behaviour at the ports is given in
the Gingersnap-BF interface note.

The outline, the macros inside and the signal and supply pins are read from core run 14, which
is built on the tall tile. Run 22 is run 19 with its second ECO done again, first in release
1.3's build and then, byte for byte the same, in release 1.4's, one ``make signoff`` from an
empty folder at 69710b7. It uses the same floorplan settings and tile outline, and its final DEF
and hand-off LEF carry the same die, macros and pins. The clock, IR, scan and port slack figures
below are run 22's from the release 1.4 build's sign-off and the project's own checks on it.
The last finished layout is core run 29, on the RTL with the STATUS and reset repairs, with the
same floorplan, pins and tile; Open items gives its state.

The hand-off files are written by ``make handoff`` from the final databases:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``build/handoff/gsbf_core/gsbf_core.gds``
     - layout, with the tiles and SRAMs included
   * - ``build/handoff/gsbf_core/gsbf_core.lef``
     - abstract with every pin rectangle and the gate areas behind the input pins
   * - ``build/handoff/gsbf_core/gsbf_core_{slow,typ,fast}.lib``
     - timing views, one corner each, without derates
   * - ``build/handoff/gsbf_core/gsbf_core_{slow,typ,fast}.spef``, ``gsbf_core.v``,
       ``gsbf_core_power.v``
     - parasitics, and netlists without and with supplies, for flat timing
   * - ``build/handoff/gsbf_core/gsbf_core_{func,shift}.sdc``
     - the constraints of each mode as the views were written with them
   * - ``constraints/gsbf_core_func.sdc``, ``constraints/gsbf_core_shift.sdc``
     - the constraints that the macro was signed off with

Outline
-------

The macro is a rectangle of 3,264 x 1,976.94 um with its origin at the lower left corner
(LEF class ``BLOCK``, no symmetry). Its rows start 7.68 um inside the west and east edges and
7.56 um inside the south and north edges. Inside, the four tiles stand in one row, the weight
SRAMs in a row along the north edge and the output SRAMs in two columns at the east edge.

.. list-table:: Macros inside, run 14
   :header-rows: 1

   * - instances
     - x (um)
     - y (um)
     - orientation
   * - ``u_tile0`` to ``u_tile3``, 654.72 x 1,485.54 um each
     - 37.92 to 2,746.08, 29.76 apart
     - 49.14 to 1,534.68
     - R0
   * - weight SRAMs 0 to 3, 784.48 x 118.78 um each
     - 33.12 to 3,231.04, 20.00 apart
     - 1,848.42 to 1,967.20
     - R0, pins facing south
   * - output SRAMs, bank 0, 118.78 x 784.48 um each
     - 2,838.24 to 2,957.02
     - 18.90 to 1,604.74, 16.88 apart
     - R90, pins facing east
   * - output SRAMs, bank 1, 118.78 x 784.48 um each
     - 3,127.20 to 3,245.98
     - 18.90 to 1,604.74, 16.88 apart
     - MXR90, pins facing west

Signal pins
-----------

Every signal pin is on the outline. The south edge has Metal2 pins of 0.2 x 0.8 um, and the east
and west edges Metal3 pins of 0.8 x 0.2 um. The north edge has supply pins only. Positions are the
pin centres along the edge (x on the south edge, y on the east and west edges), read from run 14's
``3_place.odb``. The LEF has the rectangle of every bit.

.. list-table:: West edge, Metal3 at x = 0
   :header-rows: 1

   * - ports
     - direction
     - pins
     - y (um)
     - pitch (um)
   * - ``ahb_haddr[15:0]``
     - in
     - 16
     - 695.52 to 720.72
     - 1.68
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - 722.40 to 725.76
     - 1.68
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - 727.44 to 732.48
     - 1.68
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - 734.16 to 786.24
     - 1.68
   * - ``ahb_hready``
     - in
     - 1
     - 787.92
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - 789.60
     -
   * - ``ahb_hresp``
     - out
     - 1
     - 791.28
     -
   * - ``ahb_hsel``
     - in
     - 1
     - 792.96
     -
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - 794.64 to 798.00
     - 1.68
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - 799.68 to 801.36
     - 1.68
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - 803.04 to 855.12
     - 1.68
   * - ``ahb_hwrite``
     - in
     - 1
     - 856.80
     -
   * - ``hclk``
     - in
     - 1
     - 858.48
     -
   * - ``hresetn``
     - in
     - 1
     - 860.16
     -
   * - ``clk``
     - in
     - 1
     - 861.84
     -
   * - ``rst_n``
     - in
     - 1
     - 863.52
     -
   * - ``test_mode``
     - in
     - 1
     - 865.20
     -
   * - ``scan_en``
     - in
     - 1
     - 866.88
     -
   * - ``scan_in[5:0]``
     - in
     - 6
     - 868.56 to 876.96
     - 1.68
   * - ``scan_out[5:0]``
     - out
     - 6
     - 878.64 to 887.04
     - 1.68

Buses on the west edge run upward from bit 0. Bus order on the east edge is the same.

.. list-table:: East edge, Metal3 at x = 3,264 um
   :header-rows: 1

   * - ports
     - direction
     - pins
     - y (um)
     - pitch (um)
   * - ``bo_data[63:0]``
     - out
     - 64
     - 32.76 to 794.64
     - 10.92 at least
   * - ``bo_valid``
     - out
     - 1
     - 811.86
     -
   * - ``bo_last``
     - out
     - 1
     - 813.54
     -
   * - ``bo_frame[15:0]``
     - out
     - 16
     - 815.22 to 884.94
     - 1.68 at least
   * - ``bo_ready``
     - in
     - 1
     - 890.40
     -
   * - ``bo_data[127:64]``
     - out
     - 64
     - 895.86 to 1,596.00
     - 5.46 at least

Each ``bo_data`` bit leaves at the height of the output SRAM pin that feeds it, low half in the
south, and keeps clear of the heights of the SRAMs' supply pins, so the pitch varies.

.. list-table:: South edge, Metal2 at y = 0
   :header-rows: 1

   * - ports
     - direction
     - pins
     - x (um)
     - spacing (um)
   * - ``smp_data[127:0]``
     - in
     - 128
     - 404.64 to 2,388.96
     - 9.60 at least
   * - ``smp_valid``
     - in
     - 1
     - 1,079.52
     -
   * - ``smp_first``
     - in
     - 1
     - 1,081.44
     -

A ``smp_data`` bit carries one element's code bit for two tiles, and stands midway between their
feed pins. The bits of elements x = 0 to 3 lie between x = 404.64 and 1,020.00 um, midway between
``u_tile0`` and ``u_tile1``, and those of x = 4 to 7 between 1,773.60 and 2,388.96 um, midway
between ``u_tile2`` and ``u_tile3``. The bits are therefore not in order along the edge, and the
chip routes them by the LEF.

Clocks
------

``clk`` and ``hclk`` enter on the west edge on Metal3, at y = 861.84 um and 858.48 um, in the
middle of the west pin group. ``clk`` drives a trunk of buffer chains that joins the core's
region taps, the four tiles' clock pins and the eight SRAMs. ``hclk`` drives only the AHB slave's
92 flops in the west band. The two clocks are asynchronous.

The timing views carry each clock's insertion as clock-tree-path arcs, read here from
the hand-off views ``build/handoff/gsbf_core/gsbf_core_{slow,typ,fast}.lib``, written by
``make handoff`` from run 22's final database in the release 1.4 build. The sign-off figures of
the same database are given beside them.

.. list-table:: Clock insertion, run 22, release 1.4 build (ns, rising edge)
   :header-rows: 1

   * - corner
     - ``clk`` view, min path
     - ``clk`` view, max path
     - ``clk`` mean at registers (sign-off)
     - ``hclk`` view, min and max path
     - ``hclk`` mean at registers (sign-off)
   * - slow, 1.08 V, 125 C
     - 3.189
     - 3.993
     - 3.853
     - 0.636 and 0.800
     - 1.019
   * - typical, 1.20 V, 25 C
     - 2.035
     - 2.553
     - 2.455
     - 0.445 and 0.551
     - 0.644
   * - fast, 1.32 V, -40 C
     - 1.417
     - 1.761
     - 1.690
     - 0.331 and 0.404
     - 0.434

OpenSTA's timing model writes the earliest and the latest sink that it reaches into the two
arcs, which include the SRAMs' and the tiles' clock pins, without the latency inside a tile.
Neither is the insertion of the core's own registers, which see 3.81 to 4.41 ns at the slow
corner, 3.45 ns at the earliest with derates (flat clock check on the sign-off netlists, run 22,
release 1.4 build).

The chip's tree must balance the ``clk`` pin as a sink with the mean in the table, because the
port budgets below count from that mean (3.853 ns at slow, 2.455 ns typical, 1.690 ns fast), and
the ``hclk`` pin likewise. A tree builder that takes the views' clock-tree-path arcs as the
macro's insertion would aim up to 0.7 ns early at the slow corner, so the pin's insertion should
be set by hand. The means come from sign-off's own extraction (maximum RC at slow).

The registers on port paths sit within 0.5 ns of the mean: sign-off read a port-register skew of
0.346 ns for run 22 in the release 1.4 build, at a register of ``bo_data[80]``. The output
register is clocked 0.2 ns after the mean on purpose, to give ``bo_ready`` room to its clock gate,
and that is inside this figure.

Port budgets
------------

Each budget is the delay outside the macro, counted from the clock edge at the mean arrival of
the core's own registers (tiles and SRAMs left out) at each corner. The SDC gets it from
``at_mean_arrival``, which names the register nearest that mean as the reference pin. An input
must arrive at its pin no later than the budget after that edge, and may change no earlier than
the edge itself. An output is valid at its pin the period less the budget after that edge.
Every input was timed with an ``sg13g2_buf_4`` driver and every output with 10 fF of load, and
the setup uncertainty of 215 ps and 5% derates are the macro's own.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - ``clk``
     - 3.2 and 0
     -
   * - ``bo_ready``
     - ``clk``
     - 4.64 and 0
     -
   * - ``bo_valid``, ``bo_data``, ``bo_last``, ``bo_frame``
     - ``clk``
     -
     - 4.64 and 0
   * - ``ahb_*`` inputs
     - ``hclk``
     - 8.0 and 0
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     -
     - 8.0 and 0
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 2.857 and 0
     - 2.857 and 0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``hclk``
     - 8.0 and 0
     - 8.0 and 0

In shift mode both clocks run at 40 ns and every interface keeps its share of the period: 18 ns
for the sample inputs (45%), 26 ns for the beam port (65%), and 16 ns for the AHB and scan ports
(40%).

``rst_n`` and ``hresetn`` are asynchronous. Each is held to one core period (7.142 ns) from its
pin to its reset synchronizer and has no hold requirement. Every output comes from a register,
except ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, which pass the response multiplexer,
and ``scan_out``. At the beam port run 22's sign-off (release 1.4 build) left 0.696 ns of output
setup slack at slow (``bo_data[64]``). Its worst output hold slack at fast is 0.202 ns on
``scan_out[4]``, so the beam outputs have at least that, and the report gives no figure of their
own there. ``bo_ready`` meets its budget inside the macro in sign-off and in flat timing, with 0.022 ns of
hold at fast into output SRAM 1 high's enable.

Resets
------

Both clocks must run while either reset is low. ``rst_n`` resets the ``clk`` domain through a
two-flop synchronizer, and ``hresetn`` the AHB side through a synchronizer that asserts at once.
The weight memory keeps its contents across ``rst_n`` in functional mode. A power-up sequence is
to start both clocks, hold both resets low for the longer of the two lengths below, and release
them in either order.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - at 140 MHz and 50 MHz
   * - ``rst_n``
     - 4 ``hclk`` plus 4 ``clk`` periods
     - 108.6 ns
   * - ``hresetn``
     - 4 ``hclk`` periods
     - 80 ns
   * - both
     - the longer of the two
     - 108.6 ns

After ``rst_n`` rises the first sample beat taken is the one at the third ``clk`` edge. The AHB
side answers ERROR until it sees the core out of reset, at most 4 ``clk`` plus 3 ``hclk`` cycles
after the rise, and in either mode always to an address phase sampled at the first or second
``hclk`` edge after it. After ``hresetn`` rises the first AHB transfer taken is the one whose
address phase is sampled at the fourth ``hclk`` edge.
Each reset may be asserted alone. The interface note, Clocks and resets, gives what each side
does while the other is in reset.

Supplies
--------

``VDD`` and ``VSS`` are the only supplies, and every SRAM array and periphery pin is on ``VDD``.
The grid is level TopMetal2 straps 4.8 um wide and upright TopMetal1 straps 3.2 um wide over the
whole macro, and each strap that reaches the outline ends in a pin 10 um long.

.. list-table:: Supply pins, run 14
   :header-rows: 1

   * - net
     - edges
     - layer
     - pins an edge
     - centres (um)
   * - ``VSS``
     - west and east
     - TopMetal2
     - 39
     - y = 20.16 to 1,935.36, every 50.4
   * - ``VDD``
     - west and east
     - TopMetal2
     - 39
     - y = 45.36 to 1,960.56, every 50.4
   * - ``VSS``
     - north, south
     - TopMetal1
     - 43, 40
     - x = 26.58 to 3,201.78, every 75.6
   * - ``VDD``
     - north, south
     - TopMetal1
     - 43, 39
     - x = 64.38 to 3,239.58, every 75.6

The south edge lacks the TopMetal1 straps over the output SRAM columns (four of ``VDD`` and three
of ``VSS``), whose own straps stop at the SRAMs.

The chip's grid must join every TopMetal2 strap end on both the west and the east edge. Sign-off
measured the static drop with ideal supplies on exactly those pin shapes, so the figures below
hold only with all of them fed. The TopMetal1 ends on the north and south edges may be joined as
well, but sign-off did not count them. The abstract blocks TopMetal1 and TopMetal2 over the whole
outline, so the chip cannot drop vias onto the straps from above and joins them at the edges,
for example by continuing its own TopMetal2 straps at the same heights.

The static drop limit of 3% a rail is shared out between the two levels, because their drops
add: 1.0% inside the tile and 2.0% in the core's own grid. The chip's drop up to the pins is not
part of this share.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - tile
     - 1.0%
     - 0.127%
     - 0.232%
     - tile sign-off, 5775a32
   * - core's own grid
     - 2.0%
     - 1.225%
     - 1.293%
     - core run 22, release 1.4 build sign-off

The worst drop is 15.5 mV on ``VSS`` at ``u_tile2``, with 242.3 mW drawn at the typical corner on
the bench's workload (run 22 sign-off, release 1.4 build). The tile row's figures are its first
run's. Its third run, and its sign-offs in the release 1.1 to 1.4 builds, read 0.150% at worst. The two
levels use 1.53% together at worst.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the macro's power at the typical corner (1.20 V, 25 C) with extracted
parasitics, on the activity of the bench's workload run simulated on the final netlists. The
run powers up, writes the weights of two pointings over AHB, then streams 1,024 samples back to
back (70 MS/s, a sample every second ``clk`` cycle) with ``bo_ready`` held high, forms 16 beams
a sample, switches to the second pointing on time and delivers four frames of 256 beats. The
figure is the mean over the whole run of 32.5 us, of which the streaming takes about 15 us, so
it lies below what the tiles and the combiner draw while samples stream without pause, which
was not measured on its own. It leaves out scan shift, AHB traffic beyond the weight writes,
and glitches. The weight
SRAMs are read only while a pointing is loaded.

.. list-table:: Power at the workload, release 1.4 build (core run 22), typical corner
   :header-rows: 1

   * - part
     - mW
   * - four tiles, each at its own sign-off's figure (flops 21.67, clock 9.37, logic and
       buffers 11.92 mW a tile)
     - 171.86
   * - the core's clock network
     - 28.77
   * - the core's flops
     - 18.79
   * - the core's data buffers, logic and hold cells
     - 14.89
   * - eight SRAMs (output SRAMs 1.87 mW each, weight SRAMs 0.12 mW each)
     - 7.95
   * - total (sign-off's ``power_mw``)
     - 242.26

Leakage is under 0.1 mW in all. The breakdown is in ``runs/power.rst``. The static IR drop above
was measured at this power.

Layers and the macro's edge
---------------------------

Signals use Metal1 to Metal5 and the grid TopMetal1 and TopMetal2 (sign-off found no net above
Metal5). The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so
the macro leaves no layer free above it, and the chip routes around it.

The kit's TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run
side by side for more than 50 um, in straps and rings too. Inside the macro every TopMetal2 line
is 4.8 um wide, so the rule does not arise there (``make check-tm2`` on run 22's GDS in the
release 1.4 build). At the edge:

- The outermost level straps lie 17.76 um inside the south edge (``VSS``) and 13.98 um inside the
  north edge (``VDD``), so a chip line of any width outside the outline clears them.
- On the west and east edges the straps cross the outline, so a chip line along those edges runs
  beside each strap end for only 4.8 um, and it may join them.
- A strap end continued outward with a line wider than 5 um must keep 5 um from its neighbours
  over any run beyond 50 um. Neighbouring ``VDD`` and ``VSS`` ends are 20.4 um apart.

The chip's own TopMetal2 is the chip's to check, for example with
``make check-tm2 GDS=chip.gds TOP=chip``.

Keep-outs and halos
-------------------

The abstract has no halo. The macro's own cells stay 7.68 um inside the west and east edges and
7.56 um inside the south and north edges, and its keep-outs are all inside the outline:

- a hard placement blockage of 10 um around each of the eight SRAMs,
- soft blockages in the three 29.76 um channels between the tiles, which hold only repeaters.

The chip needs no keep-out for the macro beyond the room that its router needs to reach the
pins. The densest group is the west edge, 115 pins on Metal3 at a pitch of 1.68 um between
y = 696 and 887 um.

The hand-off abstract carries the gate area behind each input pin (``ANTENNAGATEAREA``, added by
``flow/handoff/antenna.py``); the flow's own abstract in ``build/gsbf_core`` has none. The core
puts a diode (``sg13g2_antennanp``) beside each input of the tiles, whose abstract has no gate
areas either. The chip's router should read the hand-off abstract, and the chip can run the
stricter antenna deck on its GDS (``make check-antenna-strict GDS=... TOP=...``).

Test
----

Scan replaces every flop, and the chains run one clock domain each. ``scan_en`` and
``test_mode`` must be 0 in functional mode, and the functional constraints hold them at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - flops
     - content
   * - 0 to 3
     - ``clk``
     - 3,201 each
     - tile t's two chains in series, ``scan_in[t]`` to ``scan_out[t]``
   * - 4
     - ``clk``
     - 4,699
     - every ``clk`` flop of the core's own logic
   * - 5
     - ``hclk``
     - 92
     - the AHB slave

The 17,595 flops were flushed through all six chains on run 22's final database in the release
1.2 build (``make check-scan-core``). Chain 4 is the longest, so a load takes 4,699 shift cycles.

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz, and ``rst_n`` and
``hresetn`` are held high. ``test_mode`` bypasses both reset synchronizers, so each reset then
acts straight from its pin, and the weight memory is not kept across an ``rst_n`` asserted in
test mode. A reset pin must not change close to a clock edge in test mode, and ``test_mode`` may
change only while both resets are steady.

The eight SRAMs' BIST ports are tied off inside their wrapper (enables, clock, address, data and
mask at 0) and ``A_DLY`` is tied to 1. The chip therefore has no memory test access. The weight
SRAMs can be written and read over AHB (0x0000 to 0x1FFF), and the output SRAMs are seen only
through the beam stream. Scan does not cover the SRAM arrays.

Open items
----------

The macro is not signed off. Core run 29's sign-off ends ``SIGNOFF FAIL``. Weight SRAM 1's
``A_DOUT[22]`` drives 73.14 fF against the pin's 64 fF, and setup misses by 0.014 ns at the slow
corner on 3 endpoints, weight SRAM 1's reads into the staging words. Hold is met by 0.036 ns
(fast), and the antenna rule is met. Flat timing across both levels fails by 0.040 ns on
``bo_ready`` into ``u_out_buffer.bank_busy[0]``: a chip top that drives ``bo_ready`` as late as
its budget allows would miss that register by that much.

- The die is 6,452,732 um2 against a goal of at most 6,040,000 um2, and the core's utilization is
  38.1% of its free area against 52%. The aspect of 1.65 meets the target.
- The stricter antenna deck finds three core nets above 220: 236.4 and 222.4 on Metal4 at gates
  inside output SRAMs 1 high and 0 high, and 234.9 on Metal3 into ``u_tile2``'s
  ``bc_data[141]``.
- The flow at main's head has closing ECO rounds that have not been run to the end; a probe of
  them on run 29's second-ECO database is in ``runs/reset_repair.rst``.

Port-register skew (0.378 ns), clock-pin slew (71.4 ps), DRC, LVS and IR (1.29%) pass in run 29,
and the Liberty views match the layout on the port paths within 50 ps
(``make check-views``). The project's other own checks pass on it (``runs/reset_repair.rst``).

Strict antenna deck on both GDS
===============================

The tile enters the core as an abstract without antenna areas, so neither the core's router nor
sign-off sees the gates behind the tile's inputs. Sign-off's antenna check says so itself
("not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of gsbf_tile"). The kit's
deck also counts every source and drain as a diode and takes a net as protected once one joins
it at any level, so a gate's lower metal is never held to the ratio where the driver is joined
only through a higher metal. The stricter form from the kit's closing notes counts each layer's
area unless a diode is already joined through the layers up to it.

``make check-antenna-strict GDS=... TOP=...`` runs ``flow/antenna_strict.sh``, which writes that
deck from the kit's own by the notes' ``sed`` line at run time, checks that every substitution
took, runs KLayout with two threads and reads its report. The notes let a ratio reach 220
against the kit's 200, and we hold a via ratio to the same 1.1 times the kit's value (22 against
20). The check fails above that, on any item of another antenna rule, and when KLayout stops,
the report is missing or an item of it cannot be read.

Runs
----

The two runs were made one after the other on the GDS in the build folders::

    make check-antenna-strict GDS=build/gsbf_tile/6_final.gds TOP=gsbf_tile
    make check-antenna-strict GDS=build/gsbf_core/6_final.gds TOP=gsbf_core

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - KLayout time, 2 threads
     - peak memory
     - above 200
     - above 220
     - worst
     - verdict
   * - tile
     - signed-off tile, 5775a32
     - 892 s
     - 1.8 GB
     - 0
     - 0
     - 198.6 (probe below)
     - pass
   * - core
     - run 11, 62d21b9
     - 2,093 s
     - 2.9 GB
     - 13 results in 11 nets
     - 0
     - 209.7
     - pass

The core's summary ends::

    nets above the kit's limit: 13
    nets above 1.1 times the limit: 0
    worst Ant.b: 209.7 against 200 (Ant.b_Metal2)
    ANTENNA PASS: 13 nets above the kit's limit, none above 1.1 times it

The deck names no net. We placed each gate's centre in run 11's final database, took the input
pin nearest to it, and checked the pin's net with the router's own ``check_antennas -verbose``.
Its cumulative ratio for that pin sits a little below the deck's in every case, which bears the
mapping out.

.. list-table:: Core results above 200, run 11
   :header-rows: 1

   * - strict ratio
     - gate at x, y (um)
     - input pin
     - net (driver)
     - router's ratio
   * - 209.7, Metal2
     - 131.16, 1,755.71
     - weight SRAM 0, ``A_DIN[0]``
     - ``net9010`` (``fanout9013``, AHB write data)
     - 199.5
   * - 208.5, Metal4
     - 3,139.72, 982.15
     - output SRAM 0 high, ``A_BIST_DIN[14]``
     - ``net80`` (tie cell)
     - 198.8
   * - 205.4, Metal4
     - 3,135.27, 404.51
     - output SRAM 0 low, ``A_BIST_MEN``
     - ``net281`` (tie cell)
     - 189.4
   * - 203.0, Metal4
     - 2,066.08, 1,755.71
     - weight SRAM 2, ``A_DIN[29]``
     - ``net8843`` (``wire8846``)
     - 192.8
   * - 202.9, Metal4
     - 3,322.85, 1,489.34
     - output SRAM 1 high, ``A_DIN[53]``
     - ``net10974`` (``wire10977``)
     - 192.7
   * - 202.2, Metal4
     - 1,691.64, 1,755.71
     - weight SRAM 1, ``A_DIN[61]``
     - ``net8843``, as above
     - 192.1
   * - 202.0, Metal4
     - 3,145.48, 1,054.69
     - output SRAM 0 high, ``A_BIST_BM[20]``
     - ``net22`` (tie cell)
     - 196.7
   * - 201.2, Metal4
     - 3,139.72, 1,489.34
     - output SRAM 0 high, ``A_DIN[53]``
     - ``net10974``, as above
     - 191.1
   * - 201.0, Metal4
     - 2,469.53, 44.40
     - ``u_combine.g_sum[6].g_part[1].tile_sum[14]_reg/SCD``
     - ``u_sample_in.beats[58]`` (scan)
     - 198.6
   * - 200.9, Metal4
     - 2,946.48, 1,272.64
     - ``u_combine.g_sum[0].g_part[1].tile_sum[23]_reg/D``
     - ``net8106``
     - 199.9
   * - 200.5, Metal2
     - 3,291.77, 326.04
     - ``u_out_buffer.bo_data[29]_reg/SCD``
     - ``net4832`` (scan, from ``bo_data[7]_reg``)
     - 198.1
   * - 200.2, Metal4
     - 1,115.48, 1,755.71
     - weight SRAM 1, ``A_DIN[16]``
     - ``net8956`` (``wire8959``)
     - 190.0
   * - 200.1, Metal4
     - 2,948.88, 1,265.08
     - ``u_combine.g_sum[1].g_part[0].tile_sum[26]_reg/D``
     - ``net8609``
     - 199.1

No ratio passes 220, so nothing is left to repair for this check. No result lies inside a tile,
and none is on a tile's input. The diodes that the core's flow puts beside every tile input,
and the tile's own at its input gates, protect those nets from Metal1 up.

Cause of the ratios above 200. Every one is a net that the router reads just under its limit of
200 (189.4 to 199.9), which its repair therefore leaves alone. The drawn layout reads 0.5 to
1.2% more on the flop inputs and 2.7 to 8.5% more on the SRAM inputs, where the router takes the
SRAM's own metal and gate area from its LEF. Eight of the 13 are SRAM inputs reached by a long
Metal2, Metal3 or Metal4 run (write data, and three BIST pins of the output SRAMs tied from tie
cells), and the rest are flop inputs at the end of long scan or partial-sum wires. A repair
margin on the check would cover them, for example repairing every net that the router reads
above 180, but it is not needed while the allowance of 220 stands.

Tile probe
----------

The tile's run found no ratio above 200, so it names no worst net. A scratch run of the same
deck with the metal limit lowered to 150 (``-rd drc_json_default`` on a copy of the kit's rule
values, 709 s) found 22 nets above 150. The worst is 198.6 on Metal3 at (551.54, 218.28) um,
the scan input of ``g_unit[5].u_beam_unit.g_rotate[12].odd_reg`` on net ``broadcast[358]``,
and the next are 196.0 (``net3016`` at a fanout buffer's input) and 194.3 (``broadcast[202]``
into a scan input). The probe is not a check and is not in the flow.

Bad inputs
----------

The check was run on a small GDS made for it in a scratch folder: three gates of 0.5 um2, each
on 50, 105 or 150 um2 of Metal1 with no diode, which gives ratios of 100, 210 and 300. It
failed as it must::

    Ant.b_Metal1 300.0 200 antenna_cases 1 1.000 20.500
    Ant.b_Metal1 210.0 200 antenna_cases 1 1.000 10.500
    ANTENNA FAIL: 1 nets above 1.1 times the kit's limit

Without the 300 gate it passed with one result at 210. A missing GDS failed with ``ANTENNA
FAIL: no GDS at ...``, a top cell that the GDS lacks with ``ANTENNA FAIL: klayout exit 1``, and
a copy of the kit's deck whose diode line the ``sed`` no longer matched with ``ANTENNA FAIL: the
diode flag was not cleared``. KLayout itself exited with 0 on a report path that it could not
write, which is why the script checks the report and the log and not only the exit status.

Not checked
-----------

- The small GDS and its generator are not in the repository, so no make target repeats the bad
  input run.
- The path that fails on an item without its ratio was not reached by any input.
- The nets and pins in the table come from our mapping of gate centres to the nearest input pin,
  backed by the router's figures. The deck reports an SRAM pair on one net (``net8843``,
  ``net10974``) as two results, so its count of 13 is 11 nets.
- With the diode flag cleared, the deck's rules for protected nets (Ant.e, Ant.f) never fire.
  The strict ratio takes their place.
- Both runs are on run 11's GDS. A new core run needs the check again.

Tile third run and core run 16
------------------------------

The deck ran again on the tall tile's third run and on core run 16 (two threads each, side by
side with other jobs). The tile has no net above the kit's limit. The core has nine nets above 200
and four above 220, the worst at 353.7 on Metal3 at (1,216.0, 1,526.1) um, just inside the top edge of
``u_tile1``; three of the four lie on Metal4 near x 2,390 to 2,402 um under the weight
SRAMs. Sign-off's own antenna check reports one other net of run 16 (236.77 on Metal3, at a
staged-word register). None of them was fixed in this session: they stand in the pending list
with the sign-off item, and the check fails.

.. list-table::
   :header-rows: 1

   * - level
     - above 200
     - above 220
     - worst
     - verdict
   * - tile, third run
     - 0
     - 0
     -
     - ANTENNA PASS
   * - core, run 16
     - 9
     - 4
     - 353.7 (Ant.b, Metal3)
     - ANTENNA FAIL

Core run 17
-----------

The deck ran again on run 17's GDS (1,182 s at two threads, beside other jobs). Sign-off's own
antenna check passes on this run, since the ECO's antenna rounds ended with no net. The strict
deck finds nine nets above 200 and two above 220, all on Metal4. The two above 220 (260.3 and
227.3) are gates inside weight SRAM 3, 27 and 15 um above its pin row, which long Metal4 wires
reach, and the other seven are SRAM inputs and flop inputs at 200.6 to 211.7. The check fails, and
the item stands in the pending list. A repair margin for SRAM inputs in the ECO's antenna rounds
would be the fix; it was not tried.

.. list-table::
   :header-rows: 1

   * - level
     - above 200
     - above 220
     - worst
     - verdict
   * - core, run 17
     - 9
     - 2
     - 260.3 (Ant.b, Metal4)
     - ANTENNA FAIL

Core run 18, release 1.0 build
------------------------------

The deck ran on run 18's GDS twice: in the development build (1,077 s at two threads) and in
release 1.0's ``make signoff``, on a database byte-identical to it. It finds nine nets above 200
and three above 220, all on Metal4: 260.3 and 227.3 are run 17's two gates inside weight SRAM 3,
and 246.6 at (3,170.8, 416.2) um lies inside output SRAM 1 low (placed at x 3,127 to 3,246 um,
pins facing west), at the height of its control pins. The other six are at 201.2 to 208.8. The check fails, and the item stands in the pending
list; the repair margin for SRAM inputs was not tried in this run either.

.. list-table::
   :header-rows: 1

   * - level
     - above 200
     - above 220
     - worst
     - verdict
   * - core, run 18
     - 9
     - 3
     - 260.3 (Ant.b, Metal4)
     - ANTENNA FAIL

Core run 19, release 1.1 build
------------------------------

The deck ran on run 19's GDS twice: in the development build at 8ab0882 (1,030 s at two threads,
delay cells as hold cells) and in release 1.1's ``make signoff`` at aaf1dee (1,167 s). The
release build finds six nets above 200 and one above 220: 256.4 on Metal2 at (906.4, 1,505.5) um
with two gates, inside ``u_tile1`` (placed at x 722.4 to 1,377.1 um, y 49.1 to 1,534.7 um),
29 um below its north edge, so behind a tile input that the core reaches by its abstract. The
other five are at 200.2 to 208.0, on Metal2 to Metal4. The development build gave the same
worst net (256.4 at (906.4, 1,507.4) um). Run 18's nets inside weight SRAM 3 and output SRAM 1
low are no longer above 220. The check fails, and the item stands in the pending list; a diode
of its own at that tile pin, or a repair margin at the tiles' inputs, was not tried.

The tile's GDS passes again in the release 1.1 build, with no net above 200.

.. list-table::
   :header-rows: 1

   * - level
     - above 200
     - above 220
     - worst
     - verdict
   * - core, run 19 (release 1.1)
     - 6
     - 1
     - 256.4 (Ant.b, Metal2)
     - ANTENNA FAIL
   * - tile, release 1.1
     - 0
     - 0
     -
     - ANTENNA PASS

Core run 21, release 1.2 build
------------------------------

The deck ran in release 1.2's ``make signoff`` (1,141 s at two threads) and found the same six
nets as in run 19, since the second ECO touched none of them: 256.4 on Metal2 at
(906.4, 1,505.5) um, then 208.0, 207.9 and 206.4 on Metal3 and Metal2 and 200.9 and 200.2 on
Metal4. The check fails, and the item stands in the pending list. The tile's GDS passes again.

We placed the worst gate in the tile's final database: it is ``hold3510``
(``sg13g2_dlygate4sd3_1``), the first cell on ``bc_data[123]`` of ``u_tile1``. That net also
carries the tile's input diode ``input_diode_27``, which the deck does not credit, so the diode
joins the net only through a layer above Metal2. A probe outside the flow gave the tile's
master in run 19's final core database the gate areas and metal areas of the hand-off LEF and
ran the router's ``check_antennas``:

.. list-table::
   :header-rows: 1

   * - tile pins given
     - router's verdict
   * - nothing (the flow's abstract)
     - 0 violations
   * - gate, metal and diffusion areas
     - 0 violations
   * - gate and metal areas, no diffusion
     - 11 nets, on Metal4 and Metal2 (202.6 to 291.5), none of them ``bc_data[123]``

The router puts that pin's Metal2 ratio at 192.7 without the diode, against the deck's 256.4,
so its repair would not reach the deck's net even with the tile's diodes left out.

The core's own diode for that pin is there too, placed by the global-route stage beside every
tile input (``tile_antenna_659`` at (894.2, 1,538.5) um), but the router joined it through
Metal3. Run 21's wire for ``bc_data[123]`` leaves the tile pin on a Metal2 riser 104 um long
(906.7 um, from y 1,535.0 to 1,639.4 um, 20.9 um2) up to a Metal3 run to the driver, and the
diode's stub meets the riser only by Via2. Until Metal3 is made, the riser, the pin stub and the
tile's own 6.5 um2 of Metal2 hang on the gate with no diode: 27.6 um2 over the gate's
0.109 um2 is 253, near the deck's 256.4. A diode joined on Metal2 to the riser, or a riser on
Metal4, would close it. Neither was tried, since each needs the core's second ECO and its
sign-off run again.

Core run 22, release 1.3 build
------------------------------

Run 22's second ECO puts a second diode beside ``u_tile1``'s ``bc_data[123]``, at the pin's x
just outside the tile, and routes that net again (``runs/core_route.rst``, Run 22). A scratch run
on run 21 with such a diode placed by hand had shown the way: the deck then found five nets above
200 and none above 220. In run 22 the net leaves the pin on 1.8 um2 of Metal2 before it climbs
to Metal3, against 21.1 um2 before.

The deck ran on run 22's GDS twice, beside ``make signoff`` in a folder of its own (1,088 s at
two threads) and as the last step of ``make signoff``. It finds five nets above 200 and none above
220, so the check passes. They are run 21's other five, at the same places: 208.0 and 207.9 on
Metal3, 206.4 on Metal2, 200.9 and 200.2 on Metal4. The tile's GDS passes again.

.. list-table::
   :header-rows: 1

   * - level
     - above 200
     - above 220
     - worst
     - verdict
   * - core, run 22 (release 1.3)
     - 5
     - 0
     - 208.0 (Ant.b, Metal3)
     - ANTENNA PASS
   * - tile, release 1.3
     - 0
     - 0
     -
     - ANTENNA PASS

Release 1.4 build
-----------------

Release 1.4's ``make signoff`` from an empty folder at 69710b7 rebuilt run 22 byte for byte
(``runs/release.rst``). The deck ran as its last step and gave the same five core nets, at the
same places and ratios (208.0, 207.9, 206.4, 200.9 and 200.2), none above 220: ``ANTENNA PASS``.
The tile's GDS passed with no net above the kit's limit.

Core placement: first runs with four placed tiles
=================================================

The core is placed with the four tiles as hardened blocks (the abstract of the placed tile: LEF
and slow Liberty), the eight SRAMs fixed, and its own logic placed by wirelength. Timing is at
the slow corner with 5% derates, 215 ps setup and 50 ps hold uncertainty and ideal clocks, from
placement parasitics (``make place-core``, six threads, outputs in a scratch build folder).

The floorplan is the same in every run: die 3,404.16 x 1,753.92 um (aspect 1.95), the tiles in
one row with 29.76 um channels, the weight SRAMs in a row of four along the north edge, and the
output SRAMs rotated in two columns at the east edge. Every SRAM and tile supply pin reaches the
grid (``reports/pdn.txt``: "macro supply pins: pass"), and no pair of TopMetal2 lines wider than
5 um runs closer than 5 um.

Run 1: insertion delay in the tile view
---------------------------------------

The worst paths ended at the tile inputs::

    u_tile2/clk (gsbf_tile)
      -8.173   -1.246   macro clock tree delay
      -3.061   -4.306   library setup time
      -6.267   slack (VIOLATED)

The tile has no clock tree yet, and ``write_timing_model`` took the unbuffered clock net, which
reaches 3,201 flops, as an insertion delay of 8.2 to 16.0 ns. The tile view now drops the
clock-tree-path arcs, so the core sees the tile's registers with an ideal clock, as the tile's
own placement timing does.

Run 2: the frame start across the die
-------------------------------------

The tile inputs then had +1.25 ns. The kit's 2.5 ns slew limit had left long nets as single
small buffers, so repair now works to 0.75 ns. The worst path ran from the beat registers in the
south band through the frame-start decision to the drop counter at the east edge::

    worst setup -6.456 ns from u_sample_in.beat_first_reg/Q to u_out_buffer.dropped_frames[15]_reg/D

The slot issue is formed from the beat registers and went, in the same cycle, to the output
buffer's frame-start logic about 3 mm away. It now crosses the die in a register of its own in
``gsbf_core``. The combine and the output buffer take one tag stage less, so the SRAM writes stay
at edges 11 and 12, and the frame start and ``SHIFT`` are taken one edge later.

Run 3: bo_ready
---------------

::

    worst setup -1.044 ns from bo_ready to u_out_buffer.bo_data[119]_reg/D

``bo_ready`` has 2.29 ns inside the core and drove the load enable of the 145 flops of the output
register. The register is now clocked through a clock gate whose enable is the load condition.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - placed cells
     - own cell area (um2)
   * - 1
     - b61db12
     - -6.267
     - -8,157
     - -7.721
     - 23,751
     - 398,675
   * - 2
     - 429c465 (working tree before it, same RTL as b61db12)
     - -6.456
     - -2,186
     - -0.667
     - 26,970
     - 458,931
   * - 3
     - 429c465
     - -1.044
     - -31.0
     - -0.646
     - 26,860
     - 460,157
   * - 4
     - 98a5d52
     - -0.782
     - -16.9
     - -0.639
     - 26,216
     - 456,815
   * - 5
     - 7afd5be
     - -0.284
     - -5.4
     - -0.639
     - 26,391
     - 465,297

Run 4 moved the worst path to the AHB read of the weight SRAMs::

    worst setup -0.782 ns from u_weight_mem.g_sram[3].u_sram.u_macro/A_DOUT[52] to u_weight_mem.weight_read_data[20]_reg/D

The SRAM read takes about 5.2 ns at the slow corner, and the one AHB read-word register selects
among four SRAMs spread along a 3.1 mm row, so it cannot sit beside all of them. Each SRAM's
selected half now has its own register beside it, and the four merge one cycle later. The AHB
read is not timing critical, since it waits for the handshake anyway.

Run 5: within 5% of the period
------------------------------

::

    worst setup -0.284 ns from u_regs.enable_reg/Q to u_out_buffer.dropped_ones_reg/D
    worst setup 0.134 ns from u_tile3/scan_out[1] to scan_out[3]
    worst setup 0.928 ns from u_core_reset.stages[1]_reg/Q to u_out_buffer.read_address[4]_reg/RESET_B
    worst setup 1.320 ns from u_core_reset.stages[1]_reg/Q to u_tile2/rst_n
    worst setup 5.721 ns from u_ahb_slave.request_write_reg/Q to u_regs.weight_write_reg/D

The core is now within 5% of the period (-0.36 ns). The worst path runs from the ``enable``
register in the west band to the drop counter at the east edge. The paths into the tiles, the
broadcast, the feed and the reset, meet with at least +1.32 ns against the tile's 60% input
budget, and the scan outputs of the tile chains with +0.13 ns.

Hold is not repaired at placement. Most of the misses are at the SRAM data and mask inputs, which
need up to about 1 ns of hold and get their buffers with the clock tree.

.. image:: core_placed.png

The picture is run 5: tiles in pale blue, SRAMs in grey, the pointing unit (red) and the weight
memory (orange) under the weight SRAMs, the combine (blue) west of the output SRAM columns and in
the tile channels, the output buffer (purple) between the columns, the sample input (green) along
the south edge, and the AHB slave (brown) and registers (pink) in the west band.

Not done
--------

- Utilization by our definition is 35.5% of the free area, against the 52% target. The outline is
  set by the row of tiles and the row of weight SRAMs, and the core's own cells (359,000 um2 at
  synthesis) fill only part of the bands. The aspect is 1.95, against the 1.6 that the
  requirements ask for.
- The core global route (BU-3: overflow at the weight SRAMs, capacitance on ``A_DOUT``) has not
  finished. On an earlier placement it reported derated resources of 66.8% on Metal2 and 52.1% on
  Metal3 and was still in its extra overflow iterations after 20 minutes, so BU-3 is not shown.
- No clock tree, routing or sign-off run at either level.

# Second-ECO sizes made for core runs 26 and 27. Neither the build nor CI reads this file: its
# cells are named as synthesis and repair numbered them in those runs' layouts, which another
# layout numbers otherwise, and the flow now refuses such names (flow/core/eco_final.tcl,
# checks/eco_names.py). They run at commit cd90399, as CORE_ECO_SIZE_CELLS in flow/core/core.mk
# and the wire buffer at weight SRAM 1's A_DOUT[26] in CORE_ECO_LAST_SIZE_CELLS.
#
# On the extraction of run 26's final database the repair had left the carry chain from an
# active word into accumulator bits 138 and 139 at -0.054 ns, launched behind the active words'
# clock gate 0.41 ns after the capture. Timed on that extraction with these masters the two read
# +0.206 and +0.302 ns. A sg13g2_buf_16 for the first wire buffer after SRAM 1's A_DOUT[43]
# read +0.007 ns there, but once routed it took a load buffer at the SRAM pin and -0.103 ns.
CORE_ECO_SIZE_CELLS_RUN26 := rebuffer11656 sg13g2_buf_2 u_pointing.cell_3881 sg13g2_nand2_2 \
  u_pointing.cell_4647 sg13g2_nand2_2 u_pointing.cell_3860 sg13g2_nand2_2 \
  u_pointing.cell_3856 sg13g2_nand2_2
CORE_ECO_LAST_SIZE_CELLS_RUN27 := wire6907 sg13g2_buf_4

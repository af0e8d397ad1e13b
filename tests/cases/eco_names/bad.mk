CORE_ECO_SIZE_CELLS := rebuffer11656 sg13g2_buf_2 u_pointing.cell_3881 sg13g2_nand2_2
CORE_ECO_LAST_SIZE_CELLS := wire6907 sg13g2_buf_4 load:u_tile0/no_such_port sg13g2_buf_4
CORE_ECO_LATE_CELLS := u_weight_mem.staged_words[363]_reg \
  u_out_buffer.u_sram1_high.u_macro
CORE_ECO_DIODE_PINS := u_pointing.cell_3881/A u_tile1/bc_data[123]

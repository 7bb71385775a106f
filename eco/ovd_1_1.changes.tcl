# ==========================================================================
# ovd_1_1.changes.tcl    Metal-only change list of release 1.1
# ==========================================================================

# Five spare groups carry the change: slab_5, slab_3, slab_2 and slab_1 on
# the write data trunks west of the register file, and compute_10 at its
# read data. The row count is taken from the trunks that run south from
# the write data registers, whose copies at the register file arrive
# about 200 ps later at SS.

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# net956   host_wdata[8]     net2434  host_wdata[9]
# net3925  host_wdata[10]    _13020_  host_wdata[11]
# net2878  host_wdata[12]    net2879  host_wdata[13]
# net992   host_wdata[14]    net999   host_wdata[15]
# net1055  host_wstrb[1]
# _11854_  geometry gate enable, parameter_write && geometry_select
# _38259_  next state of host_error
# _12273_  bit 4 of the read value
# _12189_  INFO select, inverted

# --------------------------------------------------------------------------
# ROW_COUNT outside 1 to 200
# --------------------------------------------------------------------------

# Bits 3:0, group slab_5
spare_connect spare_slab_5_nor2_0  A  net956
spare_connect spare_slab_5_nor2_0  B  net2434
spare_connect spare_slab_5_nor2_0  Y  row_count_zero_1_0
spare_connect spare_slab_5_nor2_1  A  net3925
spare_connect spare_slab_5_nor2_1  B  _13020_
spare_connect spare_slab_5_nor2_1  Y  row_count_zero_3_2
spare_connect spare_slab_5_nand2_0 A  row_count_zero_1_0
spare_connect spare_slab_5_nand2_0 B  row_count_zero_3_2
spare_connect spare_slab_5_nand2_0 Y  row_count_any_3_0
spare_connect spare_slab_5_inv_0   A  net3925
spare_connect spare_slab_5_inv_0   Y  row_count_bit_2_n
spare_connect spare_slab_5_inv_1   A  _13020_
spare_connect spare_slab_5_inv_1   Y  row_count_bit_3_n
spare_connect spare_slab_5_nand2_1 A  net992
spare_connect spare_slab_5_nand2_1 B  net999
spare_connect spare_slab_5_nand2_1 Y  row_count_high_n

# Bits 3:0 at most 8
spare_connect spare_slab_5_ao22_0  A1 row_count_bit_3_n
spare_connect spare_slab_5_ao22_0  A2 row_count_bit_3_n
spare_connect spare_slab_5_ao22_0  B1 row_count_zero_1_0
spare_connect spare_slab_5_ao22_0  B2 row_count_bit_2_n
spare_connect spare_slab_5_ao22_0  Y  row_count_nibble_to_8

# Bits 7:4, group slab_3
spare_connect spare_slab_3_nor2_0  A  net2878
spare_connect spare_slab_3_nor2_0  B  net2879
spare_connect spare_slab_3_nor2_0  Y  row_count_zero_5_4
spare_connect spare_slab_3_nor2_1  A  net992
spare_connect spare_slab_3_nor2_1  B  net999
spare_connect spare_slab_3_nor2_1  Y  row_count_zero_7_6
spare_connect spare_slab_3_nand2_0 A  row_count_zero_5_4
spare_connect spare_slab_3_nand2_0 B  row_count_zero_7_6
spare_connect spare_slab_3_nand2_0 Y  row_count_any_7_4
spare_connect spare_slab_3_nand2_1 A  row_count_zero_5_4
spare_connect spare_slab_3_nand2_1 B  row_count_nibble_to_8
spare_connect spare_slab_3_nand2_1 Y  row_count_low_above_8
spare_connect spare_slab_3_inv_0   A  row_count_any_3_0
spare_connect spare_slab_3_inv_0   Y  row_count_zero_3_0
spare_connect spare_slab_3_inv_1   A  row_count_any_7_4
spare_connect spare_slab_3_inv_1   Y  row_count_zero_7_4

# Count valid, group slab_2: not zero and not above 200
spare_connect spare_slab_2_nand2_0 A  row_count_zero_3_0
spare_connect spare_slab_2_nand2_0 B  row_count_zero_7_4
spare_connect spare_slab_2_nand2_0 Y  row_count_not_zero
spare_connect spare_slab_2_inv_0   A  row_count_high_n
spare_connect spare_slab_2_inv_0   Y  row_count_high
spare_connect spare_slab_2_nand2_1 A  row_count_high
spare_connect spare_slab_2_nand2_1 B  row_count_low_above_8
spare_connect spare_slab_2_nand2_1 Y  row_count_to_200

# Strobe, group slab_1
spare_connect spare_slab_1_inv_0   A  net1055
spare_connect spare_slab_1_inv_0   Y  row_count_strobe_n

# A write is taken unless its strobe is set and its count is invalid
spare_connect spare_slab_2_ao22_0  A1 row_count_strobe_n
spare_connect spare_slab_2_ao22_0  A2 row_count_strobe_n
spare_connect spare_slab_2_ao22_0  B1 row_count_not_zero
spare_connect spare_slab_2_ao22_0  B2 row_count_to_200
spare_connect spare_slab_2_ao22_0  Y  row_count_accepted
spare_connect spare_slab_2_inv_1   A  row_count_accepted
spare_connect spare_slab_2_inv_1   Y  row_count_invalid

# --------------------------------------------------------------------------
# Geometry clock gate enable and error reply
# --------------------------------------------------------------------------

spare_connect spare_slab_1_inv_1   A  _11854_
spare_connect spare_slab_1_inv_1   Y  geometry_select_write_n
spare_connect spare_slab_2_nor2_0  A  geometry_select_write_n
spare_connect spare_slab_2_nor2_0  B  row_count_invalid
spare_connect spare_slab_2_nor2_0  Y  geometry_write_enable
pin_disconnect u_regs.u_geometry_gate.u_cell ENA
spare_connect u_regs.u_geometry_gate.u_cell ENA geometry_write_enable

# The gate enable implies an accepted request, so the new error term needs
# no further qualification.
spare_connect spare_slab_3_ao22_0  A1 _11854_
spare_connect spare_slab_3_ao22_0  A2 row_count_invalid
spare_connect spare_slab_3_ao22_0  B1 _38259_
spare_connect spare_slab_3_ao22_0  B2 _38259_
spare_connect spare_slab_3_ao22_0  Y  host_error_next
pin_disconnect {u_regs.host_error$_DFFE_PP_} D
spare_connect {u_regs.host_error$_DFFE_PP_} D host_error_next

# --------------------------------------------------------------------------
# INFO revision
# --------------------------------------------------------------------------

# Bit 4 of the read value becomes its OR with the INFO select, so
# REVISION reads 1.
spare_connect spare_compute_10_inv_0   A  _12273_
spare_connect spare_compute_10_inv_0   Y  read_value_4_n
spare_connect spare_compute_10_nand2_0 A  read_value_4_n
spare_connect spare_compute_10_nand2_0 B  _12189_
spare_connect spare_compute_10_nand2_0 Y  read_value_4
pin_disconnect _41691_ C1
spare_connect _41691_ C1 read_value_4

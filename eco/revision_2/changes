# Metal revision 2: a POP that finds no record sets POP_EMPTY and ERROR
level snowpack_trg

# Revision field from 1 to 2
revision 0 0
revision 1 1

# Spares of cluster c46, beside the register file's control flops
spare spare_c46_tie high level for the ERROR multiplexer
spare spare_c46_nand2_0 inverted POP bit
spare spare_c46_nor2_0 POP that finds no record
spare spare_c46_a21oi inverted next state of POP_EMPTY
spare spare_c46_inv next state of POP_EMPTY
spare spare_c46_flop POP_EMPTY register
spare spare_c46_mux2 next state of ERROR
spare spare_c46_nand2_1 inverted STATUS read
spare spare_c46_buf POP_EMPTY towards the read data

# Spare of cluster c03, beside the read data register of bit 7
spare spare_c03_mux2 STATUS bit 7 into the read data

# New nets
net u_register_file.pop_request_n
net u_register_file.empty_pop
net u_register_file.pop_empty_next_n
net u_register_file.pop_empty_next
net u_register_file.pop_empty
net u_register_file.pop_empty_buffered
net u_register_file.error_next
net u_register_file.status_read_n
net u_register_file.read_data_next_7
net spare_c46_high

# Inverted POP bit: CONTROL write with bit 3
disconnect spare_c46_nand2_0 A
disconnect spare_c46_nand2_0 B
connect spare_c46_nand2_0 A net11295
connect spare_c46_nand2_0 B net4946
connect spare_c46_nand2_0 Y u_register_file.pop_request_n

# POP that finds no record
disconnect spare_c46_nor2_0 A
disconnect spare_c46_nor2_0 B
connect spare_c46_nor2_0 A u_register_file.pop_request_n
connect spare_c46_nor2_0 B u_register_file.record_valid
connect spare_c46_nor2_0 Y u_register_file.empty_pop

# Next state of POP_EMPTY: set by an empty POP, else held unless CLEAR_ERROR
# The net _02501_ is the inverted CLEAR_ERROR bit of a CONTROL write.
disconnect spare_c46_a21oi A1
disconnect spare_c46_a21oi A2
disconnect spare_c46_a21oi B1
connect spare_c46_a21oi A1 u_register_file.pop_empty
connect spare_c46_a21oi A2 _02501_
connect spare_c46_a21oi B1 u_register_file.empty_pop
connect spare_c46_a21oi Y u_register_file.pop_empty_next_n
disconnect spare_c46_inv A
connect spare_c46_inv A u_register_file.pop_empty_next_n
connect spare_c46_inv Y u_register_file.pop_empty_next

# POP_EMPTY register on the ungated clk_reg leaf and reset of ERROR
disconnect spare_c46_flop D
disconnect spare_c46_flop CLK
disconnect spare_c46_flop RESET_B
connect spare_c46_flop D u_register_file.pop_empty_next
connect spare_c46_flop CLK clknet_leaf_6_clk_reg
connect spare_c46_flop RESET_B net6905
connect spare_c46_flop Q u_register_file.pop_empty

# POP_EMPTY joins the clk_reg chain right after ERROR
chain spare_c46_flop u_register_file.error$_DFFE_PP0P_

# Drive the long wire to the read data of bit 7, about 300 um away
disconnect spare_c46_buf A
connect spare_c46_buf A u_register_file.pop_empty
connect spare_c46_buf X u_register_file.pop_empty_buffered

# Next state of ERROR: set by an empty POP, else as before
connect spare_c46_tie HI spare_c46_high
disconnect spare_c46_mux2 A0
disconnect spare_c46_mux2 A1
disconnect spare_c46_mux2 S
disconnect u_register_file.error$_DFFE_PP0P_ D
connect spare_c46_mux2 A0 _13853_
connect spare_c46_mux2 A1 spare_c46_high
connect spare_c46_mux2 S u_register_file.empty_pop
connect spare_c46_mux2 X u_register_file.error_next
connect u_register_file.error$_DFFE_PP0P_ D u_register_file.error_next

# STATUS read: net5184 is a read that returns data, _08733_ the STATUS address
disconnect spare_c46_nand2_1 A
disconnect spare_c46_nand2_1 B
connect spare_c46_nand2_1 A net5184
connect spare_c46_nand2_1 B _08733_
connect spare_c46_nand2_1 Y u_register_file.status_read_n

# Read data bit 7: POP_EMPTY on a STATUS read, else the old value
disconnect spare_c03_mux2 A0
disconnect spare_c03_mux2 A1
disconnect spare_c03_mux2 S
disconnect u_register_file.reg_rdata[7]$_DFF_PP0_ D
connect spare_c03_mux2 A0 u_register_file.pop_empty_buffered
connect spare_c03_mux2 A1 antnet14690
connect spare_c03_mux2 S u_register_file.status_read_n
connect spare_c03_mux2 X u_register_file.read_data_next_7
connect u_register_file.reg_rdata[7]$_DFF_PP0_ D u_register_file.read_data_next_7

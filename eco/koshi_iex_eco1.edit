# Release 1.2 on the spare cells of release 1.1: the release number in
# CONFIG [23:16] and ERROR_CAUSE bit 3 for unmapped register accesses. The
# nets named _NNNNNN_ and netNNNN are those of release 1.1's routed netlist.
# Islands 60 (register port) and 59 (control) lie beside the read-data
# registers and the address decode.

# new nets
net eco1_write_cause_n
net eco1_clear
net eco1_keep
net eco1_next
net eco1_bit_n
net eco1_scan
net eco1_middle_n
net eco1_ends_n
net eco1_pages
net eco1_unmapped
net eco1_read_3
net eco1_read_17
net eco1_read_20

# clear of bit 3: a write of ERROR_CAUSE (_013878_ write, _012695_ address
# 0x0C) with data bit 3 set (net3038 its complement)
connect spare_60_nand2_0 A _013878_
connect spare_60_nand2_0 B _012695_
connect spare_60_nand2_0 Y eco1_write_cause_n
connect spare_60_nor2_0 A eco1_write_cause_n
connect spare_60_nor2_0 B net3038
connect spare_60_nor2_0 Y eco1_clear

# bit 3 kept unless cleared
connect spare_60_nor2_1 A eco1_bit_n
connect spare_60_nor2_1 B eco1_clear
connect spare_60_nor2_1 Y eco1_keep

# next state: kept out of core reset (net7332), or set by an unmapped access
# (_006850_ the access)
connect spare_60_ao22_0 A1 net7332
connect spare_60_ao22_0 A2 eco1_keep
connect spare_60_ao22_0 B1 _006850_
connect spare_60_ao22_0 B2 eco1_unmapped
connect spare_60_ao22_0 Y eco1_next

# bit 3 on the spare flop, on the group 0 leaf clock of the read-data registers
connect spare_60_flop_0 D eco1_next
connect spare_60_flop_0 CLK clknet_leaf_8__006322_
connect spare_60_flop_0 SE net8082
connect spare_60_flop_0 QN eco1_bit_n

# chain 3 runs from read_hold[3] through the spare flop and a buffer for hold
# to read_hold[5]
connect spare_60_flop_0 SI net15461
connect spare_60_buf_0 A eco1_bit_n
connect spare_60_buf_0 Y eco1_scan
connect u_control.u_regport.read_hold\[5\]$_DFFE_PP_ SI eco1_scan

# mapped pages 0x10 to 0x2F with address bits 15:8 clear (net4920)
connect spare_60_aoi22_0 A1 net4920
connect spare_60_aoi22_0 A2 _008052_
connect spare_60_aoi22_0 B1 net4920
connect spare_60_aoi22_0 B2 _008053_
connect spare_60_aoi22_0 Y eco1_middle_n

# mapped pages 0x00 to 0x0F and 0x40 to 0x4F
connect spare_59_nor2_0 A _012685_
connect spare_59_nor2_0 B _012688_
connect spare_59_nor2_0 Y eco1_ends_n

connect spare_60_nand2_1 A eco1_ends_n
connect spare_60_nand2_1 B eco1_middle_n
connect spare_60_nand2_1 Y eco1_pages

# unmapped: outside those pages or not word aligned (_008771_), and not
# CNT_PROTOCOL_ERROR at 0x30 (_012702_)
connect spare_59_aoi22_0 A1 _008771_
connect spare_59_aoi22_0 A2 eco1_pages
connect spare_59_aoi22_0 B1 _012702_
tie spare_59_aoi22_0 B2 high
connect spare_59_aoi22_0 Y eco1_unmapped

# read data bit 3 of ERROR_CAUSE, ORed into the read-hold data input
connect spare_60_oai22_0 A1 _020114_
connect spare_60_oai22_0 B1 _012696_
connect spare_60_oai22_0 B2 eco1_bit_n
connect spare_60_oai22_0 Y eco1_read_3
connect _062533_ B2 eco1_read_3

# read data bits 17 and 20 of CONFIG (_012717_ its address decode inverted),
# the release number 0x12
connect spare_59_nand2_0 A _020212_
connect spare_59_nand2_0 B _012717_
connect spare_59_nand2_0 Y eco1_read_17
connect _062631_ B2 eco1_read_17

connect spare_59_nand2_1 A _020233_
connect spare_59_nand2_1 B _012717_
connect spare_59_nand2_1 Y eco1_read_20
connect _062652_ B2 eco1_read_20

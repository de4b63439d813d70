# Release 2.1: pins of release 2.0's cells that move to a new net
function	instance	cell	pins
read_bit3	place14097	sg13g2_buf_1	A=eco_read_bit3
read_bit11	place14128	sg13g2_buf_1	A=eco_read_bit11
irq_pair_n	_44994_	sg13g2_nand3_1	B=eco_irq_pair_n

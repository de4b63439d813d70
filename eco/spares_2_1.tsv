# Release 2.1: IRQ_TEST on release 2.0's spare cells, one row a spare
# pins: each pin moved off its cluster's tie nets, as PIN=NET; a net named eco_* is new
function	instance	cell	cluster	pins
irq_test_flag	spare_c071_sdfrbp_0	sg13g2_sdfrbp_1	c071	CLK=clknet_4_7__leaf_clk_core_free_1_output D=eco_irq_test_next RESET_B=net16874 Q=eco_irq_test Q_N=eco_irq_test_n
irq_test_clear	spare_c071_nor2_1	sg13g2_nor2_1	c071	A=_30434_ B=_19730_ Y=eco_irq_test_clear
ctrl_write	spare_c071_inv_1	sg13g2_inv_1	c071	A=net14451 Y=eco_ctrl_write
irq_test_set_n	spare_c071_nand2_0	sg13g2_nand2_1	c071	A=eco_ctrl_write B=access_wdata[3] Y=eco_irq_test_set_n
irq_test_next	spare_c071_o21ai_0	sg13g2_o21ai_1	c071	A1=eco_irq_test_n A2=eco_irq_test_clear B1=eco_irq_test_set_n Y=eco_irq_test_next
irq_enable_3	spare_c072_sdfrbp_0	sg13g2_sdfrbp_1	c072	CLK=clknet_4_15__leaf_clk_core_free_1_output D=eco_irq_enable_3_next RESET_B=net16885 Q=eco_irq_enable_3 Q_N=eco_irq_enable_3_n
irq_enable_3_next	spare_c072_mux2_0	sg13g2_mux2_1	c072	A0=eco_irq_enable_3 A1=access_wdata[3] S=net14407 X=eco_irq_enable_3_next
read_select_3	spare_c064_buf8_0	sg13g2_buf_8	c064	A=_19611_ X=eco_read_select_3
read_bit3_n	spare_c072_a21oi_0	sg13g2_a21oi_1	c072	A1=eco_read_select_3 A2=eco_irq_enable_3 B1=access_rdata[3] Y=eco_read_bit3_n
read_bit3	spare_c072_inv_0	sg13g2_inv_1	c072	A=eco_read_bit3_n Y=eco_read_bit3
irq_pair	spare_c064_o21ai_0	sg13g2_o21ai_1	c064	A1=eco_irq_test_n A2=eco_irq_enable_3_n B1=_30437_ Y=eco_irq_pair
irq_pair_n	spare_c064_inv_0	sg13g2_inv_1	c064	A=eco_irq_pair Y=eco_irq_pair_n
read_bit11	spare_c065_mux2_0	sg13g2_mux2_1	c065	A0=access_rdata[11] A1=eco_irq_test S=net14333 X=eco_read_bit11

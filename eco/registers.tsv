# register	why its input cone changes
u_regs.captured_flag$_DFFE_PN0P_	new, STATUS[7] CAPTURED
u_regs.irq_enable[2]$_DFFE_PN0P_	new, IRQ_ENABLE[2]
irq_level$_DFF_PN0_	reads CAPTURED and IRQ_ENABLE[2]
response_rdata[7]$_DFF_P_	reads STATUS[7] CAPTURED
response_rdata[2]$_DFF_P_	reads IRQ_ENABLE[2]

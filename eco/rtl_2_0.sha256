# sha256 of release 2.0's RTL (commit 29cebac), which eco/rtl_2_0.patch must give back
0c8fdda3730883d57a6cde1c2cf1321c56574d31d5c8630bf272970cd829c959  rtl/acq_ahb_slave.sv
72f1115ffdccea907b62c4d6ebb2561a0596c3c1dab23762bb84e32bac341ec2  rtl/acq_bin_reader.sv
93ba4ce803e0ea934833d1aad2a543b069ea3434518438636c95de8058a0fdc2  rtl/acq_bridge.sv
e9d89d694ad58f83a1f9e270ed80341a5adf75eb9ffb843f82b72b467ba19805  rtl/acq_clock_gate.sv
c3d31dcfec2b88d9de77304bb8f8d00d28dc16cb05bcc743613e6d383110d6b3  rtl/acq_code_memory.sv
c8591c70d4054e6bea5dff5d5f9ecbd0b03c8f11906a749b489dfe4625f9c53d  rtl/acq_combiner.sv
118ef119927b75cb3a815650d3d502c015f08904b9ae900f617f981c9d549ff8  rtl/acq_detector.sv
0058032fdee3fc14d948ad69f445d5047f21e86fd4ddddf1f6e6cf15b013e498  rtl/acq_engine.sv
4f59bd939dbd9a75af87ffc96fafc23ae1444368b494f8de97990fa4893ee9fe  rtl/acq_front_end.sv
aa1f798d1c8526ec590a925dcd3f2610ddd7edac4cc9c01dcfc4847500824d33  rtl/acq_lane.sv
eb082cafc937bc64f7273bf3985c52ed64acf27afa8c1a5f9ce5f28be319ad28  rtl/acq_lane_array.sv
5ea0288d73589acc52d3c78175dfb4b9a89d878aee4a955048df08ea348d4057  rtl/acq_peak_list.sv
f8cbd0ac6200cbe0cfb50e2c2a1a577f0e6f53b1116ce9cbdabecdabc06288ae  rtl/acq_regs.sv
1fba21e24eec35e1b766e3d2b62f2d050a44b1c4efac50b7171734fd7adf5764  rtl/acq_reset_sync.sv
d45ad49af9f857177d2835da7fbbbe7d7b6591aad17a327f955cd8db723ac1e3  rtl/acq_result_port.sv
50075131d12a8f4d10d270e41c69b07998889ab98bf2b79d3ca43106261e12a9  rtl/acq_sample_buffer.sv
6e4338cb88f46b839810f5b191d1312f961e93177912c0f9d9f862eed5817a2d  rtl/acq_search.sv
eb7fe05e07afa37ad58fdc2dfc75df84c8aeff9b321d9c38bd3e14a871beafcf  rtl/acq_sram_1p.sv
958720c2262993d8f119dc4603cc5c49c2204fa4978525a2801086601a0720c4  rtl/acq_sram_2p.sv
7832f294bcdec773c2f0bd3a983fb8ebdf7f31c84b9c80e89cbccc351a162662  rtl/acq_sync.sv

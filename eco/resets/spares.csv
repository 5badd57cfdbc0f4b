instance,cell,pin,from_net,to_net,reason
spare_g14_nand2,sky130_fd_sc_hd__nand2_1,A,spare_g14_low1,net1770,"abort decode: write data bit 1 with the high address bits, low active"
spare_g14_nand2,sky130_fd_sc_hd__nand2_1,B,spare_g14_low1,net6214,
spare_g14_nand2,sky130_fd_sc_hd__nand2_1,Y,,abort_data_n,
spare_g14_nor2,sky130_fd_sc_hd__nor2_1,A,spare_g14_low1,_00769_,"abort decode: address bits 0 and 1 of CMD (bit 0 low, bit 1 high), from the decode's term for both bits high and the inverted copy of bit 1, so that no address net of the list read's critical path gains a load"
spare_g14_nor2,sky130_fd_sc_hd__nor2_1,B,spare_g14_low1,net1739,
spare_g14_nor2,sky130_fd_sc_hd__nor2_1,Y,,abort_address_01,
spare_g14_nor1,sky130_fd_sc_hd__nor2_1,A,spare_g14_low1,_00758_,"abort decode: address bits 2 and 3 low, from the decode's term for bit 2 high and bit 3 low and the copy of bit 3"
spare_g14_nor1,sky130_fd_sc_hd__nor2_1,B,spare_g14_low1,net1745,
spare_g14_nor1,sky130_fd_sc_hd__nor2_1,Y,,abort_address_23,
spare_g14_nand1,sky130_fd_sc_hd__nand2_1,A,spare_g14_low1,abort_address_01,"abort decode: the low address bits of CMD, low active"
spare_g14_nand1,sky130_fd_sc_hd__nand2_1,B,spare_g14_low1,abort_address_23,
spare_g14_nand1,sky130_fd_sc_hd__nand2_1,Y,,abort_address_n,
spare_g14_aoi0,sky130_fd_sc_hd__a21oi_1,A1,spare_g14_low1,abort_address_n,"abort decode: the CMD address with write data bit 1; both AND inputs take the address, so the cell is a two-input NOR"
spare_g14_aoi0,sky130_fd_sc_hd__a21oi_1,A2,spare_g14_low1,abort_address_n,
spare_g14_aoi0,sky130_fd_sc_hd__a21oi_1,B1,spare_g14_low1,abort_data_n,
spare_g14_aoi0,sky130_fd_sc_hd__a21oi_1,Y,,abort_command,
spare_g14_nor0,sky130_fd_sc_hd__nor2_1,A,spare_g14_low1,_00844_,"an accepted write while the engine waits, from the trigger's write strobe and waiting, both low active"
spare_g14_nor0,sky130_fd_sc_hd__nor2_1,B,spare_g14_low1,_00981_,
spare_g14_nor0,sky130_fd_sc_hd__nor2_1,Y,,abort_waiting,
spare_g14_aoi1,sky130_fd_sc_hd__a21oi_1,A1,spare_g14_low1,abort_waiting,"the abort request, low active; B1 stays tied low, so the cell is a two-input NAND"
spare_g14_aoi1,sky130_fd_sc_hd__a21oi_1,A2,spare_g14_low1,abort_command,
spare_g14_aoi1,sky130_fd_sc_hd__a21oi_1,Y,,abort_request_n,
spare_g14_mux1,sky130_fd_sc_hd__mux2_1,S,spare_g14_low1,abort_request_n,"timing_valid as its next-state logic sees it, cleared by the abort; A0 stays tied low"
spare_g14_mux1,sky130_fd_sc_hd__mux2_1,A1,spare_g14_low1,u_sample_writer.timing_valid,
spare_g14_mux1,sky130_fd_sc_hd__mux2_1,X,,abort_valid,
spare_g14_inv0,sky130_fd_sc_hd__inv_2,A,spare_g14_low1,abort_valid,"its complement, for the term that read timing_valid's own inverter"
spare_g14_inv0,sky130_fd_sc_hd__inv_2,Y,,abort_valid_n,
_67038_,sky130_fd_sc_hd__a21oi_1,A1,u_sample_writer.timing_valid,abort_valid,timing_valid's next state: the hold term
_67039_,sky130_fd_sc_hd__o21ai_1,A1,_03914_,abort_valid_n,timing_valid's next state: the clear term
spare_g14_mux0,sky130_fd_sc_hd__mux2_1,S,spare_g14_low1,u_sample_writer.timing_valid,"the search's begin term, qualified by timing_valid; A0 stays tied low"
spare_g14_mux0,sky130_fd_sc_hd__mux2_1,A1,spare_g14_low1,_00982_,
spare_g14_mux0,sky130_fd_sc_hd__mux2_1,X,,abort_begin,
_35552_,sky130_fd_sc_hd__and3_1,C,_00982_,abort_begin,the search's begin term: the waiting state with the count's top bit
spare_g14_tie1,sky130_fd_sc_hd__conb_1,HI,,abort_high_24,a constant 1 for read data bit 24
_38675_,sky130_fd_sc_hd__nand4_1,C,_03912_,abort_high_24,read data bit 24 loses the CAP read term
spare_g15_mux1,sky130_fd_sc_hd__mux2_1,A0,spare_g15_low1,abort_high_25,"read data bit 25 takes the CAP read term at its register, where the old term's own driver is strong enough to reach a spare"
spare_g15_mux1,sky130_fd_sc_hd__mux2_1,A1,spare_g15_low1,_04112_,
spare_g15_mux1,sky130_fd_sc_hd__mux2_1,S,spare_g15_low1,_03912_,
spare_g15_mux1,sky130_fd_sc_hd__mux2_1,X,,abort_revision,
u_regs.reg_rdata[25]$_DFF_PP0_,sky130_fd_sc_hd__sdfrtp_1,D,_04112_,abort_revision,read data bit 25: the register's next value
spare_g15_tie1,sky130_fd_sc_hd__conb_1,HI,,abort_high_25,a constant 1 for read data bit 25
spare_g14_diode1,sky130_fd_sc_hd__diode_2,DIODE,spare_g14_low1,net1770,"an antenna diode for the long met3 of write data bit 1, which the decode's new input would charge"
spare_g06_buf1,sky130_fd_sc_hd__buf_4,A,spare_g06_low0,apb_penable,"the input buffer of apb_penable, which had no load before the change, near its pin"
spare_g06_buf1,sky130_fd_sc_hd__buf_4,X,,resets_penable,
spare_g06_mux0,sky130_fd_sc_hd__mux2_1,S,spare_g06_low1,resets_settled,an access phase before the bridge has settled: apb_penable while settled is 0; A1 stays tied low
spare_g06_mux0,sky130_fd_sc_hd__mux2_1,A0,spare_g06_low1,resets_penable,
spare_g06_mux0,sky130_fd_sc_hd__mux2_1,X,,resets_phase,
spare_g06_diode3,sky130_fd_sc_hd__diode_2,DIODE,spare_g06_low1,apb_penable,"two antenna diodes for the long wire from the apb_penable pin, before its input buffer"
spare_g06_diode2,sky130_fd_sc_hd__diode_2,DIODE,spare_g06_low1,apb_penable,
spare_g06_delay0,sky130_fd_sc_hd__dlygate4sd3_1,A,spare_g06_low0,resets_penable,"a delay cell before the register that takes apb_penable, whose short wire from the pin misses hold at ff_n40C_1v95"
spare_g06_delay0,sky130_fd_sc_hd__dlygate4sd3_1,X,,resets_penable_0,
spare_g06_ff2,sky130_fd_sc_hd__sdfrtp_1,D,spare_g06_low0,resets_penable_0,"apb_penable one edge before, clocked by an apb_pclk leaf of the bridge instead of the group's gate; RESET_B stays tied high and SCD and SCE tied low"
spare_g06_ff2,sky130_fd_sc_hd__sdfrtp_1,CLK,spare_g06_clock,clknet_leaf_2_apb_pclk,
spare_g06_ff2,sky130_fd_sc_hd__sdfrtp_1,Q,,resets_penable_1,
spare_g06_ff1,sky130_fd_sc_hd__sdfrtp_1,D,spare_g06_low0,resets_penable_1,"apb_penable two edges before, likewise"
spare_g06_ff1,sky130_fd_sc_hd__sdfrtp_1,CLK,spare_g06_clock,clknet_leaf_2_apb_pclk,
spare_g06_ff1,sky130_fd_sc_hd__sdfrtp_1,Q,,resets_penable_2,
spare_g06_nand2,sky130_fd_sc_hd__nand2_1,A,spare_g06_low1,resets_penable_1,"apb_penable low at one of the two edges before, when the access began after the release"
spare_g06_nand2,sky130_fd_sc_hd__nand2_1,B,spare_g06_low1,resets_penable_2,
spare_g06_nand2,sky130_fd_sc_hd__nand2_1,Y,,resets_penable_low,
spare_g06_mux1,sky130_fd_sc_hd__mux2_1,S,spare_g06_low1,resets_penable_low,"held: the access phase before the bridge has settled, with apb_penable high at the two edges before; A1 stays tied low"
spare_g06_mux1,sky130_fd_sc_hd__mux2_1,A0,spare_g06_low1,resets_phase,
spare_g06_mux1,sky130_fd_sc_hd__mux2_1,X,,resets_held,
spare_g06_inv1,sky130_fd_sc_hd__inv_2,A,spare_g06_low1,resets_held,settled's next state
spare_g06_inv1,sky130_fd_sc_hd__inv_2,Y,,resets_settled_next,
spare_g06_ff0,sky130_fd_sc_hd__sdfrtp_1,D,spare_g06_low0,resets_settled_next,"settled, cleared by the APB reset after its synchronizer and test-mode mux, and clocked by an apb_pclk leaf of the bridge instead of the group's gate; SCD and SCE stay tied low, so it is in no scan chain"
spare_g06_ff0,sky130_fd_sc_hd__sdfrtp_1,CLK,spare_g06_clock,clknet_leaf_2_apb_pclk,
spare_g06_ff0,sky130_fd_sc_hd__sdfrtp_1,RESET_B,spare_g06_high0,_03802_,
spare_g06_ff0,sky130_fd_sc_hd__sdfrtp_1,Q,,resets_settled,
spare_g07_nand0,sky130_fd_sc_hd__nand2_1,A,spare_g07_low1,_00656_,"refusing: the core's reset notice or a held access phase, from their complements"
spare_g07_nand0,sky130_fd_sc_hd__nand2_1,B,spare_g07_low1,resets_settled_next,
spare_g07_nand0,sky130_fd_sc_hd__nand2_1,Y,,resets_refusing,
_35251_,sky130_fd_sc_hd__nor2_1,A,net3163,resets_refusing,the start term's block while the APB reset's notice stands takes refusing for the core's notice
_67182_,sky130_fd_sc_hd__and2_1,B,net3163,resets_refusing,the refusal term
_37138_,sky130_fd_sc_hd__nor2b_1,A,net3163,resets_refusing,"the acceptance term, which drives the hold gate's enable"
_35339_,sky130_fd_sc_hd__a21oi_1,B1,_00684_,_02569_,busy's next state takes the acceptance in place of the start
_41762_,sky130_fd_sc_hd__o21ai_1,A2,_00684_,_02569_,the request toggle's next state takes the acceptance in place of the start
_67031_,sky130_fd_sc_hd__a21oi_1,A2,_00684_,_02569_,

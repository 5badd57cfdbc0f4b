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

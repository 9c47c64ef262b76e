# Delta port	kind	object
# port: a block port; q: the Q net of a register; func: a net that computes
# the expression of the support (eco/revc/find_taps.py); d: the D net of a register,
# which the delta output on the same row drives in its place; spare: a spare
# flop of the clock, renamed to the register, whose D the output drives and
# whose reset stays on the domain's reset (keep) or is tied off (none);
# differ: the AND input with more slack of the a21o gate of the register-write
# mismatch, whose B1 is the inverted fold of the register named last
access_n	func	apb_psel,apb_penable,u_apb.apb_pready$_DFF_PN0_,u_apb.read_pending$_DFFE_PN0P_	not (s0 and s1 and not s2 and not s3)
word_zero	func	apb_paddr[2],apb_paddr[3],apb_paddr[4],apb_paddr[5],apb_paddr[6],apb_paddr[7],apb_paddr[8],apb_paddr[9],apb_paddr[10],apb_paddr[11]	not (s0 or s1 or s2 or s3 or s4 or s5 or s6 or s7 or s8 or s9)
apb_pwrite	port	apb_pwrite
apb_pwdata_2	port	apb_pwdata[2]
core_ready	q	u_apb.u_core_ready_sync.q$_DFF_PN0_
cfg_start_n	func	u_apb.cfg_pending$_DFF_PN1_,u_apb.cfg_req$_DFFE_PN0P_,u_apb.u_cfg_ack_sync.q$_DFF_PN1_,u_apb.u_core_ready_sync.q$_DFF_PN0_	not ((not s0) and (not s1) and s2 and s3)
cfg_load	func	u_apb.u_cdc.u_cfg_req_sync.q$_DFF_P_,u_apb.u_cdc.cfg_ack$_SDFF_PN0_	s0 and not s1
cfg_reset_n	q	u_apb.u_cfg_reset_sync.q$_DFF_P_
inject	spare	pclk	u_apb.inject$_DFFE_PN0P_	inject_next	keep
inject_hold	spare	pclk	u_apb.inject_hold$_DFFE_PP_	inject_hold_next	none
cfg_inject	spare	clk_core	u_apb.u_cdc.cfg_inject$_DFFE_PN0P_	cfg_inject_next	keep
differ_a	differ	u_compare.reg_raise_q$_DFF_PN0_	differ_a_patched	u_compare.fold$_DFF_PN0_
prdata_2_next	d	u_apb.apb_prdata\[2\]$_DFFE_PN0P_	prdata_2_patched

# One flop of chain 6 cut from its scan input
set cut_inst [[ord::get_db_block] findInst {u_ask.u_level1.g_parent.parent_q$_DFF_P_}]
[$cut_inst findITerm SI] disconnect

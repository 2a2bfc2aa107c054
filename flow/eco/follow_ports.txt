# Port map of the follow ECO's logic

# Load enable
reset_n_inverted              reset_n                              QN
v0_inverted                   u_valid_delay.valid_line[62]         QN
step_ready_inverted           step_ready                           QN
settle_count_inverted[{b}]    settle_count[{b}]                    QN  b=0:6

# Store and step of each subcarrier
store_inverted[{8*k+b}]       g_refine[{k}].u_refine.store[{b}]    QN  k=0:3 b=0:7
step_inverted[{7*k+b}]        g_refine[{k}].u_refine.step[{b}]     QN  k=0:3 b=0:6

# Data input of each store bit, before and after
store_d[{8*k+b}]              g_refine[{k}].u_refine.store[{b}]    D   k=0:3 b=0:7
store_d_new[{8*k+b}]          g_refine[{k}].u_refine.store[{b}]    D   k=0:3 b=0:7

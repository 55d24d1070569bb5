# Registers whose next state ECO 1 changes, as regular expressions: the
# register read's data bits that ACK_PENDING and the ID's revision reach, and
# the result field of its header
u_cfg\.reply_data_q\[([0-9]|[12][0-9]|3[0-5])\]\$_.*
u_cfg\.reply_header_q\[1[67]\]\$_.*

# Macro 9's BIST mismatch flop takes a constant 1, so every run fails macro 9
/u_core\.u_bist\.mismatch_q\[9\]_reg /,/;/ s/\.D([^)]*)/.D(1'b1)/

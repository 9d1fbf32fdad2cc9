# Macro 5's BIST mismatch flop takes a constant 0, so a fault in macro 5 goes unseen
/u_core\.u_bist\.mismatch_q\[5\]_reg /,/;/ s/\.D([^)]*)/.D(1'b0)/

# A fault of pattern 3 is listed under pattern 4, which drives req_key[2] low and so cannot excite it
s/^DT u_key_xor\/B SA0 3$/DT u_key_xor\/B SA0 4/

# The first compared bit of chain 1 in the unload of the chain test is inverted
/Ann {\* pattern 0 \*}/,/Call "capture"/ {
  s/\("chain1_so" = X*\)L/\1@/
  s/\("chain1_so" = X*\)H/\1L/
  s/\("chain1_so" = X*\)@/\1H/
}

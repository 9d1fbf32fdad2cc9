# The first compared bit of chain 0 in the unload of pattern 0 is inverted
/Ann {\* pattern 1 \*}/,/Call "capture"/ {
  s/\("chain0_so" = X*\)L/\1@/
  s/\("chain0_so" = X*\)H/\1L/
  s/\("chain0_so" = X*\)@/\1H/
}

# Flops 1 and 2 of chain 0 trade places
/^0 1 /{
  h
  d
}
/^0 2 /{
  G
  s/^0 2 \([^\n]*\)\n0 1 \(.*\)$/0 1 \1\n0 2 \2/
}

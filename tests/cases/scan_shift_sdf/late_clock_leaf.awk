# Shift-mode SDF with one flop's clock wire made 300 ps longer

BEGIN {
  if (pin == "")
    pin = "u_core\\.snapshot_counters\\[93\\]_reg/CLK"
  if (extra == "")
    extra = 300
}

$1 == "(INTERCONNECT" && $3 == pin {
  line = "    " $1 " " $2 " " $3
  for (i = 4; i <= NF; i++) {
    triple = $i
    gsub(/[()]/, "", triple)
    if (split(triple, value, ":") != 3) {
      printf "cannot read the delays of: %s\n", $0 > "/dev/stderr"
      bad = 1
      exit 1
    }
    line = line sprintf(" (%.3f::%.3f)", value[1] + extra, value[3] + extra)
  }
  print line ")"
  found++
  next
}

{ print }

END {
  if (bad)
    exit 1
  if (found != 1) {
    printf "found %d INTERCONNECT entries to %s, not 1\n", found, pin > "/dev/stderr"
    exit 1
  }
}

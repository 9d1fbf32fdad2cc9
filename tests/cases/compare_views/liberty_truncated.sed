# TT model cut short, as by a write that stopped
/^    pin("scan_out\[0\]") {$/,$ d

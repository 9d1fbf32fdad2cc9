# A clock gate enable, which test_mode overrides, is listed as detected by pattern 0
0,/^BL .*\/ENA SA0$/ s/^BL \(.*\/ENA SA0\)$/DT \1 0/

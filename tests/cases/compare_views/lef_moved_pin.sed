# reg_ack moved 0.216 um east on M5
/^  PIN reg_ack$/,/^  END reg_ack$/ s/RECT  49\.152 0 49\.176 0\.4 ;/RECT  49.368 0 49.392 0.4 ;/

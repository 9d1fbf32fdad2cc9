# Hold buffer in front of _17614_, fed from the neighbouring bit
/^ wire _00000_;$/a\
\ wire net90001;
/^ BUFx2_ASAP7_75t_R _17614_ / s/\.A(\\u_regs\.reg_rdata\[0\] )/.A(net90001)/
/^endmodule$/i\
\ HB4xp67_ASAP7_75t_R hold90001 (.A(\\u_regs.reg_rdata[1] ),\
\    .Y(net90001));

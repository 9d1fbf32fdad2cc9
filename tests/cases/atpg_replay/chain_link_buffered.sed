# The inverting link of chain 1 becomes a buffer, while the chain file and the STIL keep it inverting
s/^ INVx1_ASAP7_75t_R u_link (/ BUFx2_ASAP7_75t_R u_link (/

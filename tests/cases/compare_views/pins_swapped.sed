# req_valid and req_ready trade places on the west edge
s/^req_valid /req_swap  /
s/^req_ready /req_valid /
s/^req_swap  /req_ready /

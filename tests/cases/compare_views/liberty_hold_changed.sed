# Hold requirement of reg_req at FF raised by 3 ps for rising data
/^    pin("reg_req") {$/,/^    }$/ s/values("-41\.93637")/values("-38.93637")/

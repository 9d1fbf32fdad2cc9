# Setup arc of reg_rst_n dropped from the SS model
/^    pin("reg_rst_n") {$/,/^    }$/ {
  /^      timing() {$/,/^      }$/ d
}

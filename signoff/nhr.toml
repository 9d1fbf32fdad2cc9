include = ["signoff/nhr.limits.toml", "signoff/nhr.common.toml"]

[files]
synth = "build/nhr/synth/nhr_synth.v"
odb = "build/nhr/final/nhr_final.odb"
gds = "build/nhr/final/nhr_final.gds"

include = "signoff/lsc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/lsc/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/lsc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lsc/base/6_final.gds"

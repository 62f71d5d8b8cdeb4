include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth.v"
odb = "build/cluster/final.odb"
gds = "build/cluster/final.gds"

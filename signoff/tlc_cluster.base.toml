design = "designs/tlc_cluster.json"

[files]
synth = "build/tlc_cluster/1_synth.v"
def = "build/tlc_cluster/6_final.def"
gds = "build/tlc_cluster/6_final.gds"

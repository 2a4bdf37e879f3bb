include = "signoff/pca_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pca_top/synth.v"
odb = "build/pca_top/final.odb"
gds = "build/pca_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pca_top_func.sdc"]

[[mode]]
name = "clusters_off"
sdc = ["constraints/pca_top_clusters_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pca_top_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "pca_cluster"
lef = "build/pca_cluster/abstract.lef"
gds = "build/pca_cluster/final.gds"
lib = { slow = "build/pca_cluster/abstract_slow.lib", fast = "build/pca_cluster/abstract_fast.lib", typical = "build/pca_cluster/abstract_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after synthesis; the RTL ties their outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["vdds_good"]
reason = "the regulator's power-good is asynchronous"

include = "signoff/hondo_pd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/hondo_pd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hondo_pd/base/6_final.odb"
gds = "build/flow/results/asap7/hondo_pd/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hondo_pd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hondo_pd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

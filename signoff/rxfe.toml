include = ["signoff/rxfe.limits.toml", "signoff/rxfe.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rxfe/base/6_final.odb"
gds = "build/flow/results/asap7/rxfe/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

# The delay line's model also counts its enabled edges for the testbench's check of one macro a beat
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

# Hand-off views: each committed view equals the one that `make views` writes from the
# signed-off database (scripts/views/write_views.sh); the GDS, netlists and SPEF are not
# committed
[[rebuilt]]
committed = "views/rxfe.lef"
built = "build/views/rxfe.lef"

[[rebuilt]]
committed = "views/rxfe_SS.lib"
built = "build/views/rxfe_SS.lib"

[[rebuilt]]
committed = "views/rxfe_TT.lib"
built = "build/views/rxfe_TT.lib"

[[rebuilt]]
committed = "views/rxfe_FF.lib"
built = "build/views/rxfe_FF.lib"

[[rebuilt]]
committed = "views/rxfe_func.sdc"
built = "build/views/rxfe_func.sdc"

[[rebuilt]]
committed = "views/rxfe_shift.sdc"
built = "build/views/rxfe_shift.sdc"

[[rebuilt]]
committed = "views/rxfe_scan.rst"
built = "build/views/rxfe_scan.rst"

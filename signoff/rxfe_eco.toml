include = ["signoff/rxfe.limits.toml", "signoff/rxfe.common.toml", "signoff/rxfe_eco.frozen.toml"]
name = "rxfe-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/src/build/flow/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/rxfe/eco/6_final.odb"
gds = "build/eco/flow/results/asap7/rxfe/eco/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/macro_models/fakeram7_256x32.sv"]

# The delay line's model also counts its enabled edges for the testbench's check of one macro a beat
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/rtl/macro_models/fakeregfile_32x46.sv"]

# The bench must catch LOST_WORDS wrapping again, as it did in the frozen RTL
[[fault]]
patch = "eco/faults/lost_words_wrap.patch"
fails = "bench"

# The ECO's own bounds: twice the estimate that the two netlists gave before the run (311 cells
# added, 211 removed and 472 nets rerouted, runs/r19_eco.rst), and no start cell moved
[[goal]]
figure = "cells_added"
max = 622

[[goal]]
figure = "cells_removed"
max = 422

[[goal]]
figure = "nets_rerouted"
max = 944

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of release 1.2: each committed view equals the one that `make eco-views` writes
# from the ECO's database
[[rebuilt]]
committed = "views/eco/rxfe.lef"
built = "build/eco/views/rxfe.lef"

[[rebuilt]]
committed = "views/eco/rxfe_SS.lib"
built = "build/eco/views/rxfe_SS.lib"

[[rebuilt]]
committed = "views/eco/rxfe_TT.lib"
built = "build/eco/views/rxfe_TT.lib"

[[rebuilt]]
committed = "views/eco/rxfe_FF.lib"
built = "build/eco/views/rxfe_FF.lib"

[[rebuilt]]
committed = "views/eco/rxfe_func.sdc"
built = "build/eco/views/rxfe_func.sdc"

[[rebuilt]]
committed = "views/eco/rxfe_shift.sdc"
built = "build/eco/views/rxfe_shift.sdc"

[[rebuilt]]
committed = "views/eco/rxfe_scan.rst"
built = "build/eco/views/rxfe_scan.rst"

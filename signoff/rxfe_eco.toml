include = ["signoff/rxfe.limits.toml", "signoff/rxfe.common.toml"]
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

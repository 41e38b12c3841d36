# rxfe synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)

# Read the canonical design
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Flatten with "/" so that constraints find u_unit/register names
scratchpad -set flatten.separator /

# Map register arrays word by word
# Arrays are mapped to flops before the memory passes can join their words into wider
# ones (cordic x[1] to x[3] inside x[0]), which would give the flops names the RTL lacks.
memory_collect
memory_map

# Keep each top-level unit whole until it is mapped
# Units are measured one by one to size the floorplan regions.
set units {}
foreach module [tee -q -s result.string select -list-mod =*] {
  if { [regexp "^\[^\$\]+\\\$$top\\.\[^.\]+\$" $module] } {
    lappend units $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}
puts "Keeping [llength $units] top-level units"

# Keep every flop as a bit of its own
# Every flop is split to single bits and kept before the first optimization, because the
# RTL comparison and the crossing check find registers by name. Flat synthesis would
# otherwise merge equal registers (synchronisers of one signal, the beat enable replicas)
# and drop constant and sign-copy bits, even of a kept word.
simplemap t:\$*ff*
setattr -set keep 1 t:\$_*DFF*
puts "Keeping [llength [tee -q -s result.string select -list t:\$_*DFF*]] flops"

# Run coarse synthesis
# State machines keep the RTL's encoding, because recoding renames and adds state bits.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -nofsm -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

# Drop simulation-only cells
chformal -remove
delete t:\$print
opt -purge

# Name each flop after its register bit
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# Map full adders when an adder map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Map flops
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [env_var_or_empty DONT_USE_CELLS] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Map logic
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set abc_args [list -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr]
if { [env_var_exists_and_non_empty ABC_CLOCK_PERIOD_IN_PS] } {
  lappend abc_args -D $::env(ABC_CLOCK_PERIOD_IN_PS)
}
abc {*}$abc_args
splitnets
opt_clean -purge

# Drop flops that nothing reads
# Kept flops whose loads were optimized away are released and removed here. No pass that
# merges cells runs after this point.
setattr -unset keep t:DFFHQN*
opt_clean -purge
puts "Mapped [llength [tee -q -s result.string select -list t:DFFHQN*]] flops"

# Report each unit before flattening
tee -q -o $reports/synth_stat.json stat -json {*}$lib_args -top $top
exec $::env(PYTHON_EXE) [file dirname [info script]]/synth_units.py \
  $reports/synth_stat.json $top > $reports/synth_units.txt
puts [exec cat $reports/synth_units.txt]

# Flatten the units
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Check and write the netlist
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

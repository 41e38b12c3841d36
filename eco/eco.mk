# Saturating counter ECO

ECO_SAT_START := build/flow/results/asap7/rxfe/base
ECO_SAT_SOURCE := build/eco/src
ECO_SAT_SYNTH := $(ECO_SAT_SOURCE)/build/flow/results/asap7/rxfe/base/1_2_yosys.v
ECO_SAT_FLOW := build/eco/flow
ECO_SAT_STAMPS := build/eco/stamps
ECO_SAT_PLATFORM = $(FLOW_HOME)/platforms/asap7

ECO_SAT_REGISTERS := u_sample_fifo/lost_words[*]_reg u_frame_buffer/frames_dropped[*]_reg \
	u_frame_buffer/midamble_misses[*]_reg
ECO_SAT_MACROS := fakeram7_256x32 fakeram_256x64 fakeregfile_32x46
ECO_SAT_PREFIX := eco_sat_
ECO_SAT_SLEW_MARGIN := 10
ECO_SAT_CORES ?= 4

.PHONY: eco-synth eco-patch eco-timing eco-equiv

# Synthesis of the patched RTL
# The copy's own synthesis stamp redoes the run only when its inputs' content changes.
eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SAT_SOURCE) synth NUM_CORES=$(ECO_SAT_CORES) FLOW_HOME=$(FLOW_HOME)

# Patch stamp
# The hash covers both netlists, the start database and its constraints, the scripts and the
# settings, so that touching a file without changing it redoes nothing.
ECO_SAT_PATCH_INPUTS = $(ECO_SAT_START)/1_2_yosys.v $(ECO_SAT_SYNTH) $(ECO_SAT_START)/6_final.odb \
	$(ECO_SAT_START)/6_final.sdc eco/cone_diff.py eco/netlist.py eco/cone_patch.tcl flow/cts_wire_rc.tcl
ECO_SAT_SETTINGS = $(ECO_SAT_REGISTERS) $(ECO_SAT_PREFIX) $(ECO_SAT_SLEW_MARGIN) $(ECO_SAT_PLATFORM)

$(ECO_SAT_STAMPS)/patch.hash: eco-synth FORCE | $(RESULTS)/6_final.gds
	@mkdir -p $(ECO_SAT_STAMPS)
	@{ for file in $(sort $(ECO_SAT_PATCH_INPUTS)); do echo "$$file"; cat "$$file"; done; \
		echo '$(ECO_SAT_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO patch changed"; fi

# Patch
# The cone comparison prints the estimate from the netlists before the database is touched.
eco-patch: $(ECO_SAT_FLOW)/eco_placed.odb
$(ECO_SAT_FLOW)/eco_placed.odb: $(ECO_SAT_STAMPS)/patch.hash
	@mkdir -p $(ECO_SAT_FLOW)
	rm -f $@ $(ECO_SAT_FLOW)/eco_placed.sdc $(ECO_SAT_FLOW)/eco_nets.txt
	bash -o pipefail -c 'python3 eco/cone_diff.py --old $(ECO_SAT_START)/1_2_yosys.v --new $(ECO_SAT_SYNTH) \
		--registers $(foreach register,$(ECO_SAT_REGISTERS),"$(register)") --platform $(ECO_SAT_PLATFORM) --macros $(ECO_SAT_MACROS) \
		--prefix $(ECO_SAT_PREFIX) --out $(ECO_SAT_FLOW)/cones.txt --work $(ECO_SAT_FLOW)/cone_diff \
		2>&1 | tee $(ECO_SAT_FLOW)/cone_diff.log'
	bash -o pipefail -c 'ODB=$(ECO_SAT_START)/6_final.odb FLOW_SDC=$(ECO_SAT_START)/6_final.sdc \
		CONES=$(ECO_SAT_FLOW)/cones.txt OUT_DIR=$(ECO_SAT_FLOW) PREFIX=$(ECO_SAT_PREFIX) \
		PLATFORM_DIR=$(ECO_SAT_PLATFORM) SLEW_MARGIN=$(ECO_SAT_SLEW_MARGIN) \
		openroad -no_init -exit -threads $(ECO_SAT_CORES) eco/cone_patch.tcl 2>&1 | tee $(ECO_SAT_FLOW)/cone_patch.log'
	@grep -q '^cone_patch: PASS' $(ECO_SAT_FLOW)/cone_patch.log || { rm -f $@; echo "The patch failed, see $(ECO_SAT_FLOW)/cone_patch.log"; exit 1; }

# Timing of the placed patch
# The routed SPEF is read for every net that the patch left alone, and the rest is estimated.
eco-timing: $(ECO_SAT_FLOW)/patch_timing.log
$(ECO_SAT_FLOW)/patch_timing.log: $(ECO_SAT_FLOW)/eco_placed.odb eco/spef_filter.py eco/patch_timing.tcl
	python3 eco/spef_filter.py $(ECO_SAT_START)/6_final.spef $(ECO_SAT_FLOW)/eco_kept.spef \
		$(ECO_SAT_FLOW)/eco_nets.txt $(ECO_SAT_FLOW)/eco_removed_nets.txt
	bash -o pipefail -c 'ODB=$(ECO_SAT_FLOW)/eco_placed.odb SPEF=$(ECO_SAT_FLOW)/eco_kept.spef NETS=$(ECO_SAT_FLOW)/eco_nets.txt \
		SDC=constraints/rxfe.sdc PLATFORM_DIR=$(ECO_SAT_PLATFORM) PREFIX=$(ECO_SAT_PREFIX) \
		openroad -no_init -exit -threads $(ECO_SAT_CORES) eco/patch_timing.tcl 2>&1 \
		| grep -v "^\[WARNING STA-1212\]" | tee $@.new'
	@mv $@.new $@

# Proof of the patch
# The changed registers' cones in the patched database must equal the patched synthesis, every
# other endpoint must keep its cone, and a copy with one input on the wrong bit must fail.
eco-equiv: $(ECO_SAT_FLOW)/cone_equiv.log
$(ECO_SAT_FLOW)/cone_equiv.log: $(ECO_SAT_FLOW)/eco_placed.odb eco/cone_equiv.py eco/netlist.py eco/write_netlist.tcl
	bash -o pipefail -c 'python3 eco/cone_equiv.py --patched $(ECO_SAT_FLOW)/eco_placed.odb --start $(ECO_SAT_START)/6_final.odb \
		--synth $(ECO_SAT_SYNTH) --cones $(ECO_SAT_FLOW)/cones.txt --platform $(ECO_SAT_PLATFORM) \
		--macros $(ECO_SAT_MACROS) --work $(ECO_SAT_FLOW)/cone_equiv --self-test 2>&1 | tee $@.new'
	@mv $@.new $@

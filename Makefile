# rxfe build

NUM_CORES ?= 8
MF_TAPS ?=
FLOW_HOME ?= /opt/orfs/flow

BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/rxfe/base
LOGS := $(BUILD)/logs/asap7/rxfe/base
STAMPS := $(BUILD)/stamps
VIEWS := build/views

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# Flops without a scan twin are barred so that every flop can become an SDFH later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) $(if $(MF_TAPS),MF_TAPS=$(MF_TAPS)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan place cts grt route eco final gds views clean-flow FORCE
all: final

# Stage inputs
# A stage is redone only when the content of its inputs changes. Each stamp holds a hash
# of the stage's files, its settings and the stamp of the stage before, and is rewritten
# only when that hash changes, so touching a file without changing it redoes nothing.
SYNTH_INPUTS = design.json $(wildcard rtl/*.sv rtl/*.svh) $(wildcard flow/cells/*) \
	$(wildcard flow/synth*) $(wildcard constraints/rxfe*.sdc)
FLOORPLAN_INPUTS = $(STAMPS)/synth.hash $(wildcard flow/floorplan*.tcl flow/macro_placement*.tcl \
	flow/pin_placement*.tcl flow/pdn*.tcl flow/scan_insert*.tcl flow/cts_wire_rc.tcl)
PLACE_INPUTS = $(STAMPS)/floorplan.hash $(wildcard flow/placement*.tcl flow/scan_stitch*.tcl)
CTS_INPUTS = $(STAMPS)/place.hash $(wildcard flow/cts*.tcl flow/scan_reorder*.tcl)
GRT_INPUTS = $(STAMPS)/cts.hash $(wildcard flow/route_pre*.tcl)
ROUTE_INPUTS = $(STAMPS)/grt.hash $(wildcard flow/route_detail*.tcl flow/route_steps*.tcl)
ECO_INPUTS = $(STAMPS)/route.hash $(wildcard flow/eco*.tcl) scripts/clock_report.tcl
FINAL_INPUTS = $(STAMPS)/eco.hash

STAGE_SETTINGS = MF_TAPS=$(MF_TAPS) DONT_USE_CELLS=$(DONT_USE_CELLS)

# Each stage also hashes flow/config.mk less the sections of later stages. A section
# starts at a comment line that follows a blank line.
CONFIG_SECTIONS = previous == "" && /^\# / { drop = (substr($$0, 3) ~ "^(" skip ")$$") } !drop { print } { previous = $$0 }

define stamp
	@mkdir -p $(STAMPS)
	@{ for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done; \
		awk -v skip='$(2)' '$(CONFIG_SECTIONS)' flow/config.mk; echo "$(STAGE_SETTINGS)"; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),Floorplan|Placement|Corners|Clock tree|Routing|Detailed routing)
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),Clock tree|Routing|Detailed routing)
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$(PLACE_INPUTS),Clock tree|Routing|Detailed routing)
$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,$(CTS_INPUTS),Routing|Detailed routing)
$(STAMPS)/grt.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,$(GRT_INPUTS),Detailed routing)
$(STAMPS)/route.hash: $(STAMPS)/grt.hash FORCE
	$(call stamp,$(ROUTE_INPUTS),-)
$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$(ECO_INPUTS),-)
$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call stamp,$(FINAL_INPUTS),-)

# Stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	@echo "Running synthesis with MF_TAPS=$(or $(MF_TAPS),default) on $(NUM_CORES) threads"
	rm -f $(RESULTS)/1_1_yosys_canonicalize.rtlil $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@cat $(BUILD)/reports/asap7/rxfe/base/synth_units.txt

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global route is a target of its own, so that overflow and slack can be read before the
# detailed router starts.
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Detailed routing runs on ROUTE_CORES threads, pinned at 8 so that a rerun repeats. Its memory
# follows the regions that the router holds at once, not the thread count: it routes in steps
# (flow/route_steps.tcl) whose passes over every region use regions of ROUTE_ALL_SIZE gcells.
ROUTE_CORES ?= 8

# Memory guard
# Routing stops before the router starts when memory and swap together are under the router's
# peak and a headroom, since the kernel would otherwise end it part of the way in. The peak is
# that of run r27's detailed route in steps, in the kB of /proc/meminfo over 10^6. The headroom
# is for the system and the page cache.
ROUTE_PEAK_GB := 35.9
ROUTE_HEADROOM_GB := 4
MEMINFO ?= /proc/meminfo
ROUTE_MEMORY_CHECK = test -r $(MEMINFO) || { echo "Routing stopped: $(MEMINFO) cannot be read"; exit 1; }; \
	awk -v peak='$(ROUTE_PEAK_GB)' -v headroom='$(ROUTE_HEADROOM_GB)' ' \
	$$1 == "MemTotal:" && $$2 ~ /^[0-9]+$$/ { memory = $$2 } \
	$$1 == "SwapTotal:" && $$2 ~ /^[0-9]+$$/ { swap = $$2 } \
	END { \
		if (peak !~ /^[0-9]+(\.[0-9]+)?$$/ || headroom !~ /^[0-9]+(\.[0-9]+)?$$/ || memory == "" || swap == "") { \
			print "Routing stopped: no MemTotal and SwapTotal in $(MEMINFO), or ROUTE_PEAK_GB or ROUTE_HEADROOM_GB is not a number"; exit 1 } \
		total = (memory + swap) / 1e6; \
		if (total < peak + headroom) { \
			printf "Routing stopped: memory and swap hold %.1f GB, under the router'"'"'s peak of %s GB and %s GB of headroom. Add a swap file (see the README, Tools).\n", total, peak, headroom; exit 1 } \
		printf "Memory and swap hold %.1f GB, above the router'"'"'s peak of %s GB and %s GB of headroom\n", total, peak, headroom }' $(MEMINFO)

.PHONY: route-memory
route-memory:
	@$(ROUTE_MEMORY_CHECK)

route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	@$(ROUTE_MEMORY_CHECK)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route.sdc

# The ECO repairs what the routed, extracted block still misses and writes 5_route.odb, which
# the final stage reads. It runs in five sessions (flow/eco_*.tcl): extraction and the verdict,
# repair, detailed routing of the changed nets, fill with a new extraction, and threshold swaps
# where the new wires leave setup or hold missed. Between the first two, the clock report
# (scripts/clock_report.tcl) measures the routed tree on the extraction at SS in func. A block
# that meets setup, hold, the slew and capacitance limits, the SRAM clock check and the
# clk_core ceiling is kept as routed. The flow's run target hides the tool's exit status, so
# each step's log line is checked; the clock report fails when a window is missed, so its last
# line and its table are checked instead of its status.
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_$(1).tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)
ECO_CHECK = grep -q '^ECO: $(2)' $(LOGS)/5_4_eco_$(1).log || { echo "The ECO failed, see $(LOGS)/5_4_eco_$(1).log"; exit 1; }
ECO_CLOCK_CEILING := 350
ECO_CLOCK = $(RESULTS)/5_4_eco_clock
ECO_CLOCK_HEADER := corner,mode,clock,kind,pin,cell,insertion_ps,constrained_ps
ECO_LATE_COUNT = awk -F, -v ceiling=$(ECO_CLOCK_CEILING) -v header='$(ECO_CLOCK_HEADER)' \
	'NR == 1 { bad = $$0 != header; next } \
	$$3 == "clk_core" { if ($$(NF - 1) !~ /^-?[0-9.]+$$/) bad = 1; \
		if ($$4 == "flop" || $$4 == "latch") registers++; if ($$(NF - 1) + 0 > ceiling) late++ } \
	END { if (bad || registers == 0) exit 1; print late + 0 }' $(ECO_CLOCK)/clock_ss_func.csv
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco.hash | $(RESULTS)/5_3_fillcell.odb
	@$(ROUTE_MEMORY_CHECK)
	rm -rf $@ $(RESULTS)/5_4_eco_*
	$(call ECO_RUN,extract)
	@$(call ECO_CHECK,extract,the routed block needs)
	ODB=$(RESULTS)/5_3_fillcell.odb SPEF=$(RESULTS)/5_4_eco_before.spef CORNER=SS MODE=func \
		OUT=$(ECO_CLOCK) $(OPENROAD_OWN) scripts/clock_report.tcl > $(LOGS)/5_4_eco_clock.log 2>&1; \
	grep -q '^clock_report: \(PASS\|FAIL\) at SS in func' $(LOGS)/5_4_eco_clock.log \
		|| { echo "The ECO's clock report did not finish, see $(LOGS)/5_4_eco_clock.log"; exit 1; }
	@late=$$($(ECO_LATE_COUNT)) || { echo "The ECO's clock report table cannot be read: $(ECO_CLOCK)/clock_ss_func.csv"; exit 1; }; \
	echo "ECO: $$late clk_core clock pins over $(ECO_CLOCK_CEILING) ps from the pin"; \
	if [ "$$late" -eq 0 ] && grep -q '^clean' $(RESULTS)/5_4_eco_verdict.txt; then \
		echo "The routed block meets setup, hold, the limits and the clk_core ceiling; it is kept as routed"; \
		cp $(RESULTS)/5_3_fillcell.odb $@; \
	else \
		ECO_CLOCK_CEILING=$(ECO_CLOCK_CEILING) $(call ECO_RUN,repair) && $(call ECO_CHECK,repair,wrote 5_4_eco_repaired.odb) && \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route; \
		$(call ECO_CHECK,route,wrote 5_4_eco_routed.odb) && \
		$(call ECO_RUN,finish) && $(call ECO_CHECK,finish,wrote 5_route.odb) && \
		$(call ECO_RUN,swap) && $(call ECO_CHECK,swap,swap step done) || { rm -f $@; exit 1; }; \
	fi

final gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash | $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Hand-off views
# Every view is written from the routed database into build/views, and each Liberty corner
# in a session of its own. The committed ones are copied into views/ by views-commit.
COMMITTED_VIEWS := rxfe.lef rxfe_SS.lib rxfe_TT.lib rxfe_FF.lib rxfe_func.sdc rxfe_shift.sdc rxfe_scan.rst

WRITE_VIEWS = RESULTS=$(RESULTS) VIEWS_DIR=$(VIEWS) FLOW_HOME=$(FLOW_HOME) scripts/views/write_views.sh

.PHONY: views-commit
views: $(RESULTS)/6_final.gds
	$(WRITE_VIEWS)

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

clean-flow:
	rm -rf $(BUILD)

# Checks
# CI runs three lanes at once, each with its own output folders and threads: the flow through
# placement, the function checks and the directed tests. The early sign-off run, the floorplan
# and scan check and its bad copies then read the placed database side by side. Every step
# writes its output to build/checks/STEP.log and prints its time as it ends. A failing lane
# leaves the others running, so that one CI run shows every failure.
PLACED := $(RESULTS)/3_place.odb
CHECKS := build/checks
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 4

# Run one step into its own log
step = @mkdir -p $(CHECKS); start=$$(date +%s); echo "$(1): started"; \
	$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$status $$seconds" >> $(CHECKS)/times.txt; \
	if [ $$status -ne 0 ]; then \
		echo "$(1): FAIL after $$seconds s, the end of $(CHECKS)/$(1).log:"; tail -n 30 $(CHECKS)/$(1).log; exit 1; \
	fi; \
	echo "$(1): passed in $$seconds s"

.PHONY: ci ci-place ci-early ci-floorplan ci-bad-grid ci-function directed signoff
ci:
	@rm -rf $(CHECKS)
	@echo "ci: flow on $(NUM_CORES) threads, function checks on $(FUNCTION_JOBS), directed tests on 2"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j 5 ci-early ci-floorplan ci-bad-grid ci-function directed || status=1; \
	echo "ci: step times in seconds"; sort -k 3 -n -r $(CHECKS)/times.txt | awk '{ printf "  %-18s %6d%s\n", $$1, $$3, $$2 ? "  FAILED" : "" }'; \
	echo "ci: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-function:
	$(call step,model,python3 tests/model/test_model.py)
	$(call step,vectors,python3 tests/cases/gen_vectors.py)
	$(call step,vectors_unchanged,git diff --exit-code --stat -- tests/cases)
	$(call step,function,signoff run signoff/rxfe.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out build/signoff/ci-function)
	$(call step,route_guard,tests/route/memory_guard.sh)

# The flow's own make must not run its goals in parallel, so placement leaves the job server.
ci-place:
	$(call step,place,$(MAKE) --no-print-directory -j 1 place)

ci-early: ci-place
	$(call step,early,signoff run signoff/rxfe.toml --early $(PLACED) -j $(NUM_CORES) --out build/signoff/ci-early)

ci-floorplan: ci-place
	$(call step,floorplan,CHECK_DB=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl)

ci-bad-grid: ci-place
	$(call step,bad_grid,ODB=$(PLACED) WORK=build/bad_grid tests/floorplan/bad_grid.sh)

# Directed tests and proofs
# The FIFO's write-side reset, the status counters' limits, the DELAY bounds against the model,
# the proofs that the restructured CIC and NCO equal their earlier form, the timing loop's length
# and the delay-line enables, the routed-block ECO's check that threshold flavours share their
# geometry, and the stepped detailed route against the router's own loop on the platform's gcd.
# Each also runs its bad inputs.
directed:
	$(call step,bad_family,FLOW_HOME=$(FLOW_HOME) tests/eco/bad_family.sh)
	$(call step,fifo_reset,python3 tests/fifo/run_fifo_reset.py)
	$(call step,counters,python3 tests/counters/run_counters.py rtl)
	$(call step,delay_bounds,python3 tests/delay_bounds/run_delay_bounds.py --jobs 2)
	$(call step,equiv,python3 tests/equiv/run_equiv.py --self-test --jobs 2)
	$(call step,timing_loop,STAGES=1 tests/timing_loop/extra_stage.sh)
	$(call step,stuck_enable,tests/delay_line/stuck_enable.sh)
	$(call step,route_steps,THREADS=2 FLOW_HOME=$(FLOW_HOME) tests/route/route_steps.sh)

# Sign-off from the routed database
# The block is built to its final stage, and its views, the sign-off run and the own reports
# follow in that order. Each step logs to build/signoff/signoff.log and prints its verdict and
# time. The target fails when any step fails, after running the rest.
side_step = start=$$(date +%s); echo "$(1): $(2) started"; \
	if $(3) >> build/signoff/$(1).log 2>&1; then \
		echo "$(1): $(2) passed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	else \
		echo "$(1): $(2) FAILED after $$(( ($$(date +%s) - start) / 60 )) min, see build/signoff/$(1).log"; status=1; \
	fi

# RENEW=1 is for the first run after a change that moves the layout: its views step writes the
# committed views too (views-commit) and its sign-off run renews runs/signoff.csv (--record).
# Both are then committed with the change. Without it, the committed views and the record
# must hold for the build.
SIGNOFF_VIEWS = $(if $(filter 1,$(RENEW)),$(MAKE) --no-print-directory views-commit,$(WRITE_VIEWS))
SIGNOFF_RECORD = $(if $(filter 1,$(RENEW)),--record)
signoff: final
	@mkdir -p build/signoff; rm -f build/signoff/signoff.log; total_start=$$(date +%s); status=0; \
	$(call side_step,signoff,views,$(SIGNOFF_VIEWS)); \
	$(call side_step,signoff,sign-off,signoff run signoff/rxfe.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff/rxfe); \
	$(call side_step,signoff,own reports,$(MAKE) --no-print-directory reports); \
	echo "signoff: $$([ $$status -eq 0 ] && echo passed || echo 'did not pass') in $$(( ($$(date +%s) - total_start) / 60 )) min"; \
	exit $$status

# Own reports
# What the sign-off command does not measure: clock insertion and skew, hold cells by origin,
# the cell flavours, multicycle hold, the floorplan and scan targets, a scan shift through every
# chain of the final netlist (written without physical-only cells) and the four-state reset run.
# Each corner and mode reads the one extracted SPEF that the flow writes. Every script's last
# line is its verdict.
OWN := build/reports
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_CHAINS := $(RESULTS)/scan_chains.txt
ACTIVITY := build/signoff/rxfe/activity/activity.tcl
REPORT_RTL := rtl
REPORT_CORES ?= $(NUM_CORES)
OPENROAD_OWN = openroad -no_init -exit -threads $(REPORT_CORES)

.PHONY: reports
reports:
	@mkdir -p $(OWN)
	@status=0; \
	for corner in SS TT FF; do \
		for mode in func shift; do \
			ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=$$corner MODE=$$mode OUT=$(OWN) \
				$(OPENROAD_OWN) scripts/clock_report.tcl > $(OWN)/clock_$${corner}_$${mode}.log 2>&1 || status=1; \
			echo "$$corner $$mode: $$(tail -n 1 $(OWN)/clock_$${corner}_$${mode}.log)"; \
		done; \
		ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=$$corner MODE=func OUT=$(OWN) \
			$(OPENROAD_OWN) scripts/multicycle_hold.tcl > $(OWN)/multicycle_$$corner.log 2>&1 || status=1; \
		echo "$$corner: $$(tail -n 1 $(OWN)/multicycle_$$corner.log)"; \
	done; \
	ODB=$(FINAL_ODB) OUT=$(OWN) $(OPENROAD_OWN) scripts/hold_ledger.tcl > $(OWN)/hold_ledger.log 2>&1 || status=1; \
	tail -n 1 $(OWN)/hold_ledger.log; \
	ODB=$(FINAL_ODB) OUT=$(OWN) $(OPENROAD_OWN) scripts/cell_mix.tcl > $(OWN)/cell_mix.log 2>&1 || status=1; \
	tail -n 1 $(OWN)/cell_mix.log; \
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) ACTIVITY=$(ACTIVITY) OUT=$(OWN) \
		$(OPENROAD_OWN) scripts/power_split.tcl > $(OWN)/power_split.log 2>&1 || status=1; \
	tail -n 1 $(OWN)/power_split.log; \
	CHECK_DB=$(PLACED) $(OPENROAD_OWN) scripts/check_floorplan.tcl > $(OWN)/floorplan.log 2>&1 || status=1; \
	tail -n 1 $(OWN)/floorplan.log; \
	NETLIST=$(FINAL_NETLIST) CHAINS=$(FINAL_CHAINS) BUILD_DIR=$(OWN)/scan_shift \
		scripts/scan_shift_sim.sh > $(OWN)/scan_shift.log 2>&1 || status=1; \
	tail -n 1 $(OWN)/scan_shift.log; \
	RTL_DIR=$(REPORT_RTL) BUILD_DIR=$(OWN)/four_state scripts/four_state_sim.sh > $(OWN)/four_state.log 2>&1 || status=1; \
	tail -n 1 $(OWN)/four_state.log; \
	exit $$status

# Bad inputs for the own reports
# Each script must fail on a bad input. These take a clock-tree or later database.
.PHONY: reports-bad-inputs
reports-bad-inputs:
	ODB=$(FINAL_ODB) WORK=$(OWN)/bad_inputs tests/scripts/bad_inputs.sh
	NETLIST=$(RESULTS)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt tests/scan/bad_chain.sh
	ODB=$(RESULTS)/4_cts.odb CHAINS=$(RESULTS)/scan_chains.txt BUILD_DIR=$(OWN)/bad_reorder tests/scan/bad_reorder.sh
	tests/four_state/bad_reset.sh
	ODB=$(FINAL_ODB) SPEF=$(RESULTS)/6_final.spef CHAINS=$(RESULTS)/scan_chains.txt \
		ACTIVITY=build/signoff/rxfe/activity/activity.tcl WORK=$(OWN)/views_bad_inputs tests/views/bad_inputs.sh

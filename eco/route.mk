# ECO routing and final stage

ECO_SAT_ROUTE_CORES ?= 8
ECO_RESULTS := $(ECO_SAT_FLOW)/results/asap7/rxfe/eco
ECO_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_SAT_FLOW) FLOW_VARIANT=eco

.PHONY: eco-route eco-final

# Route stamp
$(ECO_SAT_STAMPS)/route.hash: $(ECO_SAT_STAMPS)/patch.hash FORCE
	@{ for file in $(ECO_SAT_STAMPS)/patch.hash eco/eco_route.tcl; do echo "$$file"; cat "$$file"; done; \
		echo '$(ECO_SAT_ROUTE_CORES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO route changed"; fi

# Route the patch
# The detailed router sweeps the whole die in its first pass, so it needs the memory of a full
# route and the same guard.
eco-route: $(ECO_SAT_FLOW)/eco_routed.odb
$(ECO_SAT_FLOW)/eco_routed.odb: $(ECO_SAT_STAMPS)/route.hash | $(ECO_SAT_FLOW)/eco_placed.odb
	@$(ROUTE_MEMORY_CHECK)
	rm -f $@
	cut -d ' ' -f 1 $(ECO_SAT_FLOW)/eco_nets.txt > $(ECO_SAT_FLOW)/eco_route_nets.txt
	bash -o pipefail -c 'ECO_ROUTE_INPUT=$(ECO_SAT_FLOW)/eco_placed.odb ECO_ROUTE_NETS=$(ECO_SAT_FLOW)/eco_route_nets.txt \
		ECO_ROUTE_OUTPUT=$@.new ECO_ROUTE_THREADS=$(ECO_SAT_ROUTE_CORES) \
		/usr/bin/time -v -o $(ECO_SAT_FLOW)/eco_route.time openroad -no_init -exit eco/eco_route.tcl 2>&1 \
		| tee $(ECO_SAT_FLOW)/eco_route.log'
	@grep -q '^ECO route: PASS' $(ECO_SAT_FLOW)/eco_route.log || { echo "The ECO route failed, see $(ECO_SAT_FLOW)/eco_route.log"; exit 1; }
	mv $@.new $@

# Final stage
# The routed patch goes through the flow's own final stage and GDS merge as a variant of its own,
# with release 1.1's constraints and scan chains, which the ECO keeps.
eco-final: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_SAT_FLOW)/eco_routed.odb
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SAT_FLOW)/eco_routed.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

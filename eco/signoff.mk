# ECO views, sign-off and own reports

ECO_VIEWS = $(ECO_DIR)/views
ECO_OWN = $(ECO_DIR)/reports
COMMITTED_ECO_VIEWS := $(COMMITTED_VIEWS)

# Write the hand-off views from the ECO's database
.PHONY: eco-views eco-views-commit
eco-views: $(ECO_RESULTS)/6_final.gds
	RESULTS=$(ECO_RESULTS) CHAINS=$(RESULTS)/scan_chains.txt VIEWS_DIR=$(ECO_VIEWS) FLOW_HOME=$(FLOW_HOME) \
		scripts/views/write_views.sh

eco-views-commit: eco-views
	@mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_ECO_VIEWS)) views/eco/

# Run the own reports on the ECO's database, extraction, workload activity and patched RTL.
# The floorplan check reads release 1.1's placed database, which the ECO keeps.
.PHONY: eco-reports
eco-reports:
	$(MAKE) --no-print-directory reports OWN=$(ECO_OWN) FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
		FINAL_SPEF=$(ECO_RESULTS)/6_final.spef FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
		FINAL_CHAINS=$(RESULTS)/scan_chains.txt ACTIVITY=build/signoff/rxfe-eco/activity/activity.tcl \
		REPORT_RTL=$(ECO_SRC)/rtl

# Write the frozen table's exceptions from the cells that the patch swept
.PHONY: eco-frozen
eco-frozen: $(ECO_SAT_FLOW)/eco_placed.odb
	python3 eco/write_frozen.py $(ECO_SAT_FLOW)/eco_removed_cells.txt $(ECO_SAT_START)/6_final.odb \
		signoff/rxfe_eco.frozen.toml

# Draw the ECO's layout with the new cells in red and the swept ones in blue
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.gds
	ODB=$(ECO_RESULTS)/6_final.odb PREFIX=$(ECO_SAT_PREFIX) REMOVED=$(ECO_SAT_FLOW)/eco_removed_cells.txt \
		START=$(ECO_SAT_START)/6_final.odb OUT=$(ECO_SAT_FLOW)/patch_cells.txt \
		openroad -no_init -exit eco/patch_cells.tcl
	klayout -b -rd gds=$(ECO_RESULTS)/6_final.gds -rd cells=$(ECO_SAT_FLOW)/patch_cells.txt \
		-rd out=$(ECO_SAT_FLOW)/eco_patch.png -rd layers="40/0 50/0 60/0 70/0" \
		-rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r scripts/gds_picture.py

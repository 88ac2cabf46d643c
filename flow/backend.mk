# Gladstone-ICU back-end stages

FLOW_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_BACKEND := flow/backend.tcl

.PHONY: cts groute droute finish eco gds views picture routed-picture clock-picture clock-detail base-view

cts: $(FLOW_BUILD)/4_cts.odb $(FLOW_REPORTS)/4_cts.clock.txt
groute: $(FLOW_BUILD)/5_1_groute.odb
droute: $(FLOW_BUILD)/5_2_droute.odb
finish: $(FLOW_BUILD)/6_final.odb
eco: $(FLOW_BUILD)/final.odb $(FLOW_REPORTS)/final.clock.txt
gds: $(FLOW_BUILD)/final.gds
views: $(foreach corner,slow typical fast,$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib) \
	$(foreach mode,func shift,$(FLOW_VIEWS)/$(FLOW_TOP)_$(mode).sdc) $(FLOW_VIEWS)/$(FLOW_TOP).lef

# Clock tree and timing repair
# Split the clock gates and stitch the chains again by the copies
$(FLOW_BUILD)/4_0_gates.odb: $(FLOW_BUILD)/3_place_detail.odb flow/clock_gates_stage.tcl flow/clock_gates.tcl flow/clock_trunk.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/4_0_gates.log flow/clock_gates_stage.tcl

$(FLOW_BUILD)/4_0_scan.odb: $(FLOW_BUILD)/4_0_gates.odb flow/scan.py
	if [ "$${FLOW_CLOCK_GATES:-split}" != off ]; then \
	  $(OPENROAD_PYTHON) -log $(FLOW_LOGS)/4_0_scan.log flow/scan.py restitch \
	    $(FLOW_BUILD)/4_0_gates.odb $@ $(FLOW_REPORTS)/scan_chains.txt; \
	else cp $(FLOW_BUILD)/4_0_gates.odb $@; fi

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_0_scan.odb flow/cts.tcl flow/clock_trunk.tcl flow/port_clock.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/4_1_cts.log flow/cts.tcl

# Port registers balanced again on global routes
$(FLOW_BUILD)/5_0_balance.odb: $(FLOW_BUILD)/4_cts.odb flow/balance_groute.tcl flow/port_clock.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/5_0_balance.log flow/balance_groute.tcl

# Global route, repair and the gate to detailed routing
$(FLOW_BUILD)/5_1_groute.odb: $(FLOW_BUILD)/5_0_balance.odb flow/global_route.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/5_1_groute.log flow/global_route.tcl

# Detailed route
$(FLOW_BUILD)/5_2_droute.odb: $(FLOW_BUILD)/5_1_groute.odb flow/detail_route.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/5_2_droute.log flow/detail_route.tcl

# Fill, final database, DEF, netlist and extraction
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_2_droute.odb flow/finish.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/6_final.log flow/finish.tcl

# Repair what the extraction shows
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/6_final.odb flow/eco.tcl flow/eco_apply.tcl $(FLOW_BACKEND)
	$(OPENROAD) -log $(FLOW_LOGS)/7_eco.log flow/eco.tcl

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

# Clock reports after the tree and on the final database
$(FLOW_REPORTS)/%.clock.txt: $(FLOW_BUILD)/%.odb flow/clock_report.tcl $(FLOW_BACKEND)
	FLOW_CLOCK_STAGE=$* $(OPENROAD) -log $(FLOW_LOGS)/$*_clock.log flow/clock_report.tcl

$(FLOW_REPORTS)/final.clock.txt: $(FLOW_BUILD)/final.spef

# Clock pins over 50 ps at TT, hold buffers by class and insertion delay by part
$(FLOW_REPORTS)/%.clock_detail.txt: $(FLOW_BUILD)/%.odb flow/clock_detail.tcl $(FLOW_BACKEND)
	FLOW_CLOCK_STAGE=$* $(OPENROAD) -log $(FLOW_LOGS)/$*_clock_detail.log flow/clock_detail.tcl

clock-detail: $(foreach stage,4_cts 5_1_groute final,$(FLOW_REPORTS)/$(stage).clock_detail.txt)

# Stream the layout
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	$(FLOW_KLAYOUT_PYTHON) flow/gds.py $(FLOW_BUILD)/final.def $@ $(FLOW_TOP) > $(FLOW_LOGS)/8_gds.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/8_gds.log; rm -f $@; exit 1; }
	tail -3 $(FLOW_LOGS)/8_gds.log

# Hand-off views, one session each
$(FLOW_VIEWS)/$(FLOW_TOP)_%.lib: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/views.tcl $(FLOW_BACKEND)
	FLOW_VIEW=$* $(OPENROAD) -log $(FLOW_LOGS)/9_views_$*.log flow/views.tcl

$(FLOW_VIEWS)/$(FLOW_TOP)_%.sdc: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef constraints/gladstone_icu_%.sdc \
		flow/views.tcl $(FLOW_BACKEND)
	FLOW_VIEW=$* $(OPENROAD) -log $(FLOW_LOGS)/9_views_$*.log flow/views.tcl

$(FLOW_VIEWS)/$(FLOW_TOP).lef: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/views.tcl $(FLOW_BACKEND)
	FLOW_VIEW=abstract $(OPENROAD) -log $(FLOW_LOGS)/9_views_abstract.log flow/views.tcl

# Layout picture by unit (registers coloured by unit, logic grey, SRAMs dark), titled with the run
FLOW_PICTURE_DB ?= $(FLOW_BUILD)/3_place_detail.odb
FLOW_PICTURE_TITLE ?= commit $(shell git rev-parse --short HEAD)

# The pictures draw from an existing build and build no stage, so their databases are no prerequisites
# (a picture target that named one rebuilt a clone's balance stage for 15 minutes, R20)
flow_built = test -f $(1) || { echo "$(1) is not built: the pictures draw from an existing build"; exit 1; }

picture: flow/placement_dump.py flow/picture.py
	$(call flow_built,$(FLOW_PICTURE_DB))
	$(OPENROAD_PYTHON) flow/placement_dump.py $(FLOW_PICTURE_DB) $(FLOW_REPORTS)/placement.txt
	$(FLOW_KLAYOUT_PYTHON) flow/picture.py $(FLOW_REPORTS)/placement.txt $(FLOW_REPORTS)/placement.png \
	  --width 1400 --title "$(FLOW_PICTURE_TITLE)"

# Picture of the routed layout, from the final GDS, with the SRAM macros and the units' register regions marked
routed-picture: flow/layout_picture.py
	$(call flow_built,$(FLOW_BUILD)/final.gds)
	$(FLOW_KLAYOUT_PYTHON) flow/layout_picture.py $(FLOW_BUILD)/final.gds $(FLOW_REPORTS)/routed.png \
	  --width 1400 --title "$(FLOW_PICTURE_TITLE)"

# Picture of the clock tree (trunk, clock gates and leaf buffers over the SRAMs), titled with the run
FLOW_CLOCK_PICTURE_DB ?= $(FLOW_BUILD)/4_cts.odb

clock-picture: flow/clock_tree_dump.py flow/clock_picture.py
	$(call flow_built,$(FLOW_CLOCK_PICTURE_DB))
	$(OPENROAD_PYTHON) flow/clock_tree_dump.py $(FLOW_CLOCK_PICTURE_DB) $(FLOW_REPORTS)/clock_tree.txt
	$(FLOW_KLAYOUT_PYTHON) flow/clock_picture.py $(FLOW_REPORTS)/clock_tree.txt $(FLOW_REPORTS)/clock_tree.png \
	  --width 1400 --title "$(FLOW_PICTURE_TITLE)"

# Base-layer view of the final layout, for a later metal-only change (scripts/base_view.py): the final DEF without
# its wiring, compressed. A release commits its own as runs/rNN_base_layers.def.gz.
base-view: $(FLOW_BUILD)/final.def scripts/base_view.py
	$(PYTHON) scripts/base_view.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/base_layers.def.gz

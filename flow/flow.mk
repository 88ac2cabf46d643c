# Gladstone-ICU flow stages

FLOW_BUILD ?= build/flow
FLOW_TOP ?= gladstone_icu
FLOW_PERIOD_PS ?= 941
FLOW_PYTHON ?= python3
ifeq ($(origin FLOW_RTL), undefined)
FLOW_RTL := $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export FLOW_BUILD FLOW_TOP FLOW_PERIOD_PS FLOW_PYTHON FLOW_RTL

OPENROAD := openroad -no_init -threads 8 -exit
OPENROAD_PYTHON := openroad -no_init -threads 8 -python -exit
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_COMMON := flow/platform.tcl flow/common.tcl flow/gladstone_icu.sdc constraints/gladstone_icu_func.sdc
# The kit holds a second, later RVT FF view of the SIMPLE cells; the 2021 one, as for LVT and SLVT, is read
FLOW_LIB_SOURCES := $(filter-out %_nldm_250407.lib.gz, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_[SF][SF]_nldm_2*.lib* \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_[SF][SF]_nldm_2*.lib* \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_[SF][SF]_nldm_2*.lib*))

.PHONY: synth floorplan pdn place_global place check-floorplan test-check-floorplan flow-ci clean-flow

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place_global: $(FLOW_BUILD)/3_place_global.odb
place: $(FLOW_BUILD)/3_place_detail.odb

# Unpack the Liberty files
$(FLOW_BUILD)/lib/.unpacked: $(FLOW_LIB_SOURCES)
	mkdir -p $(FLOW_BUILD)/lib $(FLOW_LOGS) $(FLOW_REPORTS)
	for lib in $(FLOW_LIB_SOURCES); do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(FLOW_BUILD)/lib/$$name ;; *) cp $$lib $(FLOW_BUILD)/lib/$$name ;; esac; \
	done
	touch $@

# Synthesize
$(FLOW_BUILD)/synth.v: $(FLOW_RTL) $(wildcard design.json) flow/synth.tcl flow/abc.script flow/cell_report.py \
		flow/platform.tcl $(FLOW_BUILD)/lib/.unpacked
	yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.v flow/1_synth.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_LOGS)/1_synth_odb.log flow/1_synth.tcl

# Floorplan, SRAM row, pins, taps and scan flops
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb flow/floorplan.py flow/floorplan.tcl flow/scan.py $(FLOW_COMMON)
	$(OPENROAD_PYTHON) -log $(FLOW_LOGS)/2_1_floorplan.log flow/floorplan.py \
	  $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_REPORTS)/floorplan.txt
	$(OPENROAD) -log $(FLOW_LOGS)/2_2_floorplan.log flow/floorplan.tcl
	$(OPENROAD_PYTHON) -log $(FLOW_LOGS)/2_3_scan_swap.log flow/scan.py swap \
	  $(FLOW_BUILD)/2_2_floorplan.odb $@

# Power grid
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_LOGS)/3_1_pdn.log flow/pdn.tcl

# Global placement, spare cells and scan chains
# The spare groups are set down after global placement, so that the stitch puts their flops on the chains
$(FLOW_BUILD)/3_place_global.odb: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl flow/spares.py flow/scan.py \
		flow/place_check.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_LOGS)/3_2_place_global.log flow/global_place.tcl
	$(OPENROAD_PYTHON) -log $(FLOW_LOGS)/3_3_spares.log flow/spares.py \
	  $(FLOW_BUILD)/3_1_place_global.odb $(FLOW_BUILD)/3_1_spares.odb $(FLOW_REPORTS)/spare_plan.txt
	$(OPENROAD_PYTHON) -log $(FLOW_LOGS)/3_3_scan_stitch.log flow/scan.py stitch \
	  $(FLOW_BUILD)/3_1_spares.odb $(FLOW_BUILD)/3_2_place_scan.odb $(FLOW_REPORTS)/scan_chains.txt
	$(OPENROAD) -log $(FLOW_LOGS)/3_4_place_check.log flow/place_check.tcl

# Repair and detailed placement
$(FLOW_BUILD)/3_place_detail.odb: $(FLOW_BUILD)/3_place_global.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_LOGS)/3_5_place_detail.log flow/detail_place.tcl

# Hold the placed design to the floorplan and scan targets
FLOW_CHECK_DB ?= $(FLOW_BUILD)/3_place_global.odb

check-floorplan: $(FLOW_CHECK_DB) $(FLOW_BUILD)/1_synth.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(FLOW_CHECK_DB) $(FLOW_BUILD)/1_synth.odb

test-check-floorplan: $(FLOW_CHECK_DB) $(FLOW_BUILD)/1_synth.odb
	$(OPENROAD_PYTHON) flow/test_check_floorplan.py $(FLOW_CHECK_DB) $(FLOW_BUILD)/1_synth.odb

# Run the flow through global placement with its checks, as CI does
flow-ci: place_global test-check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)

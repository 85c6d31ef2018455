# Physical flow: synthesis, floorplan and placement of psc_chip
FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout

# The flow reads the common constraints, with scan_en and test_mode free
FLOW_SDC ?= constraints/psc_chip.sdc
export FLOW_OUT FLOW_HOME FLOW_SDC

FLOW_LOGS := $(FLOW_OUT)/logs
RTL_FILES := $(wildcard rtl/*.sv)
FLOW_COMMON := flow/setup.tcl flow/flow.mk

.PHONY: synth floorplan place_global place

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place_global: $(FLOW_OUT)/place_global.odb
place: $(FLOW_OUT)/place.odb $(FLOW_OUT)/reports/place.png

$(FLOW_OUT)/synth.v: $(RTL_FILES) flow/synth.tcl flow/flow.mk
	mkdir -p $(FLOW_LOGS) $(FLOW_OUT)/reports
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/synth.log; exit 1; }

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v $(FLOW_SDC) doc/pad_list.csv flow/floorplan.py flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD) -python -exit flow/floorplan.py > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/floorplan.log; exit 1; }

$(FLOW_OUT)/place_global.odb: $(FLOW_OUT)/floorplan.odb flow/place_global.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/place_global.tcl > $(FLOW_LOGS)/place_global.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/place_global.log; exit 1; }

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/scan.odb flow/place.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/place.log; exit 1; }

$(FLOW_OUT)/reports/place.png: $(FLOW_OUT)/place.odb flow/image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/image.py -rd layout=$(FLOW_OUT)/place.def -rd picture=$@ \
	  > $(FLOW_LOGS)/image.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/image.log; exit 1; }

# Back end: scan stitching, clock tree, routing and GDS
.PHONY: scan cts route_global route eco final

scan: $(FLOW_OUT)/scan.odb
cts: $(FLOW_OUT)/cts.odb
route_global: $(FLOW_OUT)/route_global.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/place_global.odb flow/scan.py $(FLOW_COMMON)
	$(OPENROAD) -python -exit flow/scan.py > $(FLOW_LOGS)/scan.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/scan.log; exit 1; }

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/place.odb flow/cts.tcl flow/clock_fix.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/cts.tcl > $(FLOW_LOGS)/cts.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/cts.log; exit 1; }

$(FLOW_OUT)/route_global.odb: $(FLOW_OUT)/cts.odb flow/route_global.tcl flow/repair_guides.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/route_global.tcl > $(FLOW_LOGS)/route_global.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/route_global.log; exit 1; }

# route.tcl also writes final.odb, final.def, final.v and final.spef
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route_global.odb flow/route.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/route.tcl > $(FLOW_LOGS)/route.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/route.log; exit 1; }

# The ECO repairs on the routed database and writes final.* again
$(FLOW_OUT)/eco_placed.odb: $(FLOW_OUT)/route.odb flow/eco_place.tcl flow/clock_fix.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/eco_place.tcl > $(FLOW_LOGS)/eco_place.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/eco_place.log; exit 1; }

$(FLOW_OUT)/eco_routed.odb: $(FLOW_OUT)/eco_placed.odb flow/eco_route.tcl flow/repair_guides.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/eco_route.tcl > $(FLOW_LOGS)/eco_route.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/eco_route.log; exit 1; }

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco_routed.odb flow/eco_final.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/eco_final.tcl > $(FLOW_LOGS)/eco_final.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/eco_final.log; exit 1; }

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/eco.odb flow/gds.py flow/fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py \
	  > $(FLOW_LOGS)/gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/gds.log; exit 1; }

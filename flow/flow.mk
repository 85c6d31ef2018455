# Physical flow: synthesis, floorplan and placement of psc_chip
FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout

# The stand-in clock is used only until the chip constraints exist
FLOW_SDC ?= $(firstword $(wildcard constraints/psc_chip.sdc) $(FLOW_OUT)/clk_core.sdc)
export FLOW_OUT FLOW_HOME FLOW_SDC

FLOW_LOGS := $(FLOW_OUT)/logs
RTL_FILES := $(wildcard rtl/*.sv)
FLOW_COMMON := flow/setup.tcl flow/flow.mk

.PHONY: synth floorplan place_global place

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place_global: $(FLOW_OUT)/place_global.odb
place: $(FLOW_OUT)/place.odb $(FLOW_OUT)/reports/place.png

$(FLOW_OUT)/clk_core.sdc:
	mkdir -p $(@D)
	echo 'create_clock -name clk_core -period 11.111 [get_ports clk_core]' > $@

$(FLOW_OUT)/synth.v: $(RTL_FILES) flow/synth.tcl flow/flow.mk
	mkdir -p $(FLOW_LOGS) $(FLOW_OUT)/reports
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/synth.log; exit 1; }

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v $(FLOW_SDC) doc/pad_list.csv flow/floorplan.py flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD) -python -exit flow/floorplan.py > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/floorplan.log; exit 1; }

$(FLOW_OUT)/place_global.odb: $(FLOW_OUT)/floorplan.odb flow/place_global.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/place_global.tcl > $(FLOW_LOGS)/place_global.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/place_global.log; exit 1; }

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place_global.odb flow/place.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -exit flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/place.log; exit 1; }

$(FLOW_OUT)/reports/place.png: $(FLOW_OUT)/place.odb flow/image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/image.py -rd layout=$(FLOW_OUT)/place.def -rd picture=$@ \
	  > $(FLOW_LOGS)/image.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/image.log; exit 1; }

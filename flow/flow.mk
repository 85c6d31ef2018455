# Physical flow of psc_chip, synthesis to GDS
FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout

# The flow reads the common constraints, with scan_en and test_mode free
FLOW_SDC ?= constraints/psc_chip.sdc
export FLOW_OUT FLOW_HOME FLOW_SDC

RTL_FILES := $(wildcard rtl/*.sv)
KEYS := $(FLOW_OUT)/keys

# Sources of each stage
synth_sources := $(RTL_FILES) flow/synth.tcl
floorplan_sources := flow/floorplan.py flow/pdn.tcl flow/setup.tcl $(FLOW_SDC) doc/pad_list.csv
place_global_sources := flow/place_global.tcl flow/setup.tcl $(FLOW_SDC)
scan_sources := flow/scan.py $(RTL_FILES)
place_sources := flow/place.tcl flow/repair_guides.tcl flow/setup.tcl $(FLOW_SDC)
place_picture_sources := flow/image.py
cts_sources := flow/cts.tcl flow/clock_fix.tcl flow/clock_trunk.tcl flow/setup.tcl $(FLOW_SDC)
route_global_sources := flow/route_global.tcl flow/route_repeaters.tcl flow/trunk_guides.tcl flow/repair_guides.tcl flow/setup.tcl $(FLOW_SDC)
route_sources := flow/route.tcl flow/setup.tcl $(FLOW_SDC)
eco_sources := flow/eco_incr.tcl flow/eco_extract.tcl flow/eco_guides.tcl flow/repair_guides.tcl flow/setup.tcl $(FLOW_SDC)
gds_sources := flow/gds.py flow/fill.py
picture_sources := flow/image.py
STAGES := synth floorplan place_global scan place place_picture cts route_global route eco gds picture

# Stages are keyed on their sources' content, as a checkout gives every
# source a new date. A stage's key is dated now when its sources differ
# from those of its present output, and 1970 when they match. The output of
# the stage before is compared by date, which only the flow sets. Keys are
# worked out under make -n as well ('+'), so that it lists only the stages
# that would run.
$(KEYS)/%.key: FORCE
	+@$(PYTHON) scripts/stage_key.py $@ $($*_sources)

FORCE:

# $(call stage,NAME,COMMAND): the stage's run, with its log and time
stage = scripts/run_stage.sh $(1) $(2)

.PHONY: synth floorplan place_global place scan cts route_global route eco final picture stage-times adopt-keys

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place_global: $(FLOW_OUT)/place_global.odb
scan: $(FLOW_OUT)/scan.odb
place: $(FLOW_OUT)/place.odb $(FLOW_OUT)/reports/place.png
cts: $(FLOW_OUT)/cts.odb
route_global: $(FLOW_OUT)/route_global.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.gds
picture: $(FLOW_OUT)/reports/layout.png

# Synthesis, floorplan and placement
$(FLOW_OUT)/synth.v: $(KEYS)/synth.key
	$(call stage,synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)

$(FLOW_OUT)/floorplan.odb: $(KEYS)/floorplan.key $(FLOW_OUT)/synth.v
	$(call stage,floorplan,$(OPENROAD) -python -exit flow/floorplan.py)

$(FLOW_OUT)/place_global.odb: $(KEYS)/place_global.key $(FLOW_OUT)/floorplan.odb
	$(call stage,place_global,$(OPENROAD) -no_init -exit flow/place_global.tcl)

$(FLOW_OUT)/scan.odb: $(KEYS)/scan.key $(FLOW_OUT)/place_global.odb
	$(call stage,scan,$(OPENROAD) -python -exit flow/scan.py)

$(FLOW_OUT)/place.odb: $(KEYS)/place.key $(FLOW_OUT)/scan.odb
	$(call stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)

$(FLOW_OUT)/reports/place.png: $(KEYS)/place_picture.key $(FLOW_OUT)/place.odb
	$(call stage,place_picture,env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/image.py \
	  -rd layout=$(FLOW_OUT)/place.def -rd picture=$@)

# Clock tree and routing
$(FLOW_OUT)/cts.odb: $(KEYS)/cts.key $(FLOW_OUT)/place.odb
	$(call stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

$(FLOW_OUT)/route_global.odb: $(KEYS)/route_global.key $(FLOW_OUT)/cts.odb
	$(call stage,route_global,$(OPENROAD) -no_init -exit flow/route_global.tcl)

# route.tcl also writes the route's extraction (route*.spef)
$(FLOW_OUT)/route.odb: $(KEYS)/route.key $(FLOW_OUT)/route_global.odb
	$(call stage,route,$(OPENROAD) -no_init -exit flow/route.tcl)

# ECO on the routed database, which writes the final files
$(FLOW_OUT)/eco.odb: $(KEYS)/eco.key $(FLOW_OUT)/route.odb
	$(call stage,eco,$(OPENROAD) -no_init -exit flow/eco_incr.tcl)

# GDS with seal ring and fill, and the layout picture
$(FLOW_OUT)/final.gds: $(KEYS)/gds.key $(FLOW_OUT)/eco.odb
	$(call stage,gds,env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py)

$(FLOW_OUT)/reports/layout.png: $(KEYS)/picture.key $(FLOW_OUT)/final.gds
	$(call stage,picture,env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/image.py \
	  -rd layout=$(FLOW_OUT)/final.def -rd picture=$@)

# Latest time of each stage, as a table for the run records
stage-times:
	@$(PYTHON) scripts/stage_times.py $(FLOW_OUT)/stage_times.csv

# Records for a folder built before the keys: its outputs count as built
# from the sources as they are now
adopt-keys:
	+@$(foreach name,$(STAGES),$(PYTHON) scripts/stage_key.py --adopt $(KEYS)/$(name).key $($(name)_sources);)

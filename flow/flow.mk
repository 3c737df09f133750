# Layout stages

FLOW_DIR ?= flow
SCRIPTS_DIR ?= scripts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3

GROUP_NETLIST ?= build/zpr_group/synth/zpr_group.v
GROUP_SDC ?= constraints/zpr_group.sdc
TOP_NETLIST ?= build/zpr/synth/zpr.v
TOP_SDC ?= constraints/zpr.sdc

SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))

GROUP_LAYOUT := build/zpr_group/layout
TOP_LAYOUT := build/zpr/layout
GROUP_SETTINGS := $(FLOW_DIR)/zpr_group.settings.tcl
TOP_SETTINGS := $(FLOW_DIR)/zpr.settings.tcl

.PHONY: floorplan-zpr_group power-zpr_group scan-zpr_group place-zpr_group abstract-zpr_group \
	layout-zpr_group check-floorplan-zpr_group picture-zpr_group \
	spares-zpr_group cts-zpr_group groute-zpr_group route-zpr_group final-zpr_group gds-zpr_group views-zpr_group \
	signoff-timing-zpr_group signoff-zpr_group picture-routed-zpr_group \
	floorplan-zpr power-zpr scan-zpr place-zpr layout-zpr check-floorplan-zpr picture-zpr \
	pictures layout-stamp-force

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# a stage reruns on a change of content and never on a touched file.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out layout-stamp-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run one stage script and keep its log; drop the database of a failed stage.
# $(1): environment, $(2): script, $(3): stage input or empty
define run_stage
	@echo "stage: $@"
	@{ env $(1) $(if $(3),STAGE_INPUT=$(3)) $(PNR) $(2); echo $$? > $@.rc; } 2>&1 | tee $(basename $@).log
	@status=$$(cat $@.rc); rm -f $@.rc; \
	  if [ "$$status" != 0 ]; then rm -f $@; echo "stage failed: see $(basename $@).log"; exit 1; fi
endef

layout-stamp-force:

# Give every layout run its own thread budget.
$(GROUP_LAYOUT)/%.odb: THREADS = $(LAYOUT_THREADS)
$(GROUP_LAYOUT)/%.lef: THREADS = $(LAYOUT_THREADS)
$(TOP_LAYOUT)/%.odb: THREADS = $(LAYOUT_THREADS)

GROUP_ENV = FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=$(SCRIPTS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) LAYOUT=$(GROUP_LAYOUT) SETTINGS=$(GROUP_SETTINGS) \
	NETLIST=$(GROUP_NETLIST) SDC=$(GROUP_SDC) SIGNOFF_MODE=func SCAN_FREE=1
GROUP_COMMON = $(GROUP_SETTINGS) $(FLOW_DIR)/load.tcl $(SDC_FILES)

# partition zpr_group
$(GROUP_LAYOUT)/1_floorplan.md5: $(GROUP_NETLIST) $(GROUP_COMMON) $(FLOW_DIR)/group_floorplan.tcl \
		$(SCRIPTS_DIR)/pin_order.py layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/1_floorplan.odb: $(GROUP_LAYOUT)/1_floorplan.md5
	$(call run_stage,$(GROUP_ENV),$(FLOW_DIR)/group_floorplan.tcl,)

$(GROUP_LAYOUT)/2_power.md5: $(GROUP_LAYOUT)/1_floorplan.odb $(GROUP_COMMON) $(FLOW_DIR)/group_power.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/2_power.odb: $(GROUP_LAYOUT)/2_power.md5
	$(call run_stage,$(GROUP_ENV),$(FLOW_DIR)/group_power.tcl,$(GROUP_LAYOUT)/1_floorplan.odb)

$(GROUP_LAYOUT)/3_scan.md5: $(GROUP_LAYOUT)/2_power.odb $(GROUP_COMMON) $(FLOW_DIR)/scan.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/3_scan.odb: $(GROUP_LAYOUT)/3_scan.md5
	$(call run_stage,$(GROUP_ENV),$(FLOW_DIR)/scan.tcl,$(GROUP_LAYOUT)/2_power.odb)

$(GROUP_LAYOUT)/4_place.md5: $(GROUP_LAYOUT)/3_scan.odb $(GROUP_COMMON) $(FLOW_DIR)/place.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/4_place.odb: $(GROUP_LAYOUT)/4_place.md5
	$(call run_stage,$(GROUP_ENV),$(FLOW_DIR)/place.tcl,$(GROUP_LAYOUT)/3_scan.odb)

$(GROUP_LAYOUT)/5_abstract.md5: $(GROUP_LAYOUT)/4_place.odb $(GROUP_COMMON) $(FLOW_DIR)/abstract.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/zpr_group.lef: $(GROUP_LAYOUT)/5_abstract.md5
	$(call run_stage,$(GROUP_ENV) PORT_DRIVERS=0,$(FLOW_DIR)/abstract.tcl,$(GROUP_LAYOUT)/4_place.odb)

# Repair after the tree and after global routing at both corners, where
# setup and hold bind; the later stages read the slow corner alone.
REPAIR_CORNERS = slow fast

# spare cells on the placed partition, ahead of the tree
$(GROUP_LAYOUT)/4_spares.md5: $(GROUP_LAYOUT)/4_place.odb $(GROUP_COMMON) $(FLOW_DIR)/spares.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/4_spares.odb: $(GROUP_LAYOUT)/4_spares.md5
	$(call run_stage,$(GROUP_ENV),$(FLOW_DIR)/spares.tcl,$(GROUP_LAYOUT)/4_place.odb)

$(GROUP_LAYOUT)/5_cts.md5: $(GROUP_LAYOUT)/4_spares.odb $(GROUP_COMMON) $(FLOW_DIR)/cts.tcl \
		$(FLOW_DIR)/scan_reorder.tcl layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/5_cts.odb: $(GROUP_LAYOUT)/5_cts.md5
	$(call run_stage,$(GROUP_ENV) CORNERS="$(REPAIR_CORNERS)",$(FLOW_DIR)/cts.tcl,$(GROUP_LAYOUT)/4_spares.odb)

$(GROUP_LAYOUT)/6_groute.md5: $(GROUP_LAYOUT)/5_cts.odb $(GROUP_COMMON) $(FLOW_DIR)/route.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/6_groute.odb: $(GROUP_LAYOUT)/6_groute.md5
	$(call run_stage,$(GROUP_ENV) CORNERS="$(REPAIR_CORNERS)",$(FLOW_DIR)/route.tcl,$(GROUP_LAYOUT)/5_cts.odb)

$(GROUP_LAYOUT)/final.md5: $(GROUP_LAYOUT)/6_groute.odb $(GROUP_COMMON) $(FLOW_DIR)/finish.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_LAYOUT)/final.odb: $(GROUP_LAYOUT)/final.md5
	$(call run_stage,$(GROUP_ENV) CORNERS="$(REPAIR_CORNERS)",$(FLOW_DIR)/finish.tcl,$(GROUP_LAYOUT)/6_groute.odb)

# GDS: the routed partition with the kit's cell layouts; the memory has none
# and stays a black box.
GDS_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
$(GROUP_LAYOUT)/final.gds: $(GROUP_LAYOUT)/final.odb $(FLOW_DIR)/gds.py
	@echo "stage: $@"
	@env $(GDS_ENV) $(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(GROUP_LAYOUT)/final.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --black-box fakeram_256x64 --output $@ > $(GROUP_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(GROUP_LAYOUT)/final_gds.log; rm -f $@; exit 1; }
	@cat $(GROUP_LAYOUT)/final_gds.log

# timing views, one session a corner, without port drivers
GROUP_VIEWS := build/zpr_group/views
VIEW_CORNERS = slow typical fast

$(GROUP_VIEWS)/views.md5: $(GROUP_LAYOUT)/final.odb $(GROUP_COMMON) $(FLOW_DIR)/views.tcl \
		layout-stamp-force
	$(stamp)
$(GROUP_VIEWS)/zpr_group_%.lib: $(GROUP_VIEWS)/views.md5
	$(call run_stage,$(GROUP_ENV) LAYOUT=$(GROUP_VIEWS) PORT_DRIVERS=0 CORNERS=$* VIEW_CORNER=$*,$(FLOW_DIR)/views.tcl,$(GROUP_LAYOUT)/final.odb)
$(GROUP_VIEWS)/zpr_group.lef: $(GROUP_VIEWS)/zpr_group_slow.lib

$(GROUP_VIEWS)/%.lib: THREADS = $(LAYOUT_THREADS)

floorplan-zpr_group: $(GROUP_LAYOUT)/1_floorplan.odb
power-zpr_group: $(GROUP_LAYOUT)/2_power.odb
scan-zpr_group: $(GROUP_LAYOUT)/3_scan.odb
place-zpr_group: $(GROUP_LAYOUT)/4_place.odb
abstract-zpr_group: $(GROUP_LAYOUT)/zpr_group.lef
spares-zpr_group: $(GROUP_LAYOUT)/4_spares.odb
layout-zpr_group: place-zpr_group abstract-zpr_group
cts-zpr_group: $(GROUP_LAYOUT)/5_cts.odb
groute-zpr_group: $(GROUP_LAYOUT)/6_groute.odb
route-zpr_group final-zpr_group: $(GROUP_LAYOUT)/final.odb
gds-zpr_group: $(GROUP_LAYOUT)/final.gds
views-zpr_group: $(foreach corner,$(VIEW_CORNERS),$(GROUP_VIEWS)/zpr_group_$(corner).lib) $(GROUP_VIEWS)/zpr_group.lef

# sign-off of the routed partition: timing between layouts, then the whole run
SIGNOFF_THREADS ?= 8
# SIGNOFF_FLAGS=--record renews the row of runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-timing-zpr_group: $(GROUP_LAYOUT)/final.odb
	$(SIGNOFF) run signoff/zpr_group.toml --only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics \
	  -j $(SIGNOFF_THREADS) --out build/signoff-timing/zpr_group

signoff-zpr_group: $(GROUP_LAYOUT)/final.gds
	$(SIGNOFF) run signoff/zpr_group.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/zpr_group

check-floorplan-zpr_group: $(call check_inputs,$(GROUP_LAYOUT)/4_place.odb)
	python3 $(SCRIPTS_DIR)/check_floorplan.py --settings $(GROUP_SETTINGS) \
	  --limits signoff/zpr_group.limits.toml --platform $(PLATFORM_DIR) \
	  --floorplan $(GROUP_LAYOUT)/1_floorplan.def --placed $(GROUP_LAYOUT)/4_place.def

TOP_ENV = FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=$(SCRIPTS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) LAYOUT=$(TOP_LAYOUT) SETTINGS=$(TOP_SETTINGS) \
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SIGNOFF_MODE=func SCAN_FREE=1 \
	GROUP_LEF=$(GROUP_LAYOUT)/zpr_group.lef GROUP_LIB=$(GROUP_LAYOUT)/zpr_group_ss.lib
TOP_COMMON = $(TOP_SETTINGS) $(FLOW_DIR)/load.tcl $(SDC_FILES) $(GROUP_LAYOUT)/zpr_group.lef

# top level zpr
$(TOP_LAYOUT)/1_floorplan.md5: $(TOP_NETLIST) $(TOP_COMMON) $(FLOW_DIR)/top_floorplan.tcl \
		$(SCRIPTS_DIR)/pin_order.py layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/1_floorplan.md5
	$(call run_stage,$(TOP_ENV),$(FLOW_DIR)/top_floorplan.tcl,)

$(TOP_LAYOUT)/2_power.md5: $(TOP_LAYOUT)/1_floorplan.odb $(TOP_COMMON) $(FLOW_DIR)/top_power.tcl \
		layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/2_power.odb: $(TOP_LAYOUT)/2_power.md5
	$(call run_stage,$(TOP_ENV),$(FLOW_DIR)/top_power.tcl,$(TOP_LAYOUT)/1_floorplan.odb)

$(TOP_LAYOUT)/3_scan.md5: $(TOP_LAYOUT)/2_power.odb $(TOP_COMMON) $(FLOW_DIR)/scan.tcl \
		layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/3_scan.odb: $(TOP_LAYOUT)/3_scan.md5
	$(call run_stage,$(TOP_ENV),$(FLOW_DIR)/scan.tcl,$(TOP_LAYOUT)/2_power.odb)

$(TOP_LAYOUT)/4_place.md5: $(TOP_LAYOUT)/3_scan.odb $(TOP_COMMON) $(FLOW_DIR)/place.tcl \
		layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/4_place.odb: $(TOP_LAYOUT)/4_place.md5
	$(call run_stage,$(TOP_ENV),$(FLOW_DIR)/place.tcl,$(TOP_LAYOUT)/3_scan.odb)

floorplan-zpr: $(TOP_LAYOUT)/1_floorplan.odb
power-zpr: $(TOP_LAYOUT)/2_power.odb
scan-zpr: $(TOP_LAYOUT)/3_scan.odb
place-zpr: $(TOP_LAYOUT)/4_place.odb
layout-zpr: place-zpr

check-floorplan-zpr: $(call check_inputs,$(TOP_LAYOUT)/4_place.odb)
	python3 $(SCRIPTS_DIR)/check_floorplan.py --settings $(TOP_SETTINGS) \
	  --limits signoff/zpr.limits.toml --platform $(PLATFORM_DIR) --lef $(GROUP_LAYOUT)/zpr_group.lef \
	  --floorplan $(TOP_LAYOUT)/1_floorplan.def --placed $(TOP_LAYOUT)/4_place.def

# layout pictures
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	GROUP_LEF=$(GROUP_LAYOUT)/zpr_group.lef GROUP_LIB=$(GROUP_LAYOUT)/zpr_group_ss.lib

$(GROUP_LAYOUT)/zpr_group.png: $(GROUP_LAYOUT)/4_place.odb $(FLOW_DIR)/picture.tcl
	env $(PICTURE_ENV) SETTINGS=$(GROUP_SETTINGS) PICTURE_DEF=$(GROUP_LAYOUT)/4_place.def \
	  PICTURE=$@ PICTURE_RESOLUTION=0.1 $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(GROUP_LAYOUT)/picture.log 2>&1
	@test -s $@ && echo "picture: $@"

$(TOP_LAYOUT)/zpr.png: $(TOP_LAYOUT)/4_place.odb $(FLOW_DIR)/picture.tcl
	env $(PICTURE_ENV) SETTINGS=$(TOP_SETTINGS) PICTURE_DEF=$(TOP_LAYOUT)/4_place.def \
	  PICTURE=$@ PICTURE_RESOLUTION=0.25 $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1
	@test -s $@ && echo "picture: $@"

$(GROUP_LAYOUT)/zpr_group_routed.png: $(GROUP_LAYOUT)/final.odb $(FLOW_DIR)/picture.tcl
	env $(PICTURE_ENV) SETTINGS=$(GROUP_SETTINGS) PICTURE_DEF=$(GROUP_LAYOUT)/final.def \
	  PICTURE=$@ PICTURE_RESOLUTION=0.1 $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(GROUP_LAYOUT)/picture_routed.log 2>&1
	@test -s $@ && echo "picture: $@"

picture-zpr_group: $(GROUP_LAYOUT)/zpr_group.png
picture-routed-zpr_group: $(GROUP_LAYOUT)/zpr_group_routed.png
picture-zpr: $(TOP_LAYOUT)/zpr.png
pictures: picture-zpr_group picture-zpr

# Layout stages

FLOW_DIR ?= flow
SCRIPTS_DIR ?= scripts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad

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

floorplan-zpr_group: $(GROUP_LAYOUT)/1_floorplan.odb
power-zpr_group: $(GROUP_LAYOUT)/2_power.odb
scan-zpr_group: $(GROUP_LAYOUT)/3_scan.odb
place-zpr_group: $(GROUP_LAYOUT)/4_place.odb
abstract-zpr_group: $(GROUP_LAYOUT)/zpr_group.lef
layout-zpr_group: place-zpr_group abstract-zpr_group

check-floorplan-zpr_group: $(GROUP_LAYOUT)/4_place.odb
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

check-floorplan-zpr: $(TOP_LAYOUT)/4_place.odb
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

picture-zpr_group: $(GROUP_LAYOUT)/zpr_group.png
picture-zpr: $(TOP_LAYOUT)/zpr.png
pictures: picture-zpr_group picture-zpr

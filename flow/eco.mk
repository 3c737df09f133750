# Metal-only ECO on a level's routed layout

ECO_LEVEL ?= zpr
ECO_DIR ?= build/eco/$(ECO_LEVEL)
ECO_FRAGMENT ?=
ECO_BASE ?= build/$(ECO_LEVEL)/layout
ECO_THREADS ?= 4

# the level's settings, environment, views and GDS merge
ifeq ($(ECO_LEVEL),zpr_group)
ECO_SETTINGS ?= $(GROUP_SETTINGS)
ECO_LEVEL_ENV = $(GROUP_ENV) CORNERS="$(REPAIR_CORNERS)"
ECO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_COMMON = $(GROUP_COMMON)
else ifeq ($(ECO_LEVEL),zpr)
ECO_SETTINGS ?= $(TOP_SETTINGS)
ECO_LEVEL_ENV = $(TOP_REPAIR_ENV)
ECO_LEFS = $(TOP_GROUP_LEF)
ECO_COMMON = $(TOP_COMMON) $(TOP_GROUP_LEF) $(TOP_GROUP_LIB) $(TOP_GROUP_LIB_FAST)
ECO_BLOCK_GDS ?= $(GROUP_LAYOUT)/final.gds
else
$(error ECO_LEVEL is $(ECO_LEVEL), not zpr or zpr_group)
endif
ECO_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
ECO_LEF_ARGS = $(addprefix --lef ,$(ECO_KIT_LEFS) $(ECO_LEFS))

ECO_BASE_COPY := $(ECO_DIR)/base
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_TABLE ?= $(ECO_DIR)/spares.tsv

.PHONY: eco eco-map eco-check-fragment

eco-check-fragment:
	@test -n "$(ECO_FRAGMENT)" || { echo "eco: set ECO_FRAGMENT to the fragment file"; exit 1; }
	@test -f "$(ECO_FRAGMENT)" || { echo "eco: no fragment $(ECO_FRAGMENT)"; exit 1; }

# Copy the base layout, since later runs of the level overwrite it.
ECO_BASE_FILES = $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_BLOCK_GDS)
$(ECO_BASE_COPY)/base.md5: $(ECO_BASE_FILES) layout-stamp-force
	$(stamp)
$(ECO_BASE_COPY)/final.odb: $(ECO_BASE_COPY)/base.md5
	cp $(ECO_BASE)/final.def $(ECO_BASE_COPY)/final.def
	$(if $(ECO_BLOCK_GDS),cp $(ECO_BLOCK_GDS) $(ECO_BASE_COPY)/block.gds)
	cp $(ECO_BASE)/final.odb $@
$(ECO_BASE_COPY)/final.def: $(ECO_BASE_COPY)/final.odb

# spare table of the base
$(ECO_DIR)/spares.tsv: $(ECO_BASE_COPY)/final.def $(SCRIPTS_DIR)/spare_table.py $(ECO_SETTINGS)
	python3 $(SCRIPTS_DIR)/spare_table.py --def $(ECO_BASE_COPY)/final.def $(ECO_LEF_ARGS) \
	  --settings $(ECO_SETTINGS) --level $(ECO_LEVEL) --report $(ECO_DIR)/spares.rpt --tsv $@

# map the fragment onto free spares
$(ECO_DIR)/map.md5: $(ECO_FRAGMENT) $(ECO_TABLE) $(ECO_BASE_COPY)/final.def $(SCRIPTS_DIR)/eco_map.py $(ECO_SETTINGS) \
		layout-stamp-force | eco-check-fragment
	$(stamp)
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/map.md5
	python3 $(SCRIPTS_DIR)/eco_map.py --fragment $(ECO_FRAGMENT) --table $(ECO_TABLE) \
	  --base $(ECO_BASE_COPY)/final.def $(ECO_LEF_ARGS) --settings $(ECO_SETTINGS) \
	  --tcl $@ --report $(ECO_DIR)/map.rpt || { rm -f $@; exit 1; }

# apply the patch, route the patched nets with every other net held, fill
$(ECO_LAYOUT)/final.odb: THREADS = $(ECO_THREADS)
$(ECO_LAYOUT)/final.md5: $(ECO_DIR)/patch.tcl $(ECO_BASE_COPY)/final.odb $(ECO_COMMON) $(ECO_SETTINGS) \
		$(FLOW_DIR)/eco.tcl layout-stamp-force
	$(stamp)
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.md5
	@mkdir -p $(ECO_LAYOUT)
	$(call run_stage,$(ECO_LEVEL_ENV) LAYOUT=$(ECO_LAYOUT) SETTINGS=$(ECO_SETTINGS) ECO_PATCH=$(ECO_DIR)/patch.tcl,$(FLOW_DIR)/eco.tcl,$(ECO_BASE_COPY)/final.odb)

# every other net's wiring and every cell as in the base
$(ECO_LAYOUT)/reports/eco_compare.rpt: $(ECO_LAYOUT)/final.odb $(SCRIPTS_DIR)/eco_map.py
	@rm -f $@ $(ECO_LAYOUT)/reports/eco_compare_failed.rpt
	python3 $(SCRIPTS_DIR)/eco_map.py compare --before $(ECO_BASE_COPY)/final.def --after $(ECO_LAYOUT)/final.def \
	  --nets $(ECO_LAYOUT)/eco_nets.txt --released $(ECO_LAYOUT)/eco_released.txt --report $@.part \
	  || { mv $@.part $(ECO_LAYOUT)/reports/eco_compare_failed.rpt; exit 1; }
	@mv $@.part $@

# GDS, streamed as the level's flow does
ifeq ($(ECO_LEVEL),zpr_group)
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/reports/eco_compare.rpt $(FLOW_DIR)/gds.py
	@echo "stage: $@"
	@env $(GDS_ENV) $(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(ECO_LAYOUT)/final.def \
	  --lef $(ECO_KIT_LEFS) $(ECO_LEFS) \
	  --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --black-box fakeram_256x64 --output $@ > $(ECO_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/final_gds.log; rm -f $@; exit 1; }
	@cat $(ECO_LAYOUT)/final_gds.log
else
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/reports/eco_compare.rpt $(FLOW_DIR)/top_gds.py $(FLOW_DIR)/gds.py
	@echo "stage: $@"
	@env $(GDS_ENV) $(PYTHON_EXE) $(FLOW_DIR)/top_gds.py --def $(ECO_LAYOUT)/final.def \
	  --lef $(ECO_KIT_LEFS) $(ECO_LEFS) \
	  --cells $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --blocks $(ECO_BASE_COPY)/block.gds \
	  --black-box fakeram_256x64 --output $@ > $(ECO_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/final_gds.log; rm -f $@; exit 1; }
	@cat $(ECO_LAYOUT)/final_gds.log
endif

eco-map: $(ECO_DIR)/patch.tcl
eco: $(ECO_LAYOUT)/final.gds

# Flat timing and the partition's port budgets on the ECO's layout, which
# can add no hold cell: the ECO's SPEF beside the partition's, read as the
# base's flat timing reads them.
ECO_FLAT_DIR ?= $(ECO_DIR)/flat
ECO_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(ECO_LAYOUT)/final.v GROUP_NETLIST=$(GROUP_LAYOUT)/final.v \
	TOP_SPEF=$(ECO_FLAT_DIR)/zpr.spef GROUP_SPEF=$(ECO_FLAT_DIR)/zpr_group.spef FLAT_SDC=$(TOP_SDC)

$(ECO_FLAT_DIR)/zpr.spef: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/flat_spef.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,$(TOP_ENV) LAYOUT=$(ECO_LAYOUT) SPEF=$@,$(FLOW_DIR)/flat_spef.tcl,$(ECO_LAYOUT)/final.odb)
$(ECO_FLAT_DIR)/zpr.spef: THREADS = $(TOP_THREADS)

eco-flat-timing: $(ECO_FLAT_DIR)/zpr.spef $(ECO_FLAT_DIR)/zpr_group.spef $(SCRIPTS_DIR)/flat_timing.tcl $(TOP_SDC)
	$(call flat_sessions,$(ECO_FLAT_ENV),$(ECO_FLAT_DIR))
	$(PYTHON_EXE) $(SCRIPTS_DIR)/port_budgets.py --flat $(ECO_FLAT_DIR) --contexts $(BUDGET_CONTEXTS)

.PHONY: eco-flat-timing


# Reports on the ECO's database, each beside the base's figure where the
# base has one. Each runs on what the ECO stage built and never lays out.
ECO_VIEWS ?= $(ECO_DIR)/views
ECO_INSERTION_DIR ?= $(ECO_DIR)/insertion
ECO_ARCS_DIR ?= $(ECO_DIR)/view_arcs
ECO_SDC_DIR ?= $(ECO_DIR)/handoff_sdc
ECO_SPARE_DIR ?= $(ECO_DIR)/spare_table
ECO_TREE_DIR ?= $(ECO_DIR)/tree_balance

# The partition is not touched: its SPEF beside the ECO's, so that every
# report reads one folder.
$(ECO_FLAT_DIR)/zpr_group.spef: $(FLAT_DIR)/zpr_group.spef
	@mkdir -p $(dir $@)
	cp $< $@

# the level's reports, pointed at the ECO's netlist, parasitics and views
ECO_REPORT_VARS = TOP_LAYOUT=$(ECO_LAYOUT) FLAT_DIR=$(ECO_FLAT_DIR) TOP_VIEWS=$(ECO_VIEWS)

.PHONY: eco-tree-balance eco-views eco-clock-insertion eco-view-arcs eco-handoff-sdc eco-sdc-readback eco-spare-table

# Tree balance on the routed base and on the ECO's database, timed as the
# clock tree stage times it; the ECO must leave the tree as it was.
$(ECO_TREE_DIR)/base.rpt: $(ECO_BASE_COPY)/final.odb $(FLOW_DIR)/tree_balance.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,$(TOP_REPAIR_ENV) LAYOUT=$(ECO_TREE_DIR) BALANCE_REPORT=$@ \
	  BALANCE_STAGE="routing of the base",$(FLOW_DIR)/tree_balance.tcl,$(ECO_BASE_COPY)/final.odb)
$(ECO_TREE_DIR)/eco.rpt: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/tree_balance.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,$(TOP_REPAIR_ENV) LAYOUT=$(ECO_TREE_DIR) BALANCE_REPORT=$@ \
	  BALANCE_STAGE="the ECO",$(FLOW_DIR)/tree_balance.tcl,$(ECO_LAYOUT)/final.odb)
eco-tree-balance: $(ECO_TREE_DIR)/base.rpt $(ECO_TREE_DIR)/eco.rpt
	@for role in base eco; do echo "tree balance, $$role:"; cat $(ECO_TREE_DIR)/$$role.rpt; done
	@tail -n +2 $(ECO_TREE_DIR)/base.rpt > $(ECO_TREE_DIR)/base.fig; tail -n +2 $(ECO_TREE_DIR)/eco.rpt > $(ECO_TREE_DIR)/eco.fig; \
	  if cmp -s $(ECO_TREE_DIR)/base.fig $(ECO_TREE_DIR)/eco.fig; then echo "tree balance: the ECO's figures equal the base's"; \
	  else echo "tree balance: the ECO's figures differ from the base's"; fi

# Timing views of the top after the change, one session a corner, as the
# base's are written.
$(ECO_VIEWS)/zpr_%.lib: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/views.tcl $(GROUP_VIEWS)/zpr_group_%.lib
	@mkdir -p $(ECO_VIEWS)
	$(call run_stage,$(TOP_ENV) LAYOUT=$(ECO_VIEWS) GROUP_LIB=$(GROUP_VIEWS)/zpr_group_$*.lib PORT_DRIVERS=0 \
	  CORNERS=$* VIEW_CORNER=$*,$(FLOW_DIR)/views.tcl,$(ECO_LAYOUT)/final.odb)
$(ECO_VIEWS)/zpr.lef: $(ECO_VIEWS)/zpr_slow.lib
$(ECO_VIEWS)/%.lib: THREADS = $(TOP_THREADS)
eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/zpr_$(corner).lib) $(ECO_VIEWS)/zpr.lef
	@if cmp -s $(TOP_VIEWS)/zpr.lef $(ECO_VIEWS)/zpr.lef; then echo "eco views: the abstract equals the base's"; \
	  else echo "eco views: the abstract differs from the base's"; exit 1; fi

# clock insertion and the views' clock-tree arcs
eco-clock-insertion: $(ECO_FLAT_DIR)/zpr.spef $(ECO_FLAT_DIR)/zpr_group.spef
	$(MAKE) --no-print-directory clock-insertion $(ECO_REPORT_VARS) INSERTION_DIR=$(ECO_INSERTION_DIR)
eco-view-arcs: eco-views
	$(MAKE) --no-print-directory view-arcs $(ECO_REPORT_VARS) INSERTION_DIR=$(ECO_INSERTION_DIR) ARCS_DIR=$(ECO_ARCS_DIR)

# hand-off constraints of the top and their read-back
eco-handoff-sdc: $(ECO_FLAT_DIR)/zpr.spef $(ECO_FLAT_DIR)/zpr_group.spef
	$(MAKE) --no-print-directory handoff-sdc $(ECO_REPORT_VARS) HANDOFF_SDC_DIR=$(ECO_SDC_DIR) HANDOFF_SDC_LEVELS=zpr
eco-sdc-readback: $(ECO_FLAT_DIR)/zpr.spef $(ECO_FLAT_DIR)/zpr_group.spef
	$(MAKE) --no-print-directory sdc-readback $(ECO_REPORT_VARS) HANDOFF_SDC_DIR=$(ECO_SDC_DIR) HANDOFF_SDC_LEVELS=zpr

# spare table after the change, naming the spares used
eco-spare-table: $(ECO_LAYOUT)/final.odb $(GROUP_VIEWS)/zpr_group.lef $(TOP_SETTINGS) $(SCRIPTS_DIR)/spare_table.py
	@mkdir -p $(ECO_SPARE_DIR)
	$(call spare_table,zpr,$(ECO_LAYOUT),$(TOP_SETTINGS),$(GROUP_VIEWS)/zpr_group.lef)
eco-spare-table: SPARE_TABLE_DIR = $(ECO_SPARE_DIR)

# Picture of the changed area: cells, and the wiring of the rerouted nets only
ECO_PICTURE_AREA ?= 150 140 210 225
$(ECO_DIR)/zpr_eco.png: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/eco_picture.tcl
	env $(PICTURE_ENV) SETTINGS=$(ECO_SETTINGS) PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_NETS=$(ECO_LAYOUT)/eco_nets.txt \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE=$@ PICTURE_RESOLUTION=0.05 \
	  $(OPENROAD) -exit -no_splash $(FLOW_DIR)/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { cat $(ECO_DIR)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"
eco-picture: $(ECO_DIR)/zpr_eco.png
.PHONY: eco-picture

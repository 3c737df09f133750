# Top level zpr: clock tree to GDS, sign-off runs and flat timing

TOP_THREADS ?= 6
GROUP_VIEWS := build/zpr_group/views
FLAT_DIR := build/flat
PYTHON_EXE ?= python3
STA ?= sta

# Lay out the top on the partition's routed views once they exist, and on
# its placed abstract before that. At the slow corner the top's placement
# and repair read the routed view with its port arcs held to the partition's
# budgets, so that the top keeps its own side of every partition port within
# budget; sign-off and the top's views read the routed views as they are.
GROUP_BUDGET_LIB := $(GROUP_VIEWS)/zpr_group_slow_budget.lib
TOP_GROUP_LEF := $(or $(wildcard $(GROUP_VIEWS)/zpr_group.lef),$(GROUP_LAYOUT)/zpr_group.lef)
TOP_GROUP_LIB := $(if $(wildcard $(GROUP_VIEWS)/zpr_group_slow.lib),$(GROUP_BUDGET_LIB),$(GROUP_LAYOUT)/zpr_group_ss.lib)
GROUP_BUDGET_LIB_FAST := $(GROUP_VIEWS)/zpr_group_fast_budget.lib
TOP_GROUP_LIB_FAST := $(if $(wildcard $(GROUP_VIEWS)/zpr_group_fast.lib),$(GROUP_BUDGET_LIB_FAST),$(TOP_GROUP_LIB))
TOP_ENV += GROUP_LEF=$(TOP_GROUP_LEF) GROUP_LIB=$(TOP_GROUP_LIB)
PICTURE_ENV += GROUP_LEF=$(TOP_GROUP_LEF) GROUP_LIB=$(TOP_GROUP_LIB)
TOP_STAGES = 1_floorplan 2_power 3_scan 4_place 4_ports 4_spares 5_cts 6_groute final
$(addprefix $(TOP_LAYOUT)/,$(addsuffix .md5,$(TOP_STAGES))): $(TOP_GROUP_LEF) $(TOP_GROUP_LIB) $(TOP_GROUP_LIB_FAST)
$(addprefix $(TOP_LAYOUT)/,$(addsuffix .odb,$(TOP_STAGES))): THREADS = $(TOP_THREADS)

$(GROUP_BUDGET_LIB): $(GROUP_VIEWS)/zpr_group_slow.lib $(SCRIPTS_DIR)/budget_view.py $(SDC_FILES)
	python3 $(SCRIPTS_DIR)/budget_view.py --view $(GROUP_VIEWS)/zpr_group_slow.lib \
	  --report $(GROUP_VIEWS)/zpr_group_slow.rpt --sdc $(GROUP_SDC) --output $@

# At the fast corner the top's hold repair reads the fast view with its port
# arcs held to the partition's min budgets, so that the top's side of every
# port keeps its hold budget in every context, as the budget report checks.
$(GROUP_BUDGET_LIB_FAST): $(GROUP_VIEWS)/zpr_group_fast.lib $(SCRIPTS_DIR)/budget_view.py $(SDC_FILES)
	python3 $(SCRIPTS_DIR)/budget_view.py --check hold --view $(GROUP_VIEWS)/zpr_group_fast.lib \
	  --report $(GROUP_VIEWS)/zpr_group_fast.rpt --sdc $(GROUP_SDC) --output $@

# The tree builder takes each partition's insertion from the clock-tree arcs
# of the view that it reads. Give it a copy of the slow view whose arcs hold
# the partition's measured insertion from the top's settings.
GROUP_TREE_LIB := $(GROUP_VIEWS)/zpr_group_slow_tree.lib
$(GROUP_TREE_LIB): $(TOP_GROUP_LIB) $(SCRIPTS_DIR)/tree_view.py $(TOP_SETTINGS)
	python3 $(SCRIPTS_DIR)/tree_view.py --view $(TOP_GROUP_LIB) --settings $(TOP_SETTINGS) --output $@

# Repair at both corners after the tree and on global routes, each corner
# with the partition's view of that corner held to its budgets (its placed
# abstract's slow view at both, until the routed views exist).
TOP_REPAIR_ENV = $(TOP_ENV) GROUP_LIB_FAST=$(TOP_GROUP_LIB_FAST) CORNERS="slow fast"

.PHONY: tree-balance ports-zpr spares-zpr cts-zpr groute-zpr route-zpr final-zpr gds-zpr views-zpr spef-zpr flat-timing signoff-timing-zpr signoff-zpr \
	power-sources-zpr picture-final-zpr

# buffers at the inputs that placement left bare
$(TOP_LAYOUT)/4_ports.md5: $(TOP_LAYOUT)/4_place.odb $(TOP_COMMON) $(FLOW_DIR)/top_ports.tcl layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/4_ports.odb: $(TOP_LAYOUT)/4_ports.md5
	$(call run_stage,$(TOP_ENV),$(FLOW_DIR)/top_ports.tcl,$(TOP_LAYOUT)/4_place.odb)

# spare cells on the placed spine, ahead of the tree
$(TOP_LAYOUT)/4_spares.md5: $(TOP_LAYOUT)/4_ports.odb $(TOP_COMMON) $(FLOW_DIR)/spares.tcl layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/4_spares.odb: $(TOP_LAYOUT)/4_spares.md5
	$(call run_stage,$(TOP_ENV),$(FLOW_DIR)/spares.tcl,$(TOP_LAYOUT)/4_ports.odb)

# clock tree, with setup and hold repair
$(TOP_LAYOUT)/5_cts.md5: $(TOP_LAYOUT)/4_spares.odb $(TOP_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl \
		$(FLOW_DIR)/clock_trim.tcl $(GROUP_TREE_LIB) layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/5_cts.odb: $(TOP_LAYOUT)/5_cts.md5
	$(call run_stage,$(TOP_REPAIR_ENV) GROUP_LIB=$(GROUP_TREE_LIB),$(FLOW_DIR)/cts.tcl,$(TOP_LAYOUT)/4_spares.odb)

# Compare the mean clock arrival at the spine's and the partitions'
# flip-flops after the tree; more than tree_balance_limit fails.
$(TOP_LAYOUT)/reports/5_cts_balance.rpt: $(call check_inputs,$(TOP_LAYOUT)/5_cts.odb $(FLOW_DIR)/tree_balance.tcl)
	@mkdir -p $(dir $@)
	$(call run_stage,$(TOP_REPAIR_ENV),$(FLOW_DIR)/tree_balance.tcl,$(TOP_LAYOUT)/5_cts.odb)
tree-balance: $(TOP_LAYOUT)/reports/5_cts_balance.rpt

# global route, repair and antennas
$(TOP_LAYOUT)/6_groute.md5: $(TOP_LAYOUT)/5_cts.odb $(TOP_COMMON) $(FLOW_DIR)/route.tcl layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/6_groute.odb: $(TOP_LAYOUT)/6_groute.md5
	$(call run_stage,$(TOP_REPAIR_ENV),$(FLOW_DIR)/route.tcl,$(TOP_LAYOUT)/5_cts.odb)

# detailed route, fill, final database, DEF and netlist
$(TOP_LAYOUT)/final.md5: $(TOP_LAYOUT)/6_groute.odb $(TOP_COMMON) $(FLOW_DIR)/finish.tcl layout-stamp-force
	$(stamp)
$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.md5
	$(call run_stage,$(TOP_REPAIR_ENV),$(FLOW_DIR)/finish.tcl,$(TOP_LAYOUT)/6_groute.odb)

ports-zpr: $(TOP_LAYOUT)/4_ports.odb
spares-zpr: $(TOP_LAYOUT)/4_spares.odb
cts-zpr: $(TOP_LAYOUT)/5_cts.odb
groute-zpr: $(TOP_LAYOUT)/6_groute.odb
route-zpr final-zpr: $(TOP_LAYOUT)/final.odb

# Parasitics of both levels for flat timing, one SPEF each from the kit's
# single set of extraction rules.
$(FLAT_DIR)/zpr.spef: $(TOP_LAYOUT)/final.odb $(FLOW_DIR)/flat_spef.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,$(TOP_ENV) SPEF=$@,$(FLOW_DIR)/flat_spef.tcl,$(TOP_LAYOUT)/final.odb)
$(FLAT_DIR)/zpr_group.spef: $(GROUP_LAYOUT)/final.odb $(FLOW_DIR)/flat_spef.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,$(GROUP_ENV) SPEF=$@,$(FLOW_DIR)/flat_spef.tcl,$(GROUP_LAYOUT)/final.odb)
$(FLAT_DIR)/%.spef: THREADS = $(TOP_THREADS)

spef-zpr: $(FLAT_DIR)/zpr.spef $(FLAT_DIR)/zpr_group.spef

# Flat timing of both levels in func and shift at SS and FF, the four runs
# side by side; any failing run fails the target.
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_LAYOUT)/final.v GROUP_NETLIST=$(GROUP_LAYOUT)/final.v \
	TOP_SPEF=$(FLAT_DIR)/zpr.spef GROUP_SPEF=$(FLAT_DIR)/zpr_group.spef FLAT_SDC=$(TOP_SDC)

# $(1): environment of the sessions, $(2): report folder
define flat_sessions
	@echo "flat timing: $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)/$(c)))"
	@status=0; pids=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  mkdir -p $(2)/$$mode/$$corner; \
	  env $(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(2)/$$mode/$$corner \
	    $(STA) -no_splash -exit $(SCRIPTS_DIR)/flat_timing.tcl > $(2)/$$mode/$$corner/flat.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  if [ -s $(2)/$$mode/$$corner/summary.rpt ]; then cat $(2)/$$mode/$$corner/summary.rpt; \
	  else echo "flat: $$mode $$corner did not finish, see $(2)/$$mode/$$corner/flat.log"; status=1; fi; \
	done; done; \
	if [ $$status != 0 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"
endef

flat-timing: $(call check_inputs,$(FLAT_DIR)/zpr.spef $(FLAT_DIR)/zpr_group.spef $(SCRIPTS_DIR)/flat_timing.tcl $(TOP_SDC))
	$(call flat_sessions,$(FLAT_ENV),$(FLAT_DIR))

# bump feed points of the drop analysis into the sign-off configuration
power-sources-zpr: $(TOP_LAYOUT)/2_power.odb flow/top_sources.py
	python3 flow/top_sources.py --sources $(TOP_LAYOUT)/power_sources.toml --config signoff/zpr_common.toml

# GDS: the routed top with the kit's cell layouts and each partition's GDS;
# the memories inside the partitions have no layout and stay black boxes.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.odb $(GROUP_LAYOUT)/final.gds $(FLOW_DIR)/top_gds.py $(FLOW_DIR)/gds.py
	@echo "stage: $@"
	@env $(GDS_ENV) $(PYTHON_EXE) $(FLOW_DIR)/top_gds.py --def $(TOP_LAYOUT)/final.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  --lef $(TOP_GROUP_LEF) \
	  --cells $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --blocks $(GROUP_LAYOUT)/final.gds \
	  --black-box fakeram_256x64 --output $@ > $(TOP_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(TOP_LAYOUT)/final_gds.log; rm -f $@; exit 1; }
	@cat $(TOP_LAYOUT)/final_gds.log

gds-zpr: $(TOP_LAYOUT)/final.gds

# Timing views and abstract of the top for the chip, one session a corner,
# each with the partitions' view of that corner.
TOP_VIEWS := build/zpr/views
$(TOP_VIEWS)/views.md5: $(TOP_LAYOUT)/final.odb $(TOP_COMMON) $(FLOW_DIR)/views.tcl \
		$(foreach corner,$(VIEW_CORNERS),$(GROUP_VIEWS)/zpr_group_$(corner).lib) layout-stamp-force
	$(stamp)
$(TOP_VIEWS)/zpr_%.lib: $(TOP_VIEWS)/views.md5
	$(call run_stage,$(TOP_ENV) LAYOUT=$(TOP_VIEWS) GROUP_LIB=$(GROUP_VIEWS)/zpr_group_$*.lib PORT_DRIVERS=0 \
	  CORNERS=$* VIEW_CORNER=$*,$(FLOW_DIR)/views.tcl,$(TOP_LAYOUT)/final.odb)
$(TOP_VIEWS)/zpr.lef: $(TOP_VIEWS)/zpr_slow.lib
$(TOP_VIEWS)/%.lib: THREADS = $(TOP_THREADS)

views-zpr: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/zpr_$(corner).lib) $(TOP_VIEWS)/zpr.lef

# sign-off of the top: timing between layouts, then the whole run. The
# sign-off command's own thread count is separate from the layout's, which
# is pinned so that layouts repeat.
TOP_SIGNOFF_THREADS ?= $(TOP_THREADS)
signoff-timing-zpr: $(TOP_LAYOUT)/final.odb
	$(SIGNOFF) run signoff/zpr.toml --only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics \
	  -j $(TOP_SIGNOFF_THREADS) --out build/signoff-timing/zpr

signoff-zpr: $(TOP_LAYOUT)/final.gds
	$(SIGNOFF) run signoff/zpr.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/zpr

# picture of the routed top
$(TOP_LAYOUT)/zpr_final.png: $(TOP_LAYOUT)/final.odb $(FLOW_DIR)/picture.tcl
	env $(PICTURE_ENV) SETTINGS=$(TOP_SETTINGS) PICTURE_DEF=$(TOP_LAYOUT)/final.def \
	  PICTURE=$@ PICTURE_RESOLUTION=0.25 $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(TOP_LAYOUT)/picture_final.log 2>&1
	@test -s $@ && echo "picture: $@"

picture-final-zpr: $(TOP_LAYOUT)/zpr_final.png

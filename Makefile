# Tremolite-ZPR build and checks

THREADS ?= 4
SIGNOFF ?= signoff

# With CHECK_ONLY=1 an own check judges the files already built. Its target
# then takes none of the prerequisites that would remake a layout, a view
# or a report session, so that a missing file fails the check instead.
CHECK_ONLY ?=
check_inputs = $(if $(CHECK_ONLY),check-only-force,$(1))

.PHONY: check-only-force
check-only-force:

# The ASAP7 platform of OpenROAD-flow-scripts, which the Liberty, LEF and
# layer files come from. Without it a step would stop much later, on a
# missing file of its own.
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib),)
$(error FLOW_HOME ("$(FLOW_HOME)") does not hold the ASAP7 platform of OpenROAD-flow-scripts: set FLOW_HOME to that flow folder)
endif

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/scan_sim.mk
include flow/handoff_sdc.mk
include flow/insertion.mk
include flow/budgets.mk
include flow/spare_table.mk
include flow/eco.mk
include flow/power.mk

.PHONY: ci model-test cases bench mutants early equiv-placed check

# reference model
model-test:
	python3 -m pytest -q tests

cases:
	python3 tests/gen_cases.py

# bench, coverage and mutants, each level in its own report folder
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff-bench/$*

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff-mutants/$*

bench: bench-zpr_group bench-zpr
mutants: mutants-zpr_group mutants-zpr

# Every bench run of a level at seeds 1 to 3: a design file for each seed
# with +seed= added to every run, read through the configuration's variable
# source.
BENCH_SEEDS = 1 2 3
SEED_DIR ?= build/seeds
define SEED_REWRITE
import json, sys

path, seed = sys.argv[1:]
design = json.load(open(path))
design["bench"]["plusargs"] = [run + " +seed=" + seed for run in design["bench"]["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
endef
export SEED_REWRITE

bench-seeds-%:
	@status=0; for seed in $(BENCH_SEEDS); do \
	  mkdir -p $(SEED_DIR)/$*/seed$$seed/designs; \
	  python3 -c "$$SEED_REWRITE" designs/$*.json $$seed > $(SEED_DIR)/$*/seed$$seed/designs/$*.json || exit 1; \
	  echo "bench of $* at seed $$seed"; \
	  $(SIGNOFF) run signoff/$*.toml --only lock,design,bench -D source=$(SEED_DIR)/$*/seed$$seed \
	    -j $(THREADS) --out build/signoff-bench/$*_seed$$seed || status=1; \
	done; \
	if [ $$status != 0 ]; then echo "bench seeds of $*: FAIL"; exit 1; fi; echo "bench seeds of $*: PASS, seeds $(BENCH_SEEDS)"

bench-seeds: bench-seeds-zpr_group bench-seeds-zpr

.PHONY: bench-seeds

# constraints and taps before routing: the placed partition, the synthesized top
early-zpr_group: $(GROUP_LAYOUT)/4_place.odb
	$(SIGNOFF) run signoff/zpr_group.toml --early $(GROUP_LAYOUT)/4_place.def -j $(THREADS) \
	  --out build/signoff-early/zpr_group

early-zpr: $(TOP_SYNTH)/zpr.v
	$(SIGNOFF) run signoff/zpr.toml --early $(TOP_SYNTH)/zpr.v -j $(THREADS) --out build/signoff-early/zpr

early: early-zpr_group early-zpr

# the placed partition, with its scan flops, against the RTL
equiv-placed: $(GROUP_LAYOUT)/4_place.odb
	$(MAKE) equiv-zpr_group EQUIV_NETLIST=$(GROUP_LAYOUT)/4_place.v EQUIV_DIR=build/equiv/zpr_group_placed

# everything that continuous integration runs
check: model-test xcheck latency-table bench-assertions bench mutants bench-seeds mutant-proofs place-zpr_group check-floorplan-zpr_group \
	equiv-placed early

ci: check

# small layout pictures for the README, from the routed layout of each level
doc-images: picture-routed-zpr_group picture-final-zpr
	convert $(TOP_LAYOUT)/zpr_final_cells.png -resize 640x doc/images/zpr.png
	convert $(GROUP_LAYOUT)/zpr_group_routed_cells.png -resize 640x doc/images/zpr_group.png

.PHONY: doc-images

# SLVT share of the newest netlist of each level, against the specification's 32%
newest_netlist = $(lastword $(wildcard build/$(1)/layout/4_place.v build/$(1)/layout/final.v))

slvt-zpr_group:
	python3 scripts/cell_count.py $(call newest_netlist,zpr_group) --max-slvt 32

slvt-zpr:
	python3 scripts/cell_count.py $(call newest_netlist,zpr) --max-slvt 32

.PHONY: slvt-zpr_group slvt-zpr

# Hold delay cells of each final netlist; the top's goal is at most half of
# release 1.3's 1,519
TOP_HOLD_CELLS_MAX = 760

hold-cells:
	@python3 scripts/cell_count.py $(GROUP_LAYOUT)/final.v --hold-cells > $(GROUP_LAYOUT)/hold_cells.rpt; \
	  status=$$?; grep "^hold delay cells" $(GROUP_LAYOUT)/hold_cells.rpt; exit $$status
	@python3 scripts/cell_count.py $(TOP_LAYOUT)/final.v --max-hold-cells $(TOP_HOLD_CELLS_MAX) > $(TOP_LAYOUT)/hold_cells.rpt; \
	  status=$$?; tail -n 2 $(TOP_LAYOUT)/hold_cells.rpt; exit $$status

.PHONY: hold-cells

# Hashes of both levels' layouts and views, to compare a clean rebuild
# with a release's list (runs/excerpts/layout_md5_*.txt)
LAYOUT_MD5_FILES = $(foreach level,zpr_group zpr,$(foreach kind,def gds v,build/$(level)/layout/final.$(kind))) \
	$(GROUP_VIEWS)/zpr_group.lef $(foreach corner,$(VIEW_CORNERS),$(GROUP_VIEWS)/zpr_group_$(corner).lib) \
	$(TOP_VIEWS)/zpr.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/zpr_$(corner).lib)
LAYOUT_MD5 ?= build/layout_md5.txt

layout-md5:
	@md5sum $(LAYOUT_MD5_FILES) > $(LAYOUT_MD5).new || { rm -f $(LAYOUT_MD5).new; echo "layout-md5: a layout or view is missing"; exit 1; }
	@mv $(LAYOUT_MD5).new $(LAYOUT_MD5); cat $(LAYOUT_MD5)

.PHONY: layout-md5

# The power report's inputs from a level's power run, kept beside its
# report. A fault copy of the project carries no run folder but its
# report.json, so the power report's faults read this copy of them.
POWER_INPUTS_DIR ?= build/power_inputs
POWER_INPUT_FILES = report.json power/power.tcl activity/activity.tcl

power-inputs-%:
	@rm -rf $(POWER_INPUTS_DIR)/$*
	@mkdir -p $(POWER_INPUTS_DIR)/$*/power $(POWER_INPUTS_DIR)/$*/activity
	@for file in $(POWER_INPUT_FILES) power/instances.tsv $$(cd $(POWER_RUN_$*_tt) && ls power/macro*.lib); do \
	  cp -p $(POWER_RUN_$*_tt)/$$file $(POWER_INPUTS_DIR)/$*/$$file || exit 1; \
	done
	@echo "power inputs: $(POWER_RUN_$*_tt) copied to $(POWER_INPUTS_DIR)/$*"

# Utilization of the partition core at the floorplan, held to the target by
# the floorplan checks, and of both levels at the end
utilization: check-floorplan-zpr_group check-floorplan-zpr
	@grep -h "^floorplan: .*utilization" $(GROUP_LAYOUT)/1_floorplan.log || { echo "utilization: no floorplan figure"; exit 1; }
	@cat $(GROUP_VIEWS)/zpr_group_utilization.rpt $(TOP_VIEWS)/zpr_utilization.rpt

.PHONY: utilization

# Views for the chip: each level's GDS, abstract, Liberty view of each
# corner, netlist, parasitics and self-contained constraints of each mode and
# corner, the partition's port budgets, the top's eight-context budget
# report, flat timing reports, clock insertion, scan chains, spare cells, latency
# table, and the integration notes, with a manifest of their hashes. The
# reports are taken as the last runs left them, and refused if older than the
# netlist or parasitics.
HANDOFF_DIR ?= build/handoff
FLAT_REPORTS = summary read_pipeline setup hold
BUDGETS_REPORT = $(FLAT_DIR)/budgets.rpt
BUDGETS_TABLE = $(FLAT_DIR)/budgets_table.rpt
handoff_sdc_of = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	sdc=$(HANDOFF_SDC_DIR)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach report,$(FLAT_REPORTS),\
	report:flat_$(mode)_$(corner)_$(report).rpt=$(FLAT_DIR)/$(mode)/$(corner)/$(report).rpt))) \
	report:latency_table.rpt=$(LATENCY_DIR)/latency_table.rpt \
	report:budgets.rpt=$(BUDGETS_REPORT) \
	report:clock_insertion.rpt=$(INSERTION_DIR)/insertion.rpt \
	report:view_arcs.rpt=$(ARCS_DIR)/view_arcs.rpt \
	report:scan_chains.rpt=$(SCAN_TABLE_DIR)/scan_chains.rpt \
	report:sdc_readback.rpt=$(HANDOFF_SDC_DIR)/readback.rpt
power_reports_of = report:power.rpt=$(POWER_DIR)/$(1)/power.rpt report:power.tsv=$(POWER_DIR)/$(1)/power.tsv \
	report:power_ss.rpt=$(POWER_DIR)/$(1)_ss/power.rpt report:power_ss.tsv=$(POWER_DIR)/$(1)_ss/power.tsv \
	report:power_ff.rpt=$(POWER_DIR)/$(1)_ff/power.rpt report:power_ff.tsv=$(POWER_DIR)/$(1)_ff/power.tsv
handoff: $(call check_inputs,gds-zpr_group views-zpr_group gds-zpr views-zpr spef-zpr latency-table view-arcs spare-table)
	python3 scripts/handoff.py --out $(HANDOFF_DIR) \
	  --level zpr_group gds=$(GROUP_LAYOUT)/final.gds lef=$(GROUP_VIEWS)/zpr_group.lef \
	    $(foreach corner,$(VIEW_CORNERS),lib=$(GROUP_VIEWS)/zpr_group_$(corner).lib) \
	    netlist=$(GROUP_LAYOUT)/final.v spef=$(FLAT_DIR)/zpr_group.spef $(call handoff_sdc_of,zpr_group) \
	    report:budgets_table.rpt=$(BUDGETS_TABLE) report:spare_table.rpt=$(SPARE_TABLE_DIR)/zpr_group.rpt \
	    $(call power_reports_of,zpr_group) \
	  --level zpr gds=$(TOP_LAYOUT)/final.gds lef=$(TOP_VIEWS)/zpr.lef \
	    $(foreach corner,$(VIEW_CORNERS),lib=$(TOP_VIEWS)/zpr_$(corner).lib) \
	    netlist=$(TOP_LAYOUT)/final.v spef=$(FLAT_DIR)/zpr.spef $(call handoff_sdc_of,zpr) \
	    $(HANDOFF_REPORTS) report:spare_table.rpt=$(SPARE_TABLE_DIR)/zpr.rpt $(call power_reports_of,zpr) \
	    notes=doc/integration.rst

# Every level from a clean checkout to GDS and views, the project's own
# checks, the power runs and both whole sign-off runs, partition first.
# Each step is a make of its own, so that the top is laid out on the
# partition's routed views. Every step runs, and any failure fails the
# target at the end. A level's whole run plants the faults of its
# configuration in copies of the project and runs the own checks there, so
# every own check runs before the first whole run, and each level's power
# inputs are copied for its report's fault ahead of its whole run. The
# top's power run reads the partition's whole run, and the hand-off takes
# the power reports, which must be newer than the SPEF.
SIGNOFF_STEPS = "gds-zpr_group views-zpr_group" "gds-zpr views-zpr" \
	tree-balance flat-timing port-budgets clock-insertion view-arcs scan-table scan-sim spare-table \
	"slvt-zpr_group slvt-zpr" hold-cells handoff-sdc sdc-readback utilization bench-seeds bench-assertions latency-table \
	mutant-proofs power-runs-zpr_group power-inputs-zpr_group signoff-zpr_group power-runs-zpr power-inputs-zpr power-activity \
	handoff signoff-zpr

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff step failed: $$step"; status=1; }; \
	done; \
	if [ $$status != 0 ]; then echo "make signoff: FAIL"; exit 1; fi; echo "make signoff: done"

.PHONY: handoff signoff

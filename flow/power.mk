# Power report by unit and class

POWER_DIR ?= build/power
POWER_RUN_DIR ?= build/signoff-power
POWER_CORNERS = tt ss ff

# The three corners of a level run side by side, within POWER_THREADS
# together.
POWER_THREADS ?= $(THREADS)
POWER_JOBS = $(shell t=$(POWER_THREADS); echo $$(( t < 3 ? t : 3 )))
POWER_RUN_THREADS = $(shell t=$(POWER_THREADS); echo $$(( t / 3 > 0 ? t / 3 : 1 )))

# Each level's run folder at each corner; the power report's faults point
# the TT runs at copies of their inputs.
$(foreach level,zpr_group zpr,$(foreach corner,$(POWER_CORNERS),$(eval POWER_RUN_$(level)_$(corner) ?= $(POWER_RUN_DIR)/$(level)_$(corner))))

POWER_NETLIST_zpr_group ?= $(GROUP_LAYOUT)/final.v
POWER_NETLIST_zpr ?= $(TOP_LAYOUT)/final.v

# The sign-off command counts each partition at its whole run's figure, at
# every corner of the top. The reports count it at its own run of the top's
# corner instead.
POWER_COUNTED_RUN ?= build/signoff/zpr_group

LEVELS_POWER = zpr_group zpr

.PHONY: power-report power-activity \
	$(foreach level,$(LEVELS_POWER),power-runs-$(level) power-reports-$(level) power-report-$(level) \
	  power-report-ss-$(level) power-report-ff-$(level) $(foreach corner,$(POWER_CORNERS),power-$(corner)-$(level)))

POWER_CORNER_tt = TT
POWER_CORNER_ss = SS
POWER_CORNER_ff = FF
POWER_REPORT_tt = power-report
POWER_REPORT_ss = power-report-ss
POWER_REPORT_ff = power-report-ff

# Run the power check of one level at one corner, then write its report.
# $(1): level, $(2): corner in lower case
define power_run_rule
power-$(2)-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only power -D power_corner=$$(POWER_CORNER_$(2)) \
	  -j $$(POWER_RUN_THREADS) --out $$(POWER_RUN_DIR)/$(1)_$(2)
	$$(MAKE) --no-print-directory $$(POWER_REPORT_$(2))-$(1)
endef
$(foreach level,$(LEVELS_POWER),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_run_rule,$(level),$(corner)))))

# Write one level's report from a power run.
# $(1): level, $(2): corner in lower case, $(3): report folder
power_report = python3 $(SCRIPTS_DIR)/power_report.py --level $(1) --run $(POWER_RUN_$(1)_$(2)) \
	--netlist $(POWER_NETLIST_$(1)) --config signoff/$(1).toml \
	$(if $(filter zpr,$(1)),--block zpr_group=$(POWER_RUN_zpr_group_$(2)) --block-counted zpr_group=$(POWER_COUNTED_RUN)) \
	--report $(POWER_DIR)/$(3)/power.rpt --tsv $(POWER_DIR)/$(3)/power.tsv

# Reports only, from runs already made
power-report-zpr_group: $(SCRIPTS_DIR)/power_report.py
	$(call power_report,zpr_group,tt,zpr_group)

power-report-zpr: $(SCRIPTS_DIR)/power_report.py
	$(call power_report,zpr,tt,zpr)

power-report-ss-zpr_group: $(SCRIPTS_DIR)/power_report.py
	$(call power_report,zpr_group,ss,zpr_group_ss)

power-report-ss-zpr: $(SCRIPTS_DIR)/power_report.py
	$(call power_report,zpr,ss,zpr_ss)

power-report-ff-zpr_group: $(SCRIPTS_DIR)/power_report.py
	$(call power_report,zpr_group,ff,zpr_group_ff)

power-report-ff-zpr: $(SCRIPTS_DIR)/power_report.py
	$(call power_report,zpr,ff,zpr_ff)

# Write every report of a level, even after one fails.
power-reports-zpr_group power-reports-zpr: power-reports-%: $(SCRIPTS_DIR)/power_report.py
	@status=0; \
	  for target in power-report-$* power-report-ss-$* power-report-ff-$*; do \
	    $(MAKE) --no-print-directory $$target || { echo "power report failed: $$target"; status=1; }; \
	  done; \
	  exit $$status

# Both levels at TT
power-report: $(SCRIPTS_DIR)/power_report.py
	@status=0; \
	  $(MAKE) --no-print-directory power-report-zpr_group || status=1; \
	  $(MAKE) --no-print-directory power-report-zpr || status=1; \
	  if [ $$status != 0 ]; then echo "power report: a level failed, see $(POWER_DIR)/*/power.rpt"; fi; \
	  exit $$status

# Run a level at TT, SS and FF side by side, each with its report. The
# top's runs read the partition's whole run, and its reports the
# partition's power runs. The names power-zpr_group and power-zpr are the
# layout's power grid stage.
power-runs-zpr_group power-runs-zpr: power-runs-%:
	@$(MAKE) --no-print-directory -k -j $(POWER_JOBS) $(foreach corner,$(POWER_CORNERS),power-$(corner)-$*) \
	  || { echo "power runs of $*: FAIL"; exit 1; }; echo "power runs of $*: done"

# Share of the workload's cycles in which each unit is clocked
POWER_ACTIVITY_DIR ?= $(POWER_DIR)/activity

power-activity: $(SCRIPTS_DIR)/unit_activity.py
	@mkdir -p $(POWER_ACTIVITY_DIR)
	python3 $(SCRIPTS_DIR)/unit_activity.py --level zpr_group --run $(POWER_RUN_zpr_group_tt) \
	  --report $(POWER_ACTIVITY_DIR)/zpr_group.rpt
	python3 $(SCRIPTS_DIR)/unit_activity.py --level zpr --run $(POWER_RUN_zpr_tt) \
	  --report $(POWER_ACTIVITY_DIR)/zpr.rpt

# Power report by unit and class

POWER_DIR ?= build/power
POWER_SS_DIR ?= build/signoff-power-ss

POWER_RUN_zpr_group ?= build/signoff/zpr_group
POWER_RUN_zpr ?= build/signoff/zpr
POWER_NETLIST_zpr_group ?= $(GROUP_LAYOUT)/final.v
POWER_NETLIST_zpr ?= $(TOP_LAYOUT)/final.v
POWER_TABLE_zpr_group ?= $(POWER_RUN_zpr_group)/power/instances.tsv
POWER_TABLE_zpr ?= $(POWER_RUN_zpr)/power/instances.tsv

.PHONY: power-report power-report-zpr_group power-report-zpr power-ss-zpr_group power-ss-zpr \
	power-ss-report-zpr_group power-ss-report-zpr

# Write one level's report from a sign-off run.
# $(1): level, $(2): run folder, $(3): netlist, $(4): table, $(5): report name, $(6): block run folder
power_report = python3 $(SCRIPTS_DIR)/power_report.py --level $(1) --run $(2) --netlist $(3) --table $(4) \
	--config signoff/$(1).toml $(if $(6),--block zpr_group=$(6)) \
	--report $(POWER_DIR)/$(5)/power.rpt --tsv $(POWER_DIR)/$(5)/power.tsv

power-report-zpr_group: $(SCRIPTS_DIR)/power_report.py
	@mkdir -p $(POWER_DIR)/zpr_group
	$(call power_report,zpr_group,$(POWER_RUN_zpr_group),$(POWER_NETLIST_zpr_group),$(POWER_TABLE_zpr_group),zpr_group)

power-report-zpr: $(SCRIPTS_DIR)/power_report.py
	@mkdir -p $(POWER_DIR)/zpr
	$(call power_report,zpr,$(POWER_RUN_zpr),$(POWER_NETLIST_zpr),$(POWER_TABLE_zpr),zpr,$(POWER_RUN_zpr_group))

# Run both levels even when the first fails, so that each report is written.
power-report: $(SCRIPTS_DIR)/power_report.py
	@mkdir -p $(POWER_DIR)/zpr_group $(POWER_DIR)/zpr
	@status=0; \
	  $(call power_report,zpr_group,$(POWER_RUN_zpr_group),$(POWER_NETLIST_zpr_group),$(POWER_TABLE_zpr_group),zpr_group) || status=1; \
	  $(call power_report,zpr,$(POWER_RUN_zpr),$(POWER_NETLIST_zpr),$(POWER_TABLE_zpr),zpr,$(POWER_RUN_zpr_group)) || status=1; \
	  if [ $$status != 0 ]; then echo "power report: a level failed, see $(POWER_DIR)/*/power.rpt"; fi; \
	  exit $$status

# Power at the slow corner for the chip's worst case.
power-ss-zpr_group:
	$(SIGNOFF) run signoff/zpr_group.toml --only power -D power_corner=SS -j $(THREADS) --out $(POWER_SS_DIR)/zpr_group
	$(MAKE) power-ss-report-zpr_group

power-ss-zpr:
	$(SIGNOFF) run signoff/zpr.toml --only power -D power_corner=SS -j $(THREADS) --out $(POWER_SS_DIR)/zpr
	$(MAKE) power-ss-report-zpr

# Write the slow corner's reports from runs already made.
power-ss-report-zpr_group: $(SCRIPTS_DIR)/power_report.py
	@mkdir -p $(POWER_DIR)/zpr_group_ss
	$(call power_report,zpr_group,$(POWER_SS_DIR)/zpr_group,$(POWER_NETLIST_zpr_group),$(POWER_SS_DIR)/zpr_group/power/instances.tsv,zpr_group_ss)

# The command counts each partition at its own whole run's figure (TT) in
# the top's SS run too, so the report takes that run as the block's.
power-ss-report-zpr: $(SCRIPTS_DIR)/power_report.py
	@mkdir -p $(POWER_DIR)/zpr_ss
	$(call power_report,zpr,$(POWER_SS_DIR)/zpr,$(POWER_NETLIST_zpr),$(POWER_SS_DIR)/zpr/power/instances.tsv,zpr_ss,$(POWER_RUN_zpr_group)) \
	  --block-other-corner

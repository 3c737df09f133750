# Clock insertion delay and scan chain table

INSERTION_DIR ?= build/insertion
INSERTION_JOBS ?= 4
INSERTION_LABEL ?= commit $(shell git rev-parse --short HEAD)
INSERTION_CORNERS = slow typical fast
SCAN_TABLE_DIR ?= build/scan_table

# The flat sessions come first, because they take longest.
INSERTION_RUNS = $(foreach scope,flat zpr zpr_group,$(foreach corner,$(INSERTION_CORNERS),$(scope)/$(corner)))
INSERTION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) GROUP_NETLIST=$(GROUP_LAYOUT)/final.v TOP_NETLIST=$(TOP_LAYOUT)/final.v \
	GROUP_SPEF=$(FLAT_DIR)/zpr_group.spef TOP_SPEF=$(FLAT_DIR)/zpr.spef GROUP_VIEWS=$(GROUP_VIEWS) \
	GROUP_SDC=$(GROUP_SDC) TOP_SDC=$(TOP_SDC)

.PHONY: clock-insertion view-arcs scan-table

# The sessions of each run, INSERTION_JOBS at a time
define insertion_sessions
	@for run in $(INSERTION_RUNS); do rm -f $(INSERTION_DIR)/$$run/insertion.rpt; mkdir -p $(INSERTION_DIR)/$$run; done
	@printf '%s\n' $(INSERTION_RUNS) | xargs -P $(INSERTION_JOBS) -I RUN sh -c ' \
	  scope=$${1%/*}; corner=$${1#*/}; \
	  echo "clock insertion: start $$1"; \
	  if env $(INSERTION_ENV) INSERTION_SCOPE=$$scope INSERTION_CORNER=$$corner INSERTION_REPORTS=$(INSERTION_DIR)/$$1 \
	    $(STA) -no_splash -exit $(SCRIPTS_DIR)/clock_insertion.tcl > $(INSERTION_DIR)/$$1/session.log 2>&1; \
	  then echo "clock insertion: done $$1"; \
	  else echo "clock insertion: $$1 failed, see $(INSERTION_DIR)/$$1/session.log"; fi' sh RUN
endef

# Run on the netlists, parasitics and views already built, so that a missing
# file fails a session instead of starting a layout. With CHECK_ONLY=1 the
# table is written from the session reports already there.
clock-insertion: $(SCRIPTS_DIR)/clock_insertion.tcl $(SCRIPTS_DIR)/clock_insertion.py
	@echo "clock insertion: $(if $(CHECK_ONLY),the reports in $(INSERTION_DIR),$(INSERTION_RUNS), $(INSERTION_JOBS) at a time)"
	@rm -f $(INSERTION_DIR)/insertion.rpt $(INSERTION_DIR)/insertion.rst
	$(if $(CHECK_ONLY),,$(insertion_sessions))
	python3 $(SCRIPTS_DIR)/clock_insertion.py --dir $(INSERTION_DIR) --out $(INSERTION_DIR)/insertion.rpt \
	  --rst $(INSERTION_DIR)/insertion.rst --label "$(INSERTION_LABEL)"

scan-table: $(SCRIPTS_DIR)/scan_table.py
	@mkdir -p $(SCAN_TABLE_DIR)
	python3 $(SCRIPTS_DIR)/scan_table.py --top $(TOP_LAYOUT)/scan_chains.txt \
	  --partition $(GROUP_LAYOUT)/scan_chains.txt --out $(SCAN_TABLE_DIR)/scan_chains.rpt \
	  --rst $(SCAN_TABLE_DIR)/scan_chains.rst --label "$(INSERTION_LABEL)"

# Clock-tree arcs of both levels' views against the insertion table: the
# clock sinks of each level and corner without derates or port drivers, at
# the slew that the top's insertion reports give each clock pin. Run after
# clock-insertion; a missing report fails.
ARCS_DIR ?= build/view_arcs
ARCS_RUNS = $(foreach level,zpr zpr_group,$(foreach corner,$(INSERTION_CORNERS),$(level)/$(corner)))

define arcs_sessions
	@for run in $(ARCS_RUNS); do rm -f $(ARCS_DIR)/$$run/sinks.txt; mkdir -p $(ARCS_DIR)/$$run; done
	@printf '%s\n' $(ARCS_RUNS) | xargs -P $(INSERTION_JOBS) -I RUN sh -c ' \
	  level=$${1%/*}; corner=$${1#*/}; \
	  echo "view arcs: start $$1"; \
	  if env $(INSERTION_ENV) ARCS_LEVEL=$$level ARCS_CORNER=$$corner ARCS_REPORTS=$(ARCS_DIR)/$$1 \
	    ARCS_INSERTION=$(INSERTION_DIR)/zpr/$$corner/insertion.rpt \
	    $(STA) -no_splash -exit $(SCRIPTS_DIR)/view_arcs.tcl > $(ARCS_DIR)/$$1/session.log 2>&1; \
	  then echo "view arcs: done $$1"; \
	  else echo "view arcs: $$1 failed, see $(ARCS_DIR)/$$1/session.log"; fi' sh RUN
endef

# With CHECK_ONLY=1 the arcs are judged from the sink lists already there.
view-arcs: $(SCRIPTS_DIR)/view_arcs.tcl $(SCRIPTS_DIR)/view_arcs.py
	@echo "view arcs: $(if $(CHECK_ONLY),the sink lists in $(ARCS_DIR),$(ARCS_RUNS), $(INSERTION_JOBS) at a time)"
	@rm -f $(ARCS_DIR)/view_arcs.rpt $(ARCS_DIR)/view_arcs.rst
	$(if $(CHECK_ONLY),,$(arcs_sessions))
	python3 $(SCRIPTS_DIR)/view_arcs.py --arcs $(ARCS_DIR) --insertion $(INSERTION_DIR) \
	  --group-views $(GROUP_VIEWS) --top-views $(TOP_VIEWS) --settings $(TOP_SETTINGS) \
	  --out $(ARCS_DIR)/view_arcs.rpt --rst $(ARCS_DIR)/view_arcs.rst --label "$(INSERTION_LABEL)"

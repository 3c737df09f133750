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

.PHONY: clock-insertion scan-table

# Run on the netlists, parasitics and views already built, so that a missing
# file fails a session instead of starting a layout.
clock-insertion: $(SCRIPTS_DIR)/clock_insertion.tcl $(SCRIPTS_DIR)/clock_insertion.py
	@echo "clock insertion: $(INSERTION_RUNS), $(INSERTION_JOBS) at a time"
	@rm -f $(INSERTION_DIR)/insertion.rpt $(INSERTION_DIR)/insertion.rst
	@for run in $(INSERTION_RUNS); do rm -f $(INSERTION_DIR)/$$run/insertion.rpt; mkdir -p $(INSERTION_DIR)/$$run; done
	@printf '%s\n' $(INSERTION_RUNS) | xargs -P $(INSERTION_JOBS) -I RUN sh -c ' \
	  scope=$${1%/*}; corner=$${1#*/}; \
	  echo "clock insertion: start $$1"; \
	  if env $(INSERTION_ENV) INSERTION_SCOPE=$$scope INSERTION_CORNER=$$corner INSERTION_REPORTS=$(INSERTION_DIR)/$$1 \
	    $(STA) -no_splash -exit $(SCRIPTS_DIR)/clock_insertion.tcl > $(INSERTION_DIR)/$$1/session.log 2>&1; \
	  then echo "clock insertion: done $$1"; \
	  else echo "clock insertion: $$1 failed, see $(INSERTION_DIR)/$$1/session.log"; fi' sh RUN
	python3 $(SCRIPTS_DIR)/clock_insertion.py --dir $(INSERTION_DIR) --out $(INSERTION_DIR)/insertion.rpt \
	  --rst $(INSERTION_DIR)/insertion.rst --label "$(INSERTION_LABEL)"

scan-table: $(SCRIPTS_DIR)/scan_table.py
	@mkdir -p $(SCAN_TABLE_DIR)
	python3 $(SCRIPTS_DIR)/scan_table.py --top $(TOP_LAYOUT)/scan_chains.txt \
	  --partition $(GROUP_LAYOUT)/scan_chains.txt --out $(SCAN_TABLE_DIR)/scan_chains.rpt \
	  --rst $(SCAN_TABLE_DIR)/scan_chains.rst --label "$(INSERTION_LABEL)"

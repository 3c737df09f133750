# Partition port budgets in the placed contexts

BUDGET_CONTEXTS ?= 8

.PHONY: port-budgets

# Collect what the flat timing sessions wrote, without running them again,
# so that a missing session fails here instead of starting one.
port-budgets:
	$(PYTHON_EXE) $(SCRIPTS_DIR)/port_budgets.py --flat $(FLAT_DIR) --contexts $(BUDGET_CONTEXTS)

# Scan shift simulation

SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_THREADS ?= 4
SCAN_SIM_COMPILER ?= $(or $(SIM_VERILATE),verilator)

.PHONY: scan-sim-zpr_group scan-sim-zpr scan-sim

# Run on the netlists already in the layout folders, so that a missing
# netlist fails the target instead of starting a layout.
scan-sim-zpr_group:
	python3 scripts/scan_shift.py --level zpr_group --out $(SCAN_SIM_DIR)/zpr_group \
	  --threads $(SCAN_SIM_THREADS) --compiler "$(SCAN_SIM_COMPILER)"

scan-sim-zpr:
	python3 scripts/scan_shift.py --level zpr --out $(SCAN_SIM_DIR)/zpr \
	  --threads $(SCAN_SIM_THREADS) --compiler "$(SCAN_SIM_COMPILER)"

scan-sim: scan-sim-zpr_group scan-sim-zpr

# Tool calls, synthesis and equivalence

THREADS ?= 4

# tool commands
PNR = env PNR_OPTIONS=tools/pnr_options.tcl laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy sim --threads $(THREADS)
SIM_VERILATE = poppy verilate
SYNTH = gatesyn
EQUIV = eqcheck

# Liberty at SS, gunzipped under build: LVT first (flops and clock
# buffers), then RVT and SLVT, and the memory last.
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR = build/lib
LIB_VTS = LVT RVT SLVT
KIT_CELL_LIBS = $(foreach vt,$(LIB_VTS),$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
CELL_LIBS = $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(KIT_CELL_LIBS))))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@.part && mv $@.part $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

libs: $(SYNTH_LIBS)

# sources
RTL_DIR ?= rtl
TOP_UNITS = zpr zpr_ingest zpr_dispatch zpr_xbar zpr_pair zpr_regs zpr_apb
GROUP_UNITS = zpr_bank zpr_fetch zpr_coef zpr_lane zpr_fit zpr_group_ctrl
PACKAGE_RTL = $(RTL_DIR)/zpr_pkg.sv
ALL_RTL = $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard $(RTL_DIR)/*.sv)))
GROUP_RTL = $(filter-out $(patsubst %,$(RTL_DIR)/%.sv,$(TOP_UNITS)),$(ALL_RTL))
TOP_RTL = $(filter-out $(patsubst %,$(RTL_DIR)/%.sv,$(GROUP_UNITS)),$(ALL_RTL))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SYNTH_DEFINES ?=

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on a change of content, never on a touched file.
# $(1): files, $(2): settings that change the result
define content_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo "settings: $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of $(dir $@) changed"; fi
endef

# Run one synthesis script into its folder, with a log.
# $(1): script, $(2): top, $(3): folder, $(4): sources, $(5): constraints
define run_synthesis
	@echo "synthesis: $(2) in $(3)"
	@rm -rf $(3)/stages
	@{ env THREADS=$(THREADS) SYNTH_OUT=$(3) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(4)" \
	  SYNTH_SDC=$(5) SYNTH_DEFINES="$(SYNTH_DEFINES)" SIGNOFF_MODE=func \
	  $(SYNTH) $(1); echo $$? > $(3)/synth.rc; } 2>&1 | tee $(3)/synth.log
	@status=$$(cat $(3)/synth.rc); rm -f $(3)/synth.rc; \
	  if [ "$$status" != 0 ]; then rm -f $@; echo "synthesis failed: see $(3)/synth.log"; exit 1; fi
	@cp $(SDC_FILES) $(3)/
	@python3 tools/path_summary.py $(3)/late_paths.rpt 10 > $(3)/paths_summary.rpt || echo "no late paths" > $(3)/paths_summary.rpt
	@python3 scripts/cell_count.py $@ > $(3)/cell_count.rpt
	@cat $(3)/worst_slack.rpt $(3)/paths_summary.rpt $(3)/cell_count.rpt
endef

tools-stamp-force:

.PHONY: libs synth-zpr_group synth-zpr equiv-zpr_group tools-stamp-force

# partition
GROUP_SYNTH ?= build/zpr_group/synth
GROUP_SYNTH_INPUTS = $(GROUP_RTL) $(SDC_FILES) tools/synth_setup.tcl tools/synth_zpr_group.tcl $(SYNTH_LIBS)

$(GROUP_SYNTH)/inputs.md5: tools-stamp-force | $(SYNTH_LIBS)
	$(call content_stamp,$(GROUP_SYNTH_INPUTS),$(SYNTH_DEFINES))

$(GROUP_SYNTH)/zpr_group.v: $(GROUP_SYNTH)/inputs.md5
	$(call run_synthesis,tools/synth_zpr_group.tcl,zpr_group,$(GROUP_SYNTH),$(GROUP_RTL),constraints/zpr_group.sdc)

synth-zpr_group: $(GROUP_SYNTH)/zpr_group.v

# top level, with the partition as a black box
TOP_SYNTH ?= build/zpr/synth
TOP_SYNTH_INPUTS = $(TOP_RTL) $(SDC_FILES) tools/synth_setup.tcl tools/synth_zpr.tcl $(SYNTH_LIBS)

$(TOP_SYNTH)/inputs.md5: tools-stamp-force | $(SYNTH_LIBS)
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_DEFINES))

$(TOP_SYNTH)/zpr.v: $(TOP_SYNTH)/inputs.md5
	$(call run_synthesis,tools/synth_zpr.tcl,zpr,$(TOP_SYNTH),$(TOP_RTL),constraints/zpr.sdc)

synth-zpr: $(TOP_SYNTH)/zpr.v

# Equivalence of the partition: the synthesized netlist by default, or any
# later one (EQUIV_NETLIST=build/zpr_group/layout/placed.v); a netlist with
# scan flops is compared in functional mode, without its scan outputs.
EQUIV_NETLIST ?= $(GROUP_SYNTH)/zpr_group.v
EQUIV_DIR ?= build/equiv/zpr_group

equiv-zpr_group: $(GROUP_SYNTH)/zpr_group.v
	env THREADS=$(THREADS) EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_RTL="$(GROUP_RTL)" \
	  EQUIV_STAGES=$(GROUP_SYNTH)/stages EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(EQUIV_DIR) \
	  bash tools/equiv_zpr_group.sh

# Four-state check that no control output is unknown after reset
XCHECK_SOURCES = $(ALL_RTL) tb/models/fakeram_256x64.sv tb/models/icg_asap7.sv tb/models/logic_asap7.sv tb/zpr_xcheck_tb.sv

xcheck:
	@mkdir -p build/xcheck
	cd build/xcheck && poppy sim $(addprefix $(CURDIR)/,$(XCHECK_SOURCES)) --top zpr_xcheck_tb --seed 1 \
	  2>&1 | tee run.log
	grep -q "XCHECK PASS" build/xcheck/run.log

.PHONY: xcheck

# Equivalence after reset of a mutant that the sign-off draw left as a
# survivor, and of a different mutant of the same term, which must fail. A
# context module around the mutated one holds what its neighbours guarantee,
# and is the top of both sides.
MUTANT_EQUIV = python3 tools/mutant_equiv.py --package $(PACKAGE_RTL) --package $(RTL_DIR)/zpr_clock_gate.sv $(addprefix --lib ,$(SYNTH_LIBS)) \
	--threads $(THREADS)
CORE_RESET = --reset reset_n=0 --clock clk
APB_RESET = --reset rst_n=0 --clock pclk --package $(RTL_DIR)/zpr_sync.sv

mutant-proofs: $(SYNTH_LIBS)
	$(MUTANT_EQUIV) $(CORE_RESET) --module zpr_group_ctrl --file $(RTL_DIR)/zpr_group_ctrl.sv --line 110 \
	  --change "run_valid && !run_down" "run_valid && 1'b1" --out build/mutant_proofs/group_ctrl_110
	$(MUTANT_EQUIV) $(CORE_RESET) --module zpr_group_ctrl --file $(RTL_DIR)/zpr_group_ctrl.sv --line 110 \
	  --change "run_valid && !run_down" "run_valid && 1'b0" --expect different \
	  --out build/mutant_proofs/group_ctrl_110_different
	$(MUTANT_EQUIV) $(APB_RESET) --module zpr_apb --file $(RTL_DIR)/zpr_apb.sv --line 116 \
	  --change "if (!request) begin" "request_wdata <= wdata_in; if (!request) begin" \
	  --context tb/proof/zpr_apb_context.sv --out build/mutant_proofs/apb_116
	$(MUTANT_EQUIV) $(APB_RESET) --module zpr_apb --file $(RTL_DIR)/zpr_apb.sv --line 119 \
	  --change "request_wdata <= wdata_in;" "request_wdata <= request_wdata;" --expect different \
	  --context tb/proof/zpr_apb_context.sv --out build/mutant_proofs/apb_116_different

.PHONY: mutant-proofs

# Bank read latency table, from the bench's latency run under the simulator
LATENCY_DIR ?= build/latency
LATENCY_SOURCES = $(ALL_RTL) tb/models/fakeram_256x64.sv tb/models/icg_asap7.sv tb/models/logic_asap7.sv tb/zpr_tb.sv
LATENCY_MAX_CYCLES = 11

define latency_simulation
	$(SIM) $(LATENCY_SOURCES) --top zpr_tb --timescale 1ns/1ps +test=latency +period_ns=1.111 \
	  > $(LATENCY_DIR)/run.log 2>&1 || { tail -20 $(LATENCY_DIR)/run.log; exit 1; }
endef

# With CHECK_ONLY=1 the table is read from the bench log already there.
latency-table:
	@mkdir -p $(LATENCY_DIR)
	$(if $(CHECK_ONLY),,$(latency_simulation))
	python3 scripts/latency_table.py --log $(LATENCY_DIR)/run.log --out $(LATENCY_DIR)/latency_table.rpt \
	  --max $(LATENCY_MAX_CYCLES)

.PHONY: latency-table

# Every bench run of both levels under the simulator with the RTL's
# assertions on, which the sign-off command's bench build leaves off
ASSERTION_DIR ?= build/assertions
ASSERTION_JOBS ?= 4

bench-assertions:
	python3 tools/bench_assertions.py --design designs/zpr.json --design designs/zpr_group.json \
	  --out $(ASSERTION_DIR) --jobs $(ASSERTION_JOBS)

.PHONY: bench-assertions

# Hand-off constraints and their read-back

HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_JOBS ?= 6
HANDOFF_SDC_LEVELS = zpr_group zpr
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_CORNERS = slow typical fast
HANDOFF_SDC_CASES = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level):$(mode):$(corner))))
HANDOFF_SDC_FILES = $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_SDC_DIR)/$(subst :,_,$(case)).sdc)
READBACK_CASES ?= $(HANDOFF_SDC_CASES)

# The commit of the constraints and the generator, marked when either
# differs from it.
HANDOFF_SDC_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- constraints \
	$(SCRIPTS_DIR)/handoff_sdc.tcl),-dirty)

# The layouts are read where they are and never rebuilt from here.
HANDOFF_SDC_INPUTS = $(GROUP_LAYOUT)/final.v $(TOP_LAYOUT)/final.v $(FLAT_DIR)/zpr_group.spef $(FLAT_DIR)/zpr.spef \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(GROUP_VIEWS)/zpr_group_$(corner).lib)
HANDOFF_SDC_ENV = PLATFORM_DIR=$(PLATFORM_DIR) GROUP_NETLIST=$(GROUP_LAYOUT)/final.v TOP_NETLIST=$(TOP_LAYOUT)/final.v \
	GROUP_SPEF=$(FLAT_DIR)/zpr_group.spef TOP_SPEF=$(FLAT_DIR)/zpr.spef GROUP_VIEWS=$(GROUP_VIEWS)

define check_handoff_sdc_inputs
	@for file in $(HANDOFF_SDC_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff sdc: missing input $$file"; exit 1; fi; \
	done
endef

# One sta session for each level:mode:corner given as $1, HANDOFF_SDC_JOBS at once
HANDOFF_SDC_SESSION = set -- $$(echo $$1 | tr : " "); name=$$1_$$2_$$3; \
	if env $(HANDOFF_SDC_ENV) SDC_LEVEL=$$1 SDC_MODE=$$2 SDC_CORNER=$$3 SDC_COMMIT=$(HANDOFF_SDC_COMMIT) \
	    SDC_WORK=$(HANDOFF_SDC_DIR)/work/$$name HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$$name.sdc \
	    $(STA) -no_splash -exit $(SCRIPTS_DIR)/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/work/$$name.log 2>&1; \
	then echo "handoff sdc: wrote $(HANDOFF_SDC_DIR)/$$name.sdc"; \
	else echo "handoff sdc: $$name failed, see $(HANDOFF_SDC_DIR)/work/$$name.log"; exit 1; fi

# Two sessions for each case, one with the flow's constraints and one with
# the generated file; $1 is level:mode:corner:role.
READBACK_SESSION = set -- $$(echo $$1 | tr : " "); name=$$1_$$2_$$3; \
	env $(HANDOFF_SDC_ENV) SDC_LEVEL=$$1 SDC_MODE=$$2 SDC_CORNER=$$3 READBACK_ROLE=$$4 \
	  SDC_WORK=$(HANDOFF_SDC_DIR)/work/$$name.$$4 HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$$name.sdc \
	  READBACK_FIGURES=$(HANDOFF_SDC_DIR)/work/$$name.$$4.fig \
	  $(STA) -no_splash -exit $(SCRIPTS_DIR)/sdc_readback.tcl > $(HANDOFF_SDC_DIR)/work/$$name.$$4.log 2>&1; \
	status=$$?; grep -h "^readback: .*slack" $(HANDOFF_SDC_DIR)/work/$$name.$$4.log; \
	if [ $$status != 0 ]; then echo "readback: $$name $$4 failed, see $(HANDOFF_SDC_DIR)/work/$$name.$$4.log"; fi

.PHONY: handoff-sdc sdc-readback

handoff-sdc:
	$(check_handoff_sdc_inputs)
	@if [ -z "$(HANDOFF_SDC_COMMIT)" ]; then echo "handoff sdc: no commit"; exit 1; fi
	@mkdir -p $(HANDOFF_SDC_DIR)/work
	@rm -f $(HANDOFF_SDC_FILES)
	@echo "handoff sdc: $(words $(HANDOFF_SDC_CASES)) files from commit $(HANDOFF_SDC_COMMIT), $(HANDOFF_SDC_JOBS) sessions at once"
	@printf '%s\n' $(HANDOFF_SDC_CASES) | xargs -P $(HANDOFF_SDC_JOBS) -n 1 sh -c '$(HANDOFF_SDC_SESSION)' session; \
	  status=0; for file in $(HANDOFF_SDC_FILES); do \
	    if [ ! -s $$file ]; then echo "handoff sdc: $$file missing"; status=1; fi; \
	  done; \
	  if [ $$status != 0 ]; then echo "handoff sdc: FAIL"; exit 1; fi; echo "handoff sdc: PASS"

sdc-readback:
	$(check_handoff_sdc_inputs)
	@mkdir -p $(HANDOFF_SDC_DIR)/work
	@rm -f $(HANDOFF_SDC_DIR)/readback.rpt $(HANDOFF_SDC_DIR)/work/*.fig
	@for case in $(READBACK_CASES); do \
	  file=$(HANDOFF_SDC_DIR)/$$(echo $$case | tr : _).sdc; \
	  if [ ! -s $$file ]; then echo "readback: $$file missing"; fi; \
	done
	@echo "readback: $(words $(READBACK_CASES)) cases, two sessions each, $(HANDOFF_SDC_JOBS) at once"
	@printf '%s\n' $(foreach case,$(READBACK_CASES),$(case):flow $(case):handoff) \
	  | xargs -P $(HANDOFF_SDC_JOBS) -n 1 sh -c '$(READBACK_SESSION)' session
	@env READBACK_ROLE=compare READBACK_DIR=$(HANDOFF_SDC_DIR)/work READBACK_REPORT=$(HANDOFF_SDC_DIR)/readback.rpt \
	  READBACK_CASES="$(READBACK_CASES)" $(STA) -no_splash -exit $(SCRIPTS_DIR)/sdc_readback.tcl

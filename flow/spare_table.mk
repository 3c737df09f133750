# Spare cell table

SPARE_TABLE_DIR ?= build/spare_table
SPARE_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: spare-table spare-table-zpr_group spare-table-zpr

# Write one level's table from its final DEF.
# $(1): level, $(2): layout folder, $(3): settings, $(4): further LEF files
spare_table = python3 $(SCRIPTS_DIR)/spare_table.py --level $(1) --def $(2)/final.def --settings $(3) \
	$(foreach lef,$(SPARE_CELL_LEFS) $(4),--lef $(lef)) \
	--report $(SPARE_TABLE_DIR)/$(1).rpt --tsv $(SPARE_TABLE_DIR)/$(1).tsv --rst $(SPARE_TABLE_DIR)/$(1).rst

spare-table-zpr_group: $(call check_inputs,$(GROUP_LAYOUT)/final.odb $(GROUP_SETTINGS) $(SCRIPTS_DIR)/spare_table.py)
	@mkdir -p $(SPARE_TABLE_DIR)
	$(call spare_table,zpr_group,$(GROUP_LAYOUT),$(GROUP_SETTINGS))

spare-table-zpr: $(call check_inputs,$(TOP_LAYOUT)/final.odb $(GROUP_VIEWS)/zpr_group.lef $(TOP_SETTINGS) \
		$(SCRIPTS_DIR)/spare_table.py)
	@mkdir -p $(SPARE_TABLE_DIR)
	$(call spare_table,zpr,$(TOP_LAYOUT),$(TOP_SETTINGS),$(GROUP_VIEWS)/zpr_group.lef)

# Run both levels even when the first fails, so that each report is written.
spare-table: $(call check_inputs,$(GROUP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.odb $(GROUP_VIEWS)/zpr_group.lef \
		$(GROUP_SETTINGS) $(TOP_SETTINGS) $(SCRIPTS_DIR)/spare_table.py)
	@mkdir -p $(SPARE_TABLE_DIR)
	@status=0; \
	  $(call spare_table,zpr_group,$(GROUP_LAYOUT),$(GROUP_SETTINGS)) || status=1; \
	  $(call spare_table,zpr,$(TOP_LAYOUT),$(TOP_SETTINGS),$(GROUP_VIEWS)/zpr_group.lef) || status=1; \
	  if [ $$status != 0 ]; then echo "spare table: a level failed, see $(SPARE_TABLE_DIR)/*.rpt"; fi; \
	  exit $$status

# table of the spare clusters of both routed levels
SPARE_TABLE := build/spare_table
SPARE_RUN ?= $(error name the run whose layout the table describes: SPARE_RUN=NAME)

.PHONY: spare-table
spare-table: scripts/spare_table.tcl scripts/spare_table.py
	@mkdir -p $(SPARE_TABLE)
	$(foreach level,$(LEVELS),ODB=$(call FINAL,$(level))/6_final.odb OUT=$(SPARE_TABLE)/$(level).txt \
	  $(PNR) -threads 1 -no_splash -exit scripts/spare_table.tcl > $(SPARE_TABLE)/$(level).log 2>&1 \
	  || { cat $(SPARE_TABLE)/$(level).log; exit 1; };)
	python3 scripts/spare_table.py --run $(SPARE_RUN) $(foreach level,$(LEVELS),--level $(level) $(SPARE_TABLE)/$(level).txt) \
	  -o doc/spare_cells.rst

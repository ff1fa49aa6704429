# Spare cell table of the final layout, for metal-only changes

SPARE_TABLE_DB ?= $(HANDOFF_LAYOUT_DB)
SPARE_TABLE_LIST ?= $(PNR_DIR)/spares.tsv
SPARE_TABLE_RELEASE ?= 2.0
SPARE_TABLE_OUT ?= $(HANDOFF_DIR)/spare_cells.rst
SPARE_TABLE_LOG ?= $(HANDOFF_DIR)/logs/spare_table_check.log
SPARE_TABLE_DOC ?= $(LEVEL_DOC_DIR)/spare_cells.rst
SPARE_TABLE_WRONG := $(HANDOFF_DIR)/failures/spare_table/moved_row

.PHONY: spare_table spare_table_check spare_table_moved_row

# $(call spare_table,TABLE,LOG,SETTINGS) writes TABLE. It passes only on a clean exit whose last
# line of the generator is its PASS summary.
spare_table = mkdir -p $(HANDOFF_DIR)/logs $(dir $(1)) \
	&& $(HANDOFF_ENV) LAYOUT_DB=$(SPARE_TABLE_DB) RESULTS_DIR=$(HANDOFF_DIR)/spares NUM_CORES=$(PNR_THREADS) \
		SPARE_LIST=$(SPARE_TABLE_LIST) RELEASE=$(SPARE_TABLE_RELEASE) TABLE=$(1) $(3) $(PNR) flow/handoff/spare_table.tcl > $(2) 2>&1; \
	status=$$?; grep "^spare_table" $(2); \
	if [ $$status -ne 0 ] || ! grep "^spare_table" $(2) | tail -n 1 | grep -q "^spare_table: PASS,"; then \
		grep -q "^spare_table: \(PASS\|FAIL\)," $(2) || { tail -n 15 $(2); \
			echo "spare_table: FAIL, the generator stopped with exit $$status, see $(2)"; }; \
		exit 1; \
	fi

# The document is committed, so the docs parse it without a layout.
docs: $(SPARE_TABLE_DOC)

spare_table: $(SPARE_TABLE_DB) $(SPARE_TABLE_LIST)
	@$(call spare_table,$(SPARE_TABLE_DOC),$(HANDOFF_DIR)/logs/spare_table.log)

# The committed document must be the table of the final layout
spare_table_check:
	@$(call spare_table,$(SPARE_TABLE_OUT),$(SPARE_TABLE_LOG),DOCUMENT=$(SPARE_TABLE_DOC))

handoff_checks: spare_table_check

# A copy of the document has spare_c05_nand2 one site east of where the
# layout has it.
spare_table_moved_row:
	@test -f $(SPARE_TABLE_DOC) || { echo "handoff_failures: $(SPARE_TABLE_DOC) is missing  FAIL"; exit 1; }
	@mkdir -p $(dir $(SPARE_TABLE_WRONG))
	@tclsh checks/bad_inputs.tcl spare_row_moved $(SPARE_TABLE_DOC) spare_c05_nand2 $(SPARE_TABLE_WRONG).doc.rst
	@if $(MAKE) --no-print-directory spare_table_check SPARE_TABLE_DOC=$(SPARE_TABLE_WRONG).doc.rst \
		SPARE_TABLE_OUT=$(SPARE_TABLE_WRONG).rst SPARE_TABLE_LOG=$(SPARE_TABLE_WRONG).log \
		> $(SPARE_TABLE_WRONG).make.log 2>&1; then \
		echo "handoff_failures: spare_c05_nand2 moved in a copy of the spare table: the check passed  FAIL"; exit 1; \
	elif grep -q '^spare_table: .*spare_c05_nand2.*FAIL$$' $(SPARE_TABLE_WRONG).make.log; then \
		echo "handoff_failures: spare_c05_nand2 moved in a copy of the spare table:" \
			"$$(grep -m 1 '^spare_table: .*spare_c05_nand2.*FAIL$$' $(SPARE_TABLE_WRONG).make.log | tr -s ' ')  PASS"; \
	else \
		tail -n 15 $(SPARE_TABLE_WRONG).make.log; \
		echo "handoff_failures: spare_c05_nand2 moved in a copy of the spare table: failed without the expected line  FAIL"; \
		exit 1; \
	fi

handoff_failures: spare_table_moved_row

# A copy of the spare list gives spare_c05_nand2 a NOR2 cell.
SPARE_TABLE_RELISTED := $(HANDOFF_DIR)/failures/spare_table/relisted
.PHONY: spare_table_wrong_list
spare_table_wrong_list:
	@test -f $(SPARE_TABLE_LIST) || { echo "handoff_failures: $(SPARE_TABLE_LIST) is missing  FAIL"; exit 1; }
	@mkdir -p $(dir $(SPARE_TABLE_RELISTED))
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "spare_c05_nand2" { $$2 = "NOR2x1_ASAP7_75t_L"; changed = 1 } { print } \
		END { exit !changed }' $(SPARE_TABLE_LIST) > $(SPARE_TABLE_RELISTED).tsv \
		|| { echo "handoff_failures: spare_c05_nand2 is not in $(SPARE_TABLE_LIST)  FAIL"; exit 1; }
	@if $(MAKE) --no-print-directory spare_table_check SPARE_TABLE_LIST=$(SPARE_TABLE_RELISTED).tsv \
		SPARE_TABLE_OUT=$(SPARE_TABLE_RELISTED).rst SPARE_TABLE_LOG=$(SPARE_TABLE_RELISTED).log \
		> $(SPARE_TABLE_RELISTED).make.log 2>&1; then \
		echo "handoff_failures: spare_c05_nand2 listed as a NOR2: the check passed  FAIL"; exit 1; \
	elif grep -q '^spare_table: spare_c05_nand2 is a .*FAIL$$' $(SPARE_TABLE_RELISTED).make.log; then \
		echo "handoff_failures: spare_c05_nand2 listed as a NOR2:" \
			"$$(grep -m 1 '^spare_table: spare_c05_nand2 is a .*FAIL$$' $(SPARE_TABLE_RELISTED).make.log | tr -s ' ')  PASS"; \
	else \
		tail -n 15 $(SPARE_TABLE_RELISTED).make.log; \
		echo "handoff_failures: spare_c05_nand2 listed as a NOR2: failed without the expected line  FAIL"; \
		exit 1; \
	fi

handoff_failures: spare_table_wrong_list

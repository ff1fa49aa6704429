# Scan chain table for chip test, from the scan definition of the final layout

CHAIN_TABLE_SCANDEF ?= $(HANDOFF_DIR)/unst_bpu.scandef
CHAIN_TABLE_NETLIST ?= $(HANDOFF_NETLIST)
CHAIN_TABLE_OUT ?= $(HANDOFF_DIR)/scan_chains.rst
CHAIN_TABLE_LOG ?= $(HANDOFF_DIR)/logs/chain_table_check.log
CHAIN_TABLE_DOC := $(LEVEL_DOC_DIR)/scan_chains.rst
CHAIN_TABLE_SHORT := $(HANDOFF_DIR)/failures/chain_table/short_chain

.PHONY: scan_chain_table chain_table_check chain_table_short_chain

# $(call chain_table,TABLE,LOG,SETTINGS) writes TABLE. It passes only on a clean exit whose last
# line of the generator is its PASS summary.
chain_table = mkdir -p $(HANDOFF_DIR)/logs $(dir $(1)) \
	&& $(HANDOFF_ENV) SCAN_DEFINITION=$(CHAIN_TABLE_SCANDEF) NETLIST=$(CHAIN_TABLE_NETLIST) TABLE=$(1) $(3) \
		$(PNR) flow/handoff/chain_table.tcl > $(2) 2>&1; \
	status=$$?; grep "^chain_table" $(2); \
	if [ $$status -ne 0 ] || ! grep "^chain_table" $(2) | tail -n 1 | grep -q "^chain_table: PASS,"; then \
		grep -q "^chain_table: \(PASS\|FAIL\)," $(2) || { tail -n 15 $(2); \
			echo "chain_table: FAIL, the generator stopped with exit $$status, see $(2)"; }; \
		exit 1; \
	fi

# The document is committed, so the docs parse it without a layout.
docs: $(CHAIN_TABLE_DOC)

scan_chain_table: $(CHAIN_TABLE_SCANDEF) $(CHAIN_TABLE_NETLIST) $(HANDOFF_LAYOUT_DB)
	@$(call chain_table,$(CHAIN_TABLE_DOC),$(HANDOFF_DIR)/logs/chain_table.log)

# The committed document must be the table of the final layout
chain_table_check:
	@$(call chain_table,$(CHAIN_TABLE_OUT),$(CHAIN_TABLE_LOG),DOCUMENT=$(CHAIN_TABLE_DOC))

handoff_checks: chain_table_check

# The scan definition loses the last flop of chain 5, which the netlist still
# has on that chain.
chain_table_short_chain:
	@test -f $(CHAIN_TABLE_SCANDEF) || { echo "handoff_failures: $(CHAIN_TABLE_SCANDEF) is missing  FAIL"; exit 1; }
	@mkdir -p $(dir $(CHAIN_TABLE_SHORT))
	@tclsh checks/bad_inputs.tcl short_chain $(CHAIN_TABLE_SCANDEF) 5 $(CHAIN_TABLE_SHORT).scandef
	@if $(MAKE) --no-print-directory chain_table_check CHAIN_TABLE_SCANDEF=$(CHAIN_TABLE_SHORT).scandef \
		CHAIN_TABLE_OUT=$(CHAIN_TABLE_SHORT).rst CHAIN_TABLE_LOG=$(CHAIN_TABLE_SHORT).log \
		> $(CHAIN_TABLE_SHORT).make.log 2>&1; then \
		echo "handoff_failures: chain 5 one flop short in the scan definition: the check passed  FAIL"; exit 1; \
	elif grep -q '^chain_table: chain_5[: ].*FAIL$$' $(CHAIN_TABLE_SHORT).make.log; then \
		echo "handoff_failures: chain 5 one flop short in the scan definition:" \
			"$$(grep -m 1 '^chain_table: chain_5[: ].*FAIL$$' $(CHAIN_TABLE_SHORT).make.log | tr -s ' ')  PASS"; \
	else \
		tail -n 15 $(CHAIN_TABLE_SHORT).make.log; \
		echo "handoff_failures: chain 5 one flop short in the scan definition: failed without the expected line  FAIL"; \
		exit 1; \
	fi

handoff_failures: chain_table_short_chain

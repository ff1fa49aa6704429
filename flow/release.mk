# Releases 1.1 and 1.2 rebuilt from the repository's history and held to the committed digest of
# their results

RELEASE_DIGEST := flow/base/release_1.2.digest
RELEASE_DIGEST_SCRIPT := flow/scripts/release_digest.py
RELEASE_PYTHON := $(or $(PYTHON_EXE),python3) -B $(RELEASE_DIGEST_SCRIPT)

# Release 1.2's commit. Its tree builds 1.1 first and then the 1.2 change on it.
RELEASE_COMMIT := 10202559f3fcd9a35f65634f6039939b7ae84ab6
RELEASE_DIR := build/release_1.2
RELEASE_SRC := $(RELEASE_DIR)/src

# $(call release_results,BUILD) lists the digest's results under one build folder of release 1.2
release_results = 1.1:synth_netlist=$(1)/syn/unst_bpu.v 1.1:final_netlist=$(1)/pnr/final.v \
	1.1:final_def=$(1)/pnr/final.def 1.1:gds=$(1)/pnr/final.gds \
	1.2:synth_netlist=$(1)/eco/syn/unst_bpu.v 1.2:final_netlist=$(1)/eco/final.v \
	1.2:final_def=$(1)/eco/final.def 1.2:gds=$(1)/eco/final.gds

# The targets that build every result of the digest in release 1.2's tree
RELEASE_TARGETS := layout eco_synth eco_layout eco_gds

.PHONY: release_digest release_export release_rebuild release_check release_failures
.PHONY: release_changed_failure release_history_failure

# The committed digest is written only by this target, from a build of 1.2's tree
RELEASE_DIGEST_BUILD ?= $(RELEASE_SRC)/build

release_digest:
	@$(RELEASE_PYTHON) write $(RELEASE_DIGEST) $(call release_results,$(RELEASE_DIGEST_BUILD))

# The export stops when the commit is not in this clone's history, as in a shallow clone. It is
# redone only when the commit changes, and it keeps the tree's own build folder.
release_export:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2> /dev/null \
		|| { echo "release_export: commit $(RELEASE_COMMIT) of release 1.2 is not in this repository's history  FAIL"; exit 1; }
	@if [ "$$(cat $(RELEASE_SRC)/.commit 2> /dev/null)" != "$(RELEASE_COMMIT)" ]; then \
		echo "release_export: release 1.2 ($(RELEASE_COMMIT)) into $(RELEASE_SRC)"; \
		rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC)/build \
		&& git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC) \
		&& echo $(RELEASE_COMMIT) > $(RELEASE_SRC)/.commit; \
	fi

# The released tree is built by its own make file, with none of this make's settings passed on
release_rebuild: release_export
	@echo "release_rebuild: building 1.1 and 1.2 in $(RELEASE_SRC)"
	@cd $(RELEASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
		$(MAKE) --no-print-directory $(RELEASE_TARGETS) > ../rebuild.log 2>&1 \
		|| { tail -n 20 ../rebuild.log; echo "release_rebuild: the build of release 1.2's tree failed  FAIL"; exit 1; }
	@$(MAKE) --no-print-directory release_check

# The check has no prerequisites, so that it never starts a build, and fails on a missing file
RELEASE_CHECK_BUILD ?= $(RELEASE_SRC)/build
RELEASE_CHECK_LOG ?= $(RELEASE_DIR)/check.log

release_check:
	@mkdir -p $(dir $(RELEASE_CHECK_LOG))
	@$(RELEASE_PYTHON) check $(RELEASE_DIGEST) $(call release_results,$(RELEASE_CHECK_BUILD)) \
		> $(RELEASE_CHECK_LOG) 2>&1; \
	status=$$?; grep "FAIL\|PASS" $(RELEASE_CHECK_LOG); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(RELEASE_CHECK_LOG) | grep -q "^release_digest: PASS,"; then \
		grep -q "^release_digest: \(PASS\|FAIL\)," $(RELEASE_CHECK_LOG) || { tail -n 15 $(RELEASE_CHECK_LOG); \
			echo "release_digest: FAIL, the check stopped with exit $$status"; }; \
		exit 1; \
	fi

# Bad inputs: the rebuilt 1.2 DEF with one cell moved a site, and the export in a clone without
# the history behind its last commit
RELEASE_FAILURES_DIR := $(RELEASE_DIR)/failures
RELEASE_BAD_BUILD := $(RELEASE_FAILURES_DIR)/build

release_failures: release_changed_failure release_history_failure

release_changed_failure:
	@rm -rf $(RELEASE_BAD_BUILD) && mkdir -p $(RELEASE_BAD_BUILD)/eco
	@for result in syn pnr eco/syn; do mkdir -p $(RELEASE_BAD_BUILD)/$$result; done
	@for file in syn/unst_bpu.v pnr/final.v pnr/final.def pnr/final.gds eco/syn/unst_bpu.v eco/final.v eco/final.gds; do \
		ln -s $(abspath $(RELEASE_SRC)/build)/$$file $(RELEASE_BAD_BUILD)/$$file || exit 1; done
	@awk '!moved && /^ *- u_core.u_ckpt.u_clock_gate.u_icg / { match($$0, /\( [0-9]+ /); \
		x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 54 " "); moved = 1 } { print }' \
		$(RELEASE_SRC)/build/eco/final.def > $(RELEASE_BAD_BUILD)/eco/final.def
	@! cmp -s $(RELEASE_SRC)/build/eco/final.def $(RELEASE_BAD_BUILD)/eco/final.def \
		|| { echo "release_failures: the bad copy of the 1.2 DEF equals the rebuild"; exit 1; }
	@if $(MAKE) --no-print-directory release_check RELEASE_CHECK_BUILD=$(RELEASE_BAD_BUILD) \
		RELEASE_CHECK_LOG=$(RELEASE_FAILURES_DIR)/changed.log > $(RELEASE_FAILURES_DIR)/changed.out 2>&1; then \
		echo "release_failures: the 1.2 DEF with one cell moved a site: the check passed  FAIL"; exit 1; \
	elif grep -q "^release_digest: 1.2 final_def file: .*FAIL$$" $(RELEASE_FAILURES_DIR)/changed.log \
		&& [ "$$(grep -c "FAIL$$" $(RELEASE_FAILURES_DIR)/changed.log)" -eq 1 ]; then \
		echo "release_failures: the 1.2 DEF with one cell moved a site: $$(grep -m 1 'FAIL$$' $(RELEASE_FAILURES_DIR)/changed.log)  PASS"; \
	else \
		tail -n 10 $(RELEASE_FAILURES_DIR)/changed.log; \
		echo "release_failures: the 1.2 DEF with one cell moved a site: failed without the expected line  FAIL"; exit 1; \
	fi

RELEASE_SHALLOW := $(RELEASE_FAILURES_DIR)/shallow

release_history_failure:
	@rm -rf $(RELEASE_SHALLOW) && mkdir -p $(RELEASE_FAILURES_DIR)
	@git clone -q --depth 1 file://$(CURDIR) $(RELEASE_SHALLOW) \
		|| { echo "release_failures: a shallow clone could not be made"; exit 1; }
	@if env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(RELEASE_SHALLOW) \
		release_export > $(RELEASE_FAILURES_DIR)/shallow.log 2>&1; then \
		echo "release_failures: the export in a clone of depth 1: the export passed  FAIL"; exit 1; \
	elif grep -q "^release_export: commit .* is not in this repository's history  FAIL$$" $(RELEASE_FAILURES_DIR)/shallow.log; then \
		echo "release_failures: the export in a clone of depth 1: $$(grep -m 1 '^release_export: ' $(RELEASE_FAILURES_DIR)/shallow.log)  PASS"; \
	else \
		tail -n 10 $(RELEASE_FAILURES_DIR)/shallow.log; \
		echo "release_failures: the export in a clone of depth 1: failed without the expected line  FAIL"; exit 1; \
	fi
	@rm -rf $(RELEASE_SHALLOW)

CLEAN_DIRS += $(RELEASE_DIR)

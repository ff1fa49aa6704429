# Releases 1.1, 1.2, 2.0 and 2.1 rebuilt from the repository's history and held to the committed digests
# of their results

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

# Release 2.0's commit. Its tree builds the 1 GHz grade from the RTL, the layout at 4 threads.
RELEASE_2.0_DIGEST := flow/base/release_2.0.digest
RELEASE_2.0_COMMIT := 8fd70f18134130a92f0a988b83238848dce57360
RELEASE_2.0_DIR := build/release_2.0
RELEASE_2.0_SRC := $(RELEASE_2.0_DIR)/src

release_2.0_results = 2.0:synth_netlist=$(1)/syn/unst_bpu.v 2.0:final_netlist=$(1)/pnr/final.v \
	2.0:final_def=$(1)/pnr/final.def 2.0:gds=$(1)/pnr/final.gds

RELEASE_2.0_TARGETS := synth layout

# Release 2.1's commit, built as 2.0's is
RELEASE_2.1_DIGEST := flow/base/release_2.1.digest
RELEASE_2.1_COMMIT := e8aa7daf2a6c93bd2fbca18a95a0f282d42d9229
RELEASE_2.1_DIR := build/release_2.1
RELEASE_2.1_SRC := $(RELEASE_2.1_DIR)/src

release_2.1_results = 2.1:synth_netlist=$(1)/syn/unst_bpu.v 2.1:final_netlist=$(1)/pnr/final.v \
	2.1:final_def=$(1)/pnr/final.def 2.1:gds=$(1)/pnr/final.gds

RELEASE_2.1_TARGETS := synth layout

# The releases of the 1 GHz grade, whose rules are all written by release_1g_rules below
RELEASES_1G := 2.0 2.1

.PHONY: release_digest release_export release_rebuild release_check release_failures
.PHONY: release_changed_failure release_history_failure release_rebuild_1.2

# The committed digests are written only by these targets, each from a build of its release's tree
RELEASE_DIGEST_BUILD ?= $(RELEASE_SRC)/build

release_digest:
	@$(RELEASE_PYTHON) write $(RELEASE_DIGEST) $(call release_results,$(RELEASE_DIGEST_BUILD))

# The export stops when the commit is not in this clone's history, as in a shallow clone. It is
# redone only when the commit changes, and it keeps the tree's own build folder.
# $(call release_export_run,RELEASE,COMMIT,SRC)
define release_export_run
@git cat-file -e $(2)^{commit} 2> /dev/null \
	|| { echo "release_export: commit $(2) of release $(1) is not in this repository's history  FAIL"; exit 1; }
@if [ "$$(cat $(3)/.commit 2> /dev/null)" != "$(2)" ]; then \
	echo "release_export: release $(1) ($(2)) into $(3)"; \
	rm -rf $(3) && mkdir -p $(3)/build \
	&& git archive $(2) | tar -x -C $(3) \
	&& echo $(2) > $(3)/.commit; \
fi
endef

release_export:
	$(call release_export_run,1.2,$(RELEASE_COMMIT),$(RELEASE_SRC))

# A released tree is built by its own make file, with none of this make's settings passed on but a
# dry run's -n. The rebuild line calls make, so make -n runs it, and without the -n the released
# trees would be built for real. A dry run prints their commands instead of logging them.
RELEASE_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

# $(call release_build,RELEASES,RELEASE,SRC,TARGETS)
release_build = echo "release_rebuild: building $(1) in $(3)" \
	&& (cd $(3) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
		$(MAKE) --no-print-directory $(RELEASE_DRY_RUN) $(4) $(if $(RELEASE_DRY_RUN),,> ../rebuild.log 2>&1)) \
	|| { tail -n 20 $(dir $(3))rebuild.log; echo "release_rebuild: the build of release $(2)'s tree failed  FAIL"; false; }

# The releases are built and checked in turn, each layout at its 4 threads, and the rebuild fails
# if any of them does
release_rebuild:
	@status=0; \
	for release in 1.2 $(RELEASES_1G); do \
		$(MAKE) --no-print-directory release_rebuild_$$release || status=1; \
	done; \
	exit $$status

release_rebuild_1.2: release_export
	@$(call release_build,1.1 and 1.2,1.2,$(RELEASE_SRC),$(RELEASE_TARGETS)) \
		&& $(MAKE) --no-print-directory release_check

# The checks have no prerequisites, so that they never start a build, and fail on a missing file
RELEASE_CHECK_BUILD ?= $(RELEASE_SRC)/build
RELEASE_CHECK_LOG ?= $(RELEASE_DIR)/check.log

# $(call release_check_run,DIGEST,RESULTS,LOG)
define release_check_run
@mkdir -p $(dir $(3))
@$(RELEASE_PYTHON) check $(1) $(2) \
	> $(3) 2>&1; \
status=$$?; grep "FAIL\|PASS" $(3); \
if [ $$status -ne 0 ] || ! tail -n 1 $(3) | grep -q "^release_digest: PASS,"; then \
	grep -q "^release_digest: \(PASS\|FAIL\)," $(3) || { tail -n 15 $(3); \
		echo "release_digest: FAIL, the check stopped with exit $$status"; }; \
	exit 1; \
fi
endef

release_check:
	$(call release_check_run,$(RELEASE_DIGEST),$(call release_results,$(RELEASE_CHECK_BUILD)),$(RELEASE_CHECK_LOG))

# Bad inputs: the rebuilt DEFs with one cell moved a site, and the exports in a clone without the
# history behind its last commit
RELEASE_FAILURES_DIR := $(RELEASE_DIR)/failures

release_failures: release_changed_failure $(addprefix release_changed_failure_,$(RELEASES_1G)) release_history_failure

# The clock gate of the checkpoint macro is moved by one site (54 nm)
RELEASE_MOVE_CELL = awk '!moved && /^ *- u_core.u_ckpt.u_clock_gate.u_icg / { match($$0, /\( [0-9]+ /); \
	x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 54 " "); moved = 1 } { print }'

# The bad build folder links every result of BUILD in LINKS and holds its own copy of the DEF.
# $(call release_changed_run,RELEASE,CHECK,SETTINGS,BUILD,FAILURES,DEF,LINKS) runs the target CHECK
# on FAILURES/build through SETTINGS_CHECK_BUILD and SETTINGS_CHECK_LOG
define release_changed_run
@rm -rf $(5)/build && mkdir -p $(5)/build/$(dir $(6))
@for file in $(7); do mkdir -p $(5)/build/$$(dirname $$file) \
	&& ln -s $(abspath $(4))/$$file $(5)/build/$$file || exit 1; done
@$(RELEASE_MOVE_CELL) $(4)/$(6) > $(5)/build/$(6)
@! cmp -s $(4)/$(6) $(5)/build/$(6) \
	|| { echo "release_failures: the bad copy of the $(1) DEF equals the rebuild"; exit 1; }
@if $(MAKE) --no-print-directory $(2) $(3)_CHECK_BUILD=$(5)/build \
	$(3)_CHECK_LOG=$(5)/changed.log > $(5)/changed.out 2>&1; then \
	echo "release_failures: the $(1) DEF with one cell moved a site: the check passed  FAIL"; exit 1; \
elif grep -q "^release_digest: $(1) final_def file: .*FAIL$$" $(5)/changed.log \
	&& [ "$$(grep -c "FAIL$$" $(5)/changed.log)" -eq 1 ]; then \
	echo "release_failures: the $(1) DEF with one cell moved a site: $$(grep -m 1 'FAIL$$' $(5)/changed.log)  PASS"; \
else \
	tail -n 10 $(5)/changed.log; \
	echo "release_failures: the $(1) DEF with one cell moved a site: failed without the expected line  FAIL"; exit 1; \
fi
endef

release_changed_failure:
	$(call release_changed_run,1.2,release_check,RELEASE,$(RELEASE_SRC)/build,$(RELEASE_FAILURES_DIR),eco/final.def,\
		syn/unst_bpu.v pnr/final.v pnr/final.def pnr/final.gds eco/syn/unst_bpu.v eco/final.v eco/final.gds)

# The rules of one release of the 1 GHz grade, from its settings RELEASE_<release>_* and
# release_<release>_results
# $(call release_1g_rules,RELEASE)
define release_1g_rules
.PHONY: release_digest_$(1) release_export_$(1) release_rebuild_$(1) release_check_$(1)
.PHONY: release_changed_failure_$(1)

RELEASE_$(1)_DIGEST_BUILD ?= $$(RELEASE_$(1)_SRC)/build
RELEASE_$(1)_CHECK_BUILD ?= $$(RELEASE_$(1)_SRC)/build
RELEASE_$(1)_CHECK_LOG ?= $$(RELEASE_$(1)_DIR)/check.log
RELEASE_$(1)_FAILURES_DIR := $$(RELEASE_$(1)_DIR)/failures

release_digest_$(1):
	@$$(RELEASE_PYTHON) write --target release_digest_$(1) $$(RELEASE_$(1)_DIGEST) \
		$$(call release_$(1)_results,$$(RELEASE_$(1)_DIGEST_BUILD))

release_export_$(1):
	$$(call release_export_run,$(1),$$(RELEASE_$(1)_COMMIT),$$(RELEASE_$(1)_SRC))

release_rebuild_$(1): release_export_$(1)
	@$$(call release_build,$(1),$(1),$$(RELEASE_$(1)_SRC),$$(RELEASE_$(1)_TARGETS)) \
		&& $$(MAKE) --no-print-directory release_check_$(1)

release_check_$(1):
	$$(call release_check_run,$$(RELEASE_$(1)_DIGEST),$$(call release_$(1)_results,$$(RELEASE_$(1)_CHECK_BUILD)),$$(RELEASE_$(1)_CHECK_LOG))

release_changed_failure_$(1):
	$$(call release_changed_run,$(1),release_check_$(1),RELEASE_$(1),$$(RELEASE_$(1)_SRC)/build,$$(RELEASE_$(1)_FAILURES_DIR),pnr/final.def,\
		syn/unst_bpu.v pnr/final.v pnr/final.gds)

CLEAN_DIRS += $$(RELEASE_$(1)_DIR)
endef

$(foreach release,$(RELEASES_1G),$(eval $(call release_1g_rules,$(release))))

# The clone runs this tree's release rules rather than its own, so that rules not yet committed are
# the ones tried
RELEASE_SHALLOW := $(RELEASE_FAILURES_DIR)/shallow

# $(call release_shallow_export,TARGET,RELEASE,LOG)
define release_shallow_export
@if env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(RELEASE_SHALLOW) \
	-f $(abspath flow/release.mk) $(1) > $(3) 2>&1; then \
	echo "release_failures: the export in a clone of depth 1: the export of $(2) passed  FAIL"; exit 1; \
elif grep -q "^release_export: commit .* of release $(2) is not in this repository's history  FAIL$$" $(3); then \
	echo "release_failures: the export in a clone of depth 1: $$(grep -m 1 '^release_export: ' $(3))  PASS"; \
else \
	tail -n 10 $(3); \
	echo "release_failures: the export in a clone of depth 1: the export of $(2) failed without the expected line  FAIL"; exit 1; \
fi
endef

release_history_failure:
	@rm -rf $(RELEASE_SHALLOW) && mkdir -p $(RELEASE_FAILURES_DIR) \
		$(foreach release,$(RELEASES_1G),$(RELEASE_$(release)_FAILURES_DIR))
	@git clone -q --depth 1 file://$(CURDIR) $(RELEASE_SHALLOW) \
		|| { echo "release_failures: a shallow clone could not be made"; exit 1; }
	$(call release_shallow_export,release_export,1.2,$(RELEASE_FAILURES_DIR)/shallow.log)
	$(call release_shallow_export,release_export_2.0,2.0,$(RELEASE_2.0_FAILURES_DIR)/shallow.log)
	$(call release_shallow_export,release_export_2.1,2.1,$(RELEASE_2.1_FAILURES_DIR)/shallow.log)
	@rm -rf $(RELEASE_SHALLOW)

CLEAN_DIRS += $(RELEASE_DIR)

# The level built from this tree against the digest of its own run of record: the synthesized and
# final netlists, the final DEF and every GDS layer. make record_digest writes the digest from the
# build of that run, and nothing else writes it.
.PHONY: record_digest record_check record_changed_failure
RECORD_DIGEST := flow/base/$(LEVEL).record.digest
RECORD_CHECK_BUILD ?= $(BUILD)
RECORD_CHECK_LOG ?= $(BUILD)/checks/record_check.log
RECORD_FAILURES_DIR := $(BUILD)/checks/record_failures

record_results = $(LEVEL):synth_netlist=$(1)/syn/unst_bpu.v $(LEVEL):final_netlist=$(1)/pnr/final.v \
	$(LEVEL):final_def=$(1)/pnr/final.def $(LEVEL):gds=$(1)/pnr/final.gds

record_digest:
	@$(RELEASE_PYTHON) write --target "record_digest LEVEL=$(LEVEL)" $(RECORD_DIGEST) $(call record_results,$(BUILD))

record_check:
	@echo "record_check: $(LEVEL) in $(RECORD_CHECK_BUILD) against $(RECORD_DIGEST)"
	$(call release_check_run,$(RECORD_DIGEST),$(call record_results,$(RECORD_CHECK_BUILD)),$(RECORD_CHECK_LOG))

# bad input: the level's DEF with one cell moved a site
record_changed_failure:
	$(call release_changed_run,$(LEVEL),record_check,RECORD,$(BUILD),$(RECORD_FAILURES_DIR),pnr/final.def,\
		syn/unst_bpu.v pnr/final.v pnr/final.gds)

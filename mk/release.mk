# ====================================================================
# release.mk : released layouts against their checksums
# ====================================================================

.PHONY: release-sums release-defs release-defs-fault

RELEASE_SUMS   := runs/release_1_5.md5
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
RELEASE_DEF_A0 ?= $(FINAL_DIR)/$(DESIGN).def
RELEASE_DEF_A1 ?= build/a1/final/$(DESIGN).def
RELEASE_DEF_B0 ?= $(B0_BUILD)/final/$(DESIGN).def
RELEASE_DEF_C0 ?= $(C0_BUILD)/final/$(DESIGN).def
RELEASE_DIR    := $(CHECKS_DIR)/release

# Release 1.5's checksums come from its build. Those of releases 1.0.1
# and 1.3 stay in runs/release_1_0_1.md5 and runs/release_1_3.md5, and
# A0, A1 and B0 are unchanged since 1.3. RELEASE_SUMS may name a new
# file to write, and RELEASE_COMMIT the commit that built the DEFs.
release-sums:
	test -s $(RELEASE_DEF_A0) && test -s $(RELEASE_DEF_A1) && test -s $(RELEASE_DEF_B0) && test -s $(RELEASE_DEF_C0)
	{ echo '# Final DEF checksums written by make release-sums'; \
	  echo '# from a build of commit $(RELEASE_COMMIT)'; \
	  echo "A0 $$(md5sum < $(RELEASE_DEF_A0) | cut -d' ' -f1)"; \
	  echo "A1 $$(md5sum < $(RELEASE_DEF_A1) | cut -d' ' -f1)"; \
	  echo "B0 $$(md5sum < $(RELEASE_DEF_B0) | cut -d' ' -f1)"; \
	  echo "C0 $$(md5sum < $(RELEASE_DEF_C0) | cut -d' ' -f1)"; } > $(RELEASE_SUMS)
	cat $(RELEASE_SUMS)

# Every released layout must equal the release byte for byte.
release-defs:
	status=0; \
	for revision in A0 A1 B0 C0; do \
	    case $$revision in A0) file=$(RELEASE_DEF_A0);; A1) file=$(RELEASE_DEF_A1);; B0) file=$(RELEASE_DEF_B0);; C0) file=$(RELEASE_DEF_C0);; esac; \
	    test -s $$file || { echo "RELEASE ERROR: missing $$file"; exit 1; }; \
	    expected=$$(awk -v revision=$$revision '$$1 == revision { print $$2 }' $(RELEASE_SUMS)); \
	    test -n "$$expected" || { echo "RELEASE ERROR: no checksum for $$revision"; exit 1; }; \
	    actual=$$(md5sum < $$file | cut -d' ' -f1); \
	    if [ "$$actual" = "$$expected" ]; then echo "RELEASE PASS $$revision $$actual"; \
	    else echo "RELEASE FAIL $$revision $$actual against $$expected"; status=1; fi; \
	done; \
	exit $$status

# A copy of A1 with one wire segment on another layer must differ.
release-defs-fault:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	sed -f tests/cases/release_bad/move_wire.sed $(RELEASE_DEF_A1) > $(RELEASE_DIR)/$(DESIGN).def
	! cmp -s $(RELEASE_DEF_A1) $(RELEASE_DIR)/$(DESIGN).def
	if $(MAKE) --no-print-directory release-defs RELEASE_DEF_A1=$(RELEASE_DIR)/$(DESIGN).def \
	    > $(RELEASE_DIR)/check.log 2>&1; then \
	    echo 'the release comparison passed a changed wire'; exit 1; fi
	grep '^RELEASE FAIL A1' $(RELEASE_DIR)/check.log
	echo 'the release comparison caught the changed wire'

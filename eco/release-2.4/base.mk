# Release 2.2, the base of the metal-only fixes, rebuilt from its design commit
#
# The base's design files are taken from the history, built in a folder of their own with the flow of their
# time, and accepted only if the GDS has the digest that the integration notes give. A finished base is kept
# while its stamp names the same commit and digest.

BASE_COMMIT     = 8398d4c76fadc2ccaa4133fc7adfaf89a15076af
BASE_GDS_SHA256 = d02436e10bd6a02cd9bc0a96a9c9ee8f3d532859ce3a9ed7564abfe13f7a1f3f
BASE_THREADS    = 4
BASE_ROOT       = $(dir $(BUILD_DIR))base
BASE_SRC        = $(BASE_ROOT)/src
BASE_FINAL      = $(BASE_SRC)/build/lsm/final
BASE_DEF        = $(BASE_FINAL)/lsm_final.def
BASE_DB         = $(BASE_FINAL)/lsm_final.odb
BASE_STAMP      = $(BASE_ROOT)/base-$(BASE_COMMIT).stamp

export BASE_DEF BASE_DB

.PHONY: base base-digest

# The stamp names the commit, so a base of another commit is built anew.
$(BASE_STAMP):
	$(MAKE) --no-print-directory base

base:
	@if [ -f $(BASE_STAMP) ] && [ "$$(cat $(BASE_STAMP))" = "$(BASE_COMMIT) $(BASE_GDS_SHA256)" ] && \
	    echo "$(BASE_GDS_SHA256)  $(BASE_FINAL)/lsm_final.gds" | sha256sum --quiet -c - 2>/dev/null; then \
	    echo "base: release 2.2 layout in $(BASE_FINAL) is current"; \
	else \
	    $(MAKE) --no-print-directory base-rebuild; \
	fi

# The base builds with an environment of its own, so that no setting of this checkout reaches it.
.PHONY: base-rebuild
base-rebuild:
	rm -rf $(BASE_ROOT)
	mkdir -p $(BASE_SRC)
	git cat-file -e $(BASE_COMMIT)^{commit} || { echo "base: commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	mkdir -p $(BASE_SRC)/build
	cd $(BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u NETLIST -u LANES -u FINAL_LAYOUT \
	    -u BASE_DEF -u BASE_DB $(MAKE) final THREADS=$(BASE_THREADS) > $(abspath $(BASE_ROOT))/base.log 2>&1 || \
	    { tail -n 20 $(abspath $(BASE_ROOT))/base.log; exit 1; }
	$(MAKE) --no-print-directory base-digest
	echo "$(BASE_COMMIT) $(BASE_GDS_SHA256)" > $(BASE_STAMP)

# A base whose GDS differs from the recorded one stops the fix.
base-digest:
	echo "$(BASE_GDS_SHA256)  $(BASE_FINAL)/lsm_final.gds" | sha256sum -c - || \
	    { echo "base: the rebuilt GDS is not release 2.2's (sha256 $(BASE_GDS_SHA256))"; exit 1; }

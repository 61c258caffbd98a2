# Release 2.3, the layout that the fix of release 2.4 starts from, rebuilt from its commit
#
# Release 2.3 is itself a metal fix on release 2.2. Its commit is taken from the history and built in a folder
# of its own with its own flow, on the base that base.mk rebuilds and checks, and accepted only if its GDS has
# the digest that the integration notes give. A finished release 2.3 is kept while its stamp names the same
# commit and digest.

R23_COMMIT     = 27701efa981a3f3f7f87b7108d17cd83d58c88e0
R23_GDS_SHA256 = f921146af3734f54da272839d6e799987507b5a9c20d3d4fa3fe289042b41fd6
R23_THREADS    = 4
R23_ROOT       = $(dir $(BUILD_DIR))r23
R23_SRC        = $(R23_ROOT)/src
R23_FINAL      = $(R23_SRC)/build/lsm/final
R23_DEF        = $(R23_FINAL)/lsm_final.def
R23_DB         = $(R23_FINAL)/lsm_final.odb
R23_NETLIST    = $(R23_FINAL)/lsm_final.v
R23_STAMP      = $(R23_ROOT)/r23-$(R23_COMMIT).stamp

.PHONY: r23 r23-rebuild r23-digest

$(R23_STAMP):
	$(MAKE) --no-print-directory r23

r23: $(BASE_STAMP)
	@if [ -f $(R23_STAMP) ] && [ "$$(cat $(R23_STAMP))" = "$(R23_COMMIT) $(R23_GDS_SHA256)" ] && \
	    echo "$(R23_GDS_SHA256)  $(R23_FINAL)/lsm_final.gds" | sha256sum --quiet -c - 2>/dev/null; then \
	    echo "r23: release 2.3 layout in $(R23_FINAL) is current"; \
	else \
	    $(MAKE) --no-print-directory r23-rebuild; \
	fi

# Release 2.3 finds the base at build/base of its own folder, which links to the one checked here, and
# builds with an environment of its own.
r23-rebuild: $(BASE_STAMP)
	rm -rf $(R23_ROOT)
	mkdir -p $(R23_SRC)
	git cat-file -e $(R23_COMMIT)^{commit} || { echo "r23: commit $(R23_COMMIT) is not in this clone's history"; exit 1; }
	git archive $(R23_COMMIT) | tar -x -C $(R23_SRC)
	mkdir -p $(R23_SRC)/build
	ln -s $(abspath $(BASE_ROOT)) $(R23_SRC)/build/base
	cd $(R23_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u NETLIST -u LANES -u FINAL_LAYOUT \
	    -u BASE_DEF -u BASE_DB -u FIX_START_DEF -u FIX_START_DB $(MAKE) final THREADS=$(R23_THREADS) \
	    > $(abspath $(R23_ROOT))/r23.log 2>&1 || { tail -n 20 $(abspath $(R23_ROOT))/r23.log; exit 1; }
	$(MAKE) --no-print-directory r23-digest
	echo "$(R23_COMMIT) $(R23_GDS_SHA256)" > $(R23_STAMP)

# A release 2.3 whose GDS differs from the recorded one stops the fix.
r23-digest:
	echo "$(R23_GDS_SHA256)  $(R23_FINAL)/lsm_final.gds" | sha256sum -c - || \
	    { echo "r23: the rebuilt GDS is not release 2.3's (sha256 $(R23_GDS_SHA256))"; exit 1; }

# Release 2.4, the latest release, rebuilt from its commit
#
# Release 2.4 is the second metal-only fix on the layout of release 2.2. Its commit is taken from the history
# and built in a folder of its own with the flow of its time, which rebuilds release 2.2 and release 2.3 there
# and makes the fix, and accepted only if its GDS has the digest that the release record gives. The layout of
# this checkout is judged against it: sign-off's frozen check holds its pins and outline, and the power
# breakdown compares the two. A finished release 2.4 is kept while its stamp names the same commit and digest.

R24_COMMIT     = d27f3596f99aefd56909b8f054b7ec3b34bb462c
R24_GDS_SHA256 = 054424fc25e1f5eef2b5265ed93664ba4fb9e086a3e62e443ee7d91dfe3e8ea3
R24_THREADS    = 4
R24_ROOT       = $(dir $(BUILD_DIR))r24
R24_SRC        = $(R24_ROOT)/src
R24_BUILD      = $(R24_SRC)/build/lsm
R24_FINAL      = $(R24_BUILD)/final
R24_DEF        = $(R24_FINAL)/lsm_final.def
R24_DB         = $(R24_FINAL)/lsm_final.odb
R24_NETLIST    = $(R24_FINAL)/lsm_final.v
R24_STAMP      = $(R24_ROOT)/r24-$(R24_COMMIT).stamp

.PHONY: r24 r24-rebuild r24-digest

$(R24_STAMP):
	$(MAKE) --no-print-directory r24

r24:
	@if [ -f $(R24_STAMP) ] && [ "$$(cat $(R24_STAMP))" = "$(R24_COMMIT) $(R24_GDS_SHA256)" ] && \
	    echo "$(R24_GDS_SHA256)  $(R24_FINAL)/lsm_final.gds" | sha256sum --quiet -c - 2>/dev/null; then \
	    echo "r24: release 2.4 layout in $(R24_FINAL) is current"; \
	else \
	    $(MAKE) --no-print-directory r24-rebuild; \
	fi

# The release builds with an environment of its own, so that no setting of this checkout reaches it: its final
# files and its hand-off views, which sign-off's rebuilt group compares with the committed ones. Its own
# rebuilds of releases 2.2 and 2.3 take their commits from this repository's history, so git is told where
# that lies. Run from the release's folder, git would otherwise find no repository, or archive only that
# folder of this checkout.
R24_GIT_DIR = $(shell git rev-parse --absolute-git-dir)

r24-rebuild:
	rm -rf $(R24_ROOT)
	mkdir -p $(R24_SRC)
	git cat-file -e $(R24_COMMIT)^{commit} || { echo "r24: commit $(R24_COMMIT) is not in this clone's history"; exit 1; }
	git archive $(R24_COMMIT) | tar -x -C $(R24_SRC)
	mkdir -p $(R24_SRC)/build
	cd $(R24_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u NETLIST -u LANES -u FINAL_LAYOUT \
	    GIT_DIR=$(R24_GIT_DIR) $(MAKE) final views THREADS=$(R24_THREADS) > $(abspath $(R24_ROOT))/r24.log 2>&1 || \
	    { tail -n 20 $(abspath $(R24_ROOT))/r24.log; exit 1; }
	$(MAKE) --no-print-directory r24-digest
	echo "$(R24_COMMIT) $(R24_GDS_SHA256)" > $(R24_STAMP)

# A release 2.4 whose GDS differs from the recorded one stops every step that reads it.
r24-digest:
	echo "$(R24_GDS_SHA256)  $(R24_FINAL)/lsm_final.gds" | sha256sum -c - || \
	    { echo "r24: the rebuilt GDS is not release 2.4's (sha256 $(R24_GDS_SHA256))"; exit 1; }

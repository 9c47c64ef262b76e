# Revision C, the metal-only ECO on revision A's closed and filled base

REVC_SOURCES := $(CURDIR)/build/revc/source
REVC_PATCHES := eco/revc/rtl.patch eco/revc/design.patch $(wildcard eco/revc/tb.patch)

.PHONY: revc-sources revc-bench

# Copy the frozen sources and apply revision C's patches to the copy
revc-sources:
	@rm -rf $(REVC_SOURCES) && mkdir -p $(REVC_SOURCES)
	@rsync -r design.json rtl tb tests model doc flow signoff $(REVC_SOURCES)/
	@for patch in $(REVC_PATCHES); do \
	  echo "revc: applying $$patch"; \
	  patch -s -p1 -d $(REVC_SOURCES) < $$patch || exit 1; \
	done

# The patched bench on the patched RTL
REVC_BENCH_OUT ?= $(CURDIR)/build/revc/bench
revc-bench: revc-sources
	cd $(REVC_SOURCES) && signoff run signoff/lsc.toml --only bench --out $(REVC_BENCH_OUT)

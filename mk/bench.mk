BENCH_SOURCES := build/bench/src
BENCH_PATCH := eco/bench.patch
BENCH_COPIED := rtl model tb tests

.PHONY: bench-sources

# BENCH AND MODEL OF THE RTL
# The testbench and the reference model stand in tb/ and model/ as locked with
# the specification, and check release 1.1's behaviour. The RTL's function
# changes since (the symbol-rate bin of release 1.2, the dwells' shifts and the
# REF_GAIN fields of release 1.3) reach them as eco/bench.patch, applied to a
# copy of the sources that sign-off, the benches and the checks read. The copy
# is made again only when the content of a source or of the patch changed.
BENCH_SOURCE_FILES := $(sort $(shell find $(BENCH_COPIED) -type f 2>/dev/null))

$(BENCH_SOURCES).stamp: $(BENCH_SOURCE_FILES) $(BENCH_PATCH) FORCE
	$(stamp)

$(BENCH_SOURCES)/done: $(BENCH_SOURCES).stamp
	@rm -rf $(BENCH_SOURCES) && mkdir -p $(BENCH_SOURCES)
	@cp -r $(BENCH_COPIED) $(BENCH_SOURCES)/
	@patch -d $(BENCH_SOURCES) -p1 --forward --no-backup-if-mismatch < $(BENCH_PATCH) \
		|| { echo "bench-sources: FAIL $(BENCH_PATCH) does not apply"; exit 1; }
	@touch $@

bench-sources: $(BENCH_SOURCES)/done

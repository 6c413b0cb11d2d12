# Placid-GCAL release 1.2: metal-only ECO on the routed release-1.1 layout, made of its spare cells

ECO2 := build/gcal_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/gcal_eco1_*.patch)) $(sort $(wildcard eco/gcal_eco2_*.patch))
ECO2_TREES := rtl tb tests

.PHONY: eco2-sources eco2-synth

# patched sources
# The frozen trees are copied, and the patches of release 1.1 and then those of release 1.2 are applied, each
# in name order. The copy is made again only when a patch or a copied file changes.
$(ECO2)/src.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_PATCHES) && find $(ECO2_TREES) -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco2 src.stamp changed"; fi

$(ECO2_SRC)/rtl/files.f: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		echo "eco2: applying $$patch"; patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's,^rtl/,$(ECO2_SRC)/rtl/,' rtl/files.f > $@

eco2-sources: $(ECO2_SRC)/rtl/files.f

# synthesis of the patched RTL, with the frozen design's script and settings
# Its netlist is the reference of the sign-off's equivalence; the layout takes none of its cells.
eco2-synth: $(ECO2_SRC)/rtl/files.f
	$(MAKE) --no-print-directory synth BUILD=$(ECO2) RTL_LIST=$(ECO2_SRC)/rtl/files.f

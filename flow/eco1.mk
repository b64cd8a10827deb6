# ECO 1: SATURATING EVENT COUNTERS (RELEASE 1.1)
# The frozen design of release 1.0 (rtl/, tb/, model/) is not edited. The change stands as patches in eco/,
# applied to a copy under $(ECO1)/src, whose design file names the patched files.
ECO1 = $(BUILD)/espoo_tex_eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN = $(ECO1_SRC)/design.json

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

$(ECO1_SRC)/inputs.sha: FORCE
	$(call content_stamp,find rtl tb model -type f | sort | xargs sha256sum; \
	  sha256sum design.json flow/eco_design.py $(ECO1_PATCHES))

# Each patch must apply exactly, with no fuzz.
$(ECO1_DESIGN): $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py design.json $(ECO1_SRC) $@

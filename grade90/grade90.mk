# The 90 MHz grade: the delivered function (the counter fix and the K
# rounding) with the core clock at 11.1 ns, placed and routed anew inside the
# 82 MHz grade's outline and pins. Its sources are the revision's patched
# copy with grade90/clock.patch on top, and its stages are the base's,
# run with the grade's build folder, constraints and settings.

G90_PATCHES := $(ECO_PATCHES) grade90/clock.patch
G90_MAKE = $(MAKE) --no-print-directory BUILD=$(G90) DESIGN=$(G90)/source/design.json \
	CONSTRAINTS_DIR=$(G90)/source/constraints GRADE_SETTINGS=grade90/settings.tcl

.PHONY: g90-source g90-synth g90-place g90-congestion g90-route g90-layout g90-gds g90-views g90-picture
.PHONY: g90-checks g90-equiv g90-loop-slack g90-path-groups g90-budget

ifeq ($(filter $(BUILD),$(ECO) $(FIX) $(G90)),)

$(G90)/source/inputs.sha: FORCE
	@$(call stamp,$(ECO_SOURCES) $(G90_PATCHES) scripts/source_design.py)

$(G90)/source/design.json: $(G90)/source/inputs.sha
	rm -rf $(addprefix $(G90)/source/,rtl model tb tests constraints design.json)
	cp -r rtl model tb tests constraints design.json $(G90)/source/
	for patch in $(G90_PATCHES); do \
	  echo "patch: $$patch"; patch -d $(G90)/source -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i 's#^source constraints/#source $(G90)/source/constraints/#' $(G90)/source/constraints/*.sdc
	python3 scripts/source_design.py $@ $(G90)/source

g90-source: $(G90)/source/design.json

g90-synth: g90-source
	@$(G90_MAKE) synth

g90-place: g90-source
	@$(G90_MAKE) place

g90-congestion: g90-source
	@$(G90_MAKE) congestion

g90-route: g90-source
	@$(G90_MAKE) route

g90-layout: g90-source
	@$(G90_MAKE) finish finish-timing

g90-gds: g90-layout
	@$(G90_MAKE) gds

g90-views: g90-gds
	@$(G90_MAKE) grade-views

g90-checks: g90-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim reset-sim check-gates scan-capture CHECK_NETLIST=$(G90)/finish/final.v CHECKS=$(G90)/checks || status=1; \
	$(G90_MAKE) check-routed || status=1; \
	exit $$status

g90-equiv: g90-layout
	@mkdir -p $(G90)/proofs
	@$(call proof,g90-equiv,$(G90)/proofs/g90-equiv.log,$(EQUIV_RUN) $(G90)/equiv/final $(G90)/synth/files.txt $(G90)/finish/final.v $(G90)/synth/stages scan)

g90-loop-slack: g90-layout
	@$(G90_MAKE) loop-slack

g90-budget: g90-place
	@$(G90_MAKE) budget

g90-path-groups: g90-layout
	@$(G90_MAKE) path-groups

g90-picture: g90-layout
	@$(MAKE) --no-print-directory layout-picture PICTURE_LAYOUT=$(G90) PICTURE_PNG=doc/layout_90.png

endif

# views of the grade's own layout, in the call above
.PHONY: grade-views
grade-views:
	$(call handoff_views,$(BUILD),$(CONSTRAINTS_DIR))

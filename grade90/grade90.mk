# The 90 MHz grade: the delivered function (the counter fix and the K
# rounding) with the core clock at 11.1 ns, placed and routed anew inside the
# 82 MHz grade's outline and pins. Its sources are the revision's patched
# copy with grade90/clock.patch on top, and its stages are the base's,
# run with the grade's build folder, constraints and settings.

G90_PATCHES := $(ECO_PATCHES) grade90/clock.patch
# The grade's base revision: the base revision's function (the counter fix)
# with the same clock patch, placed and routed with the spare-cell plan of
# grade90/spare_plan.txt. hpv_90 is made from its routed database by a
# metal-only change.
G90F_PATCHES := $(FIX_PATCHES) grade90/clock.patch
G90F_MAKE = $(MAKE) --no-print-directory BUILD=$(G90F) DESIGN=$(G90F)/source/design.json \
	CONSTRAINTS_DIR=$(G90F)/source/constraints GRADE_SETTINGS=grade90/fix_settings.tcl \
	SYNTH_SETTINGS=grade90/fix_synth.tcl SYNTH_FILES="tools/synth.tcl grade90/fix_synth.tcl" \
	GRADE_INPUTS="grade90/settings.tcl grade90/spare_plan.txt" PLACE_SCRIPT=flow/place_spares.tcl \
	PLACE_INPUTS="flow/place_spares.tcl flow/spares.tcl"

G90_MAKE = $(MAKE) --no-print-directory BUILD=$(G90) DESIGN=$(G90)/source/design.json \
	CONSTRAINTS_DIR=$(G90)/source/constraints GRADE_SETTINGS=grade90/settings.tcl

# hpv_90's delivered layout, made by the metal-only change in $(G90S); the
# flow's later targets (timing, GDS, views, checks, reports) run on it with
# its final database taken as given
G90S_MAKE = $(MAKE) --no-print-directory BUILD=$(G90S) METAL_ONLY=1 DESIGN=$(G90)/source/design.json \
	CONSTRAINTS_DIR=$(G90)/source/constraints GRADE_SETTINGS=grade90/settings.tcl

.PHONY: g90-spare-change g90f-source g90f-synth g90f-place g90f-congestion g90f-layout g90f-gds
.PHONY: bal-lim-periods bal-lim-periods-netlists bal-lim-periods-faults g90-bench-faults g90-source g90-synth g90-place g90-congestion g90-route g90-layout g90-gds g90-views g90-picture
.PHONY: g90-checks g90-equiv g90-eco-equiv g90-equiv-faults g90-macros g90-loop-slack g90-path-groups g90-budget g90-correlate

ifeq ($(filter $(BUILD),$(ECO) $(FIX) $(G90) $(G90F) $(G90S)),)

# patched copy of the sources with a design file and constraints that
# point into it: $(1) folder, $(2) patches
define grade_source
$(1)/source/inputs.sha: FORCE
	@$$(call stamp,$$(ECO_SOURCES) $(2) scripts/source_design.py)

$(1)/source/design.json: $(1)/source/inputs.sha
	rm -rf $$(addprefix $(1)/source/,rtl model tb tests constraints design.json)
	cp -r rtl model tb tests constraints design.json $(1)/source/
	for patch in $(2); do \
	  echo "patch: $$$$patch"; patch -d $(1)/source -p1 --no-backup-if-mismatch -s < $$$$patch || exit 1; \
	done
	sed -i 's#^source constraints/#source $(1)/source/constraints/#' $(1)/source/constraints/*.sdc
	python3 scripts/source_design.py $$@ $(1)/source
endef

$(eval $(call grade_source,$(G90),$(G90_PATCHES)))
$(eval $(call grade_source,$(G90F),$(G90F_PATCHES)))

g90-source: $(G90)/source/design.json
g90f-source: $(G90F)/source/design.json

g90f-synth: g90f-source
	@$(G90F_MAKE) synth

g90f-place: g90f-source
	@$(G90F_MAKE) place

g90f-congestion: g90f-source
	@$(G90F_MAKE) congestion

g90f-layout: g90f-source
	@$(G90F_MAKE) finish finish-timing

g90f-gds: g90f-layout
	@$(G90F_MAKE) gds

g90-synth: g90-source
	@$(G90_MAKE) synth

g90-place: g90-source
	@$(G90_MAKE) place

g90-congestion: g90-source
	@$(G90_MAKE) congestion

g90-route: g90-source
	@$(G90_MAKE) route

# hpv_90 built from synthesis, as in release 1.5 (no longer delivered)
.PHONY: g90-synthesis-layout
g90-synthesis-layout: g90-source
	@$(G90_MAKE) finish finish-timing

# The metal-only change: the ECO revision's function made from
# hpv_90_fix's routed database with spare cells alone; hpv_90's layout
g90-spare-change: g90-source g90f-source
	@$(G90_MAKE) synth
	@$(G90F_MAKE) finish finish-timing
	@$(MAKE) --no-print-directory $(G90S)/finish/final.odb

g90-layout: g90-spare-change
	@$(G90S_MAKE) $(G90S)/lib/$(SRAM).lib $(G90S)/lib/sky130_fd_sc_hd_merged.lef $(G90S)/lib/$(SRAM).lef
	@$(G90S_MAKE) finish-timing

g90-gds: g90-layout
	@$(G90S_MAKE) gds

g90-views: g90-gds
	@$(G90S_MAKE) grade-views

# The metal-only change on hpv_90_fix's final database, which must be the one
# whose digest grade90/hpv_90_fix.sha256 records (the base masks). The stage
# stops on a missing spare, a miss on a changed path or a cell count other
# than 0; its log must hold no line of the tools' own that reports an
# inserted, resized or moved cell.
G90F_DIGEST := grade90/hpv_90_fix.sha256

$(G90S)/finish/inputs.sha: FORCE
	@$(call stamp,$(G90F)/finish/final.def $(foreach corner,$(VIEW_CORNERS),$(G90F)/finish/$(TOP).$(corner).spef) \
	  $(G90)/source/inputs.sha $(G90)/synth/$(TOP).v $(LAYOUT_COMMON) grade90/settings.tcl grade90/spare_plan.txt $(G90F_DIGEST) flow/spare_change.tcl)

# $(1) the digest file
base_digest = digest=$$(sha256sum < $(G90F)/finish/final.def | cut -d' ' -f1); recorded=$$(cut -d' ' -f1 $(1)); \
	if [ "$$digest" != "$$recorded" ]; then echo "spare-change: FAIL hpv_90_fix's final DEF is $$digest, not the recorded $$recorded"; exit 1; fi; \
	echo "spare-change: hpv_90_fix's final DEF is the recorded one, $$digest"
# $(1) the stage's folder
spare_change_run = HPV_BUILD=$(G90F) HPV_CONSTRAINTS=$(G90F)/source/constraints HPV_SETTINGS=grade90/settings.tcl ROUTER_HOOKS=$(ROUTER_HOOKS) BASE_ODB=$(G90F)/finish/final.odb BASE_SPEF_DIR=$(G90F)/finish \
	  SPARE_PLAN=grade90/spare_plan.txt ECO_NETLIST=$(G90)/synth/$(TOP).v ECO_CONSTRAINTS=$(G90)/source/constraints STAGE_DIR=$(1) \
	  $(ROUTER_RUN) flow/spare_change.tcl > $(1)/spare_change.log 2>&1

$(G90S)/finish/final.odb: $(G90S)/finish/inputs.sha
	@$(call base_digest,$(G90F_DIGEST))
	$(call spare_change_run,$(@D)) || { grep '^spare-change:' $(@D)/spare_change.log | tail -30; exit 1; }
	@if grep -v '^spare-change:' $(@D)/spare_change.log | grep -Ei '(inserted|resized|moved|added) [0-9]*[1-9][0-9]* *(cells|instances|buffers|diodes|inverters)'; then \
	  echo "spare-change: FAIL the log reports an inserted, resized or moved cell"; exit 1; fi
	grep '^spare-change:' $(@D)/spare_change.log

# the spare plan measured on hpv_90_fix's placed and routed layouts
# (scripts/spare_check.py), and its two broken copies, each of which must
# fail for its own reason
SPARE_CHECK = python3 scripts/spare_check.py $(1) grade90/spare_plan.txt $(G90F)/lib/sky130_fd_sc_hd_merged.lef

.PHONY: g90f-spare-check g90f-spare-check-routed g90f-spare-check-listed g90f-spare-check-faults g90-base-layers g90-base-layers-faults

g90f-spare-check: g90f-place
	@$(call SPARE_CHECK,$(G90F)/place/placed.def) > $(G90F)/place/spare_check.txt 2>&1; status=$$?; \
	grep -v '^spares: cluster\|^spares: leaf' $(G90F)/place/spare_check.txt; exit $$status

g90f-spare-check-routed: g90f-layout
	@$(call SPARE_CHECK,$(G90F)/finish/final.def) > $(G90F)/finish/spare_check.txt 2>&1; status=$$?; \
	grep -v '^spares: cluster\|^spares: leaf' $(G90F)/finish/spare_check.txt; exit $$status

# what make ci holds on every landing: every bound of the plan but the
# grid's, whose miss is listed, so the summary line may name the grid alone
spare_grid_only = tail -n 1 $(1) | grep -Eq '^spare-check: FAIL grid short of [a-z0-9 ]+$$' && grep -q '^spares: area ' $(1)

g90f-spare-check-listed: g90f-place
	@$(call SPARE_CHECK,$(G90F)/place/placed.def) > $(G90F)/place/spare_check.txt 2>&1; status=$$?; \
	grep '^spares: FAIL\|^spares: area\|^spare-check:' $(G90F)/place/spare_check.txt; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	if $(call spare_grid_only,$(G90F)/place/spare_check.txt); then echo "spare-check: every bound but the grid's holds; the grid bound is a listed miss"; exit 0; fi; \
	echo "spare-check: FAIL on more than the listed grid bound"; exit 1

g90f-spare-check-faults: g90f-place
	@mkdir -p $(G90F)/faults
	@for fault in kstage_far:'cluster kstage short of' drop_nand:'short of nand2'; do \
	  copy=$(G90F)/faults/spares_$${fault%%:*}; \
	  $(call SPARE_CHECK,$(G90F)/place/placed.def) --inject $${fault%%:*} --copy $$copy.def > /dev/null 2>&1 || { echo "check-faults: FAIL spare-check could not write the copy $${fault%%:*}"; exit 1; }; \
	  if $(call SPARE_CHECK,$$copy.def) > $$copy.txt 2>&1; then echo "check-faults: FAIL spare-check passed the copy $${fault%%:*}"; exit 1; fi; \
	  grep -q "$${fault#*:}" $$copy.txt || { tail -3 $$copy.txt; echo "check-faults: FAIL spare-check failed $${fault%%:*} for another reason"; exit 1; }; \
	  if $(call spare_grid_only,$$copy.txt); then echo "check-faults: FAIL g90f-spare-check-listed would pass the copy $${fault%%:*}"; exit 1; fi; \
	  grep -m 1 "$${fault#*:}" $$copy.txt; \
	done
	@echo "check-faults: PASS spare-check and g90f-spare-check-listed fail on every broken copy"

# hpv_90_fix's GDS against the metal-only change's on li1 and every layer
# below it (scripts/base_layers.py), which the frozen check does not read;
# it must fail on a copy with one li1 shape moved
g90-base-layers: g90-gds g90f-gds
	$(PYTHON_EXE) scripts/base_layers.py $(G90F)/gds/$(TOP).gds $(G90S)/gds/$(TOP).gds

# the stage refuses a base whose digest is not the recorded one, and stops
# naming the missing spare when the plan holds no unused spare flop
.PHONY: g90-spare-change-faults
g90-spare-change-faults: g90f-layout g90-synth
	@mkdir -p $(G90S)/faults
	@echo "0000000000000000000000000000000000000000000000000000000000000000  build/hpv_90_fix/finish/final.def" > $(G90S)/faults/wrong.sha256
	@if ( $(call base_digest,$(G90S)/faults/wrong.sha256) ) > $(G90S)/faults/digest.txt 2>&1; \
	then echo "check-faults: FAIL the change took a base whose digest is not the recorded one"; exit 1; fi
	@grep -q 'FAIL hpv_90_fix.s final DEF is' $(G90S)/faults/digest.txt || { cat $(G90S)/faults/digest.txt; echo "check-faults: FAIL the digest check failed for another reason"; exit 1; }
	@echo "check-faults: PASS the change refuses a base whose digest is not the recorded one"
	@if SPARE_CHANGE_INJECT=no_ff $(call spare_change_run,$(G90S)/faults); \
	then echo "check-faults: FAIL the change ran with no spare flop"; exit 1; fi
	@grep '^spare-change: FAIL' $(G90S)/faults/spare_change.log
	@grep -q '^spare-change: FAIL no unused spare ff within' $(G90S)/faults/spare_change.log || { echo "check-faults: FAIL the change failed for another reason"; exit 1; }
	@echo "check-faults: PASS the change stops naming the missing spare flop"

g90-base-layers-faults: g90f-gds
	@mkdir -p $(G90F)/faults
	@$(PYTHON_EXE) scripts/base_layers.py $(G90F)/gds/$(TOP).gds $(G90F)/gds/$(TOP).gds --inject move_li1 --copy $(G90F)/faults/li1_moved.gds > /dev/null
	@if $(PYTHON_EXE) scripts/base_layers.py $(G90F)/gds/$(TOP).gds $(G90F)/faults/li1_moved.gds > $(G90F)/faults/base_layers.txt 2>&1; \
	then echo "check-faults: FAIL base-layers passed a moved li1 shape"; exit 1; fi
	@grep -q 'FAIL li1' $(G90F)/faults/base_layers.txt || { tail -3 $(G90F)/faults/base_layers.txt; echo "check-faults: FAIL base-layers failed for another reason"; exit 1; }
	@echo "check-faults: PASS base-layers fails on a moved li1 shape"

# the four-state reset check runs the grade's netlist at its own core period
g90-checks: g90-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim check-gates scan-capture CHECK_NETLIST=$(G90S)/finish/final.v CAPTURE_REFERENCE=$(G90)/synth/$(TOP).v CAPTURE_OPTIONS="--aliases $(G90S)/finish/change_objects.txt" CHECKS=$(G90S)/checks || status=1; \
	CHECK_SIM_DEFINES=-DCORE_HALF_NS=5.55 $(MAKE) --no-print-directory reset-sim CHECK_NETLIST=$(G90S)/finish/final.v CHECKS=$(G90S)/checks || status=1; \
	$(G90S_MAKE) check-routed || status=1; \
	$(MAKE) --no-print-directory g90-spare-distances || status=1; \
	exit $$status

# the distance from each spare that the change uses to the cells it drives
# (scripts/spare_distances.tcl); it must fail on a listing that names a cell
# the layout does not hold
spare_distances = DISTANCE_ODB=$(G90S)/finish/final.odb DISTANCE_OBJECTS=$(1) $(ROUTER_RUN) scripts/spare_distances.tcl > $(2) 2>&1

.PHONY: g90-spare-distances g90-spare-distances-faults
g90-spare-distances: g90-layout
	@$(call spare_distances,$(G90S)/finish/change_objects.txt,$(G90S)/finish/spare_distances.log) || { tail -5 $(G90S)/finish/spare_distances.log; exit 1; }
	@grep '^spare-distances:' $(G90S)/finish/spare_distances.log

g90-spare-distances-faults: g90-layout
	@mkdir -p $(G90S)/faults
	{ cat $(G90S)/finish/change_objects.txt; echo "inst spare_missing_nand2_0"; } > $(G90S)/faults/change_objects.txt
	@if $(call spare_distances,$(G90S)/faults/change_objects.txt,$(G90S)/faults/spare_distances.log); then \
	  echo "check-faults: FAIL spare distances took a listing with a missing cell"; exit 1; \
	else echo "check-faults: PASS spare distances: $$(grep FAIL $(G90S)/faults/spare_distances.log | head -1)"; fi

# the own netlist checks on the grade's base revision, its unused spare
# flops listed apart, the reset check at its own core period, and the spare
# check on its routed layout
.PHONY: g90f-checks
g90f-checks: g90f-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim check-gates scan-capture CHECK_NETLIST=$(G90F)/finish/final.v CHECKS=$(G90F)/checks || status=1; \
	CHECK_SIM_DEFINES=-DCORE_HALF_NS=5.55 $(MAKE) --no-print-directory reset-sim CHECK_NETLIST=$(G90F)/finish/final.v CHECKS=$(G90F)/checks || status=1; \
	$(MAKE) --no-print-directory g90f-spare-check-routed || status=1; \
	$(G90F_MAKE) check-routed || status=1; \
	exit $$status

# the grade's base revision: its routed netlist against its own patched RTL
# (the base revision's with the clock patch), and its SRAM places
.PHONY: g90f-equiv g90f-macros g90f-compare
g90f-equiv: g90f-layout
	@mkdir -p $(G90F)/proofs
	@$(call proof,g90f-equiv,$(G90F)/proofs/g90f-equiv.log,$(EQUIV_RUN) $(G90F)/equiv/final $(G90F)/synth/files.txt $(G90F)/finish/final.v $(G90F)/synth/stages scan)

g90f-macros: g90f-layout
	python3 scripts/check_macros.py $(FIX)/finish/final.def $(G90F)/finish/final.def

g90-equiv: g90-layout
	@mkdir -p $(G90)/proofs
	@$(call proof,g90-equiv,$(G90)/proofs/g90-equiv.log,$(EQUIV_RUN) $(G90S)/equiv/final $(G90)/synth/files.txt $(G90S)/finish/final.v $(G90F)/synth/stages scan)

# the grade's routed netlist against hpv_eco's patched RTL, the whole design
# with its registers matched. It must find a difference in a copy whose first
# and2 gate is an or2; a copy with RND tied to 0 was undecided after 676 s,
# since the removed register leaves the checker no relation to pair.
g90-eco-equiv: g90-layout $(ECO)/synth/$(TOP).v
	@mkdir -p $(G90)/proofs
	@$(call proof,g90-eco-equiv,$(G90)/proofs/g90-eco-equiv.log,$(EQUIV_RUN) $(G90S)/equiv/eco $(ECO)/synth/files.txt $(G90S)/finish/final.v $(G90F)/synth/stages scan)

g90-equiv-faults: g90-layout $(ECO)/synth/$(TOP).v
	@mkdir -p $(G90)/faults
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $(G90S)/finish/final.v > $(G90)/faults/and_to_or.v
	@! cmp -s $(G90S)/finish/final.v $(G90)/faults/and_to_or.v
	@$(call fault,g90-eco-equiv fails with an and2 gate made an or2,$(G90)/faults/g90-eco-equiv.log,\
	  $(EQUIV_RUN) $(G90)/equiv/fault $(ECO)/synth/files.txt $(G90)/faults/and_to_or.v $(G90F)/synth/stages scan)
	@grep -q 'NOT-EQUIVALENT' $(G90)/faults/g90-eco-equiv.log || { echo "check-faults: FAIL g90-eco-equiv failed without finding the difference"; exit 1; }
	@grep -m 1 'Found difference' $(G90)/faults/g90-eco-equiv.log

# the nine SRAMs keep the delivered base revision's names, places and
# orientations, since the grade keeps its floorplan
g90-macros: g90-layout
	python3 scripts/check_macros.py $(FIX)/finish/final.def $(G90S)/finish/final.def

g90-loop-slack: g90-layout
	@$(G90S_MAKE) loop-slack

g90-budget: g90-layout
	@$(G90S_MAKE) budget BUDGET_STAGE=finish

g90-path-groups: g90-layout
	@$(G90S_MAKE) path-groups

# the grade's K lane against the golden lane with rounding, in the three
# steps of eco-lane-equiv
G90_LANE := $(G90)/source/rtl/hpv_ed_lane.v

g90-lane-equiv: g90-source
	@mkdir -p $(G90)/proofs
	@$(call proof,g90-lane-equiv golden to step netlist,$(G90)/proofs/lane-golden.log,\
	  GOLDEN_SOURCE=$(G90)/source/rtl/hpv_ed_lane_golden.v GOLDEN_PARAMS=ROUNDING=1 LANE_SOURCE=$(ECO_STEP) LANE_PARAMS=IN_ROW_CARRY=1 \
	  $(LANE_EQUIV_RUN) equiv g90-lane-golden)
	@$(call proof,g90-lane-equiv step RTL to step netlist,$(G90)/proofs/lane-step.log,\
	  $(ECO_STEP_GOLDEN) LANE_SOURCE=$(ECO_STEP) LANE_PARAMS=IN_ROW_CARRY=1 $(LANE_EQUIV_RUN) equiv g90-lane-step)
	@$(call proof,g90-lane-equiv step RTL to patched netlist,$(G90)/proofs/lane-patched.log,\
	  $(ECO_STEP_GOLDEN) LANE_SOURCE=$(G90_LANE) LANE_PARAMS=IN_ROW_CARRY=1 $(LANE_EQUIV_RUN) equiv g90-lane-patched)

# the base revision's lanes against the golden lane, which truncates: the K
# lane with its carry on the spare tie, and a C, M or Y lane with none. The
# base revision's lane and golden lane are the frozen base's, unpatched, so
# the proof needs no intermediate lane.
G90F_LANE := $(G90F)/source/rtl/hpv_ed_lane.v

g90f-lane-equiv: g90f-source
	@mkdir -p $(G90F)/proofs
	@$(call proof,g90f-lane-equiv K lane to golden,$(G90F)/proofs/lane-k.log,\
	  GOLDEN_SOURCE=$(G90F)/source/rtl/hpv_ed_lane_golden.v LANE_SOURCE=$(G90F_LANE) LANE_PARAMS=IN_ROW_CARRY=1 \
	  $(LANE_EQUIV_RUN) equiv g90f-lane-k)
	@$(call proof,g90f-lane-equiv C M Y lane to golden,$(G90F)/proofs/lane-cmy.log,\
	  GOLDEN_SOURCE=$(G90F)/source/rtl/hpv_ed_lane_golden.v LANE_SOURCE=$(G90F_LANE) LANE_PARAMS=IN_ROW_CARRY=0 \
	  $(LANE_EQUIV_RUN) equiv g90f-lane-cmy)

# it must fail on a K lane whose carry is open (the spare tie inverted), so
# that the lane rounds where the golden lane truncates
g90f-lane-equiv-faults: g90f-source
	@mkdir -p $(G90F)/faults
	sed 's/assign carry = spare_low & in_row_product\[3\]/assign carry = ~spare_low \& in_row_product[3]/' $(G90F_LANE) > $(G90F)/faults/hpv_ed_lane.v
	@! cmp -s $(G90F_LANE) $(G90F)/faults/hpv_ed_lane.v
	@$(call fault,g90f-lane-equiv fails with the K lane's carry open,$(G90F)/faults/g90f-lane-equiv.log,\
	  GOLDEN_SOURCE=$(G90F)/source/rtl/hpv_ed_lane_golden.v LANE_SOURCE=$(G90F)/faults/hpv_ed_lane.v LANE_PARAMS=IN_ROW_CARRY=1 \
	  $(LANE_EQUIV_RUN) equiv g90f-lane-fault)

.PHONY: g90f-lane-equiv g90f-lane-equiv-faults

g90-correlate: g90-layout
	@$(G90S_MAKE) correlate CORRELATE_SIGNOFF=build/signoff/hpv_90/timing

# the grade's base revision (its spare cells are not marked: the picture's
# selection needs the GUI)
g90f-picture: g90f-layout
	@$(MAKE) --no-print-directory layout-picture PICTURE_LAYOUT=$(G90F) PICTURE_PNG=doc/layout_90_fix.png -o $(G90F)/finish/final.odb

# the change's part of the layout, 1.5 um a pixel: used spares, unused
# spares and the changed nets highlighted (scripts/change_picture.tcl)
.PHONY: g90-change-picture
g90-change-picture: g90-layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G90S)/finish/final.def CHANGE_OBJECTS=$(G90S)/finish/change_objects.txt \
	  PICTURE_PNG=doc/layout_90_change.png PICTURE_AREA="800 0 2150 1600" PICTURE_RESOLUTION=1.5 \
	  openroad -gui -no_init scripts/change_picture.tcl > $(G90S)/finish/change_picture.log 2>&1 || { tail -5 $(G90S)/finish/change_picture.log; exit 1; }
	@grep '^change-picture:' $(G90S)/finish/change_picture.log
	@grep -q '^change-picture: wrote' $(G90S)/finish/change_picture.log

g90-picture: g90-layout
	@$(MAKE) --no-print-directory layout-picture PICTURE_LAYOUT=$(G90S) PICTURE_PNG=doc/layout_90.png -o $(G90S)/finish/final.odb

# bal_lim at 11.1, 12.2 and 16 ns on every level's RTL, and on its routed
# netlist with the layouts; it must fail with either of its bench faults
bal-lim-periods: fix-source eco-source g90-source g90f-source
	tests/grade90/bal_lim_periods.sh rtl

bal-lim-periods-netlists: fix-source eco-source g90-layout g90f-layout $(BUILD)/finish/final.odb $(FIX)/finish/final.odb $(ECO)/finish/final.odb
	tests/grade90/bal_lim_periods.sh netlists

bal-lim-periods-faults:
	tests/grade90/bal_lim_periods.sh faults

# the bench's fault build at the grade's core period
g90-bench-faults: g90-source
	PERIOD_NS=$$(python3 -c "import json; print('%g' % json.load(open('$(G90)/source/design.json'))['clocks'][0]['period_ns'])") \
	  OUT=$(G90)/bench-faults tests/bench/faults.sh

endif

# views of the grade's own layout, in the call above
.PHONY: grade-views
grade-views:
	$(call handoff_views,$(BUILD),$(CONSTRAINTS_DIR))

# every bench run on hpv_eco's and hpv_90's RTL, every output in every cycle;
# a hpv_90 copy with a wrong K rounding carry must be told apart
.PHONY: g90-compare g90-compare-faults g90-lane-equiv

g90-compare:
	ECO_PATCHES="$(ECO_PATCHES)" G90_PATCHES="$(G90_PATCHES)" tests/grade90/compare_grade.sh

# every bench run on hpv_fix's and hpv_90_fix's RTL, every output in every
# cycle
g90f-compare:
	ECO_PATCHES="$(FIX_PATCHES)" G90_PATCHES="$(G90F_PATCHES)" OUT=build/grade90/compare-fix tests/grade90/compare_grade.sh

g90-compare-faults:
	@if ECO_PATCHES="$(ECO_PATCHES)" G90_PATCHES="$(G90_PATCHES)" tests/grade90/compare_grade.sh faults; then echo "check-faults: PASS g90-compare tells a planted rounding difference apart"; \
	else echo "check-faults: FAIL g90-compare missed a planted rounding difference"; exit 1; fi

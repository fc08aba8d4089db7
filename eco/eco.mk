# The base revision carries the counter fix and the alignment, framing and
# bridge fixes on the frozen base's sources, and is laid out anew by the
# base's flow in the frozen base's floorplan. The K rounding is made on its
# routed layout, so that both delivered revisions carry the fixes.

FIX := build/hpv_fix
ECO := build/hpv_eco
FROZEN := build/hpv
G90 := build/hpv_90
G90F := build/hpv_90_fix
# hpv_90's delivered layout: the metal-only change on hpv_90_fix's routed
# database (grade90/grade90.mk); build/hpv_90 keeps its synthesis
G90S := build/hpv_90_spare
# its placement repairs the test-mode select (flow/place_select.tcl)
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX) DESIGN=$(FIX)/source/design.json \
	CONSTRAINTS_DIR=$(FIX)/source/constraints PLACE_SCRIPT=flow/place_select.tcl PLACE_INPUTS=flow/place_select.tcl
FIX_PATCHES := eco/counts.patch eco/fixes.patch
ECO_PATCHES := eco/counts.patch eco/fixes.patch eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(shell git ls-files rtl model tb tests 2>/dev/null || find rtl model tb tests -type f | sort) design.json $(CONSTRAINTS)

# the rounding change is made on the fixed revision, and its base rule holds
# against it
ECO_BASE := $(FIX)

.PHONY: eco-loop-slack eco-source eco-synth eco-equiv eco-base-rule eco-base-rule-direct eco-base-rule-faults eco-base-rule-units eco-lane-equiv eco-proofs-faults eco-layout eco-gds eco-views eco-checks check-macros check-macros-faults
.PHONY: fix-source fix-synth fix-layout fix-gds fix-views fix-equiv fix-equiv-faults fix-checks fix-loop-slack

# With BUILD set to a revision's folder the base rules name the same files,
# so these rules stand only in a normal call, and the checks there use what
# is built.
ifeq ($(filter $(BUILD),$(ECO) $(FIX) $(G90) $(G90F)),)

# patched copy of the sources, with a design file and constraints that point
# into it, and its synthesis with the base's script and options
# $(1) folder, $(2) patches
define revision_source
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

# the SRAM and cell views of the frozen base, where the checks look for them
$(1)/lib/%: $$(FROZEN)/lib/%
	mkdir -p $$(@D)
	cp $$< $$@
endef

# synthesis of a revision that is not laid out by the flow, with the base's
# script and options
# $(1) folder
define revision_synth
$(1)/synth/inputs.sha: $(1)/source/design.json FORCE
	@$$(call stamp,$(1)/source/inputs.sha $$(SYNTH_FILES) $$(CONSTRAINTS))

$(1)/synth/$$(TOP).v: $(1)/synth/inputs.sha
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $(1)/source/design.json > $(1)/synth/files.txt
	$$(SYNTH_RUN) $(1)/synth $$(TOP) $(1)/synth/files.txt > $(1)/synth/synth.log 2>&1 || { tail -30 $(1)/synth/synth.log; exit 1; }
	python3 scripts/cell_count.py $$@ $$(CELL_LIB) $$(SRAM) | tee $(1)/synth/cells.txt
endef

$(eval $(call revision_source,$(FIX),$(FIX_PATCHES)))
$(eval $(call revision_source,$(ECO),$(ECO_PATCHES)))
$(eval $(call revision_synth,$(ECO)))

# the base revision's synthesis by the base's rules in its own folder
$(FIX)/synth/$(TOP).v: $(FIX)/source/design.json FORCE
	@$(FIX_MAKE) synth

fix-source: $(FIX)/source/design.json
fix-synth: $(FIX)/synth/$(TOP).v
eco-source: $(ECO)/source/design.json
eco-synth: $(ECO)/synth/$(TOP).v

# a proof passes only when the checker says equivalent: a difference, no
# answer within the budget and a refused input all fail
# $(1) name, $(2) log, $(3) command
proof = start=$$(date +%s); if $(3) > $(2) 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1): $$verdict in $$(( $$(date +%s) - start )) s, log $(2)"; [ $$verdict = PASS ]

# the same, for a broken input that must not pass
# $(1) name, $(2) log, $(3) command
fault = start=$$(date +%s); if $(3) > $(2) 2>&1; then verdict=FAIL; else verdict=PASS; fi; \
	echo "$@: $$verdict $(1) in $$(( $$(date +%s) - start )) s, log $(2)"; [ $$verdict = PASS ]

# equivalence of the changed layout's netlist with the patched RTL
eco-equiv: $(ECO)/finish/final.odb $(ECO)/synth/$(TOP).v
	@mkdir -p $(ECO)/proofs
	@$(call proof,eco-equiv,$(ECO)/proofs/eco-equiv.log,$(EQUIV_RUN) $(ECO)/equiv/final $(ECO)/synth/files.txt $(ECO)/finish/final.v $(ECO)/synth/stages scan)

# equivalence of the fixed revision's routed netlist with its patched RTL
fix-equiv: $(FIX)/finish/final.odb $(FIX)/synth/$(TOP).v
	@mkdir -p $(FIX)/proofs
	@$(call proof,fix-equiv,$(FIX)/proofs/fix-equiv.log,$(EQUIV_RUN) $(FIX)/equiv/final $(FIX)/synth/files.txt $(FIX)/finish/final.v $(FIX)/synth/stages scan)

# it must fail on the routed netlist with count_done tied to 0, which drops
# an abandoned band's counts
fix-equiv-faults: $(FIX)/finish/final.odb $(FIX)/synth/$(TOP).v
	@mkdir -p $(FIX)/faults
	python3 scripts/tie_register.py u_compare.count_done $(FIX)/finish/final.v $(FIX)/faults/count_done_tied.v
	@$(call fault,fix-equiv fails with count_done tied to 0,$(FIX)/faults/fix-equiv.log,\
	  $(EQUIV_RUN) $(FIX)/equiv/fault $(FIX)/synth/files.txt $(FIX)/faults/count_done_tied.v $(FIX)/synth/stages scan)

# the base rule: with RND held at its reset value the changed netlist equals
# the base's from the reset. Each netlist keeps the K lanes' in-row codes at
# 16 or below from the reset, and copies of both that read those codes
# through a clamp to 16 are equal (eco/base_rule.sh).
eco-base-rule: $(ECO)/finish/final.odb $(ECO_BASE)/finish/final.odb
	@mkdir -p $(ECO)/proofs
	@$(call proof,eco-base-rule,$(ECO)/proofs/eco-base-rule.log,eco/base_rule.sh $(ECO)/proofs/base_rule $(ECO_BASE)/finish/final.v $(ECO)/finish/final.v); \
	status=$$?; grep '^base rule:' $(ECO)/proofs/eco-base-rule.log; exit $$status

# with RND tied to 1 the ECO's netlist loads codes above 16 and its clamped
# copy differs from the base's; both steps must say so
eco_base_rule_fault = $(call fault,eco-base-rule fails with RND tied to 1,$(ECO)/faults/eco-base-rule.log,\
	eco/base_rule.sh $(ECO)/faults/base_rule $(ECO_BASE)/finish/final.v $(ECO)/finish/final.v 1) && \
	grep -q 'code bound in the eco netlist: FAIL' $(ECO)/faults/eco-base-rule.log && \
	grep -q 'clamped copies equal from the reset: FAIL, the copies differ' $(ECO)/faults/eco-base-rule.log

# the code bound must also fail at once on a base netlist whose staged K
# code bit 4 is set by the reset, which then gives that code 23
eco-base-rule-faults: $(ECO)/finish/final.odb $(ECO_BASE)/finish/final.odb
	@mkdir -p $(ECO)/faults
	@$(eco_base_rule_fault) || { grep '^base rule:' $(ECO)/faults/eco-base-rule.log; exit 1; }
	@grep '^base rule:' $(ECO)/faults/eco-base-rule.log
	python3 scripts/preset_register.py 'u_regs.g_ink[3].weight_q[4]' $(ECO_BASE)/finish/final.v $(ECO)/faults/staged_bit4.v
	@$(call fault,eco-base-rule fails on a base staged K code of 23,$(ECO)/faults/eco-base-rule-staged.log,\
	  eco/base_rule.sh $(ECO)/faults/base_rule_staged $(ECO)/faults/staged_bit4.v $(ECO)/finish/final.v) && \
	grep -q 'code bound in the base netlist: FAIL, a code above 16' $(ECO)/faults/eco-base-rule-staged.log || \
	{ grep '^base rule:' $(ECO)/faults/eco-base-rule-staged.log; exit 1; }
	@grep '^base rule:' $(ECO)/faults/eco-base-rule-staged.log

# the same claim proved in one piece, which has not been decided: the
# induction does not find the bound on the K codes
eco-base-rule-direct: $(ECO)/finish/final.odb $(ECO_BASE)/finish/final.odb
	@mkdir -p $(ECO)/proofs
	python3 scripts/tie_register.py u_regs.weight_round $(ECO)/finish/final.v $(ECO)/proofs/rnd_tied.v
	@$(call proof,eco-base-rule-direct,$(ECO)/proofs/eco-base-rule-direct.log,EQUIV_THREADS=4 $(NETLIST_EQUIV_RUN) $(ECO)/equiv/base_rule $(ECO_BASE)/finish/final.v $(ECO)/proofs/rnd_tied.v)

# the base rule unit by unit, for the changed modules alone: the register
# bank with RND tied to 0 against the fixed revision's bank, register by register, and
# the K and the C, M, Y lanes against the base lanes from the reset. The K
# lanes are fed the in-row codes 0 to 16 alone, as the base bank's clamped
# weights are, because with free inputs a code of 17 to 31 rounds.
ECO_REGS := hpv_sync.v hpv_clock_gate.v hpv_regs.v
ECO_LANE_BASE := rtl/hpv_spare_tie.v rtl/hpv_ed_lane.v eco/k_lane_base_codes.v
ECO_LANE_PATCHED := rtl/hpv_spare_tie.v $(ECO)/source/rtl/hpv_ed_lane.v eco/k_lane_base_codes.v

eco-base-rule-units: $(ECO)/source/design.json $(FIX)/source/design.json
	@mkdir -p $(ECO)/proofs
	@$(call proof,eco-base-rule-units register bank,$(ECO)/proofs/base-rule-regs.log,\
	  $(UNIT_EQUIV_RUN) $(ECO)/equiv/base_rule_regs hpv_regs strict "$(addprefix $(FIX)/source/rtl/,$(ECO_REGS))" "$(addprefix $(ECO)/source/rtl/,$(ECO_REGS))" weight_round)
	@$(call proof,eco-base-rule-units K lane,$(ECO)/proofs/base-rule-k-lane.log,\
	  $(UNIT_EQUIV_RUN) $(ECO)/equiv/base_rule_k_lane hpv_ed_lane_base_codes reset "$(ECO_LANE_BASE)" "$(ECO_LANE_PATCHED)")
	@$(call proof,eco-base-rule-units C M Y lane,$(ECO)/proofs/base-rule-cmy-lane.log,\
	  $(UNIT_EQUIV_RUN) $(ECO)/equiv/base_rule_cmy_lane hpv_ed_lane reset "$(wordlist 1,2,$(ECO_LANE_BASE))" "$(wordlist 1,2,$(ECO_LANE_PATCHED))")

# the patched K lane against the golden lane with rounding, in three steps
# through an intermediate lane that reads its loop weights unregistered
ECO_LANE := $(ECO)/source/rtl/hpv_ed_lane.v
ECO_STEP := eco/k_lane_proof_step.v
ECO_STEP_GOLDEN := GOLDEN_TOP=hpv_ed_lane GOLDEN_SOURCE="rtl/hpv_spare_tie.v $(ECO_STEP)" GOLDEN_PARAMS=IN_ROW_CARRY=1

eco-lane-equiv: $(ECO)/source/design.json
	@mkdir -p $(ECO)/proofs
	@$(call proof,eco-lane-equiv golden to step netlist,$(ECO)/proofs/lane-golden.log,\
	  GOLDEN_SOURCE=$(ECO)/source/rtl/hpv_ed_lane_golden.v GOLDEN_PARAMS=ROUNDING=1 LANE_SOURCE=$(ECO_STEP) LANE_PARAMS=IN_ROW_CARRY=1 \
	  $(LANE_EQUIV_RUN) equiv eco-lane-golden)
	@$(call proof,eco-lane-equiv step RTL to step netlist,$(ECO)/proofs/lane-step.log,\
	  $(ECO_STEP_GOLDEN) LANE_SOURCE=$(ECO_STEP) LANE_PARAMS=IN_ROW_CARRY=1 $(LANE_EQUIV_RUN) equiv eco-lane-step)
	@$(call proof,eco-lane-equiv step RTL to patched netlist,$(ECO)/proofs/lane-patched.log,\
	  $(ECO_STEP_GOLDEN) LANE_SOURCE=$(ECO_LANE) LANE_PARAMS=IN_ROW_CARRY=1 $(LANE_EQUIV_RUN) equiv eco-lane-patched)

# each proof must fail once on a broken input: the changed netlist with RND
# tied to 0 against the patched RTL, a K lane whose rounding carry takes
# product bit 2, the register bank with RND tied to 1, a K lane fed every
# code, and the changed netlist with RND tied to 1 against the base
eco-proofs-faults: $(ECO)/finish/final.odb $(ECO_BASE)/finish/final.odb $(ECO)/source/design.json $(FIX)/source/design.json
	@mkdir -p $(ECO)/faults
	python3 scripts/tie_register.py u_regs.weight_round $(ECO)/finish/final.v $(ECO)/faults/rnd_tied.v
	python3 scripts/tie_register.py --value 1 u_regs.weight_round $(ECO)/finish/final.v $(ECO)/faults/rnd_set.v
	sed 's/round_all\[slot\] & in_row_product\[3\]/round_all[slot] \& in_row_product[2]/' $(ECO_LANE) > $(ECO)/faults/hpv_ed_lane.v
	@! cmp -s $(ECO_LANE) $(ECO)/faults/hpv_ed_lane.v
	@status=0; \
	$(call fault,eco-equiv fails with RND tied to 0,$(ECO)/faults/eco-equiv.log,\
	  $(EQUIV_RUN) $(ECO)/equiv/fault $(ECO)/synth/files.txt $(ECO)/faults/rnd_tied.v $(ECO)/synth/stages scan) || status=1; \
	$(call fault,eco-lane-equiv fails with the carry on product bit 2,$(ECO)/faults/eco-lane-equiv.log,\
	  $(ECO_STEP_GOLDEN) LANE_SOURCE=$(ECO)/faults/hpv_ed_lane.v LANE_PARAMS=IN_ROW_CARRY=1 $(LANE_EQUIV_RUN) equiv eco-lane-fault) || status=1; \
	$(call fault,eco-base-rule-units fails on the register bank with RND tied to 1,$(ECO)/faults/base-rule-regs.log,\
	  TIE_VALUE=1 $(UNIT_EQUIV_RUN) $(ECO)/equiv/base_rule_regs_fault hpv_regs strict "$(addprefix $(FIX)/source/rtl/,$(ECO_REGS))" "$(addprefix $(ECO)/source/rtl/,$(ECO_REGS))" weight_round) || status=1; \
	$(call fault,eco-base-rule-units fails on a K lane fed every code,$(ECO)/faults/base-rule-k-lane.log,\
	  UNIT_PARAMS=IN_ROW_CARRY=1 $(UNIT_EQUIV_RUN) $(ECO)/equiv/base_rule_k_lane_fault hpv_ed_lane reset "$(wordlist 1,2,$(ECO_LANE_BASE))" "$(wordlist 1,2,$(ECO_LANE_PATCHED))") || status=1; \
	$(eco_base_rule_fault) || status=1; \
	exit $$status

# the base revision laid out by the base's stages, with its own build
# folder, sources and constraints; the stages stamp their inputs, so a call
# with nothing changed does nothing
fix-layout: $(FIX)/finish/final.odb

$(FIX)/finish/final.odb: $(FIX)/source/design.json FORCE
	@$(FIX_MAKE) finish finish-timing

fix-gds: $(FIX)/gds/$(TOP).gds

$(FIX)/gds/$(TOP).gds: $(FIX)/finish/final.odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=$(FIX)/finish/final.def -rd gds_file=$@ -rd lyt_file=$(PLATFORM)/sky130hd.lyt \
		-rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	grep '^gds:' $(@D)/gds.log

fix-views: $(FIX)/gds/$(TOP).gds
	$(call handoff_views,$(FIX),$(FIX)/source/constraints)

# the rounding change on the routed fixed revision, then fill, netlist and
# parasitics per corner
eco-layout: $(ECO)/finish/final.odb

$(ECO)/finish/inputs.sha: $(ECO_BASE)/finish/final.odb $(ECO)/synth/$(TOP).v FORCE
	@$(call stamp,$(ECO_BASE)/finish/final.odb $(foreach corner,$(VIEW_CORNERS),$(ECO_BASE)/finish/$(TOP).$(corner).spef) \
	  $(ECO)/source/inputs.sha $(ECO)/synth/$(TOP).v $(LAYOUT_COMMON) flow/late_change.tcl)

$(ECO)/finish/final.odb: $(ECO)/finish/inputs.sha $(ECO)/lib/$(SRAM).lib $(ECO)/lib/$(SRAM).lef $(ECO)/lib/sky130_fd_sc_hd_merged.lef
	HPV_BUILD=$(ECO) ROUTER_HOOKS=$(ROUTER_HOOKS) BASE_ODB=$(ECO_BASE)/finish/final.odb BASE_SPEF_DIR=$(ECO_BASE)/finish \
	  ECO_NETLIST=$(ECO)/synth/$(TOP).v ECO_CONSTRAINTS=$(ECO)/source/constraints STAGE_DIR=$(@D) $(ROUTER_RUN) flow/late_change.tcl > $(@D)/late_change.log 2>&1 || { tail -30 $(@D)/late_change.log; exit 1; }
	grep '^late:' $(@D)/late_change.log

# GDS of the changed layout, as for the base
eco-gds: $(ECO)/gds/$(TOP).gds

$(ECO)/gds/$(TOP).gds: $(ECO)/finish/final.odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO)/finish/final.def -rd gds_file=$@ -rd lyt_file=$(PLATFORM)/sky130hd.lyt \
		-rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	grep '^gds:' $(@D)/gds.log

# hand-off views of the changed layout, as for the base
eco-views: $(ECO)/gds/$(TOP).gds
	$(call handoff_views,$(ECO),$(ECO)/source/constraints)

# the own checks on a changed layout; -o keeps make from rebuilding it by the base rules
# $(1) the revision's folder
define revision_checks
	@status=0; \
	$(MAKE) --no-print-directory scan-sim reset-sim check-gates scan-capture CHECK_NETLIST=$(1)/finish/final.v CHECKS=$(1)/checks || status=1; \
	$(MAKE) --no-print-directory check-routed BUILD=$(1) -o $(1)/finish/final.odb || status=1; \
	exit $$status
endef

eco-checks: $(ECO)/finish/final.odb
	$(call revision_checks,$(ECO))

fix-checks: $(FIX)/finish/final.odb
	$(call revision_checks,$(FIX))

# routed loop slack of a changed layout; -o keeps the base rules, which a
# call with BUILD set to its folder also reaches, from building it anew
eco-loop-slack: $(ECO)/finish/final.odb
	@$(MAKE) --no-print-directory loop-slack BUILD=$(ECO) -o $(ECO)/finish/final.odb

fix-loop-slack: $(FIX)/finish/final.odb
	@$(MAKE) --no-print-directory loop-slack BUILD=$(FIX) -o $(FIX)/finish/final.odb

# the nine SRAMs keep the frozen base's names, places and orientations in both revisions
check-macros: $(FIX)/finish/final.odb $(ECO)/finish/final.odb
	python3 scripts/check_macros.py $(FROZEN)/finish/final.def $(FIX)/finish/final.def
	python3 scripts/check_macros.py $(FROZEN)/finish/final.def $(ECO)/finish/final.def

# it must fail on a copy with one SRAM moved by a site
check-macros-faults: $(ECO)/finish/final.odb
	@mkdir -p $(ECO)/faults
	@python3 scripts/check_macros.py --inject move $(ECO)/finish/final.def $(ECO)/faults/sram_moved.def
	@if python3 scripts/check_macros.py $(FROZEN)/finish/final.def $(ECO)/faults/sram_moved.def; \
	then echo "check-faults: FAIL check-macros passed a moved SRAM"; exit 1; fi
	@echo "check-faults: PASS check-macros fails on a moved SRAM"

endif

# every base bench run, cycle for cycle, on the base RTL and on the patched
# RTL with RND at its reset value; and a run that differs must be told apart
.PHONY: eco-compare eco-compare-faults counts-compare counts-compare-faults counts-equiv counts-equiv-faults

eco-compare:
	tests/eco/compare_base.sh

eco-compare-faults:
	@if tests/eco/compare_base.sh faults; then echo "check-faults: PASS eco-compare tells a different run apart"; \
	else echo "check-faults: FAIL eco-compare missed a different run"; exit 1; fi

# every bench run on the frozen and the counter-patched RTL: equal cycle for
# cycle but for the counters' read data, which only the new counter reads
# show; a copy whose BAND_COUNT also counts kind 3 records must be told apart
counts-compare:
	tests/eco/compare_counts.sh

counts-compare-faults:
	@if OUT=build/eco/compare-counts-faults tests/eco/compare_counts.sh faults; then echo "check-faults: PASS counts-compare tells a different run apart"; \
	else echo "check-faults: FAIL counts-compare missed a different run"; exit 1; fi

# the frozen and the counter-patched RTL proved equal from the reset at every
# output, the counters' read data set aside; a patched copy whose DEFECT_COUNT
# reads 1 there must be shown to differ
counts-equiv:
	tests/eco/counts_equiv.sh

counts-equiv-faults:
	@if OUT=build/eco/counts-equiv-faults tests/eco/counts_equiv.sh faults; then echo "check-faults: PASS counts-equiv shows a changed read differ"; \
	else echo "check-faults: FAIL counts-equiv did not show a changed read differ"; exit 1; fi

include tools/tools.mk

BUILD := build/hpv
TOP := hpv_top
DESIGN ?= design.json
RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN))
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
CONSTRAINTS_DIR ?= constraints
CONSTRAINTS := $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
GRADE_SETTINGS ?=
# GRADE_INPUTS: further files that a grade's settings read
GRADE_INPUTS ?=
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS)
STAGE_ENV := HPV_BUILD=$(BUILD) HPV_CONSTRAINTS=$(CONSTRAINTS_DIR) HPV_SETTINGS=$(GRADE_SETTINGS)

# a stage runs again only when the content of its inputs changes. Each stamp
# holds their hashes and is rewritten only when those differ.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: all synth floorplan place congestion equiv equiv-placed picture ci-picture check-floorplan ci-flow early clean FORCE
all: place

# synthesis (SYNTH_SETTINGS: a level's own synthesis settings, in SYNTH_FILES too)
SYNTH_SETTINGS ?=
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: FORCE
	@$(call stamp,$(RTL) $(SYNTH_FILES) $(CONSTRAINTS))

# the RTL is copied as it is read, so that the equivalence proofs compare
# with the text that was synthesized even while the sources are edited.
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/source
	mkdir -p $(BUILD)/synth/source
	cp --parents $(RTL) $(BUILD)/synth/source/
	printf '$(BUILD)/synth/source/%s\n' $(RTL) > $(BUILD)/synth/files.txt
	HPV_CONSTRAINTS=$(CONSTRAINTS_DIR) SYNTH_SETTINGS=$(SYNTH_SETTINGS) $(SYNTH_RUN) $(BUILD)/synth $(TOP) $(BUILD)/synth/files.txt > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/cell_count.py $@ $(CELL_LIB) $(SRAM) | tee $(BUILD)/synth/cells.txt

# run-time copy of the SRAM view without its 0.04 ns input slew limit
$(BUILD)/lib/inputs.sha: FORCE
	@$(call stamp,$(SRAM_LIB))

$(BUILD)/lib/$(SRAM).lib: $(BUILD)/lib/inputs.sha
	sed '/max_transition *: *0.04 *;/d' $(SRAM_LIB) > $@

# run-time copy of the cell LEF with the contacts that its layouts hold and
# its abstracts leave out
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(BUILD)/lib/sky130_fd_sc_hd_merged.lef: $(CELL_LEF) scripts/cell_lef.py
	mkdir -p $(@D)
	python3 scripts/cell_lef.py $< $@

# floorplan, pins, power grid and scan flops
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(BUILD)/lib/$(SRAM).lib $(BUILD)/lib/sky130_fd_sc_hd_merged.lef FORCE
	@$(call stamp,$(BUILD)/synth/$(TOP).v $(BUILD)/lib/$(SRAM).lib $(BUILD)/lib/sky130_fd_sc_hd_merged.lef $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/scan_swap.tcl $(CONSTRAINTS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(STAGE_ENV) NETLIST=$(BUILD)/synth/$(TOP).v STAGE_DIR=$(@D) $(ROUTER_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	grep '^floorplan:\|^scan:' $(@D)/floorplan.log

# global placement, scan chains, repair and detailed placement
# (PLACE_SCRIPT: a grade's own script that runs flow/place.tcl and then its
# own steps, PLACE_INPUTS the files it reads)
place: $(BUILD)/place/place.odb
PLACE_SCRIPT ?= flow/place.tcl
PLACE_INPUTS ?=

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	@$(call stamp,$(BUILD)/floorplan/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/reset_hold.tcl $(ROUTER_HOOKS) $(CONSTRAINTS) $(PLACE_INPUTS))

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	$(STAGE_ENV) ROUTER_HOOKS=$(ROUTER_HOOKS) FLOORPLAN_ODB=$(BUILD)/floorplan/floorplan.odb STAGE_DIR=$(@D) $(ROUTER_RUN) $(PLACE_SCRIPT) > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	grep '^place:\|^scan:\|^worst slack\|^tns' $(@D)/place.log

# global route overflow of the placed design
congestion: $(BUILD)/place/place.odb
	$(STAGE_ENV) PLACE_ODB=$< STAGE_DIR=$(BUILD)/place $(ROUTER_RUN) flow/congestion.tcl > $(BUILD)/place/congestion.log 2>&1 || { tail -30 $(BUILD)/place/congestion.log; exit 1; }
	grep -i 'overflow\|^congestion:\|^worst slack\|^tns' $(BUILD)/place/congestion.log | tail -12

# equivalence of the synthesized and the placed netlists with the RTL
equiv: $(BUILD)/synth/$(TOP).v
	$(EQUIV_RUN) $(BUILD)/equiv/synth $(BUILD)/synth/files.txt $< $(BUILD)/synth/stages

equiv-placed: $(BUILD)/place/place.odb
	$(EQUIV_RUN) $(BUILD)/equiv/placed $(BUILD)/synth/files.txt $(BUILD)/place/placed.v $(BUILD)/synth/stages scan

# pictures of the placed design and of the global placement in CI
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=1.2 \
	openroad -no_init -exit scripts/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

picture: $(BUILD)/place/placed.png

$(BUILD)/place/placed.png: $(BUILD)/place/place.odb scripts/picture.tcl
	$(call picture,$(BUILD)/place/placed.def,$@)

ci-picture:
	$(call picture,$(BUILD)/ci/global.def,$(BUILD)/ci/global.png)

# floorplan and scan targets of the placed design
check_floorplan = CHECK_PART=$(1) CHECK_DEF=$(2) $(STAGE_ENV) openroad -no_init -exit scripts/check_floorplan.tcl > $(3) 2>&1; \
	status=$$?; grep '^floorplan:\|^scan:\|^check:\|Error' $(3); exit $$status

check-floorplan: $(BUILD)/place/place.odb
	@$(call check_floorplan,floorplan,$(BUILD)/floorplan/floorplan.def,$(BUILD)/place/check_floorplan.log)
	@$(call check_floorplan,scan,$(BUILD)/place/placed.def,$(BUILD)/place/check_scan.log)

# constraints and taps of the placed design
early: $(BUILD)/place/place.odb
	signoff run signoff/hpv.toml --early $(BUILD)/place/placed.def

# synthesis through global placement, for every landing
ci-flow: $(BUILD)/floorplan/floorplan.odb
	mkdir -p $(BUILD)/ci
	$(STAGE_ENV) FLOORPLAN_ODB=$(BUILD)/floorplan/floorplan.odb STAGE_DIR=$(BUILD)/ci PLACE_STOP=global \
		$(ROUTER_RUN) flow/place.tcl > $(BUILD)/ci/global.log 2>&1 || { tail -30 $(BUILD)/ci/global.log; exit 1; }
	$(STAGE_ENV) CHECK_ODB=$(BUILD)/ci/global.odb STAGE_DIR=$(BUILD)/ci \
		$(ROUTER_RUN) flow/checks.tcl > $(BUILD)/ci/checks.log 2>&1 || { grep 'check:' $(BUILD)/ci/checks.log; exit 1; }
	grep 'check:' $(BUILD)/ci/checks.log
	! grep -h 'WARNING STA-.*\(not found\|does nothing\)' $(BUILD)/floorplan/floorplan.log $(BUILD)/ci/global.log $(BUILD)/ci/checks.log
	@$(call check_floorplan,floorplan,$(BUILD)/floorplan/floorplan.def,$(BUILD)/ci/check_floorplan.log)
	@$(call check_floorplan,scan,$(BUILD)/ci/global.def,$(BUILD)/ci/check_scan.log)
	$(EQUIV_RUN) $(BUILD)/equiv/global $(BUILD)/synth/files.txt $(BUILD)/ci/global.v $(BUILD)/synth/stages scan

clean:
	rm -rf $(BUILD)

# scan shift and four-state reset checks, on the placed netlist unless
# CHECK_NETLIST names another (the routed one, say)
include tools/checks.mk

CHECKS := build/checks
CHECK_NETLIST ?= $(BUILD)/place/placed.v

.PHONY: scan-sim reset-sim check-faults check-routed check-routed-faults loop-slack path-groups budget
.PHONY: check-gates check-gates-faults scan-capture scan-capture-faults

scan-sim:
	@CHECK_SIM="$(CHECK_SIM)" scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECKS)/scan

# test enable of every clock gate and every flop on a chain
check-gates:
	@mkdir -p $(CHECKS)/gates
	@python3 scripts/check_gates.py $(CHECK_NETLIST) $(CELL_LIB) > $(CHECKS)/gates/report.txt 2>&1; status=$$?; \
	cat $(CHECKS)/gates/report.txt; grep -q '^check-gates: PASS' $(CHECKS)/gates/report.txt && [ $$status -eq 0 ]

# a copy with each fault must fail for its own reason
check-gates-faults:
	@mkdir -p $(CHECKS)/gates-faults
	@for fault in sce_low:'unit gate .* SCE tied low' sram_test_mode:'SRAM gate .* SCE comes from port dft_test_mode' \
	    off_chain:'is on no chain'; do \
	  copy=$(CHECKS)/gates-faults/$${fault%%:*}; \
	  python3 scripts/check_gates.py $(CHECK_NETLIST) $(CELL_LIB) --inject $${fault%%:*} --copy $$copy.v || exit 1; \
	  if python3 scripts/check_gates.py $$copy.v $(CELL_LIB) > $$copy.txt 2>&1; \
	  then echo "check-faults: FAIL check-gates passed the copy $${fault%%:*}"; exit 1; fi; \
	  grep -q "^check-gates: .*$${fault#*:}" $$copy.txt || { cat $$copy.txt; echo "check-faults: FAIL check-gates failed $${fault%%:*} for another reason"; exit 1; }; \
	  grep "^check-gates: .*$${fault#*:}" $$copy.txt; \
	done
	@echo "check-faults: PASS check-gates fails on every broken copy"

# Capture against the pre-scan netlist of the same build, which keeps the
# flops' names: build/hpv/finish/final.v is held against build/hpv/synth.
CAPTURE_REFERENCE ?= $(dir $(CHECK_NETLIST))../synth/$(TOP).v
# e.g. --aliases LISTING for a metal-only change's used spare flops
CAPTURE_OPTIONS ?=

scan-capture:
	@CHECK_SIM="$(CHECK_SIM)" scripts/scan_capture.sh $(CHECK_NETLIST) $(CAPTURE_REFERENCE) $(CELL_LIB) $(CHECKS)/capture $(CAPTURE_OPTIONS)

# The broken copies run the first four patterns only, which open every SRAM
# gate, and each must fail for its own reason.
scan-capture-faults:
	@mkdir -p $(CHECKS)/capture-faults
	@for fault in gate_low:'gate .* GCLK netlist 0 reference 1' d_swap:'capture flop'; do \
	  copy=$(CHECKS)/capture-faults/$${fault%%:*}; \
	  python3 scripts/scan_capture.py $(CHECK_NETLIST) $(CAPTURE_REFERENCE) $(CELL_LIB) $$copy --inject $${fault%%:*} --copy $$copy.v || exit 1; \
	  if CHECK_SIM="$(CHECK_SIM)" scripts/scan_capture.sh $$copy.v $(CAPTURE_REFERENCE) $(CELL_LIB) $$copy --limit 4; \
	  then echo "check-faults: FAIL scan-capture passed the copy $${fault%%:*}"; exit 1; fi; \
	  cat $$copy/sim.log $$copy/part_*/sim.log > $$copy/all.log 2>/dev/null; \
	  grep -q "^CAPTURE MISMATCH .*$${fault#*:}" $$copy/all.log || { echo "check-faults: FAIL scan-capture failed $${fault%%:*} for another reason"; exit 1; }; \
	  grep -m 1 "^CAPTURE MISMATCH .*$${fault#*:}" $$copy/all.log; \
	done
	@echo "check-faults: PASS scan-capture fails on every broken copy"

reset-sim:
	@CHECK_SIM="$(CHECK_SIM)" scripts/reset_xcheck.sh $(CHECK_NETLIST) $(CHECKS)/xreset

# Both checks must fail on broken copies. The reset copy must add rec_tvalid
# to the unknown outputs, since the unbroken netlist may already fail.
check-faults:
	@mkdir -p $(CHECKS)/faults
	@for fault in cut swap cross; do \
	  python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECKS)/faults --inject $$fault || exit 1; \
	  if CHECK_SIM="$(CHECK_SIM)" scripts/scan_shift.sh $(CHECKS)/faults/$$fault.v $(CHECKS)/faults/$$fault; \
	  then echo "check-faults: FAIL scan-sim passed a chain with a $$fault"; exit 1; fi; \
	done
	@python3 scripts/reset_xcheck.py $(CHECK_NETLIST) $(CHECKS)/faults/reset.v --flop 'u_rec_out.fill[0]' > /dev/null
	@CHECK_SIM="$(CHECK_SIM)" scripts/reset_xcheck.sh $(CHECKS)/faults/reset.v $(CHECKS)/faults/reset | tee $(CHECKS)/faults/reset.txt
	@grep -q 'FAIL.*netlist FAIL unknown.*rec_tvalid' $(CHECKS)/faults/reset.txt || { echo "check-faults: FAIL reset-sim missed the tied-off reset"; exit 1; }
	@echo "check-faults: PASS both checks fail on every broken copy"

# continuous integration: every step runs, then the count of verdicts. The
# patched sources and the floorplan, which several steps read, are made
# first, alone. Then all steps are prerequisites of one make, which runs
# CI_JOBS jobs at a time, and most jobs take four threads. That make starts
# the checks in the order in which they become ready. What the first phase
# made is given to it as old, so that no stamp runs again there and holds
# back the checks that read it. -Otarget prints each check's output whole
# when it ends.
CI_STEPS := ci-flow ci-early ci-netlist-checks ci-faults ci-function ci-power ci-unit
CI_JOBS ?= 3
CI_FIRST = $(FIX)/source/design.json $(ECO)/source/design.json $(G90)/source/design.json $(G90F)/source/design.json $(BUILD)/floorplan/floorplan.odb

.PHONY: ci unit $(CI_STEPS) $(CI_STEPS:%=ci-verdict-%)

ci:
	@rm -rf build/ci && mkdir -p build/ci && date +%s > build/ci/start
	@echo "ci: sources and floorplan"
	@$(MAKE) --no-print-directory -k $(CI_FIRST) || true
	@echo "ci: $(CI_STEPS), $(CI_JOBS) jobs at a time"
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) -Otarget $(addprefix -o ,$(CI_FIRST)) $(CI_STEPS:%=ci-verdict-%) || true
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  if [ -f build/ci/$$step.passed ]; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - $$(cat build/ci/start) )) s"; \
	[ -z "$$failed" ] || echo "ci: failed:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# A step passes once all of its checks have. With -k make goes on with the
# other steps after a failure and leaves this one out. The verdict waits for
# a free job slot like any check, so no time is given with it.
$(CI_STEPS:%=ci-verdict-%): ci-verdict-%: %
	@touch build/ci/$*.passed; echo "ci: $* passed"

# sign-off groups that need only the sources, on the frozen base (open on
# the counter erratum alone), on both delivered revisions' patched sources
# and on the 90 MHz grade's
.PHONY: ci-function-hpv ci-function-fix ci-function-eco ci-function-90

ci-function: ci-function-hpv ci-function-fix ci-function-eco ci-function-90

ci-function-hpv:
	signoff run signoff/hpv.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-function-fix: fix-source
	signoff run signoff/hpv_fix.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-fix

ci-function-eco: eco-source
	signoff run signoff/hpv_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-eco

ci-function-90: g90-source
	signoff run signoff/hpv_90.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-90

# the bench on broken copies of the RTL, the mutant proofs' set-up on
# mutants that change an output, the frozen and fixed RTL compared, and the
# 90 MHz grade's lane proofs and its RTL against hpv_eco's, and the grade's
# base revision placed with its spares, held to the spare plan but its
# listed grid bound, whose check must fail on broken copies, and the base
# revision's lane proofs with their fault copy, and the bridge_reset run
# with its fault copy
ci-faults: bench-faults mutant-proofs-faults mutant-proofs-differ counts-compare counts-compare-faults counts-equiv-faults \
	g90-lane-equiv g90-compare g90-compare-faults g90-bench-faults bal-lim-periods bal-lim-periods-faults \
	g90f-spare-check-listed g90f-spare-check-faults g90f-lane-equiv g90f-lane-equiv-faults bench-bridge bench-bridge-faults

# unit benches of the colorant, the control plane and the whole top
unit:
	$(MAKE) --no-print-directory -C tests/lane
	tests/ctrl/run
	tests/smoke/run

ci-unit: unit

# the gated FIFOs and every bench run against release 1.0, and both checks
# on broken inputs
ci-power: power-equiv power-equiv-faults power-compare power-compare-faults sram-gate-proof sram-gate-proof-faults

# early sign-off and the own netlist checks on the design that ci-flow placed
ci-early: ci-flow
	signoff run signoff/hpv.toml --early $(BUILD)/ci/global.def --out build/signoff/ci-early

ci-netlist-checks: CHECK_NETLIST = $(BUILD)/ci/global.v
ci-netlist-checks: ci-flow .WAIT scan-sim reset-sim check-faults check-gates check-gates-faults scan-capture scan-capture-faults

# clock trees, routing, fill, GDS and hand-off views
LAYOUT_ENV := $(STAGE_ENV) ROUTER_HOOKS=$(ROUTER_HOOKS)
LAYOUT_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/modes.tcl $(ROUTER_HOOKS) $(CONSTRAINTS)

.PHONY: cts route eco finish gds views signoff layout-picture

cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/place.odb FORCE
	@$(call stamp,$(BUILD)/place/place.odb $(LAYOUT_COMMON) flow/cts.tcl)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(LAYOUT_ENV) PLACE_ODB=$(BUILD)/place/place.odb STAGE_DIR=$(@D) $(ROUTER_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	grep '^cts:\|^worst slack\|^tns' $(@D)/cts.log

# run-time copy of the SRAM LEF with a gate area on each input, which the
# antenna check counts and repair then protects
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef

$(BUILD)/lib/$(SRAM).lef: $(SRAM_LEF)
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# global route with layer assignment, antennas, detailed route
route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	@$(call stamp,$(BUILD)/cts/cts.odb $(LAYOUT_COMMON) flow/route.tcl flow/reset_hold.tcl)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha $(BUILD)/lib/$(SRAM).lef
	$(LAYOUT_ENV) CTS_ODB=$(BUILD)/cts/cts.odb STAGE_DIR=$(@D) $(ROUTER_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	grep '^route:\|^worst slack\|^tns' $(@D)/route.log

# repair on the extracted routed layout, routed again
eco: $(BUILD)/eco/eco.odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb FORCE
	@$(call stamp,$(BUILD)/route/route.odb $(LAYOUT_COMMON) flow/eco.tcl)

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	$(LAYOUT_ENV) ROUTE_ODB=$(BUILD)/route/route.odb STAGE_DIR=$(@D) $(ROUTER_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep '^eco:' $(@D)/eco.log

# fill, final layout and netlist, parasitics per corner
finish: $(BUILD)/finish/final.odb

ifeq ($(METAL_ONLY),)
$(BUILD)/finish/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	@$(call stamp,$(BUILD)/eco/eco.odb $(LAYOUT_COMMON) flow/finish.tcl)

$(BUILD)/finish/final.odb: $(BUILD)/finish/inputs.sha
	$(LAYOUT_ENV) ECO_ODB=$(BUILD)/eco/eco.odb STAGE_DIR=$(@D) $(ROUTER_RUN) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	grep '^finish:\|^worst slack\|^tns' $(@D)/finish.log
else
# a layout made by a metal-only change (METAL_ONLY=1) comes from its own
# stage, never from the flow's stages
$(BUILD)/finish/final.odb:
	@echo "finish: FAIL $@ is made by the metal-only change's stage, not by the flow"; exit 1
endif

# The routed layout extracted from its DEF by the same extractor, rules and
# cut resistances as sign-off, whose parasitics then replace the router's
# own, and timed on them. The router reads 15 to 18% more wire capacitance,
# so its repairs keep that as a setup guard band (run record 12).
.PHONY: finish-timing
finish-timing: $(BUILD)/finish/timing.log

$(BUILD)/finish/timing.log: $(BUILD)/finish/final.odb flow/extract.tcl flow/finish_timing.tcl
	$(STAGE_ENV) FINAL_DEF=$(@D)/final.def STAGE_DIR=$(@D) openroad -no_init -threads 4 -exit flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -30 $(@D)/extract.log; exit 1; }
	$(LAYOUT_ENV) STAGE_DIR=$(@D) $(ROUTER_RUN) flow/finish_timing.tcl > $(@D)/timing.log.new 2>&1 || { tail -30 $(@D)/timing.log.new; exit 1; }
	mv $(@D)/timing.log.new $@
	grep '^worst slack\|^tns' $@

# GDS from the final DEF, the kit's cell layouts and the SRAM layout
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
GDS_CELLS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

gds: $(BUILD)/gds/$(TOP).gds

$(BUILD)/gds/$(TOP).gds: $(BUILD)/finish/final.odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/finish/final.def -rd gds_file=$@ -rd lyt_file=$(PLATFORM)/sky130hd.lyt \
		-rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	grep '^gds:' $(@D)/gds.log

# hand-off views of a layout folder: GDS, abstract LEF, Liberty and SPEF at
# each corner, the netlist and the SDC of each mode
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES := func shift

# $(2) names the constraints folder of the revision
define handoff_views
	mkdir -p $(1)/views
	cp $(1)/gds/$(TOP).gds $(1)/views/$(TOP).gds
	for corner in $(HANDOFF_CORNERS); do \
	  $(LAYOUT_ENV) VIEW_CORNER=$$corner VIEW_CONSTRAINTS=$(2) FINAL_ODB=$(1)/finish/final.odb FINISH_DIR=$(1)/finish STAGE_DIR=$(1)/views \
	    $(ROUTER_RUN) flow/views.tcl > $(1)/views/views.$$corner.log 2>&1 || { tail -20 $(1)/views/views.$$corner.log; exit 1; }; \
	  grep '^views:' $(1)/views/views.$$corner.log; \
	done
	for mode in $(MODES); do \
	  $(LAYOUT_ENV) VIEW_MODE=$$mode VIEW_CONSTRAINTS=$(2) FINAL_ODB=$(1)/finish/final.odb STAGE_DIR=$(1)/views \
	    $(ROUTER_RUN) flow/view_sdc.tcl > $(1)/views/sdc.$$mode.log 2>&1 || { tail -20 $(1)/views/sdc.$$mode.log; exit 1; }; \
	  grep '^views:' $(1)/views/sdc.$$mode.log; \
	done
endef

views: fix-views eco-views g90-views

# Sign-off of the five levels (the grade's base revision hpv_90_fix last), one after the other since two side by side
# need more memory than the machine has: the frozen base, which is open on
# the counter erratum alone, the fixed and the ECO revision, and the 90 MHz
# grade. The own checks and proofs of the delivered revisions and of the
# grade run in one sequence beside that chain of sign-offs (they read the
# built layouts and write only their own folders), which brings a release
# run from about 6.5 to about 4.5 hours; the frozen base's own checks are
# release 1.2's, on the same layout.
SIGNOFF_ARGS ?=
FIX_PROOFS ?= fix-equiv counts-compare counts-equiv
ECO_PROOFS ?= eco-equiv eco-compare eco-lane-equiv eco-base-rule-units eco-base-rule
G90_PROOFS ?= g90-equiv g90-eco-equiv g90-lane-equiv g90-compare
G90F_PROOFS ?= g90f-equiv g90f-compare g90f-lane-equiv

signoff: $(BUILD)/gds/$(TOP).gds build/hpv_fix/gds/$(TOP).gds build/hpv_eco/gds/$(TOP).gds g90-gds g90f-gds
	@status=0; mkdir -p build/signoff; \
	( s=0; \
	  signoff run signoff/hpv.toml $(SIGNOFF_ARGS) > build/signoff/hpv.log 2>&1 || s=1; \
	  signoff run signoff/hpv_fix.toml $(SIGNOFF_ARGS) > build/signoff/hpv_fix.log 2>&1 || s=1; \
	  signoff run signoff/hpv_eco.toml $(SIGNOFF_ARGS) > build/signoff/hpv_eco.log 2>&1 || s=1; \
	  signoff run signoff/hpv_90.toml $(SIGNOFF_ARGS) > build/signoff/hpv_90.log 2>&1 || s=1; \
	  signoff run signoff/hpv_90_fix.toml $(SIGNOFF_ARGS) > build/signoff/hpv_90_fix.log 2>&1 || s=1; \
	  exit $$s ) & runs=$$!; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) -k --no-print-directory fix-checks eco-checks check-macros $(FIX_PROOFS) $(ECO_PROOFS) power-equiv power-compare sram-gate-proof || status=1; \
	$(MAKE) --no-print-directory sram-gate-netlist GATE_NETLIST=build/hpv_fix/finish/final.v GATE_SUFFIX=-fix || status=1; \
	$(MAKE) --no-print-directory sram-gate-netlist GATE_NETLIST=build/hpv_eco/finish/final.v GATE_SUFFIX=-eco || status=1; \
	$(MAKE) -k --no-print-directory g90-checks g90-macros $(G90_PROOFS) bal-lim-periods-netlists || status=1; \
	$(MAKE) --no-print-directory sram-gate-netlist GATE_NETLIST=build/hpv_90_spare/finish/final.v GATE_SUFFIX=-90 || status=1; \
	$(MAKE) -k --no-print-directory g90f-checks g90f-macros $(G90F_PROOFS) g90-base-layers || status=1; \
	$(MAKE) --no-print-directory sram-gate-netlist GATE_NETLIST=build/hpv_90_fix/finish/final.v GATE_SUFFIX=-90-fix || status=1; \
	wait $$runs || status=1; \
	cat build/signoff/hpv.log build/signoff/hpv_fix.log build/signoff/hpv_eco.log build/signoff/hpv_90.log build/signoff/hpv_90_fix.log; \
	exit $$status

# clock arrivals, SRAM clocks among them, and utilization of the routed layout
check_routed = $(STAGE_ENV) CHECK_CORNER=$(1) CHECK_ODB=$(BUILD)/finish/final.odb CHECK_SPEF=$(BUILD)/finish/$(TOP).$(1).spef \
	$(ROUTER_RUN) scripts/check_routed.tcl > $(2) 2>&1

check-routed: $(BUILD)/finish/final.odb
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(call check_routed,$$corner,$(BUILD)/finish/check_routed.$$corner.log) || status=1; \
	  grep '^routed:\|^check:\|Error' $(BUILD)/finish/check_routed.$$corner.log; \
	done; exit $$status

# it must fail on a copy with one SRAM clocked straight from the port
check-routed-faults: $(BUILD)/finish/final.odb
	@if CHECK_INJECT=sram_early $(call check_routed,ff_n40C_1v95,$(BUILD)/finish/check_routed.fault.log); \
	then echo "check-faults: FAIL check-routed passed an SRAM clocked from the port"; exit 1; fi
	@grep '^check: FAIL .*clk0 arrives' $(BUILD)/finish/check_routed.fault.log || { echo "check-faults: FAIL check-routed failed for another reason"; exit 1; }
	@echo "check-faults: PASS check-routed fails on an SRAM clocked from the port"

# doc/layout.png is generated here from the delivered base revision's final
# DEF, at 4 um a pixel
PICTURE_LAYOUT ?= build/hpv_fix
PICTURE_PNG ?= doc/layout.png

layout-picture: $(PICTURE_LAYOUT)/finish/final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_LAYOUT)/finish/final.def PICTURE_PNG=$(PICTURE_PNG) PICTURE_RESOLUTION=4 \
		openroad -no_init -exit scripts/picture.tcl > $(PICTURE_LAYOUT)/finish/picture.log 2>&1 || { tail -20 $(PICTURE_LAYOUT)/finish/picture.log; exit 1; }

# the flow's 100 worst setup (ss) and hold (ff) endpoints against a sign-off
# run's timing reports of the same layout
CORRELATE_SIGNOFF ?= build/signoff/$(notdir $(BUILD))/timing

.PHONY: correlate
correlate: $(BUILD)/finish/final.odb
	@$(STAGE_ENV) SLACK_SDC=$(CONSTRAINTS_DIR)/func.sdc SLACK_TSV=$(BUILD)/finish/slack_endpoints.tsv \
		$(ROUTER_RUN) scripts/slack_endpoints.tcl > $(BUILD)/finish/slack_endpoints.log 2>&1 || { tail -20 $(BUILD)/finish/slack_endpoints.log; exit 1; }
	@python3 scripts/slack_compare.py --flow $(BUILD)/finish/slack_endpoints.tsv --signoff $(CORRELATE_SIGNOFF) > $(BUILD)/finish/correlate.txt
	@grep '^worst\|^gap over' $(BUILD)/finish/correlate.txt

# digests of each level's final DEF and GDS, the GDS's write times blanked,
# to compare a rebuild with a recorded run
.PHONY: digests digests-faults
# hpv_90_fix stands for the 90 MHz grade's base masks: its final DEF and
# GDS (write times aside) must keep the digests recorded in release 1.8.
# $(1) build folder, $(2) recorded DEF digest, $(3) recorded GDS digest
DIGEST_BUILD ?= build/hpv_90_fix
G90F_GDS_DIGEST := grade90/hpv_90_fix.gds.sha256
held_digests = def=$$(sha256sum $(1)/finish/final.def | cut -d' ' -f1); \
	gds=$$(python3 scripts/gds_digest.py $(1)/gds/$(TOP).gds | cut -d' ' -f1); \
	if [ -z "$$def" ] || [ -z "$$gds" ]; then echo "digests: FAIL no digest of $(1)"; exit 1; fi; \
	if [ "$$def" = "$$(cat $(2))" ] && [ "$$gds" = "$$(cat $(3))" ]; then echo "digests: PASS $(1) keeps the recorded base-mask digests"; \
	else echo "digests: FAIL $(1): DEF $$def, recorded $$(cat $(2)); GDS $$gds, recorded $$(cat $(3))"; exit 1; fi

digests:
	@sha256sum build/hpv/finish/final.def build/hpv_fix/finish/final.def build/hpv_eco/finish/final.def build/hpv_90_fix/finish/final.def build/hpv_90_spare/finish/final.def
	@python3 scripts/gds_digest.py build/hpv/gds/$(TOP).gds build/hpv_fix/gds/$(TOP).gds build/hpv_eco/gds/$(TOP).gds build/hpv_90_fix/gds/$(TOP).gds build/hpv_90_spare/gds/$(TOP).gds
	@$(call held_digests,$(DIGEST_BUILD),$(G90F_DIGEST),$(G90F_GDS_DIGEST))

# it must fail on a recorded GDS digest with every hex digit moved on by one
digests-faults:
	@mkdir -p build/faults
	tr '0-9a-f' '1-9a-f0' < $(G90F_GDS_DIGEST) > build/faults/hpv_90_fix.gds.sha256
	@if ( $(call held_digests,$(DIGEST_BUILD),$(G90F_DIGEST),build/faults/hpv_90_fix.gds.sha256) ); then \
	  echo "check-faults: FAIL digests took a wrong recorded GDS digest"; exit 1; \
	else echo "check-faults: PASS digests refuses a wrong recorded GDS digest"; fi

# routed loop slack at ss for every lane, and the free sites of the K region
loop-slack: $(BUILD)/finish/final.odb
	@$(STAGE_ENV) LOOP_ODB=$(BUILD)/finish/final.odb LOOP_SPEF=$(BUILD)/finish/$(TOP).ss_100C_1v60.spef \
		$(ROUTER_RUN) scripts/loop_slack.tcl > $(BUILD)/finish/loop_slack.log 2>&1 || { tail -20 $(BUILD)/finish/loop_slack.log; exit 1; }
	@grep '^loop:' $(BUILD)/finish/loop_slack.log

# slack at ss by group, loops by lane kind, with the logic's and the
# placement's share of each loop path, utilization over the L and the
# density of each lane region: on the placement or, with BUDGET_STAGE=finish,
# on the routed layout with its parasitics
BUDGET_STAGE ?= place
budget_odb = $(if $(filter finish,$(BUDGET_STAGE)),$(BUILD)/finish/final.odb,$(BUILD)/place/place.odb)

budget: $(budget_odb)
	@$(STAGE_ENV) BUDGET_ODB=$(budget_odb) $(if $(filter finish,$(BUDGET_STAGE)),BUDGET_SPEF=$(BUILD)/finish/$(TOP).ss_100C_1v60.spef) \
		$(ROUTER_RUN) scripts/budget.tcl > $(BUILD)/$(BUDGET_STAGE)/budget.log 2>&1 || { tail -20 $(BUILD)/$(BUDGET_STAGE)/budget.log; exit 1; }
	@grep '^budget:' $(BUILD)/$(BUDGET_STAGE)/budget.log

# worst setup (ss) and hold (ff) path of each group: loop, streams, AHB,
# outputs, SRAMs, crossings and resets
path-groups: $(BUILD)/finish/final.odb
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE_ENV) PATH_CORNER=$$corner PATH_ODB=$(BUILD)/finish/final.odb PATH_SPEF=$(BUILD)/finish/$(TOP).$$corner.spef \
	    $(ROUTER_RUN) scripts/path_groups.tcl > $(BUILD)/finish/path_groups.$$corner.log 2>&1 || { tail -20 $(BUILD)/finish/path_groups.$$corner.log; exit 1; }; \
	  grep '^paths:' $(BUILD)/finish/path_groups.$$corner.log; \
	done

# late change
include eco/eco.mk

# the 90 MHz grade
include grade90/grade90.mk

# proofs of surviving mutants
include tests/mutants/mutants.mk

# power of a sign-off run by group: clock tree by cell and level, gated
# groups with their enable duty, logic by unit, SRAMs by port activity
POWER_RUN ?= build/signoff/hpv
POWER_NETLIST ?= $(BUILD)/finish/final.v

.PHONY: power-report power-report-faults

power-report:
	@mkdir -p build/power
	python3 scripts/power_report.py $(POWER_RUN) $(POWER_NETLIST) > build/power/report.txt
	@sed -n '2,10p' build/power/report.txt

# it must stop on a power table with a line cut short
power-report-faults:
	@rm -rf build/power/fault && mkdir -p build/power/fault/power build/power/fault/activity
	@cp $(POWER_RUN)/activity/activity.tcl build/power/fault/activity/
	@sed '1000s/\t[^\t]*$$//' $(POWER_RUN)/power/instances.tsv > build/power/fault/power/instances.tsv
	@if python3 scripts/power_report.py build/power/fault $(POWER_NETLIST) > build/power/fault/report.txt 2>&1; \
	then echo "check-faults: FAIL power-report read a cut line"; exit 1; fi
	@grep -q 'FAIL power table line 1000' build/power/fault/report.txt || { cat build/power/fault/report.txt; exit 1; }
	@echo "check-faults: PASS power-report stops on a cut line"

# every bench run on the RTL of release 1.0 and on this RTL: each output of
# the design agrees cycle for cycle
.PHONY: power-compare power-compare-faults

power-compare:
	tests/power/compare_release.sh

# it must tell a slower clock apart, and the release's SRAM clocks, which
# run in cycles that select no SRAM, must fail the clock check
power-compare-faults:
	@if OUT=build/power/compare-faults tests/power/compare_release.sh faults; then echo "check-faults: PASS power-compare tells a different run apart"; \
	else echo "check-faults: FAIL power-compare missed a different run"; exit 1; fi
	@grep -q '^SRAMCLOCK FAIL' build/power/compare-faults/*.release.log && echo "check-faults: PASS the SRAM clock check fails on the release RTL" || \
	{ echo "check-faults: FAIL the SRAM clock check passed the release RTL"; exit 1; }

# each SRAM's clk0 against the clock gate of the stage that owns it, on the
# whole RTL; it must fail on a gate enabled by csb alone, on one enabled by
# another stage's advance and on a gate cell without its latch
.PHONY: sram-gate-proof sram-gate-proof-faults

sram-gate-proof:
	@tests/formal/sram_gate.sh

sram-gate-proof-faults:
	@OUT=build/sram-gate-faults tests/formal/sram_gate.sh faults

# the same on a flat netlist, by default the routed one; its fault copy
# enables the second streak store's gate by the descreen's advance copy
GATE_NETLIST ?= $(BUILD)/finish/final.v

.PHONY: sram-gate-netlist sram-gate-netlist-faults

sram-gate-netlist:
	@OUT=build/sram-gate-netlist$(GATE_SUFFIX) tests/formal/sram_gate.sh netlist $(GATE_NETLIST)

sram-gate-netlist-faults:
	@OUT=build/sram-gate-netlist-faults tests/formal/sram_gate.sh netlist-faults $(GATE_NETLIST)

# the gated FIFOs against release 1.0's, clock gates read as enables
.PHONY: power-equiv power-equiv-faults

power-equiv:
	tests/power/equiv_units.sh

power-equiv-faults:
	@if OUT=build/power/equiv-faults tests/power/equiv_units.sh faults; then echo "check-faults: FAIL power-equiv passed a FIFO writing the wrong entry"; exit 1; \
	else echo "check-faults: PASS power-equiv fails on a FIFO writing the wrong entry"; fi

# the bench must fail on each broken copy of the RTL: one copy a fault in
# tests/cases/bench_faults.json, and one copy with every fault of
# tests/cases/bench_faults_switched.json built in, each switched on alone
.PHONY: bench-faults

bench-faults:
	@tests/faults/bench_faults.sh
	tests/bench/faults.sh

# the bridge_reset run on the base revision's patched sources, and the same
# bench with the frozen base's bridge, which must fail
.PHONY: bench-bridge bench-bridge-faults align-sweep

bench-bridge: fix-source
	tests/bench/bridge_probe.sh $(FIX)/source

bench-bridge-faults: fix-source
	@if tests/bench/bridge_probe.sh $(FIX)/source faults; then echo "check-faults: PASS bench-bridge fails with the frozen base's bridge"; \
	else echo "check-faults: FAIL bench-bridge passed the frozen base's bridge"; exit 1; fi

# the edge balances and the settling of the alignment loop on the model
# alone, from which the reset values of EDGE_MIN and BAL_LIM are taken
align-sweep: fix-source
	OUT=build/align-sweep $(FIX)/source/tests/bench/align_sweep.sh

# late change: the patched sources, their synthesis, and the change made on
# the signed-off base layout

ECO := build/hpv_eco
ECO_BASE := build/hpv
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell git ls-files rtl model tb tests 2>/dev/null || find rtl model tb tests -type f | sort) design.json $(CONSTRAINTS)

.PHONY: eco-source eco-synth eco-equiv eco-layout eco-gds eco-views eco-checks check-macros check-macros-faults

# With BUILD=$(ECO) the base rules name the same files, so these rules stand
# only in a normal call, and the checks there use what is built.
ifneq ($(BUILD),$(ECO))

# patched copy of the sources, with a design file and constraints that point
# into it
eco-source: $(ECO)/source/design.json

$(ECO)/source/inputs.sha: FORCE
	@$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) scripts/source_design.py)

$(ECO)/source/design.json: $(ECO)/source/inputs.sha
	rm -rf $(addprefix $(ECO)/source/,rtl model tb tests constraints design.json)
	cp -r rtl model tb tests constraints design.json $(ECO)/source/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -d $(ECO)/source -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i 's#^source constraints/#source $(ECO)/source/constraints/#' $(ECO)/source/constraints/*.sdc
	python3 scripts/source_design.py $@ $(ECO)/source

# synthesis of the patched RTL, with the base's script and options
eco-synth: $(ECO)/synth/$(TOP).v

$(ECO)/synth/inputs.sha: $(ECO)/source/design.json FORCE
	@$(call stamp,$(ECO)/source/inputs.sha $(SYNTH_FILES) $(CONSTRAINTS))

$(ECO)/synth/$(TOP).v: $(ECO)/synth/inputs.sha
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $(ECO)/source/design.json > $(ECO)/synth/files.txt
	$(SYNTH_RUN) $(ECO)/synth $(TOP) $(ECO)/synth/files.txt > $(ECO)/synth/synth.log 2>&1 || { tail -30 $(ECO)/synth/synth.log; exit 1; }
	python3 scripts/cell_count.py $@ $(CELL_LIB) $(SRAM) | tee $(ECO)/synth/cells.txt

# equivalence of the changed layout's netlist with the patched RTL
eco-equiv: $(ECO)/finish/final.odb $(ECO)/synth/$(TOP).v
	$(EQUIV_RUN) $(ECO)/equiv/final $(ECO)/synth/files.txt $(ECO)/finish/final.v $(ECO)/synth/stages scan

# the SRAM views of the base, where the checks look for them
$(ECO)/lib/%: $(ECO_BASE)/lib/%
	mkdir -p $(@D)
	cp $< $@

# the change on the routed base, then fill, netlist and parasitics per corner
eco-layout: $(ECO)/finish/final.odb

$(ECO)/finish/inputs.sha: $(ECO_BASE)/finish/final.odb $(ECO)/synth/$(TOP).v FORCE
	@$(call stamp,$(ECO_BASE)/finish/final.odb $(foreach corner,$(VIEW_CORNERS),$(ECO_BASE)/finish/$(TOP).$(corner).spef) \
	  $(ECO)/source/inputs.sha $(ECO)/synth/$(TOP).v $(LAYOUT_COMMON) flow/late_change.tcl)

$(ECO)/finish/final.odb: $(ECO)/finish/inputs.sha $(ECO)/lib/$(SRAM).lib $(ECO)/lib/$(SRAM).lef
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

# the own checks on the changed layout; -o keeps make from rebuilding it by the base rules
eco-checks: $(ECO)/finish/final.odb
	@status=0; \
	$(MAKE) --no-print-directory scan-sim reset-sim CHECK_NETLIST=$(ECO)/finish/final.v CHECKS=$(ECO)/checks || status=1; \
	$(MAKE) --no-print-directory check-routed BUILD=$(ECO) -o $(ECO)/finish/final.odb || status=1; \
	exit $$status

# the nine SRAMs keep their names, places and orientations
check-macros: $(ECO)/finish/final.odb
	python3 scripts/check_macros.py $(ECO_BASE)/finish/final.def $(ECO)/finish/final.def

# it must fail on a copy with one SRAM moved by a site
check-macros-faults: $(ECO)/finish/final.odb
	@mkdir -p $(ECO)/faults
	@python3 scripts/check_macros.py --inject move $(ECO)/finish/final.def $(ECO)/faults/sram_moved.def
	@if python3 scripts/check_macros.py $(ECO_BASE)/finish/final.def $(ECO)/faults/sram_moved.def; \
	then echo "check-faults: FAIL check-macros passed a moved SRAM"; exit 1; fi
	@echo "check-faults: PASS check-macros fails on a moved SRAM"

endif

# every base bench run, cycle for cycle, on the base RTL and on the patched
# RTL with RND at its reset value; and a run that differs must be told apart
.PHONY: eco-compare eco-compare-faults

eco-compare:
	tests/eco/compare_base.sh

eco-compare-faults:
	@if tests/eco/compare_base.sh faults; then echo "check-faults: PASS eco-compare tells a different run apart"; \
	else echo "check-faults: FAIL eco-compare missed a different run"; exit 1; fi

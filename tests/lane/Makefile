ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/ed/lane
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref

MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LANE ?= hpv_ed_lane
IN_ROW_CARRY ?= 0
RTL := $(addprefix $(ROOT)/rtl/,hpv_clock_gate.v hpv_sram_512x32.v hpv_spare_tie.v hpv_err_store.v $(LANE).v hpv_ed_colorant.v)
BENCH := $(ROOT)/tests/lane/hpv_ed_colorant_tb.sv
FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module hpv_ed_colorant_tb

all: run

$(BUILD)/rows%/Vhpv_ed_colorant_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(FLAGS) -GROWS_IN_FLIGHT=$* -GIN_ROW_CARRY=$(IN_ROW_CARRY) -Mdir $(BUILD)/rows$* $(MODELS) $(RTL) $(BENCH) > $(BUILD)/rows$*.log 2>&1

# the SRAM model reports every access; only the result lines are kept
run: $(BUILD)/rows4/Vhpv_ed_colorant_tb $(BUILD)/rows2/Vhpv_ed_colorant_tb
	@pass=0; fail=0; \
	while read rows args; do \
	  case "$$rows" in ''|'#'*) continue;; esac; \
	  result=$$($(BUILD)/rows$$rows/Vhpv_ed_colorant_tb $$args | grep -E '^(ERROR|LANE|bands)'); \
	  echo "rows $$rows $$args: $$(echo "$$result" | tail -1)"; \
	  case "$$result" in *"LANE PASS"*) pass=$$((pass+1));; *) fail=$$((fail+1)); echo "$$result" | head -5;; esac; \
	done < $(ROOT)/tests/lane/cases; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

clean:
	rm -rf $(BUILD)

.PHONY: all run clean

# the bench must catch one flipped pixel bit
wrong: $(BUILD)/rows4/Vhpv_ed_colorant_tb
	@$(BUILD)/rows4/Vhpv_ed_colorant_tb +seed=1 +bands=4 +wrong=3000 | grep -E '^(ERROR|LANE)'; \
	$(BUILD)/rows4/Vhpv_ed_colorant_tb +seed=1 +bands=4 +wrong=3000 | grep -q 'LANE FAIL'

.PHONY: wrong

SHELL  := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD  ?= build
# Seed 4 is the committed seed, chosen in runs/pnr_closure.md.
SEED   ?= 4
SEEDS  := $(SEED) $(filter-out $(SEED),1 2 3 4)
TOP    := mdf_top
LPF    := constraints/mdf.lpf
PYTHON ?= python3
STAMP  := $(PYTHON) scripts/stamp.py
export TMPDIR ?= /tmp
# Yosys 0.69 crashed with a segfault in its threaded opt_clean on the full design in three
# runs of five, with any stack limit, so it runs single-threaded.
export YOSYS_MAX_THREADS := 1

# SOURCES
RTL_PKG := rtl/mdf_pkg.sv
RTL     := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(shell find rtl -name '*.sv')))
RTL_INC := $(sort $(shell find rtl -name '*.svh'))
PRIMS   := $(sort $(wildcard sim/primitives/*.v sim/primitives/*.sv))
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

SYNTH_DIR := $(BUILD)/synth
PACK_DIR  := $(BUILD)/pack
PNR_DIR   := $(BUILD)/pnr
JSON      := $(SYNTH_DIR)/$(TOP).json
NETLIST   := $(SYNTH_DIR)/$(TOP)_netlist.v
DEVICE    := --85k --package CABGA554 --speed 7

TB_DIR    := $(BUILD)/tb
TB_CASES  := $(PYTHON) sim/tb/run_cases.py --cases tests/cases

# TESTBENCH BUILDS
# Verilator's C++ goes through ccache where it is installed. Paths are taken relative to the
# folder that holds both the tree and build/, and every planted-bug tree under build/mutants
# has the same layout, so a mutant recompiles only the files that its change reaches. A
# planted-bug tree's own make keeps the cache and base folder of the make that started it.
ifneq ($(shell command -v ccache),)
BUILD_REAL := $(realpath $(BUILD))
export OBJCACHE := ccache
export CCACHE_DIR ?= $(abspath $(BUILD))/ccache
export CCACHE_BASEDIR ?= $(if $(filter $(CURDIR)/%,$(BUILD_REAL)),$(CURDIR),$(BUILD_REAL))
export CCACHE_NOHASHDIR := 1
endif

need = @for file in $(1); do test -e $$file || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: fourstate-selftest unit sim-quick all lint lint-verilator lint-slang synth pack pnr pnr-seeds placement bit timing-check ooc-all \
        model check-pins sim sim-full coverage netlist-smoke icarus-4state flow-check \
        flow-selftest mutation-check ci release clean

all: ci

# LINT
lint: lint-verilator lint-slang

lint-verilator:
	$(call need,$(RTL_PKG) rtl/$(TOP).sv)
	@mkdir -p $(BUILD)/lint
	@echo "lint: verilator -Wall, $(words $(RTL) $(PRIMS)) files"
	@$(STAMP) $(BUILD)/lint/verilator.stamp --in $(RTL) $(RTL_INC) $(PRIMS) --log $(BUILD)/lint/verilator.log -- \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(TOP) $(RTL) $(PRIMS)

lint-slang:
	$(call need,$(RTL_PKG) rtl/$(TOP).sv)
	@mkdir -p $(BUILD)/lint
	@echo "lint: yosys read_slang, $(words $(RTL)) files"
	@$(STAMP) $(BUILD)/lint/slang.stamp --in $(RTL) $(RTL_INC) syn/read_rtl.tcl syn/lint.tcl -- \
	  env RTL_FILES="$(RTL)" SCRATCH_DIR=$(BUILD)/lint yosys -q -l $(BUILD)/lint/slang.log -c syn/lint.tcl \
	  || { grep -E '(error|warning):|ERROR|Warning' $(BUILD)/lint/slang.log | head -100; exit 1; }

# SYNTHESIS
synth:
	$(call need,$(RTL_PKG) rtl/$(TOP).sv)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: yosys synth_ecp5, log in $(SYNTH_DIR)/yosys.log"
	@$(STAMP) $(SYNTH_DIR)/stamp --in $(RTL) $(RTL_INC) syn/read_rtl.tcl syn/synth.tcl \
	  --out $(JSON) $(NETLIST) $(SYNTH_DIR)/stat.json -- \
	  env RTL_FILES="$(RTL)" SCRATCH_DIR=$(SYNTH_DIR) SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c syn/synth.tcl \
	  || { grep -E '(error|warning):|ERROR' $(SYNTH_DIR)/yosys.log | head -100; exit 1; }
	$(PYTHON) scripts/utilization.py $(SYNTH_DIR)/stat.json | tee $(SYNTH_DIR)/utilization.txt

# PLACE AND ROUTE
pack: synth
	$(call need,$(LPF))
	@mkdir -p $(PACK_DIR)
	@echo "pack: nextpnr-ecp5 --pack-only, log in $(PACK_DIR)/nextpnr.log"
	@$(STAMP) $(PACK_DIR)/stamp --in $(JSON) $(LPF) --out $(PACK_DIR)/nextpnr.log -- \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(JSON) --pack-only -q -l $(PACK_DIR)/nextpnr.log
	@sed -n '/utilisation before packing/,/Total DFFs/p' $(PACK_DIR)/nextpnr.log

# One run per seed. A run that misses timing still keeps its report, and timing-check judges it.
# The placement is not bound to regions, because nextpnr's refinement moves bound cells out of
# them (runs/floorplan_regions.md). The spans are listed against the regions of doc/floorplan.rst.
pnr-run-%: pack
	@mkdir -p $(PNR_DIR)/seed$*
	@echo "pnr: seed $*, log in $(PNR_DIR)/seed$*/nextpnr.log"
	@$(STAMP) $(PNR_DIR)/seed$*/stamp --in $(JSON) $(LPF) syn/pnr.sh --out $(PNR_DIR)/seed$*/report.json -- \
	  syn/pnr.sh $(PNR_DIR)/seed$* $(DEVICE) --placer static --lpf $(LPF) --json $(JSON) --seed $*
	$(PYTHON) scripts/floorplan.py --spans $(PNR_DIR)/seed$*/routed.json > $(PNR_DIR)/seed$*/floorplan.txt

# The crossing check runs even when timing fails, and the rule fails if either fails.
pnr: pnr-run-$(SEED)
	$(PYTHON) scripts/timing_check.py --clocks syn/clocks.tsv $(PNR_DIR)/seed$(SEED) \
	  | tee $(PNR_DIR)/seed$(SEED)/timing.txt; timing=$$?; \
	  $(PYTHON) scripts/cdc_check.py $(PNR_DIR)/seed$(SEED) | tee $(PNR_DIR)/seed$(SEED)/cdc.txt && exit $$timing

timing-check:
	$(PYTHON) scripts/timing_check.py --clocks syn/clocks.tsv $(PNR_DIR)/seed$(SEED); timing=$$?; \
	  $(PYTHON) scripts/cdc_check.py $(PNR_DIR)/seed$(SEED) && exit $$timing

# nextpnr uses one core, so the seeds run side by side.
pnr-seeds: pack
	-$(MAKE) --no-print-directory -k -j4 $(addprefix pnr-run-,$(SEEDS))
	$(PYTHON) scripts/timing_check.py --clocks syn/clocks.tsv --others-needed 1 \
	  $(addprefix $(PNR_DIR)/seed,$(SEEDS)) | tee $(PNR_DIR)/seeds.txt; timing=$$?; \
	  $(PYTHON) scripts/cdc_check.py --others-needed 1 $(addprefix $(PNR_DIR)/seed,$(SEEDS)) \
	  | tee $(PNR_DIR)/cdc.txt && exit $$timing

placement: pnr-run-$(SEED)
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/seed$(SEED)/placement.png \
	  --title "seed $(SEED)"

bit: pnr
	$(STAMP) $(PNR_DIR)/bit.stamp --in $(PNR_DIR)/seed$(SEED)/$(TOP).config --out $(PNR_DIR)/$(TOP).bit -- \
	  ecppack --compress $(PNR_DIR)/seed$(SEED)/$(TOP).config $(PNR_DIR)/$(TOP).bit

# OUT-OF-CONTEXT UNITS
# Each unit is timed alone about a third faster than its clock.
OOC_UNITS := mdf_lookup mdf_stats mdf_parser mdf_arbiter mdf_host_regs mdf_repack mdf_tx_mac mdf_rx_mac
OOC_CLOCKS_mdf_lookup  := clk=133
OOC_CLOCKS_mdf_stats   := clk=133
OOC_CLOCKS_mdf_parser  := clk=133
OOC_CLOCKS_mdf_arbiter := clk=133
# The register file stands for the host, whose QSPI I/O registers cannot be packed without pins.
OOC_CLOCKS_mdf_host_regs := clk=133
OOC_CLOCKS_mdf_repack  := clk=133 tx_clk=166
OOC_CLOCKS_mdf_tx_mac  := tx_clk=166
OOC_CLOCKS_mdf_rx_mac  := rx_clk=166 clk=133

ooc-%:
	$(call need,$(RTL_PKG))
	@test -n "$(OOC_CLOCKS_$*)" || { echo "ooc-$*: no clock table for unit $*"; exit 1; }
	@mkdir -p $(BUILD)/ooc/$*
	@$(STAMP) $(BUILD)/ooc/$*/synth.stamp --in $(RTL) $(RTL_INC) syn/read_rtl.tcl syn/synth_ooc.tcl \
	  --out $(BUILD)/ooc/$*/$*.json -- \
	  env RTL_FILES="$(RTL)" SCRATCH_DIR=$(BUILD)/ooc/$* SYNTH_DIR=$(BUILD)/ooc/$* TOP=$* \
	  yosys -q -l $(BUILD)/ooc/$*/yosys.log -c syn/synth_ooc.tcl \
	  || { grep -E '(error|warning):|ERROR' $(BUILD)/ooc/$*/yosys.log | head -100; exit 1; }
	@echo "ooc: $* at $(OOC_CLOCKS_$*) MHz, log in $(BUILD)/ooc/$*/nextpnr.log"
	@$(STAMP) $(BUILD)/ooc/$*/pnr.stamp --in $(BUILD)/ooc/$*/$*.json syn/pnr.sh syn/ooc_clocks.py \
	  --out $(BUILD)/ooc/$*/report.json -- \
	  env OOC_CLOCKS="$(OOC_CLOCKS_$*)" syn/pnr.sh $(BUILD)/ooc/$* $(DEVICE) --out-of-context --placer static \
	  --json $(BUILD)/ooc/$*/$*.json --pre-pack syn/ooc_clocks.py --seed $(SEED)
	$(PYTHON) scripts/timing_check.py $(addprefix --clock ,$(OOC_CLOCKS_$*)) $(BUILD)/ooc/$* \
	  | tee $(BUILD)/ooc/$*/timing.txt

ooc-all:
	$(MAKE) --no-print-directory -k -j7 $(addprefix ooc-,$(OOC_UNITS))

# CHECKS
model:
	$(call need,model/Makefile)
	$(MAKE) -C model

check-pins:
	$(call need,scripts/check_pins.py tests/cases/pins/run_cases.py)
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) tests/cases/pins/run_cases.py

flow-check:
	$(PYTHON) scripts/check_flow.py

flow-selftest:
	$(PYTHON) tests/cases/flow/run_cases.py

# SIMULATION
sim:
	$(call need,sim/tb/build.sh sim/tb/run_cases.py)
	sim/tb/build.sh $(TB_DIR)/rtl
	$(TB_CASES) --tb $(TB_DIR)/rtl/tb --mode ci --logs $(TB_DIR)/rtl/logs

# The planted-bug check runs these cases on each mutant: the smoke case loads the whole path,
# the next two reach the resynchronization and session rules, and the others have TYPE_PORTS
# writes, single and in bursts, refused while the ports build their first template after a core
# reset. apply_queue_full switches a port's template while all 32 header slots hold frames of
# the old one, the one case that frees an area too early. The integrity cases reach the template
# report and the header slot stop, which no other case of this set fails. A mutant that hangs a
# case is caught by the time-out.
SIM_QUICK_CASES := smoke r5_header_seq m4_session_jump_resync mask_refused_after_reset \
                   mask_burst_after_reset_0 mask_burst_after_reset_110 mask_burst_after_reset_220 \
                   apply_queue_full integrity_template integrity_slot_length integrity_slot_area

sim-quick:
	$(call need,sim/tb/build.sh sim/tb/run_cases.py)
	sim/tb/build.sh $(TB_DIR)/rtl
	$(TB_CASES) --tb $(TB_DIR)/rtl/tb --timeout 180 --logs $(TB_DIR)/rtl/logs-quick $(SIM_QUICK_CASES)

# Unit testbenches, one folder each with its run.sh, every one exits non-zero on a failure.
UNITS := $(sort $(patsubst sim/unit/%/run.sh,%,$(wildcard sim/unit/*/run.sh)))

unit-%:
	@mkdir -p $(BUILD)
	@start=$$(date +%s); \
	if BUILD=$(abspath $(BUILD)) bash sim/unit/$*/run.sh > $(BUILD)/unit-$*.log 2>&1; then \
	  echo "PASS unit $* [$$(( $$(date +%s) - start )) s]"; \
	else \
	  tail -20 $(BUILD)/unit-$*.log; echo "FAIL unit $* [$$(( $$(date +%s) - start )) s]"; exit 1; \
	fi

# The benches run side by side, and each one's log is shown when it fails.
unit:
	@test -n "$(UNITS)" || { echo "unit: no testbench under sim/unit"; exit 1; }
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory -k -j$(words $(UNITS)) --output-sync=target $(addprefix unit-,$(UNITS)) \
	  | tee $(BUILD)/unit.log; \
	passed=$$(grep -c '^PASS unit' $(BUILD)/unit.log); \
	echo "unit: $$passed passed, $$(( $(words $(UNITS)) - passed )) failed"; \
	[ $$passed = $(words $(UNITS)) ]

sim-full:
	$(call need,sim/tb/build.sh sim/tb/run_cases.py)
	sim/tb/build.sh $(TB_DIR)/rtl
	$(TB_CASES) --tb $(TB_DIR)/rtl/tb --mode all --logs $(TB_DIR)/rtl/logs-full

coverage:
	$(call need,sim/tb/build.sh sim/tb/run_cases.py sim/tb/coverage.py)
	@rm -rf $(TB_DIR)/coverage/data
	sim/tb/build.sh $(TB_DIR)/coverage rtl --coverage
	# A failing case still adds its coverage, so the lines are counted before the target fails.
	$(TB_CASES) --tb $(TB_DIR)/coverage/tb --mode all --logs $(TB_DIR)/coverage/logs \
	  --coverage-dir $(TB_DIR)/coverage/data; cases=$$?; \
	  $(PYTHON) sim/tb/coverage.py --data $(TB_DIR)/coverage/data --minimum 90 --report $(TB_DIR)/coverage/lines.txt \
	  && exit $$cases

# The netlist runs use the installed ECP5 cell models, the block RAM model of sim/fourstate
# (the installed DP16KD is an empty black box) and the I/O cell models of sim/primitives.
NETLIST_DIR   := $(BUILD)/netlist
NETLIST_CELLS := $(YOSYS_SHARE)/simcells.v $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh \
                 sim/fourstate/DP16KD.sv

netlist-smoke: synth
	$(call need,sim/tb/build.sh sim/tb/run_cases.py $(NETLIST_CELLS))
	@rm -rf $(NETLIST_DIR)/rtl && mkdir -p $(NETLIST_DIR)/rtl
	cp $(RTL_PKG) $(NETLIST) sim/fourstate/DP16KD.sv $(NETLIST_DIR)/rtl/
	mv $(NETLIST_DIR)/rtl/$(TOP)_netlist.v $(NETLIST_DIR)/rtl/$(TOP).sv
	# Verilator does not search the folder of an including file, so the nested cell files are named here.
	# The installed TRELLIS_IO tests its T input against z, which Verilator takes for a tristate
	# and rejects once a flop drives T, so the netlist build reads a copy without that test.
	sed 's/if (T === 1.bz) T_pd = 1.b0; else T_pd = T;/T_pd = T;/' $(YOSYS_SHARE)/ecp5/common_sim.vh \
	  > $(NETLIST_DIR)/rtl/common_sim.vh
	grep -q 'T_pd = T;$$' $(NETLIST_DIR)/rtl/common_sim.vh
	{ echo '`define NO_INCLUDES'; printf '`include "%s"\n' $(YOSYS_SHARE)/simcells.v \
	  $(abspath $(NETLIST_DIR))/rtl/common_sim.vh \
	  $(addprefix $(YOSYS_SHARE)/ecp5/,ccu2c_sim.vh cells_ff.vh cells_io.vh); } \
	  > $(NETLIST_DIR)/rtl/ecp5_cells.sv
	sim/tb/build.sh $(NETLIST_DIR)/tb $(NETLIST_DIR)/rtl
	$(TB_CASES) --tb $(NETLIST_DIR)/tb/tb --logs $(NETLIST_DIR)/logs smoke

# The four-state run reads its own netlist, synthesized with the PHY reset hold shortened to
# 2^9 ref_clk cycles so that the PHYs leave reset within the run. Nothing else differs.
FOURSTATE_PHY_HOLD := 9
FOURSTATE_SYNTH    := $(BUILD)/fourstate/synth
FOURSTATE_NETLIST  := $(FOURSTATE_SYNTH)/$(TOP)_netlist.v

icarus-4state:
	$(call need,$(RTL_PKG) rtl/$(TOP).sv sim/fourstate/tb_fourstate.sv $(NETLIST_CELLS))
	@mkdir -p $(FOURSTATE_SYNTH)
	@echo "icarus-4state: yosys synth_ecp5 with PHY_HOLD_LOG2=$(FOURSTATE_PHY_HOLD), log in $(FOURSTATE_SYNTH)/yosys.log"
	@$(STAMP) $(FOURSTATE_SYNTH)/stamp --in $(RTL) $(RTL_INC) syn/read_rtl.tcl syn/synth.tcl \
	  --out $(FOURSTATE_NETLIST) -- \
	  env RTL_FILES="$(RTL)" SCRATCH_DIR=$(FOURSTATE_SYNTH) SYNTH_DIR=$(FOURSTATE_SYNTH) TOP=$(TOP) \
	  TOP_PARAMETERS="PHY_HOLD_LOG2=$(FOURSTATE_PHY_HOLD)" \
	  yosys -q -l $(FOURSTATE_SYNTH)/yosys.log -c syn/synth.tcl \
	  || { grep -E '(error|warning):|ERROR' $(FOURSTATE_SYNTH)/yosys.log | head -100; exit 1; }
	iverilog -g2012 -o $(BUILD)/fourstate/tb.vvp -s tb_fourstate -Ptb_fourstate.PHY_HOLD_LOG2=$(FOURSTATE_PHY_HOLD) \
	  -I$(YOSYS_SHARE)/ecp5 sim/fourstate/tb_fourstate.sv $(FOURSTATE_NETLIST) $(NETLIST_CELLS) \
	  $(filter-out %/DP16KD.sv,$(PRIMS))
	vvp -n $(BUILD)/fourstate/tb.vvp | tee $(BUILD)/fourstate/vvp.log
	@grep -q '^fourstate: PASS' $(BUILD)/fourstate/vvp.log

# PLANTED BUGS
MUTATION_JOBS ?= $(shell nproc)

mutation-check:
	$(PYTHON) scripts/mutate.py check --jobs $(MUTATION_JOBS)

# CI AND RELEASE
# The steps share no files, so they all start at once, the longest first. Each step writes its
# own log, which is printed whole when the step ends, and the run fails if any step fails.
# Synthesis is single-threaded and the longest step, so it keeps its priority, and the other steps
# run at a lower one and take the cores it leaves.
CI_STEPS := mutation-check pack unit sim flow-selftest lint fourstate-selftest check-pins flow-check
CI_FIRST := pack
CLOSING  := ^([A-Za-z_-]+: )?[0-9]+ passed, [0-9]+ failed

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.result
	@$(MAKE) --no-print-directory -k -j$(words $(CI_STEPS)) --output-sync=target $(addprefix ci-,$(CI_STEPS)); \
	status=$$?; \
	echo; \
	for step in $(CI_STEPS); do \
	  cat $(BUILD)/ci/$$step.result 2>/dev/null || echo "ci: $$step FAILED, it did not finish"; \
	done; \
	exit $$status

ci-%:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(if $(filter $(CI_FIRST),$*),,nice -n 10) $(MAKE) --no-print-directory $* > $(BUILD)/ci/$*.log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then result=passed; else result="FAILED with status $$status"; fi; \
	result="$$result after $$(( $$(date +%s) - start )) s"; \
	echo "== $* $$result"; \
	cat $(BUILD)/ci/$*.log; \
	closing=$$(grep -E '$(CLOSING)' $(BUILD)/ci/$*.log | tail -1); \
	echo "ci: $* $$result$${closing:+, $$closing}" > $(BUILD)/ci/$*.result; \
	exit $$status

# The four-state bench must reject a top level with an undriven control output, one that
# releases its PHYs before the hold ends, and one whose PHY resets start unknown. Each stand-in
# must fail on its own check.
FOURSTATE_PLANTED := unknown_tx_ctl:unknown.control.output phy_reset_early:PHY.reset.samples \
                     phy_reset_unknown:PHY.reset.samples

fourstate-selftest:
	@mkdir -p $(BUILD)/fourstate-selftest
	@failed=0; \
	for planted in $(FOURSTATE_PLANTED); do \
	  name=$${planted%%:*}; message=$${planted#*:}; \
	  iverilog -g2012 -o $(BUILD)/fourstate-selftest/$$name.vvp -s tb_fourstate \
	    sim/fourstate/tb_fourstate.sv tests/cases/fourstate/$${name}_top.sv || exit 1; \
	  vvp -n $(BUILD)/fourstate-selftest/$$name.vvp > $(BUILD)/fourstate-selftest/$$name.log; \
	  if grep -q "^fourstate: FAIL.*$$message" $(BUILD)/fourstate-selftest/$$name.log; then \
	    echo "fourstate-selftest: $$name was caught"; \
	  else \
	    echo "fourstate-selftest: the bench did not fail $$name on its check"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed = 0 ]

release:
	@git diff --quiet HEAD && test -z "$$(git status --porcelain --untracked-files=normal)" || \
	  { echo "release: the checkout has changes, a release needs a clean checkout"; exit 1; }
	$(PYTHON) scripts/release.py --build $(BUILD) --seed $(SEED)

clean:
	rm -rf $(addprefix $(BUILD)/,lint synth pack pnr ooc tb netlist fourstate mutants release)

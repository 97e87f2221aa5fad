BUILD      ?= build
TOP        := sambar_top
DEVICE     := --85k --package CABGA756 --speed 8
SEED       ?= 1
SEEDS      ?= 1 2 3 4
IODB       ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

RTL_PKG    := rtl/common/sambar_pkg.sv $(filter-out rtl/common/sambar_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL        := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))
LINT_RULES := $(sort $(wildcard rtl/*/*.vlt)) sim/ecp5/lint.vlt
SIM_PRIMS  := $(sort $(wildcard sim/ecp5/*.sv))
# reset_copy instances of sambar_top, one per unit instance
RESET_COPIES := 45
STAGE      := python3 flow/stage.py

.PHONY: all ci lint test synth pack pnr release ooc model rates mutants clean

all: ci

# synthesis, the tests and the planted faults run side by side after lint
ci: lint
	$(MAKE) -k -j3 test pack mutants

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timescale 1ps/1ps --top-module $(TOP) \
	    $(LINT_RULES) $(RTL) $(SIM_PRIMS)
	@mkdir -p $(BUILD)/lint
	python3 flow/ecp5_cells.py $(BUILD)/lint/ecp5_cells.v
	yosys -q -l $(BUILD)/lint/elaborate.log -p 'read_slang $(BUILD)/lint/ecp5_cells.v $(RTL) --top $(TOP)'

test:
	python3 tests/run_all.py

$(BUILD)/constraints/$(TOP).lpf: doc/pins.rst flow/gen_lpf.py doc/clocks.rst
	@mkdir -p $(dir $@)
	python3 flow/gen_lpf.py doc/pins.rst $@ --iodb $(IODB)
	python3 flow/check_constraints.py $@ doc/pins.rst doc/clocks.rst

synth: $(BUILD)/constraints/$(TOP).lpf
	@mkdir -p $(BUILD)/synth
	python3 flow/ecp5_cells.py $(BUILD)/synth/ecp5_cells.v
	$(STAGE) $(BUILD)/synth/stamp --inputs $(RTL) $(BUILD)/synth/ecp5_cells.v flow/synth.ys \
	    --outputs $(BUILD)/synth/$(TOP).json -- \
	    "yosys -q -l $(BUILD)/synth/yosys.log -p 'read_slang $(BUILD)/synth/ecp5_cells.v $(RTL) --top $(TOP); script flow/synth.ys; write_json $(BUILD)/synth/$(TOP).json; tee -o $(BUILD)/synth/stat.txt stat'"
	python3 flow/check_ports.py $(BUILD)/synth/$(TOP).json $(TOP) $(BUILD)/constraints/$(TOP).lpf
	python3 flow/check_reset_copies.py $(BUILD)/synth/$(TOP).json $(TOP) --expect $(RESET_COPIES)

pack: synth
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(BUILD)/constraints/$(TOP).lpf \
	    --pack-only --log $(BUILD)/pack/nextpnr.log -q
	python3 flow/check_log.py pack $(BUILD)/pack/nextpnr.log

pnr: synth
	@mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) $(BUILD)/pnr/seed$(SEED)/stamp --inputs $(BUILD)/synth/$(TOP).json $(BUILD)/constraints/$(TOP).lpf \
	    flow/floorplan.py flow/placement_dump.py \
	    --outputs $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/placement.csv -- \
	    "PLACEMENT_CSV=$(BUILD)/pnr/seed$(SEED)/placement.csv nextpnr-ecp5 $(DEVICE) \
	    --json $(BUILD)/synth/$(TOP).json --lpf $(BUILD)/constraints/$(TOP).lpf \
	    --placer static --seed $(SEED) --pre-place flow/floorplan.py --post-route flow/placement_dump.py \
	    --ignore-rel-clk --detailed-timing-report --report $(BUILD)/pnr/seed$(SEED)/report.json \
	    --textcfg $(BUILD)/pnr/seed$(SEED)/$(TOP).config --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log -q" \
	    || echo "nextpnr failed, the checks below say why"
	-python3 flow/draw_placement.py $(BUILD)/pnr/seed$(SEED)/placement.csv $(BUILD)/pnr/seed$(SEED)/placement.png
	python3 flow/check_log.py route $(BUILD)/pnr/seed$(SEED)/nextpnr.log; route_status=$$?; \
	    python3 flow/check_crossings.py $(BUILD)/pnr/seed$(SEED)/report.json && exit $$route_status
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

release: synth
	$(MAKE) -k $(foreach s,$(SEEDS),pnr-seed-$(s)) -j4

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# one unit alone, out of context, at a third above its clock: make ooc UNIT=decode_lane SEED=n
UNIT       ?= decode_lane
OOC_FREQ_decode_lane     := 120
OOC_FREQ_inflate_engine  := 100
OOC_FREQ_page_scheduler  := 120
OOC_FREQ_combine_pack    := 120
OOC_FREQ_predicate_unit  := 120
OOC_FREQ_rx_core         := 200
OOC_FREQ_tx_core         := 200
OOC_FREQ_sram_core       := 200
OOC_FREQ_stream_counters := 67
OOC_FREQ_reg_bus         := 67
OOC_FREQ_reset_ctrl      := 67
OOC_FREQ_scan_track      := 67
FREQ       ?= $(OOC_FREQ_$(UNIT))

ooc:
	@mkdir -p $(BUILD)/ooc/$(UNIT)/seed$(SEED)
	$(STAGE) $(BUILD)/ooc/$(UNIT)/stamp --inputs $(RTL) flow/unit_stat.sh flow/ecp5_cells.py \
	    --outputs $(BUILD)/ooc/$(UNIT)/$(UNIT).json -- "bash flow/unit_stat.sh $(UNIT) $(BUILD)/ooc/$(UNIT)"
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/ooc/$(UNIT)/$(UNIT).json --out-of-context --placer static \
	    --freq $(FREQ) --seed $(SEED) --ignore-rel-clk --report $(BUILD)/ooc/$(UNIT)/seed$(SEED)/report.json \
	    --log $(BUILD)/ooc/$(UNIT)/seed$(SEED)/nextpnr.log -q
	python3 flow/check_log.py route $(BUILD)/ooc/$(UNIT)/seed$(SEED)/nextpnr.log
	grep -E "TRELLIS_COMB:|DP16KD:|Max frequency" $(BUILD)/ooc/$(UNIT)/seed$(SEED)/nextpnr.log | tail -4

model:
	$(MAKE) -C formal/murphi

# full-length rate runs, outside CI (about an hour on three cores)
rates:
	python3 tests/rates/run.py
	python3 tests/top/run.py --rate --wall 2400

mutants:
	python3 tests/mutants/run.py

clean:
	rm -rf $(BUILD)/*

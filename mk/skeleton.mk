# ============================================================================
# skeleton.mk  Top level: pins, synthesis, pack, place and route
# ============================================================================

SKEL        := $(BUILD)/skel
TRELLIS_DB  ?= /usr/local/share/trellis/database
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA756 --speed 8
SEED        ?= 1

TOP_RTL := rtl/link/link_phy.v rtl/link/link_sync.v rtl/link/link_fifo.v \
           rtl/clock/clock_tree.v rtl/clock/clock_control.v rtl/clock/reset_sync.v \
           rtl/clock/aon_regs.v rtl/clock/board_clocking.v \
           rtl/io/out_phy.v rtl/io/periph_placeholder.v rtl/top/l1trig_top.v

.PHONY: skel-lpf skel-synth skel-pack skel-pack-pll skel-pnr skel-external skel-pll clock-ooc pins-test plls-test timing-test

# ---------------------------------------------------------------------------
# Constraints, one file for both builds
# ---------------------------------------------------------------------------
skel-lpf:
	@mkdir -p $(SKEL)
	$(PYTHON) pins/gen_lpf.py $(SKEL)/pins.lpf
	cat $(SKEL)/pins.lpf flow/clocks.lpf flow/clocks_external.lpf > $(SKEL)/top.lpf

# ---------------------------------------------------------------------------
# Synthesis and pack of the production build (external edge clocks)
# ---------------------------------------------------------------------------
skel-synth: skel-lpf
	$(PYTHON) flow/stage.py --key $(SKEL)/synth.key --inputs $(TOP_RTL) --outputs $(SKEL)/top.json -- \
	  yosys -q -l $(SKEL)/synth.log -p "read_verilog $(TOP_RTL); synth_ecp5 -top l1trig_top -json $(SKEL)/top.json"

skel-pack: skel-synth
	$(NEXTPNR) --json $(SKEL)/top.json --lpf $(SKEL)/top.lpf --pack-only --log $(SKEL)/pack.log > /dev/null
	grep -q "Program finished normally" $(SKEL)/pack.log

# The PLL build, packed in CI so that its edge PLLs stay checked
skel-pack-pll: skel-lpf
	$(PYTHON) flow/stage.py --key $(SKEL)/synth_pll.key --inputs $(TOP_RTL) --outputs $(SKEL)/top_pll.json -- \
	  yosys -q -l $(SKEL)/synth_pll.log -p "read_verilog $(TOP_RTL); chparam -set EDGE_SOURCE \"PLL\" l1trig_top; \
	  synth_ecp5 -top l1trig_top -json $(SKEL)/top_pll.json"
	$(NEXTPNR) --json $(SKEL)/top_pll.json --lpf $(SKEL)/top.lpf --pack-only --log $(SKEL)/pack_pll.log > /dev/null
	grep -q "Program finished normally" $(SKEL)/pack_pll.log

# ---------------------------------------------------------------------------
# Place and route, outside CI: production build, then the PLL build
# ---------------------------------------------------------------------------
skel-pnr: skel-synth
	$(PYTHON) flow/stage.py --key $(SKEL)/pnr.key --inputs $(SKEL)/top.json $(SKEL)/top.lpf \
	  --outputs $(SKEL)/report.json $(SKEL)/pnr.log -- \
	  $(NEXTPNR) --json $(SKEL)/top.json --lpf $(SKEL)/top.lpf --placer static --seed $(SEED) \
	  --textcfg $(SKEL)/top.config --report $(SKEL)/report.json --log $(SKEL)/pnr.log --write $(SKEL)/placed.json
	$(PYTHON) flow/check_plls.py $(SKEL)/top.json $(SKEL)/pnr.log
	$(PYTHON) flow/check_timing.py $(SKEL)/report.json --log $(SKEL)/pnr.log --edge eclk_l --edge eclk_r
	ecppack --compress $(SKEL)/top.config $(SKEL)/top.bit

skel-external: skel-pnr

skel-pll: skel-pack-pll
	$(NEXTPNR) --json $(SKEL)/top_pll.json --lpf $(SKEL)/top.lpf --placer static --seed $(SEED) \
	  --textcfg $(SKEL)/top_pll.config --report $(SKEL)/report_pll.json --log $(SKEL)/pnr_pll.log > /dev/null
	$(PYTHON) flow/check_plls.py $(SKEL)/top_pll.json $(SKEL)/pnr_pll.log
	$(PYTHON) flow/check_timing.py $(SKEL)/report_pll.json --log $(SKEL)/pnr_pll.log --edge eclk_l --edge eclk_r
	ecppack --compress $(SKEL)/top_pll.config $(SKEL)/top_pll.bit

# ---------------------------------------------------------------------------
# Always-on registers and clock-loss controller out of context, outside CI
# ---------------------------------------------------------------------------
CLOCK_OOC := $(BUILD)/clock/ooc

clock-ooc:
	@mkdir -p $(CLOCK_OOC)
	for unit in aon_regs clock_control; do \
	  yosys -q -l $(CLOCK_OOC)/$$unit.synth.log -p "read_verilog rtl/link/link_sync.v rtl/clock/$$unit.v; \
	    synth_ecp5 -nowidelut -top $$unit -json $(CLOCK_OOC)/$$unit.json" && \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(SEED) \
	    --json $(CLOCK_OOC)/$$unit.json --pre-pack rtl/clock/clock_ooc.py --log $(CLOCK_OOC)/$$unit.log > /dev/null 2>&1 && \
	  $(PYTHON) flow/check_timing.py --hold $(CLOCK_OOC)/$$unit.log && \
	  grep "Max frequency for clock" $(CLOCK_OOC)/$$unit.log | tail -2 || exit 1; done

# ---------------------------------------------------------------------------
# Checks, each also run once on a bad input that must fail
# ---------------------------------------------------------------------------
pins-test: skel-synth
	$(PYTHON) pins/check_pins.py --database $(TRELLIS_DB) --netlist $(SKEL)/top.json
	$(PYTHON) pins/gen_pinout.py --database $(TRELLIS_DB) $(SKEL)/pinout.rst
	diff -q doc/pinout.rst $(SKEL)/pinout.rst
	$(PYTHON) pins/gen_handoff_pins.py --database $(TRELLIS_DB) --check doc/handoff_pins.rst
	@if $(PYTHON) pins/gen_handoff_pins.py --database $(TRELLIS_DB) --check tests/cases/handoff_pins/stale.rst \
	  > $(SKEL)/handoff_stale.log; then echo "pins-test: stale pin and bank plan accepted"; exit 1; fi
	@grep -q "differs from the pin table" $(SKEL)/handoff_stale.log || { cat $(SKEL)/handoff_stale.log; exit 1; }
	@echo "pins-test: stale pin and bank plan rejected as expected"
	@if $(PYTHON) pins/gen_handoff_pins.py --database $(TRELLIS_DB) --pins tests/cases/handoff_pins/split_outputs.csv \
	  $(SKEL)/handoff_split.rst > $(SKEL)/handoff_split.log 2>&1; then echo "pins-test: split output bank accepted"; exit 1; fi
	@grep -q "the plan needs one bank" $(SKEL)/handoff_split.log || { cat $(SKEL)/handoff_split.log; exit 1; }
	@echo "pins-test: split output bank rejected as expected"
	@for bad in tests/cases/pins/*.csv; do \
	  if $(PYTHON) pins/check_pins.py --database $(TRELLIS_DB) --pins $$bad > $(SKEL)/bad_pins.log; then \
	    echo "pins-test: $$bad was accepted"; exit 1; fi; \
	  grep -q "$$(head -1 $${bad%.csv}.expect)" $(SKEL)/bad_pins.log || { echo "pins-test: $$bad failed for another reason"; cat $(SKEL)/bad_pins.log; exit 1; }; \
	  echo "pins-test: $$bad rejected as expected"; done

plls-test: skel-pack skel-pack-pll
	$(PYTHON) flow/check_plls.py $(SKEL)/top.json $(SKEL)/pack.log
	$(PYTHON) flow/check_timing.py --pack-log $(SKEL)/pack.log
	$(PYTHON) flow/check_plls.py $(SKEL)/top_pll.json $(SKEL)/pack_pll.log
	$(PYTHON) flow/check_timing.py --pack-log $(SKEL)/pack_pll.log
	@if $(PYTHON) flow/check_timing.py --pack-log tests/cases/timing/bad_constraints.txt > $(SKEL)/bad_constraints.log; then \
	  echo "plls-test: bad clock constraint accepted"; exit 1; else echo "plls-test: bad clock constraint rejected as expected"; fi
	@if $(PYTHON) flow/check_plls.py tests/cases/plls/bad_divider.json tests/cases/plls/bad_divider.txt; then \
	  echo "plls-test: bad divider accepted"; exit 1; else echo "plls-test: bad divider rejected as expected"; fi

# The hold case is built and routed here: the clean variant must pass, and
# the violating one and its log cut before the timing analysis must fail.
HOLD_CASE := $(BUILD)/clock/hold_case

timing-test:
	@mkdir -p $(HOLD_CASE)
	@if $(PYTHON) flow/check_timing.py tests/cases/timing/bad_report.json --log tests/cases/timing/route_tail.txt \
	  > $(HOLD_CASE)/bad_report.log; then echo "timing-test: bad report accepted"; exit 1; fi
	@grep -q "Fmax 101.50 MHz below" $(HOLD_CASE)/bad_report.log || { cat $(HOLD_CASE)/bad_report.log; exit 1; }
	@grep -q "Ethernet: constrained at 12.00 MHz" $(HOLD_CASE)/bad_report.log || { cat $(HOLD_CASE)/bad_report.log; exit 1; }
	@echo "timing-test: bad report rejected as expected"
	@if $(PYTHON) flow/check_timing.py tests/cases/timing/link_ooc_short.json --log tests/cases/timing/route_tail.txt \
	  --clocks rtl/link/ooc/clocks.csv --margin $(LINK_MARGIN) > $(HOLD_CASE)/link_ooc_short.log; then \
	  echo "timing-test: link receivers 0.1 MHz short of their margin accepted"; exit 1; fi
	@grep -q "core: Fmax 160.20 MHz below 160.32 MHz" $(HOLD_CASE)/link_ooc_short.log || { cat $(HOLD_CASE)/link_ooc_short.log; exit 1; }
	$(PYTHON) flow/check_timing.py tests/cases/timing/link_ooc_met.json --log tests/cases/timing/route_tail.txt \
	  --clocks rtl/link/ooc/clocks.csv --margin $(LINK_MARGIN) > $(HOLD_CASE)/link_ooc_met.log
	@echo "timing-test: link receivers short of their margin rejected, at it accepted"
	yosys -q -p "read_verilog -DCLEAN tests/cases/timing/hold_violation.v; synth_ecp5 -top hold_violation -json $(HOLD_CASE)/clean.json"
	$(NEXTPNR) --json $(HOLD_CASE)/clean.json --lpf tests/cases/timing/hold_violation.lpf --log $(HOLD_CASE)/clean.log \
	  --report $(HOLD_CASE)/clean_report.json --detailed-timing-report --write $(HOLD_CASE)/clean_routed.json > /dev/null 2>&1
	$(PYTHON) flow/check_timing.py --hold $(HOLD_CASE)/clean.log
	$(PYTHON) flow/path_report.py $(HOLD_CASE)/clean_report.json $(HOLD_CASE)/clean_routed.json
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  [figures.update(constraint=5000.0) for figures in report['fmax'].values()]; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(HOLD_CASE)/clean_report.json $(HOLD_CASE)/fast_report.json
	@$(PYTHON) flow/path_report.py $(HOLD_CASE)/fast_report.json $(HOLD_CASE)/clean_routed.json > $(HOLD_CASE)/fast_paths.txt; \
	  test $$? -eq 1 || { echo "timing-test: path report passed a 5 GHz clock"; exit 1; }
	@grep -q "^failing endpoints in all clocks: [1-9]" $(HOLD_CASE)/fast_paths.txt || { cat $(HOLD_CASE)/fast_paths.txt; exit 1; }
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); del report['detailed_net_timings']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(HOLD_CASE)/clean_report.json $(HOLD_CASE)/bare_report.json
	@$(PYTHON) flow/path_report.py $(HOLD_CASE)/bare_report.json $(HOLD_CASE)/clean_routed.json 2> $(HOLD_CASE)/bare_paths.txt; \
	  test $$? -eq 2 || { echo "timing-test: path report ran without net timings"; exit 1; }
	@echo "timing-test: path report rejected a 5 GHz clock and a report without net timings"
	yosys -q -p "read_verilog tests/cases/timing/hold_violation.v; synth_ecp5 -top hold_violation -json $(HOLD_CASE)/violation.json"
	@if $(NEXTPNR) --json $(HOLD_CASE)/violation.json --lpf tests/cases/timing/hold_violation.lpf \
	  --log $(HOLD_CASE)/violation.log > /dev/null 2>&1; then echo "timing-test: nextpnr passed the hold case"; exit 1; fi
	@if $(PYTHON) flow/check_timing.py --hold $(HOLD_CASE)/violation.log > $(HOLD_CASE)/violation_check.log; then \
	  echo "timing-test: hold violation accepted"; exit 1; fi
	@grep -q "hold: 1 violations after routing" $(HOLD_CASE)/violation_check.log || { cat $(HOLD_CASE)/violation_check.log; exit 1; }
	@echo "timing-test: hold violation rejected as expected"
	@sed '/Info: Routing complete/q' $(HOLD_CASE)/clean.log > $(HOLD_CASE)/cut.log
	@if $(PYTHON) flow/check_timing.py --hold $(HOLD_CASE)/cut.log > $(HOLD_CASE)/cut_check.log; then \
	  echo "timing-test: log without post-route analysis accepted"; exit 1; fi
	@grep -q "no timing analysis after routing" $(HOLD_CASE)/cut_check.log || { cat $(HOLD_CASE)/cut_check.log; exit 1; }
	@echo "timing-test: log without post-route analysis rejected as expected"

TEST_TARGETS += pins-test plls-test timing-test skel-pack

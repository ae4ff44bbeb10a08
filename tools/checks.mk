SIMULATOR := poppy sim
TIMERS ?= $(LAYOUT) openroad
CHECK_STAGE ?= final
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).v
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).def
SCAN_CHAINS ?= $(BUILD)/scan_stitch/scan_chains.txt
SIGNOFF_OUT ?= $(BUILD)/signoff/yreka_sfr
CHECKS_OUT ?= $(BUILD)/checks
LAYOUT_CHECK ?= flow/check_layout.tcl
RESET_RTL ?= $(RTL_FILES)
# A grade's own clock rules, as the clock script's environment: MACRO_CLOCK_SLEW, LEAVES_BESIDE_MACROS
CLOCK_CHECK_ENV ?=
# The core period of the bench runs on the netlist
CHECK_PERIOD ?= 10

.PHONY: checks scan-shift reset-outputs clock-tree supply-em ir-drop bist-netlist bist-timed layout-final route-bench

checks: scan-shift reset-outputs clock-tree supply-em ir-drop bist-netlist bist-timed layout-final

# KIT MODELS
# The macros' functional models, and cells without their specify blocks: the simulations are zero-delay.
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v)
SIM_FLAGS := -DFUNCTIONAL --timescale 1ns/1ps --threads 3 $(addprefix -v ,$(SIM_MODELS))
NETLIST_FLAGS := -nospecify checks/layout_cells.v

CHECK_MODES := func scan bist
CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CORNER_LIBS.slow_1p08V_125C := $(SLOW_LIBS)
CORNER_LIBS.typ_1p20V_25C := $(TYP_LIBS)
CORNER_LIBS.fast_1p32V_m40C := $(FAST_LIBS)

# ROUTE UNIT AGAINST THE BIST HOLD
# The route unit alone with the table macro's model. A scrub read or write-back that meets the
# hold must not rewrite a row that BIST has cleared, and the macro's pins must not move between clock
# edges when the core reset falls. ROUTE_RTL names another version of the unit. ROUTE_TAG_BITS=1 fits
# the earliest unit's one-bit lookup tags, and ROUTE_DEFINES=-DROUTE_WITHOUT_ISSUE the units that have no
# issue registers.
ROUTE_RTL ?= rtl/sfr_route.v
ROUTE_TAG_BITS ?= 2
ROUTE_DEFINES ?=
ROUTE_BENCH_FILES = tb/sfr_route_tb.sv $(ROUTE_RTL) rtl/sfr_sram_256x16.v rtl/sfr_secded_encode.v \
	rtl/sfr_secded_check.v rtl/sfr_secded_correct.v rtl/sfr_clkgate.v

route-bench:
	@mkdir -p $(CHECKS_OUT)
	@test -r $(ROUTE_RTL) || { echo "route bench: FAIL, cannot read $(ROUTE_RTL)"; exit 1; }
	@echo "route bench on $(ROUTE_RTL)"
	@$(SIMULATOR) $(SIM_FLAGS) -DROUTE_TAG_BITS=$(ROUTE_TAG_BITS) $(ROUTE_DEFINES) --top sfr_route_tb $(ROUTE_BENCH_FILES) \
	  > $(CHECKS_OUT)/route_bench.log 2>&1; status=$$?; \
	grep -m 4 "^BENCH ERROR" $(CHECKS_OUT)/route_bench.log; \
	grep -E "^(wait [0-9]+:|hold offsets|reset pulses|reset before a write|table macro pins|  [a-z].*: [0-9]+$$|[0-9]+ errors|BENCH (PASS|FAIL)$$)|FAILED$$|error:" \
	  $(CHECKS_OUT)/route_bench.log | head -40; \
	test $$status = 0 && test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(CHECKS_OUT)/route_bench.log | tail -1)" = "BENCH PASS" \
	  || { echo "route bench: FAIL, see $(CHECKS_OUT)/route_bench.log"; exit 1; }

# SCAN SHIFT
# Every flop of the netlist on exactly one chain, then a pattern through every chain
scan-shift:
	@mkdir -p $(CHECKS_OUT)
	@test -r $(CHECK_NETLIST) || { echo "scan shift: FAIL, cannot read $(CHECK_NETLIST)"; exit 1; }
	@python3 checks/scan_members.py $(CHECK_NETLIST) $(SCAN_CHAINS) $(SLOW_LIBS) > $(CHECKS_OUT)/scan_members.log 2>&1; \
	status=$$?; head -25 $(CHECKS_OUT)/scan_members.log; test $$status = 0 || { echo "scan shift: FAIL, a flop is off the chains"; exit 1; }
	@echo "scan shift on $(CHECK_NETLIST), chains from $(SCAN_CHAINS)"
	@$(SIMULATOR) $(SIM_FLAGS) $(NETLIST_FLAGS) --top scan_shift_tb checks/scan_shift_tb.sv $(CHECK_NETLIST) \
	  +chains=$(SCAN_CHAINS) > $(CHECKS_OUT)/scan_shift.log 2>&1; status=$$?; \
	grep -E "^(chain|scan shift|ERROR|FATAL)|error:" $(CHECKS_OUT)/scan_shift.log | head -40; \
	test $$status = 0 && grep -q "^scan shift: .* passed$$" $(CHECKS_OUT)/scan_shift.log \
	  || { echo "scan shift: FAIL, see $(CHECKS_OUT)/scan_shift.log"; exit 1; }

# OUTPUTS AFTER RESET, RTL IN FOUR STATES
reset-outputs:
	@mkdir -p $(CHECKS_OUT)
	@$(SIMULATOR) $(SIM_FLAGS) --top reset_outputs_tb checks/reset_outputs_tb.sv $(RESET_RTL) \
	  > $(CHECKS_OUT)/reset_outputs.log 2>&1; status=$$?; \
	grep -E "^(reset outputs|ERROR|FATAL)|error:" $(CHECKS_OUT)/reset_outputs.log | head -30; \
	test $$status = 0 && grep -q "^reset outputs: .* passed$$" $(CHECKS_OUT)/reset_outputs.log \
	  || { echo "reset outputs: FAIL, see $(CHECKS_OUT)/reset_outputs.log"; exit 1; }

# CLOCK TREE
# One session for each mode and corner, as sign-off times them, in the router's timer and in OpenROAD's,
# which read the same parasitics up to 0.3 ns apart in insertion
clock-tree:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	$(foreach t,$(TIMERS),$(foreach m,$(CHECK_MODES),$(foreach c,$(CHECK_CORNERS),\
	log=$(CHECKS_OUT)/clock_tree.$(notdir $(firstword $(t))).$(m).$(c).log; \
	DEF=$(CHECK_DEF) LEFS="$(LEFS)" LIBS="$(CORNER_LIBS.$(c))" SDC=$(CONSTRAINT_DIR)/$(m).sdc MODE=$(m) CORNER=$(c) \
	SPEF=$(SIGNOFF_OUT)/parasitics/$(c).spef $(CLOCK_CHECK_ENV) \
	$(t) -no_splash -exit checks/clock_tree.tcl > $$log 2>&1 || failed=1; \
	echo "$(notdir $(firstword $(t))), $(m), $(c):"; grep -E "^(PASS|FAIL|clock|sinks|      )" $$log | grep -v "^clock tree of"; )))\
	test $$failed = 0 || { echo "clock tree: FAIL, see $(CHECKS_OUT)/clock_tree.*.log"; exit 1; }

# SUPPLY ELECTROMIGRATION
supply-em:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; DEF=$(CHECK_DEF) LEFS="$(LEFS)" TECH_LEF=$(TECH_LEF) CURRENTS=$(SIGNOFF_OUT)/ir NETS="VDD VSS" \
	  $(LAYOUT) -no_splash -exit checks/supply_em.tcl 2>&1 | tee $(CHECKS_OUT)/supply_em.log | grep -E "^(PASS|FAIL|VDD|VSS|supply)"

# STATIC IR DROP AT 1.25 TIMES
ir-drop:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; python3 checks/ir_drop.py $(SIGNOFF_OUT)/report.json | tee $(CHECKS_OUT)/ir_drop.log

# MEMORY BIST ON THE NETLIST
# The netlist starts from random two-state values, macros included: the table scrubber reads rows
# that nothing has written, which would spread X through every gate after the first lookup.
bist-netlist:
	@mkdir -p $(CHECKS_OUT)
	@test -r $(CHECK_NETLIST) || { echo "memory BIST: FAIL, cannot read $(CHECK_NETLIST)"; exit 1; }
	@{ echo "memory BIST on $(CHECK_NETLIST), the bench's test=bist"; \
	  echo "note: zero-delay simulation without SDF: no cell or wire delay is annotated, so the BIST reads"; \
	  echo "note: through A_BIST_CLK are unannotated and their timing rests on sign-off's bist mode alone"; } \
	  | tee $(CHECKS_OUT)/bist_netlist.log
	@$(SIMULATOR) $(SIM_FLAGS) $(NETLIST_FLAGS) --two-state=random:1 --two-state-module $(TOP) \
	  --top yreka_sfr_tb +incdir+tb tb/yreka_sfr_tb.sv $(CHECK_NETLIST) +test=bist +period_ns=$(CHECK_PERIOD) \
	  >> $(CHECKS_OUT)/bist_netlist.log 2>&1; status=$$?; \
	grep -E "^(test |BENCH|[0-9]+ errors)|error:" $(CHECKS_OUT)/bist_netlist.log | head -30; \
	test $$status = 0 && test "$$(grep -v '^poppy: warning' $(CHECKS_OUT)/bist_netlist.log | grep -E '^BENCH (PASS|FAIL)$$' | tail -1)" = "BENCH PASS" \
	  || { echo "memory BIST: FAIL, see $(CHECKS_OUT)/bist_netlist.log"; exit 1; }

# TIMED MEMORY BIST ON THE NETLIST
# The kit's timed models take an SDF that OpenROAD's timer writes from sign-off's parasitics, in a
# session of its own for each corner, with the slow and typical corners' maximum and the fast
# corner's minimum delays (the timer writes each corner's minimum and maximum, and no typical
# value). The simulator annotates no two-state run, so this one runs in four states: the macros'
# arrays start at zero (--x-initial 0) and the registers at X until the first reset. Timing checks
# only report, and every row of the report outside the reset windows that the wrapper prints fails,
# except setup and hold at a synchronizer's first stage. The bench's SPI clock keeps one phase to
# the core clock, so where the request's edge falls in that flop's window it does so in every frame,
# as an asynchronous input may; those rows are counted and listed apart.
# The SDF is written under func.sdc, whose case analysis holds for the whole bench run, where
# bist.sdc holds the BIST flag at 1, which the bench sets only for the March test. The timer writes
# the same delays under both. The scan flops' SCD setup checks, which the Liberty applies only while
# SCE is high, leave the SDF where the bench's scan enable drives SCE through buffers, delay cells
# and inverter pairs, and a module that the SDF script writes fails the run if that enable is ever
# anything but 0 after the first reset release (bist_timed_sdf.tcl).
BIST_TIMED_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
BIST_TIMED_DELAYS.slow_1p08V_125C := MAXIMUM
BIST_TIMED_DELAYS.typ_1p20V_25C := MAXIMUM
BIST_TIMED_DELAYS.fast_1p32V_m40C := MINIMUM
TIMED_SIM_FLAGS := --timescale 1ns/1ps --threads 3 --x-initial 0 $(addprefix -v ,$(SIM_MODELS)) checks/layout_cells.v
BIST_TIMED_WINDOWS := BEGIN { windows = 0 } \
  FNR == NR { if ($$0 ~ /^reset window /) { split($$0, w, " "); start[windows] = w[3] * 1000; stop[windows] = w[6] * 1000; windows++ } next } \
  FNR == 1 { if ($$1 != "t" || NF != 8) unread++; next } \
  NF != 8 || $$1 !~ /^[0-9]+$$/ { unread++; next } \
  { held = 0; for (i = 0; i < windows; i++) if ($$1 + 0 >= start[i] && $$1 + 0 <= stop[i]) held = 1; \
    if (held) { inside++; kinds[$$4 " " $$3]++ } \
    else if ($$2 ~ /_sync\.stage1\$$/ && ($$4 == "$$setup" || $$4 == "$$hold")) { first++; stages[$$4 " " $$2]++ } \
    else { outside++; if (outside <= 10) print "  outside: " $$0 } } \
  END { printf "timing checks: %d violations, %d in %d reset windows, %d at synchronizer first stages, %d outside, %d rows unread\n", \
      inside + first + outside, inside, windows, first, outside, unread; \
    for (kind in kinds) printf "  in reset windows: %d %s\n", kinds[kind], kind; \
    for (stage in stages) printf "  at a synchronizer first stage: %d %s\n", stages[stage], stage; \
    exit (unread > 0 || outside > 0 || windows == 0) }

bist-timed:
	@mkdir -p $(CHECKS_OUT)
	@test -r $(CHECK_NETLIST) -a -r $(CHECK_DEF) || { echo "timed memory BIST: FAIL, cannot read $(CHECK_NETLIST) and $(CHECK_DEF)"; exit 1; }
	@failed=0; \
	$(foreach c,$(BIST_TIMED_CORNERS),\
	base=$(CHECKS_OUT)/bist_timed.$(c); rm -f $$base.sdf $$base.standin.sdf $$base.tchk.tsv $$base.scan_enable.sv; \
	echo "timed memory BIST, $(c), $(BIST_TIMED_DELAYS.$(c)) delays, on $(CHECK_NETLIST)"; \
	start=$$(date +%s); \
	DEF=$(CHECK_DEF) LEFS="$(LEFS)" LIBS="$(CORNER_LIBS.$(c))" SDC=$(CONSTRAINT_DIR)/func.sdc CORNER=$(c) \
	SPEF=$(SIGNOFF_OUT)/parasitics/$(c).spef SDF=$$base.sdf STANDIN_SDF=$$base.standin.sdf SCAN_ENABLE_SV=$$base.scan_enable.sv \
	openroad -no_splash -threads 4 -exit checks/bist_timed_sdf.tcl > $$base.sdf.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|parasitics|antenna|scan data|SDF entries|macro stand-ins|      )" $$base.sdf.log; \
	echo "SDF run time $$(( $$(date +%s) - start )) s"; \
	expected=$$(sed -n 's/^SDF entries left unapplied: \([0-9]*\)$$/\1/p' $$base.sdf.log); \
	if test $$status != 0 || test -z "$$expected" || ! grep -q "^PASS  SDF" $$base.sdf.log; then \
	  echo "timed memory BIST, $(c): FAIL, no SDF, see $$base.sdf.log"; failed=1; \
	else \
	  { echo "note: timed simulation, $(c) SDF at $(BIST_TIMED_DELAYS.$(c)) delays, period $(CHECK_PERIOD) ns"; \
	    echo "note: BIST reads through A_BIST_CLK are unannotated, because the macros' Liberty has no arc for them:"; \
	    echo "note: each macro's A_CLK to A_DOUT delay stands in for that read, from $$base.standin.sdf"; \
	    echo "note: the macros' checks are annotated from the same file, without the conditions that the timer writes"; \
	    echo "note: timing checks report without turning outputs to X"; } > $$base.log; \
	  start=$$(date +%s); \
	  $(SIMULATOR) $(TIMED_SIM_FLAGS) --top yreka_sfr_tb --top bist_timed_sdf --top bist_scan_enable +incdir+tb tb/yreka_sfr_tb.sv \
	    checks/bist_timed_sdf.sv $$base.scan_enable.sv $(CHECK_NETLIST) +test=bist +period_ns=$(CHECK_PERIOD) +sdf=$$base.sdf \
	    +standin_sdf=$$base.standin.sdf +delays=$(BIST_TIMED_DELAYS.$(c)) -tchk_report $$base.tchk.tsv \
	    >> $$base.log 2>&1; status=$$?; \
	  echo "simulation run time $$(( $$(date +%s) - start )) s"; \
	  grep -E "^(test |BENCH|[0-9]+ errors|reset window|scan enable|\[tchk\])|error:" $$base.log | head -30; \
	  unapplied=$$(sed -n "s|^poppy: warning: $$base.sdf: \([0-9]*\) entries were not applied$$|\1|p" $$base.log); \
	  reported=$$(sed -n 's/^\[tchk\] timing checks (report-only, unit 1ps): \([0-9]*\) violation.*/\1/p' $$base.log); \
	  messages=$$(grep -iE "sdf" $$base.log | grep -vE "^note: |^SDF $$base\.(standin\.)?sdf, [A-Z]+ delays, on |^poppy: warning: $$base\.sdf: [0-9]+ entries were not applied$$"); \
	  echo "SDF entries not applied: $${unapplied:-0}, expected $$expected"; \
	  test -z "$$messages" || echo "$$messages" | head -10; \
	  rows=$$(( $$(cat $$base.tchk.tsv 2>/dev/null | wc -l) - 1 )); \
	  awk -F'\t' '$(BIST_TIMED_WINDOWS)' $$base.log $$base.tchk.tsv; checks=$$?; \
	  test $$status = 0 \
	    && test "$$(grep -E '^BENCH (PASS|FAIL)$$' $$base.log | tail -1)" = "BENCH PASS" \
	    && test "$${unapplied:-0}" = "$$expected" && test -z "$$messages" \
	    && test -n "$$reported" && test "$$reported" = "$$rows" && test $$checks = 0 \
	    && grep -qE "^scan enable [^ ]+ after the first reset release: [0-9]+ events, PASS$$" $$base.log \
	    && echo "timed memory BIST, $(c): PASS" \
	    || { echo "timed memory BIST, $(c): FAIL, see $$base.log"; failed=1; }; \
	fi; )\
	test $$failed = 0 || { echo "timed memory BIST: FAIL"; exit 1; }

# FLOORPLAN AND SCAN TARGETS ON THE ROUTED LAYOUT
layout-final:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; DEF=$(CHECK_DEF) LEFS="$(LEFS)" \
	  openroad -exit -no_init -no_splash -threads 4 $(LAYOUT_CHECK) | tee $(CHECKS_OUT)/layout_final.log \
	  | grep -E "^(FAIL|layout check)"

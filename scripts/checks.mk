# Project checks that signoff does not make, each with a negative test; included after flow/flow.mk

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD := openroad -no_init -exit -threads 1
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7

# kit views for the hand-made DEF cases and for clock timing at SS
CHECKS_LEFS := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECKS_SS_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT,\
	$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(CHECKS_KIT)/lib/NLDM/$(macro).lib)

# Database the design checks read: place, cts, final (the routed database) or eco (after the ECO stage). The clock tree
# limits have no default and must be given.
CHECKS_STAGE ?= final
ifeq ($(CHECKS_STAGE),eco)
CHECKS_DB := $(FLOW_RESULTS)/7_eco.odb
CHECKS_SDC := $(FLOW_RESULTS)/7_eco.sdc
CHECKS_STAMP := $(FLOW_STAMPS)/eco.$(ECO_KEY)
else ifeq ($(CHECKS_STAGE),final)
CHECKS_DB := $(FLOW_RESULTS)/6_final.odb
CHECKS_SDC := $(FLOW_RESULTS)/6_final.sdc
CHECKS_STAMP := $(FLOW_STAMPS)/final.$(FINAL_KEY)
else ifeq ($(CHECKS_STAGE),cts)
CHECKS_DB := $(FLOW_RESULTS)/4_cts.odb
CHECKS_SDC := $(FLOW_RESULTS)/4_cts.sdc
CHECKS_STAMP := $(FLOW_STAMPS)/cts.$(CTS_KEY)
else ifeq ($(CHECKS_STAGE),place)
CHECKS_DB := $(PLACED_ODB)
CHECKS_SDC := $(FLOW_RESULTS)/3_place.sdc
CHECKS_STAMP := $(FLOW_STAMPS)/place.$(PLACE_KEY)
else
$(error CHECKS_STAGE is $(CHECKS_STAGE), and must be place, cts, final or eco)
endif

CHECKS_ALL := check-floorplan check-floorplan-negative check-reset-x check-reset-x-negative check-latency check-latency-negative \
	check-latency-pacing-negative check-latency-pause-negative check-slvt check-slvt-negative \
	check-fanout check-fanout-negative check-scan-shift check-scan-shift-negative \
	check-clock-tree check-clock-tree-negative check-scan-enable check-scan-enable-negative eco-negative

.PHONY: check-all $(CHECKS_ALL)

# four-state reset, on the RTL
check-reset-x:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_reset_x.py --out $(CHECKS_BUILD)/reset_x

check-reset-x-negative:
	mkdir -p $(CHECKS_BUILD)
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_reset_x.py --out $(CHECKS_BUILD)/reset_x_bad --reset-cycles 16 \
	  --patch $(CHECKS_CASES)/reset_x_no_tvalid_reset.patch > $(CHECKS_BUILD)/reset_x_bad.log 2>&1; then \
	  echo "check_reset_x passed the RTL without the reset of rgb_tvalid"; exit 1; \
	fi
	grep -q '^FAIL rgb_tvalid is unknown' $(CHECKS_BUILD)/reset_x_bad.log
	@echo "check_reset_x rejected the bad input as expected"

# latency on the RTL: the bound at widths other than 512, and equal rows and the pause cases at P = 1 and 3
check-latency:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency --pacing 1 3 --pause 1 3 \
	  --jobs 4

# frame-end figures for the documents, at every P; not a check
.PHONY: latency-frame-end
latency-frame-end:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency_frame_end --widths \
	  --frame-end 1 2 3 --jobs 4

check-latency-negative:
	mkdir -p $(CHECKS_BUILD)
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency_bad --widths 64 \
	  --patch $(CHECKS_CASES)/latency_output_delay.patch > $(CHECKS_BUILD)/latency_bad.log 2>&1; then \
	  echo "check_latency passed the RTL with 64 extra slots ahead of the output"; exit 1; \
	fi
	grep -q '^FAIL width 64: latency [0-9]* cycles (row [0-9]*, column [0-9]*) > bound' $(CHECKS_BUILD)/latency_bad.log
	@echo "check_latency rejected the bad input as expected"

check-latency-pacing-negative:
	mkdir -p $(CHECKS_BUILD)
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency_unpaced --widths \
	  --pacing 1 --pacing-gaps 16 --pacing-width 64 --patch $(CHECKS_CASES)/latency_unpaced_flush.patch \
	  > $(CHECKS_BUILD)/latency_unpaced.log 2>&1; then \
	  echo "check_latency passed the RTL with unpaced flush rows"; exit 1; \
	fi
	grep -q '^FAIL P = 1, gap 16: pixels not at the [0-9]* cycles of pixel (0, 1): row ' $(CHECKS_BUILD)/latency_unpaced.log
	@echo "check_latency rejected the bad input as expected"

# pause cases on two bad input units, with a 250-cycle pause: one whose line period is that of the frame's
# last two row starts, and one that keeps the line period through an early start
check-latency-pause-negative:
	mkdir -p $(CHECKS_BUILD)/latency_pause_bad $(CHECKS_BUILD)/latency_cut_bad
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency_pause_bad --widths \
	  --pause 1 --pause-cycles 250 --jobs 4 --patch $(CHECKS_CASES)/latency_last_period.patch \
	  > $(CHECKS_BUILD)/latency_pause_bad/check.log 2>&1; then \
	  echo "check_latency passed the RTL whose line period is the last one from the port"; exit 1; \
	fi
	grep -q '^FAIL P = 1, pause before the last row: row delays .*; rows [0-9, ]* taken before the pause leave neither' \
	  $(CHECKS_BUILD)/latency_pause_bad/check.log
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency_cut_bad --widths \
	  --pause 1 --pause-cycles 250 --jobs 4 --patch $(CHECKS_CASES)/latency_cut_period.patch \
	  > $(CHECKS_BUILD)/latency_cut_bad/check.log 2>&1; then \
	  echo "check_latency passed the RTL that keeps the line period through an early start"; exit 1; \
	fi
	grep -q '^FAIL P = 1, pause before row 1 of a frame cut short in row 1: row 0 leaves .*; [0-9]* of [0-9]* pixels taken after' \
	  $(CHECKS_BUILD)/latency_cut_bad/check.log
	@echo "check_latency rejected the bad input as expected"

# SLVT share
check-slvt: $(CHECKS_STAMP)
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_slvt.tcl

check-slvt-negative:
	mkdir -p $(CHECKS_BUILD)
	if CHECK_DB=$(CHECKS_CASES)/slvt_over.def CHECK_LEFS='$(CHECKS_LEFS)' \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_slvt.tcl > $(CHECKS_BUILD)/slvt_bad.log 2>&1; then \
	  echo "check_slvt passed a design with a third of its cells SLVT"; exit 1; \
	fi
	grep -q '^FAIL SLVT share 33.3%' $(CHECKS_BUILD)/slvt_bad.log
	@echo "check_slvt rejected the bad input as expected"

# register fanout
check-fanout: $(CHECKS_STAMP)
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_fanout.tcl

check-fanout-negative:
	mkdir -p $(CHECKS_BUILD)
	if CHECK_DB=$(CHECKS_CASES)/fanout_33.def CHECK_LEFS='$(CHECKS_LEFS)' \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_fanout.tcl > $(CHECKS_BUILD)/fanout_bad.log 2>&1; then \
	  echo "check_fanout passed a register with 33 loads"; exit 1; \
	fi
	grep -q '^FAIL 1 register outputs over 32 leaf loads, worst 33 (u_over/QN)' $(CHECKS_BUILD)/fanout_bad.log
	@echo "check_fanout rejected the bad input as expected"

# scan shift through every chain
check-scan-shift: $(CHECKS_STAMP)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_shift.py $(CHECKS_DB) --out $(CHECKS_BUILD)/scan_shift

check-scan-shift-negative: $(FLOW_STAMPS)/place.$(PLACE_KEY)
	mkdir -p $(CHECKS_BUILD)
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_shift.py $(PLACED_ODB) --out $(CHECKS_BUILD)/scan_shift_bad \
	  --cut 'scan_pix_in[3]' > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1; then \
	  echo "check_scan_shift passed a netlist with a cut chain"; exit 1; \
	fi
	grep -q '^FAIL chain scan_pix_in\[3\]: trace .*; simulation shows the pattern after' $(CHECKS_BUILD)/scan_shift_bad.log
	@echo "check_scan_shift rejected the bad input as expected"

# clock insertion delay and skew, from the clock tree stage on; CHECKS_SPEF (SS) replaces the
# placement estimate once the layout is extracted
CHECKS_SPEF ?=
check-clock-tree: $(CHECKS_STAMP)
	CHECK_DB=$(CHECKS_DB) CHECK_SDC=$(CHECKS_SDC) CHECK_LIBS='$(CHECKS_SS_LIBS)' CHECK_SPEF='$(CHECKS_SPEF)' \
	  CLOCK_LATENCY_MAX_NS=$(CLOCK_LATENCY_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_clock_tree.tcl

# The negative case is the placed database, which has no clock tree.
check-clock-tree-negative: $(FLOW_STAMPS)/place.$(PLACE_KEY)
	mkdir -p $(CHECKS_BUILD)
	if CHECK_DB=$(PLACED_ODB) CHECK_SDC=$(FLOW_RESULTS)/3_place.sdc CHECK_LIBS='$(CHECKS_SS_LIBS)' \
	  CLOCK_LATENCY_MAX_NS=1 CLOCK_SKEW_MAX_NS=1 \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_clock_tree.tcl > $(CHECKS_BUILD)/clock_tree_bad.log 2>&1; then \
	  echo "check_clock_tree passed a database without a clock tree"; exit 1; \
	fi
	grep -q '^FAIL no clock tree for pix_clk and fab_clk' $(CHECKS_BUILD)/clock_tree_bad.log
	@echo "check_clock_tree rejected the bad input as expected"

# scan_en to every scan flop and clock gate SE pin in shift mode, at SS and FF, in the window of its
# input delays in the shift-mode constraints
CHECKS_FF_LIBS := $(subst _SS_,_FF_,$(CHECKS_SS_LIBS))
CHECKS_SHIFT_SDC := $(CHECKS_ROOT)/constraints/shift.sdc
CHECKS_SCAN_ENABLE = CHECK_DB=$(CHECKS_DB) CHECK_SPEF='$(CHECKS_SPEF)' $(CHECKS_OPENROAD) \
	$(CHECKS_ROOT)/scripts/check_scan_enable.tcl

check-scan-enable: $(CHECKS_STAMP)
	CHECK_SDC=$(CHECKS_SHIFT_SDC) CHECK_LIBS='$(CHECKS_SS_LIBS)' $(CHECKS_SCAN_ENABLE)
	CHECK_SDC=$(CHECKS_SHIFT_SDC) CHECK_LIBS='$(CHECKS_FF_LIBS)' $(CHECKS_SCAN_ENABLE)

# Two bad copies of the constraints: scan_en changing as late as 9.99 ns after a shift edge (setup), and
# as early as 200 ps before it (hold).
check-scan-enable-negative: $(CHECKS_STAMP)
	mkdir -p $(CHECKS_BUILD)
	sed 's/-max 3000 \[get_ports scan_en\]/-max 9990 [get_ports scan_en]/' $(CHECKS_SHIFT_SDC) > $(CHECKS_BUILD)/shift_late_scan_en.sdc
	sed 's/-min [0-9]* \[get_ports scan_en\]/-min -200 [get_ports scan_en]/' $(CHECKS_SHIFT_SDC) > $(CHECKS_BUILD)/shift_early_scan_en.sdc
	grep -q -- '-max 9990 \[get_ports scan_en\]' $(CHECKS_BUILD)/shift_late_scan_en.sdc
	grep -q -- '-min -200 \[get_ports scan_en\]' $(CHECKS_BUILD)/shift_early_scan_en.sdc
	if CHECK_SDC=$(CHECKS_BUILD)/shift_late_scan_en.sdc CHECK_LIBS='$(CHECKS_SS_LIBS)' $(CHECKS_SCAN_ENABLE) \
	  > $(CHECKS_BUILD)/scan_enable_late.log 2>&1; then \
	  echo "check_scan_enable passed scan_en with 10 ps left of the shift period"; exit 1; \
	fi
	grep -q '^FAIL scan_en setup -[0-9.]* ps and hold' $(CHECKS_BUILD)/scan_enable_late.log
	if CHECK_SDC=$(CHECKS_BUILD)/shift_early_scan_en.sdc CHECK_LIBS='$(CHECKS_FF_LIBS)' $(CHECKS_SCAN_ENABLE) \
	  > $(CHECKS_BUILD)/scan_enable_early.log 2>&1; then \
	  echo "check_scan_enable passed scan_en changing 200 ps before a shift edge"; exit 1; \
	fi
	grep -q '^FAIL scan_en setup [0-9.]* ps and hold -[0-9.]* ps' $(CHECKS_BUILD)/scan_enable_early.log
	@echo "check_scan_enable rejected the bad input as expected"

# Every check and negative test, on past a failure, then one verdict for each
check-all:
	@verdicts=""; \
	for target in $(CHECKS_ALL); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOORPLAN_CHECK_DB=$(CHECKS_DB) $$target; then \
	    verdicts="$$verdicts $$target=PASS"; else verdicts="$$verdicts $$target=FAIL"; fi; \
	done; \
	printf '\n%-28s %s\n' target verdict; \
	for entry in $$verdicts; do printf '%-28s %s\n' $${entry%=*} $${entry#*=}; done; \
	case "$$verdicts" in *=FAIL*) exit 1;; esac

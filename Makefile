# Bangor-BAE

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# Physical design
include flow/flow.mk
include flow/handoff.mk
include bench_absolute.mk
include docs_checks.mk
include scan_join.mk
include formal/formal.mk

# Checks
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CHECK_CORES ?= $(NUM_THREADS)

.PHONY: ci ci-top-bench ci-rest model-test bench bench-channel mutants early-channel early-top
model-test:
	python3 -m pytest -q model

bench:
	$(SIGNOFF) run signoff/bangor_bae.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/ci-bangor_bae

bench-channel:
	$(SIGNOFF) run signoff/bae_channel.toml --only lock,design,bench,coverage -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/ci-bae_channel

early-channel: $(FLOW_DIR)/$(PARTITION)/4_global_place.odb
	$(SIGNOFF) run signoff/bae_channel.toml --early $< -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/early-bae_channel

early-top: $(FLOW_DIR)/$(TOP)/synth.v
	$(SIGNOFF) run signoff/bangor_bae.toml --early $< -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/early-bangor_bae

# The README's test command. The top's bench, coverage and mutants take longest
# and leave cores idle while they compile and finish their last mutants, so they
# start at once with five eighths of the threads. The other checks share the
# rest of the threads one after another beside them.
ci_rest_threads := $(shell echo $$(( $(NUM_THREADS) * 3 / 8 > 0 ? $(NUM_THREADS) * 3 / 8 : 1 )))
ci_top_threads := $(shell echo $$(( $(NUM_THREADS) > $(ci_rest_threads) ? $(NUM_THREADS) - $(ci_rest_threads) : 1 )))

ci:
	@echo "ci: top bench on $(ci_top_threads) threads, other checks on $(ci_rest_threads)"
	$(MAKE) --no-print-directory ci-top-bench & top=$$!; \
	$(MAKE) --no-print-directory ci-rest; rest=$$?; \
	wait $$top && exit $$rest

# Tag each line with its group, since the two groups print at the same time
ci-top-bench:
	$(MAKE) --no-print-directory bench CHECK_CORES=$(ci_top_threads) 2>&1 | sed -u 's/^/[top bench] /'

ci-rest:
	$(MAKE) --no-print-directory -k model-test test-detours test-detours-fails ci-place early-channel early-top bench-channel NUM_THREADS=$(ci_rest_threads) CHECK_CORES=$(ci_rest_threads) 2>&1 | sed -u 's/^/[rest] /'

# Own checks
# The flat checks read the final netlists and parasitics of whole sign-off runs
# of both levels. With OWN_INPUT=placed they read netlists and parasitics
# estimated from the databases of PLACED_STAGE instead. These targets build
# nothing of the flow: they read what is there, and fail on what is missing.
OWN_DIR ?= build/checks
STA ?= sta -no_init -exit
OWN_TIMEOUT ?= 2h
TOP_GDS ?= $(FLOW_DIR)/$(TOP)/10_finish.gds
FINAL_STAGE ?= 10_finish
ifeq ($(OWN_INPUT),placed)
CHANNEL_OUT = $(OWN_DIR)/placed/$(PARTITION)
TOP_OUT = $(OWN_DIR)/placed/$(TOP)
own_inputs = $(CHANNEL_OUT)/layout/final.v $(TOP_OUT)/layout/final.v
else
CHANNEL_OUT ?= $(SIGNOFF_OUT)/$(PARTITION)
TOP_OUT ?= $(SIGNOFF_OUT)/$(TOP)
own_inputs =
endif
own_env = TOP_OUT=$(TOP_OUT) CHANNEL_OUT=$(CHANNEL_OUT) REPORT_DIR=$(OWN_DIR)/flat_timing

# Run a flat check at each corner given and in both modes; any miss or time-out fails the target
define own_flat_run
	@mkdir -p $(OWN_DIR)
	status=0; \
	for corner in $(2); do for mode in func shift; do \
	  echo "$(1): corner $$corner, mode $$mode, log $(OWN_DIR)/$(1)_$${corner}_$$mode.log"; \
	  CORNER=$$corner MODE=$$mode $(own_env) timeout $(OWN_TIMEOUT) $(STA) scripts/$(1).tcl > $(OWN_DIR)/$(1)_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -v '^Warning' $(OWN_DIR)/$(1)_$${corner}_$$mode.log | grep '^$(1):\|^flat:\|^Error'; \
	done; done; \
	exit $$status
endef

# Run a check on a bad input: it must fail, and with the line expected
define own_must_fail
	@mkdir -p $(OWN_DIR)
	if $(2) > $(OWN_DIR)/$(1).log 2>&1; then \
	  grep -v '^Warning' $(OWN_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	grep -v '^Warning' $(OWN_DIR)/$(1).log | grep -v '^flat:'
	grep -q '$(3)' $(OWN_DIR)/$(1).log || { echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): the check failed with '$(3)', as it must"
endef

# Netlists and estimated parasitics of the placed levels, laid out as sign-off's
define own_placed_tcl
source flow/common.tcl
set out $$::env(OUT)
file mkdir $$out/layout $$out/parasitics
read_db $$level_dir/$$::env(PLACED_STAGE).odb
read_libraries {slow typ fast}
read_constraints $$sdc(func)
source $$platform/setRC.tcl
write_verilog $$out/layout/final.v
estimate_parasitics -placement -spef_file $$out/parasitics/estimated.spef
foreach corner {slow typ fast} {
  file rename -force $$out/parasitics/estimated_$$corner.spef $$out/parasitics/$$corner.spef
}
close [open $$out/ESTIMATED w]
endef

# Bad partition netlist: its first scan flop clocked through twelve delay cells
define own_late_clock_tcl
set library $$::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $$library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $$library/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $$::env(SOURCE)
link_design bae_channel
set flop [lindex [lsort [lmap cell [get_cells -filter "ref_name =~ sg13g2_sdf*"] { get_full_name $$cell }]] 0]
set previous [get_full_name [get_nets -of_objects [get_pins $$flop/CLK]]]
disconnect_pin $$previous $$flop/CLK
for {set index 0} {$$index < 12} {incr index} {
  make_instance late_clock_delay$$index sg13g2_dlygate4sd3_1
  make_net late_clock$$index
  connect_pin $$previous late_clock_delay$$index/A
  connect_pin late_clock$$index late_clock_delay$$index/X
  set previous late_clock$$index
}
connect_pin $$previous $$flop/CLK
puts "bad input: $$flop/CLK behind twelve delay cells"
write_verilog $$::env(TARGET)
endef

# Bad partition netlist: the loads of sym_valid behind twelve delay cells
define own_slow_input_tcl
set library $$::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $$library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $$library/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $$::env(SOURCE)
link_design bae_channel
set loads [lmap pin [get_pins -of_objects [get_nets sym_valid] -filter "direction == input"] { get_full_name $$pin }]
foreach pin $$loads { disconnect_pin sym_valid $$pin }
set previous sym_valid
for {set index 0} {$$index < 12} {incr index} {
  make_instance slow_input_delay$$index sg13g2_dlygate4sd3_1
  make_net slow_input$$index
  connect_pin $$previous slow_input_delay$$index/A
  connect_pin slow_input$$index slow_input_delay$$index/X
  set previous slow_input$$index
}
foreach pin $$loads { connect_pin $$previous $$pin }
puts "bad input: [llength $$loads] loads of sym_valid behind twelve delay cells"
write_verilog $$::env(TARGET)
endef

# Copy of a routed database without fill, decap or signal wiring, which the
# floorplan check reads as it reads a placed one. With CROWD=1 it is a bad input:
# every second row is removed, so that the cells fill the rest twice over.
define own_strip_final_tcl
read_db $$::env(SOURCE)
set block [ord::get_db_block]
set removed 0
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $$inst
    incr removed
  }
}
if {$$::env(CROWD)} {
  set rows [$$block getRows]
  for {set index 1} {$$index < [llength $$rows]} {incr index 2} { odb::dbRow_destroy [lindex $$rows $$index] }
  puts "strip: [expr {[llength $$rows] / 2}] of [llength $$rows] rows removed"
}
set unrouted 0
foreach net [$$block getNets] {
  if {![$$net isSpecial] && [$$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$$net getWire]
    incr unrouted
  }
}
puts "strip: $$removed fill and decap cells removed, $$unrouted signal nets unrouted"
write_db $$::env(TARGET)
endef
export own_placed_tcl own_late_clock_tcl own_slow_input_tcl own_strip_final_tcl

$(OWN_DIR)/tcl/%.tcl: Makefile
	@mkdir -p $(@D)
	printf '%s\n' "$$own_$*_tcl" > $@

# Written again only when the placed database is newer, to leave the flow's
# stages alone; PLACED_STAGE=6_cts reads the databases with the clock trees
PLACED_STAGE ?= 5_place

$(OWN_DIR)/placed/%/layout/final.v: $(OWN_DIR)/tcl/placed.tcl FORCE
	@mkdir -p $(@D)
	test $(FLOW_DIR)/$*/$(PLACED_STAGE).odb -nt $@ -o $< -nt $@ || exit 0; \
	$(call flow_env,$*) OUT=$(OWN_DIR)/placed/$* PLACED_STAGE=$(PLACED_STAGE) $(OPENROAD) $(OWN_DIR)/tcl/placed.tcl > $(OWN_DIR)/placed/$*.log 2>&1

$(OWN_DIR)/bad/%.v: $(own_inputs) $(OWN_DIR)/tcl/%.tcl
	@mkdir -p $(@D)
	SOURCE=$(CHANNEL_OUT)/layout/final.v TARGET=$@ $(STA) $(OWN_DIR)/tcl/$*.tcl 2>&1 | grep -v '^Warning'

.PHONY: own-checks check-clock-tree check-clock-tree-fails check-flat-timing check-flat-timing-fails
.PHONY: check-clock-slew check-clock-slew-fails check-tm2-spacing check-tm2-spacing-fails
.PHONY: check-ir-sum check-ir-sum-fails check-floorplan-final check-floorplan-final-fails
own-checks: check-clock-tree check-flat-timing check-clock-slew check-tm2-spacing check-ir-sum check-floorplan-final

# Clock insertion and skew over every sink, flat
check-clock-tree: $(own_inputs)
	$(call own_flat_run,clock_tree,slow typ fast)

check-clock-tree-fails: $(OWN_DIR)/bad/late_clock.v
	$(call own_must_fail,check-clock-tree-fails,CORNER=slow MODE=func CHANNEL_NETLIST=$< $(own_env) $(STA) scripts/clock_tree.tcl,FAIL slow/func/insertion)

# Flat setup and hold, with the paths across the partition boundaries
check-flat-timing: $(own_inputs)
	$(call own_flat_run,flat_timing,slow fast)

check-flat-timing-fails: $(OWN_DIR)/bad/slow_input.v
	$(call own_must_fail,check-flat-timing-fails,CORNER=slow MODE=func CHANNEL_NETLIST=$< $(own_env) REPORT_DIR=$(OWN_DIR)/bad $(STA) scripts/flat_timing.tcl,FAIL slow/func/boundary_setup/u_channel0)

# Clock-pin slew against a clock-path transition limit, where an SDC sets one
check-clock-slew: $(own_inputs)
	$(call own_flat_run,clock_slew,slow typ fast)

$(OWN_DIR)/bad/clock_slew_func.sdc: constraints/$(TOP)_func.sdc
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' '' '# A clock-path transition limit that no tree meets' 'set_max_transition 0.02 -clock_path [all_clocks]'; } > $@

check-clock-slew-fails: $(own_inputs) $(OWN_DIR)/bad/clock_slew_func.sdc
	$(call own_must_fail,check-clock-slew-fails,CORNER=slow MODE=func SDC=$(OWN_DIR)/bad/clock_slew_func.sdc $(own_env) $(STA) scripts/clock_slew.tcl,FAIL slow/func/clock_pin_slew)

# TM2.bR on the top's GDS
check-tm2-spacing:
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_GDS) --report $(OWN_DIR)/tm2_spacing.txt

# Two 6 um lines 3 um apart over 100 um, and a 6 um line 3 um from a 3 um one
$(OWN_DIR)/bad/tm2_spacing.gds:
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell("tm2_spacing"); metal = layout.layer(134, 0); [top.shapes(metal).insert(db.DBox(0, y0, 100, y1)) for y0, y1 in ((0, 6), (9, 15), (30, 36), (39, 42))]; layout.write("$@")'

check-tm2-spacing-fails: $(OWN_DIR)/bad/tm2_spacing.gds
	$(call own_must_fail,check-tm2-spacing-fails,$(PYTHON_EXE) scripts/tm2_spacing.py $<,FAIL TM2.bR: 2 violations)

# Static IR drop of both levels, summed
check-ir-sum:
	python3 scripts/ir_sum.py $(CHANNEL_OUT)/report.json $(TOP_OUT)/report.json

# Reports of both levels whose drops add up to 3.3%, and a top report with no figure
$(OWN_DIR)/bad/ir_%.json:
	@mkdir -p $(@D)
	python3 -c 'import json, sys; level, percent = sys.argv[1:3]; figures = {} if percent == "none" else {"ir_drop_pct": float(percent), "ir_drop_mv": float(percent) * 12}; json.dump({"name": level, "top": level, "verdict": "FAIL", "figures": figures, "checks": {"ir": {"status": "pass", "items": []}}}, open(sys.argv[3], "w"))' \
	  $(if $(findstring channel,$*),$(PARTITION),$(TOP)) $(lastword $(subst _, ,$*)) $@

check-ir-sum-fails: $(OWN_DIR)/bad/ir_channel_1.9.json $(OWN_DIR)/bad/ir_top_1.4.json $(OWN_DIR)/bad/ir_top_none.json
	$(call own_must_fail,check-ir-sum-fails,python3 scripts/ir_sum.py $(OWN_DIR)/bad/ir_channel_1.9.json $(OWN_DIR)/bad/ir_top_1.4.json,FAIL sum: 3.300%)
	$(call own_must_fail,check-ir-sum-missing,python3 scripts/ir_sum.py $(OWN_DIR)/bad/ir_channel_1.9.json $(OWN_DIR)/bad/ir_top_none.json,has no figure ir_drop_pct)

# Floorplan, utilization and scan check on the routed databases
$(OWN_DIR)/final/%/cells.odb: $(OWN_DIR)/tcl/strip_final.tcl FORCE
	@mkdir -p $(@D)
	SOURCE=$(FLOW_DIR)/$*/$(FINAL_STAGE).odb TARGET=$@ CROWD=0 $(OPENROAD) $(OWN_DIR)/tcl/strip_final.tcl

$(OWN_DIR)/final/%/crowded.odb: $(OWN_DIR)/tcl/strip_final.tcl FORCE
	@mkdir -p $(@D)
	SOURCE=$(FLOW_DIR)/$*/$(FINAL_STAGE).odb TARGET=$@ CROWD=1 $(OPENROAD) $(OWN_DIR)/tcl/strip_final.tcl

FINAL_LEVELS ?= $(PARTITION) $(TOP)

check-floorplan-final: $(foreach level,$(FINAL_LEVELS),$(OWN_DIR)/final/$(level)/cells.odb)
	status=0; \
	for level in $(FINAL_LEVELS); do \
	  LEVEL=$$level FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) STAGE=$(FINAL_STAGE) CHECK_ODB=$(OWN_DIR)/final/$$level/cells.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

check-floorplan-final-fails: $(OWN_DIR)/final/$(PARTITION)/crowded.odb
	$(call own_must_fail,check-floorplan-final-fails,$(call flow_env,$(PARTITION)) STAGE=$(FINAL_STAGE) CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl,utilization/$(FINAL_STAGE): FAIL)

# Simulation checks
# scan-shift shifts patterns through every chain of the flat netlist. By
# default it reads netlists written from the placed databases; give
# SCAN_TOP_NETLIST and SCAN_PARTITION_NETLIST to read the final ones.
SIM_DIR ?= build/sim
SCAN_TOP_NETLIST ?= $(SIM_DIR)/netlist/$(TOP).v
SCAN_PARTITION_NETLIST ?= $(SIM_DIR)/netlist/$(PARTITION).v

.PHONY: scan-shift scan-shift-fails fourstate fourstate-netlist fourstate-fails

# Rewritten on every run, and moved into place whole, since another run may be reading it
$(SIM_DIR)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	test -f $(FLOW_DIR)/$*/5_place.odb
	printf '%s\n' 'read_db $(FLOW_DIR)/$*/5_place.odb' 'write_verilog $@.new' > $(@D)/write_$*.tcl
	$(OPENROAD) -threads $(NUM_THREADS) $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1
	mv -f $@.new $@

scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) --out $(SIM_DIR)/scan_shift

# Bad partition netlists: the scan inputs of two flops on different chains
# swapped, and one flop's scan enable held low
$(SIM_DIR)/bad/$(PARTITION)_%.v: $(SCAN_PARTITION_NETLIST) tb/scan_shift/corrupt_netlist.py scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 tb/scan_shift/corrupt_netlist.py $* $< $@

# Run a check on a bad input: it must fail, and with the line expected
define sim_must_fail
	@mkdir -p $(SIM_DIR)
	if $(2) > $(SIM_DIR)/$(1).log 2>&1; then \
	  cat $(SIM_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	grep '^scan_shift: \|^fourstate: ' $(SIM_DIR)/$(1).log
	grep -q '$(3)' $(SIM_DIR)/$(1).log || { echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): the check failed with '$(3)', as it must"
endef

scan-shift-fails: $(SCAN_TOP_NETLIST) $(SIM_DIR)/bad/$(PARTITION)_swap.v $(SIM_DIR)/bad/$(PARTITION)_hold.v
	$(call sim_must_fail,scan-shift-swap,python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SIM_DIR)/bad/$(PARTITION)_swap.v --out $(SIM_DIR)/scan_shift_swap,chain of scan_out\[0\] starts at scan_in\[1\])
	$(call sim_must_fail,scan-shift-hold,python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SIM_DIR)/bad/$(PARTITION)_hold.v --out $(SIM_DIR)/scan_shift_hold,scan_shift: chain 2: length 2824.* mismatches [1-9])

# Four-state simulation of the RTL
fourstate:
	python3 scripts/fourstate.py --out $(SIM_DIR)/fourstate

# The same test on the flat netlist that scan-shift reads, with the kit's cells
fourstate-netlist: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	python3 scripts/fourstate.py --netlist $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) --timeout 5400 --out $(SIM_DIR)/fourstate_netlist

# Bad RTL: the AXI slave's write response valid without its reset
$(SIM_DIR)/bad/axi_lite_slave.sv: rtl/axi_lite_slave.sv
	@mkdir -p $(@D)
	sed "/^      s_axi_bvalid <= 1'b0;$$/d" $< > $@
	! cmp -s $< $@

fourstate-fails: $(SIM_DIR)/bad/axi_lite_slave.sv
	$(call sim_must_fail,fourstate-fails,python3 scripts/fourstate.py --replace rtl/axi_lite_slave.sv=$< --out $(SIM_DIR)/fourstate_bad,UNKNOWN s_axi_bvalid)

# RTL equivalence
# Each changed module is proven equivalent to its version at EQUIV_BASE. The
# bad copy adds one to the ToD counter's sum, so its proof must fail.
EQUIV_BASE ?= 17e23a1
EQUIV_DIR ?= build/equiv
.PHONY: equiv-rtl equiv-rtl-fails
equiv-rtl:
	EQUIV_BASE=$(EQUIV_BASE) EQUIV_OUT=$(EQUIV_DIR) scripts/equiv_rtl.sh

$(EQUIV_DIR)/bad/rtl/tod_counter.sv: rtl/tod_counter.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^  assign partial_sum = count ^ step_bits ^ adjust_bits;$$/  assign partial_sum = count ^ step_bits ^ adjust_bits ^ TOD_COUNT_BITS'(1);/" $< > $@
	! cmp -s $< $@

equiv-rtl-fails: $(EQUIV_DIR)/bad/rtl/tod_counter.sv
	! EQUIV_BASE=$(EQUIV_BASE) EQUIV_GATE=$(EQUIV_DIR)/bad/rtl EQUIV_OUT=$(EQUIV_DIR)/bad EQUIV_MODULES=tod_counter scripts/equiv_rtl.sh

# Reset mend equivalence
# The mended AXI slave and register file are proven equal to their versions at
# EQUIV_MEND_BASE outside the mend, and the top's connections equal but for
# the slave's test_mode. Each bad copy must fail its own proof.
EQUIV_MEND_BASE ?= 2955b72
EQUIV_MEND_DIR ?= build/equiv_mend
.PHONY: equiv-reset-mend equiv-reset-mend-fails
equiv-reset-mend:
	EQUIV_BASE=$(EQUIV_MEND_BASE) EQUIV_OUT=$(EQUIV_MEND_DIR) scripts/equiv_reset_mend.sh

# Bad slave: an access that a core reset cuts ends OKAY
$(EQUIV_MEND_DIR)/bad/cut_okay/axi_lite_slave.sv: rtl/axi_lite_slave.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^        error <= response_error | ~core_up;$$/        error <= response_error;/" $< > $@
	! cmp -s $< $@

# Bad register file: an access taken while the last is still busy
$(EQUIV_MEND_DIR)/bad/take_busy/register_file.sv: rtl/register_file.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^  assign take = request & ~busy & core_up;$$/  assign take = request \& core_up;/" $< > $@
	! cmp -s $< $@

# Bad top: the slave's test_mode tied low
$(EQUIV_MEND_DIR)/bad/test_mode/bangor_bae.sv: rtl/bangor_bae.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "/^  axi_lite_slave u_axi_slave ($$/,/^  );$$/s/^    \.test_mode         (test_mode),$$/    .test_mode         (1'b0),/" $< > $@
	! cmp -s $< $@

# Run proof $(2) on bad copy $(1): it must fail, with a line that matches $(3)
define reset_mend_must_fail
	if EQUIV_BASE=$(EQUIV_MEND_BASE) EQUIV_GATE=$(EQUIV_MEND_DIR)/bad/$(1) EQUIV_OUT=$(EQUIV_MEND_DIR)/bad/$(1)_out EQUIV_PROOFS=$(2) \
	  scripts/equiv_reset_mend.sh > $(EQUIV_MEND_DIR)/bad/$(1).log 2>&1; then \
	  cat $(EQUIV_MEND_DIR)/bad/$(1).log; echo "equiv-reset-mend-fails: the proof passed the bad copy $(1)"; exit 1; \
	fi
	cat $(EQUIV_MEND_DIR)/bad/$(1).log
	grep -q '$(3)' $(EQUIV_MEND_DIR)/bad/$(1).log || { echo "equiv-reset-mend-fails: $(1) failed, but not with '$(3)'"; exit 1; }
	@echo "equiv-reset-mend-fails: $(1) failed with '$(3)', as it must"
endef

equiv-reset-mend-fails: $(EQUIV_MEND_DIR)/bad/cut_okay/axi_lite_slave.sv $(EQUIV_MEND_DIR)/bad/take_busy/register_file.sv \
  $(EQUIV_MEND_DIR)/bad/test_mode/bangor_bae.sv
	$(call reset_mend_must_fail,cut_okay,slave,resp_equal fails)
	$(call reset_mend_must_fail,take_busy,register,register: FAIL in)
	$(call reset_mend_must_fail,test_mode,top,test_mode is not the top)

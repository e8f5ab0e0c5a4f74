# Absolute dwell starts in the bench

BENCH_ABSOLUTE_DIR ?= build/sim/bench_absolute
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 8.333

bench_sram_models := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
bench_rtl_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bangor_bae.json"))["files"]))')
bench_tb_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bangor_bae.json"))["bench"]["files"]))')

.PHONY: bench-absolute bench-absolute-fails bench-absolute-tod-fails

# Build the bench on the RTL in directory $(1), into $(2)
define bench_absolute_build
	@mkdir -p $(2)
	test -n "$(bench_rtl_files)" -a -n "$(bench_tb_files)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(2) --top-module bangor_bae_tb -o bench -Itb -I$(1) \
	  $(bench_sram_models) tb/clock_gate_cell.sv $(patsubst rtl/%,$(1)/%,$(bench_rtl_files)) $(bench_tb_files) \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Run the latency run of bench $(1) into log $(2), as sign-off runs it
define bench_absolute_run
	@echo "bench-absolute: $(1) +test=latency, log $(2)"
	$(1) +verilator+seed+1 +test=latency +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1 || true
	grep -m 8 'ToD from reset\|absolute cycles\|dwell start of\|no start seen\|no marker\|LOOP_ERROR' $(2) || true
	grep '^BENCH' $(2) || true
endef

# Run bench $(2) on a bad input: target $(1) must fail, with every pattern of $(3) in log $(4)
define bench_absolute_must_fail
	$(call bench_absolute_run,$(2),$(4))
	if grep -q '^BENCH PASS' $(4); then echo "$(1): the bench passed a bad input"; exit 1; fi
	for pattern in $(3); do \
	  grep -q "$$pattern" $(4) || { echo "$(1): the bench failed, but without '$$pattern'"; exit 1; }; \
	done
	@echo "$(1): the bench failed with $(3), as it must"
endef

$(BENCH_ABSOLUTE_DIR)/rtl/obj/bench: $(bench_rtl_files) $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,rtl,$(BENCH_ABSOLUTE_DIR)/rtl/obj)

# Bad RTL: the dwell countdown loaded one higher, so every dwell starts 33
# cycles after its command instead of 32
$(BENCH_ABSOLUTE_DIR)/late/rtl/dwell_control.sv: rtl/dwell_control.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^        countdown <= COUNT_BITS'(DWELL_LEAD - 2);$$/        countdown <= COUNT_BITS'(DWELL_LEAD - 1);/" $< > $@
	! cmp -s $< $@

# Bad RTL: the ToD counter reset to minus one step, so from a core reset the
# sequencer, the stamps and ToD reads all run one cycle behind
$(BENCH_ABSOLUTE_DIR)/late_tod/rtl/tod_counter.sv: rtl/tod_counter.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^      count <= '0;$$/      count <= -TOD_COUNT_BITS'(32'h0855_5555);/" $< > $@
	! cmp -s $< $@

$(BENCH_ABSOLUTE_DIR)/late/obj/bench: $(BENCH_ABSOLUTE_DIR)/late/rtl/dwell_control.sv $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/late/rtl,$(BENCH_ABSOLUTE_DIR)/late/obj)

$(BENCH_ABSOLUTE_DIR)/late_tod/obj/bench: $(BENCH_ABSOLUTE_DIR)/late_tod/rtl/tod_counter.sv $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/late_tod/rtl,$(BENCH_ABSOLUTE_DIR)/late_tod/obj)

# Run the latency run on the RTL, built apart from sign-off
bench-absolute: $(BENCH_ABSOLUTE_DIR)/rtl/obj/bench
	$(call bench_absolute_run,$<,$(BENCH_ABSOLUTE_DIR)/rtl.log)
	grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/rtl.log && ! grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/rtl.log

# Run it on each bad copy, which must fail on its first dwell start, and the
# late ToD on its first stamp as well
bench-absolute-fails: $(BENCH_ABSOLUTE_DIR)/late/obj/bench
	$(call bench_absolute_must_fail,$@,$<,'dwell start of entry 0. pass 0. in cycle .* so the start is due in',$(BENCH_ABSOLUTE_DIR)/late.log)

bench-absolute-tod-fails: $(BENCH_ABSOLUTE_DIR)/late_tod/obj/bench
	$(call bench_absolute_must_fail,$@,$<,'dwell start of entry 0. pass 0. in cycle .* so the start is due in' 'LOOP_ERROR .* the stamp of cycle',$(BENCH_ABSOLUTE_DIR)/late_tod.log)

# Event counters through a core reset

bench_runs := workload latency loop plan fifo reset_core reset_axi reset_both dpll axi counters

.PHONY: bench-counters-reset bench-counters-reset-fails bench-lost-resets bench-lost-resets-fails

# Run +test=$(2) of bench $(1) into log $(3), with registers that start at zero
define bench_reset_run
	@echo "bench: $(1) +test=$(2), log $(3)"
	$(1) +verilator+seed+1 +verilator+rand+reset+0 +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1 || true
	grep -m 6 '^ERROR' $(3) || true
	grep '^BENCH' $(3) || true
endef

# Bad RTL: beam $(1)'s register in every event counter bank loses its reset,
# in the way that the mutant check removes one
define counter_lost_reset
	sed -e 's/^    always_ff @(posedge counter_clk or negedge rst_n) begin$$/    logic counter_rst_n;\n    assign counter_rst_n = rst_n | (b == $(1));\n\n    always_ff @(posedge counter_clk or negedge counter_rst_n) begin/' \
	  -e 's/^      if (!rst_n) begin$$/      if (!counter_rst_n) begin/' rtl/event_counter_bank.sv > $(2)
	! cmp -s rtl/event_counter_bank.sv $(2)
endef

$(BENCH_ABSOLUTE_DIR)/counter0/rtl/event_counter_bank.sv: rtl/event_counter_bank.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	$(call counter_lost_reset,0,$@)

# Bad RTL: the six registers that the mutant checks left alive, each without
# its reset: beam 4's event counters, the input stations' skid count, the
# consume stage's fractional delay and beam, the interpolator's y_5 and the
# channel's rate_window
$(BENCH_ABSOLUTE_DIR)/lost/rtl/event_counter_bank.sv: rtl/event_counter_bank.sv rtl/input_station.sv rtl/dwell_control.sv \
  rtl/farrow_interpolator.sv rtl/channel_registers.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	$(call counter_lost_reset,4,$@)
	sed -e "/^      count <= 2'd0;$$/d" -e '/^      count <= count_next;$$/d' \
	  -e 's/^  \/\/ credits for the landing FIFO$$/  always_ff @(posedge clk) begin\n    count <= count_next;\n  end\n\n&/' \
	  rtl/input_station.sv > $(@D)/input_station.sv
	sed -e "/^      consume_mu <= '0;$$/d" -e '/^      consume_mu <= active_mu;$$/d' \
	  -e "/^      consume_beam <= '0;$$/d" -e '/^      consume_beam <= active_beam;$$/d' \
	  -e 's/^  \/\/ take two symbols at a start and one at a strobe, zeros when missing$$/  always_ff @(posedge clk) begin\n    consume_mu <= active_mu;\n    consume_beam <= active_beam;\n  end\n\n&/' \
	  rtl/dwell_control.sv > $(@D)/dwell_control.sv
	sed -e "/^          y_5 <= '0;$$/d" -e "/^          y_5 <= (21'(x1_4) <<< 2) + (21'(g0_4) <<< 1);$$/d" \
	  -e "s/^      \/\/ match the cubic latency$$/      always_ff @(posedge clk) begin\n        y_5 <= (21'(x1_4) <<< 2) + (21'(g0_4) <<< 1);\n      end\n\n&/" \
	  rtl/farrow_interpolator.sv > $(@D)/farrow_interpolator.sv
	sed -e "/^      rate_window <= '0;$$/d" -e '/^      rate_window <= request_data\[WINDOW_BITS-1:0\];$$/d' \
	  -e 's/^  \/\/ nominal rates, one clock gate per beam$$/  always_ff @(posedge window_clk) begin\n    rate_window <= request_data[WINDOW_BITS-1:0];\n  end\n\n&/' \
	  rtl/channel_registers.sv > $(@D)/channel_registers.sv
	test $$(diff rtl/input_station.sv $(@D)/input_station.sv | grep -c '^[<>]') -eq 6
	test $$(diff rtl/dwell_control.sv $(@D)/dwell_control.sv | grep -c '^[<>]') -eq 9
	test $$(diff rtl/farrow_interpolator.sv $(@D)/farrow_interpolator.sv | grep -c '^[<>]') -eq 6
	test $$(diff rtl/channel_registers.sv $(@D)/channel_registers.sv | grep -c '^[<>]') -eq 6

$(BENCH_ABSOLUTE_DIR)/counter0/obj/bench: $(BENCH_ABSOLUTE_DIR)/counter0/rtl/event_counter_bank.sv $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/counter0/rtl,$(BENCH_ABSOLUTE_DIR)/counter0/obj)

$(BENCH_ABSOLUTE_DIR)/lost/obj/bench: $(BENCH_ABSOLUTE_DIR)/lost/rtl/event_counter_bank.sv $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/lost/rtl,$(BENCH_ABSOLUTE_DIR)/lost/obj)

# Run the core reset run on the RTL, which must pass
bench-counters-reset: $(BENCH_ABSOLUTE_DIR)/rtl/obj/bench
	$(call bench_reset_run,$<,reset_core,$(BENCH_ABSOLUTE_DIR)/counters_rtl.log)
	grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/counters_rtl.log && ! grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/counters_rtl.log

# Beam 0's counters keep their counts through the reset, so the run must fail
# on the reads after it. They start at zero, so only counts left by the
# traffic before the reset can show.
bench-counters-reset-fails: $(BENCH_ABSOLUTE_DIR)/counter0/obj/bench
	$(call bench_reset_run,$<,reset_core,$(BENCH_ABSOLUTE_DIR)/counter0.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/counter0.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	for what in UNDERRUN_COUNT STALL_COUNT DISCARD_COUNT; do \
	  grep -q "$$what after the core reset" $(BENCH_ABSOLUTE_DIR)/counter0.log || { echo "$@: no failed read of $$what"; exit 1; }; \
	done
	@echo "$@: the reads after the core reset failed on all three counters, as they must"

# Every run on the copy without the five resets, from all-ones registers as
# the mutant check starts them, and the three reset runs again from random
# registers. Each run passes, because in reset each register loads its reset
# value through its own D input.
bench_random_runs := reset_core reset_axi reset_both
bench_lost_logs := $(addprefix $(BENCH_ABSOLUTE_DIR)/lost_,$(addsuffix .log,$(bench_runs)) \
  $(addsuffix _random.log,$(bench_random_runs)))

bench-lost-resets: $(BENCH_ABSOLUTE_DIR)/lost/obj/bench
	@for run in $(bench_runs); do \
	  log=$(BENCH_ABSOLUTE_DIR)/lost_$$run.log; \
	  $< +verilator+seed+1 +verilator+rand+reset+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  echo "bench-lost-resets: $$run $$(grep '^BENCH' $$log)"; \
	done
	@for run in $(bench_random_runs); do \
	  log=$(BENCH_ABSOLUTE_DIR)/lost_$${run}_random.log; \
	  $< +verilator+seed+1 +verilator+rand+reset+2 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  echo "bench-lost-resets: $$run from random registers $$(grep '^BENCH' $$log)"; \
	done
	@! grep -L '^BENCH PASS' $(bench_lost_logs) | grep .

# Bad RTL: rate_window without its reset and with its clock gate shut in
# reset, so it keeps its start value through every reset
$(BENCH_ABSOLUTE_DIR)/kept/rtl/channel_registers.sv: rtl/channel_registers.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed -e "/^      rate_window <= '0;$$/d" -e '/^      rate_window <= request_data\[WINDOW_BITS-1:0\];$$/d' \
	  -e 's/^  \/\/ nominal rates, one clock gate per beam$$/  always_ff @(posedge window_clk) begin\n    rate_window <= request_data[WINDOW_BITS-1:0];\n  end\n\n&/' \
	  -e 's/^    \.enable      (~rst_n | (write_hit && request_word == RATE_WINDOW)),$$/    .enable      (write_hit \&\& request_word == RATE_WINDOW),/' \
	  $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 8

$(BENCH_ABSOLUTE_DIR)/kept/obj/bench: $(BENCH_ABSOLUTE_DIR)/kept/rtl/channel_registers.sv $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/kept/rtl,$(BENCH_ABSOLUTE_DIR)/kept/obj)

# The kept rate_window comes out of reset at all ones, so the axi run's read
# of the reset values must fail on it
bench-lost-resets-fails: $(BENCH_ABSOLUTE_DIR)/kept/obj/bench
	@echo "bench: $< +test=axi, log $(BENCH_ABSOLUTE_DIR)/kept.log"
	$< +verilator+seed+1 +verilator+rand+reset+1 +test=axi +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_ABSOLUTE_DIR)/kept.log 2>&1 || true
	grep -m 6 '^ERROR' $(BENCH_ABSOLUTE_DIR)/kept.log || true
	grep '^BENCH' $(BENCH_ABSOLUTE_DIR)/kept.log || true
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/kept.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	grep -q 'read of 1004 gave 0000ffff, the model has 00000000' $(BENCH_ABSOLUTE_DIR)/kept.log || \
	  { echo "$@: no failed read of channel 0's RATE_WINDOW"; exit 1; }
	@echo "$@: the read of RATE_WINDOW after reset failed, as it must"

# DPLL lock while disabled

.PHONY: bench-dpll-disabled bench-dpll-disabled-fails

# Run the DPLL run of bench $(1) into log $(2), as sign-off runs it
define bench_dpll_run
	@echo "bench: $(1) +test=dpll, log $(2)"
	$(1) +verilator+seed+1 +test=dpll +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1 || true
	grep -m 8 '^ERROR\|with the DPLL off\|after the DPLL was disabled' $(2) || true
	grep '^BENCH' $(2) || true
endef

# Bad RTL: the lock count runs whether or not the DPLL is enabled, as it did
# before the count was held at zero while disabled
$(BENCH_ABSOLUTE_DIR)/lock_off/rtl/tod_dpll.sv: rtl/tod_dpll.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "/^    end else if (!enable) begin$$/{N;/\n      lock_count <= '0;$$/d;}" $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2

$(BENCH_ABSOLUTE_DIR)/lock_off/obj/bench: $(BENCH_ABSOLUTE_DIR)/lock_off/rtl/tod_dpll.sv $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/lock_off/rtl,$(BENCH_ABSOLUTE_DIR)/lock_off/obj)

# Run the DPLL run on the RTL, which must pass
bench-dpll-disabled: $(BENCH_ABSOLUTE_DIR)/rtl/obj/bench
	$(call bench_dpll_run,$<,$(BENCH_ABSOLUTE_DIR)/dpll_rtl.log)
	grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/dpll_rtl.log && ! grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/dpll_rtl.log

# The bad copy reports lock before the first enable, once the reference has
# met the grid for 16 edges, and keeps it through a clear of the enable. The
# reference model and the run's own reads of STATUS must fail on both.
bench-dpll-disabled-fails: $(BENCH_ABSOLUTE_DIR)/lock_off/obj/bench
	$(call bench_dpll_run,$<,$(BENCH_ABSOLUTE_DIR)/lock_off.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/lock_off.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	for pattern in 'read of 0004 gave 0000000[89a-f], the model has 0000000[0-7]' 'DPLL_LOCKED set with the DPLL off' \
	  'DPLL_LOCKED set after the DPLL was disabled'; do \
	  grep -q "$$pattern" $(BENCH_ABSOLUTE_DIR)/lock_off.log || { echo "$@: the bench failed, but without '$$pattern'"; exit 1; }; \
	done
	@echo "$@: the reads of STATUS with the DPLL off and after its disable failed on DPLL_LOCKED, as they must"

# Beam enable cleared at a dwell start

.PHONY: bench-lane-flush bench-lane-flush-fails

lane_rtl_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bae_channel.json"))["files"]))')
lane_sram_models := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# Build the partition bench lane_flush_tb on the RTL in directory $(1), into $(2)
define lane_flush_build
	@mkdir -p $(2)
	test -n "$(lane_rtl_files)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  --Mdir $(2) --top-module lane_flush_tb -o bench \
	  $(lane_sram_models) tb/clock_gate_cell.sv $(patsubst rtl/%,$(1)/%,$(lane_rtl_files)) tb/lane_flush_tb.sv \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Run bench $(1) into log $(2)
define lane_flush_run
	@echo "bench: $(1), log $(2)"
	$(1) +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1 || true
	grep -m 24 '^lane_flush: \|^ERROR' $(2) || true
	grep '^BENCH' $(2) || true
endef

# Bad RTL: a flush reloads a lane that a dwell start or command drops in the
# same cycle, as the mutant check's survivor in the lane load does
$(BENCH_ABSOLUTE_DIR)/lane_kept/rtl/dwell_control.sv: rtl/dwell_control.sv $(lane_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed 's/^    assign lane_load\[l\] = !lane_drop\[l\] && (command_load || flush_load);$$/    assign lane_load[l] = (command_load || flush_load);/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2

$(BENCH_ABSOLUTE_DIR)/lane_flush/obj/bench: $(lane_rtl_files) tb/lane_flush_tb.sv tb/clock_gate_cell.sv
	$(call lane_flush_build,rtl,$(BENCH_ABSOLUTE_DIR)/lane_flush/obj)

$(BENCH_ABSOLUTE_DIR)/lane_kept/obj/bench: $(BENCH_ABSOLUTE_DIR)/lane_kept/rtl/dwell_control.sv tb/lane_flush_tb.sv \
  tb/clock_gate_cell.sv
	$(call lane_flush_build,$(BENCH_ABSOLUTE_DIR)/lane_kept/rtl,$(BENCH_ABSOLUTE_DIR)/lane_kept/obj)

# Run it on the RTL, which must pass
bench-lane-flush: $(BENCH_ABSOLUTE_DIR)/lane_flush/obj/bench
	$(call lane_flush_run,$<,$(BENCH_ABSOLUTE_DIR)/lane_flush.log)
	grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/lane_flush.log && ! grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/lane_flush.log

# On the bad copy the old lane gives up its read in the start cycle, so the
# new beam's fourth symbol arrives a cycle earlier and its samples change
bench-lane-flush-fails: $(BENCH_ABSOLUTE_DIR)/lane_kept/obj/bench
	$(call lane_flush_run,$<,$(BENCH_ABSOLUTE_DIR)/lane_kept.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/lane_kept.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	grep -q 'clearing beam 0 in the start cycle changes the samples' $(BENCH_ABSOLUTE_DIR)/lane_kept.log || \
	  { echo "$@: no changed samples after the enable cleared in the start cycle"; exit 1; }
	@echo "$@: the samples changed with the enable cleared in the start cycle, as they must"

# Symbols written 11 cycles before their consumption

.PHONY: bench-fifo-edge bench-fifo-edge-fails

BENCH_EDGE_SEEDS ?= 1 2 3 4
bench_edge_logs := $(addprefix $(BENCH_ABSOLUTE_DIR)/fifo_edge_s,$(addsuffix .log,$(BENCH_EDGE_SEEDS)))

# Bad RTL: each read-ahead lane sees a write one cycle late, so every symbol
# is read, and can be consumed, one cycle later than in the RTL
$(BENCH_ABSOLUTE_DIR)/late_read/rtl/read_ahead_lane.sv: rtl/read_ahead_lane.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed 's/^  assign unread = read_pointer != write_pointer\[beam\];$$/  logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0] written_before; always_ff @(posedge clk) written_before <= write_pointer; assign unread = read_pointer != written_before[beam] \&\& read_pointer != write_pointer[beam];/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2
	test "$$(diff $< $@ | grep '^<')" = '<   assign unread = read_pointer != write_pointer[beam];'

$(BENCH_ABSOLUTE_DIR)/late_read/obj/bench: $(BENCH_ABSOLUTE_DIR)/late_read/rtl/read_ahead_lane.sv $(bench_tb_files) \
  tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/late_read/rtl,$(BENCH_ABSOLUTE_DIR)/late_read/obj)

# Run fifo_edge on the RTL over the seeds, which must all pass
bench-fifo-edge: $(BENCH_ABSOLUTE_DIR)/rtl/obj/bench
	@for seed in $(BENCH_EDGE_SEEDS); do \
	  log=$(BENCH_ABSOLUTE_DIR)/fifo_edge_s$$seed.log; \
	  echo "bench: $< +test=fifo_edge seed $$seed, log $$log"; \
	  $< +verilator+seed+$$seed +test=fifo_edge +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  grep -m 8 '^ERROR\|^fifo_edge: channel [0-9], [0-9]* bursts' $$log || true; \
	  echo "bench-fifo-edge: seed $$seed $$(grep '^BENCH' $$log)"; \
	done
	@! grep -L '^BENCH PASS' $(bench_edge_logs) | grep .
	@! grep -l '^BENCH FAIL' $(bench_edge_logs) | grep .

# On the bad copy a symbol written 11 cycles before its consumption is missed
# after some bursts, so the samples that follow must differ from the model's
bench-fifo-edge-fails: $(BENCH_ABSOLUTE_DIR)/late_read/obj/bench
	@echo "bench: $< +test=fifo_edge, log $(BENCH_ABSOLUTE_DIR)/late_read.log"
	$< +verilator+seed+1 +test=fifo_edge +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_ABSOLUTE_DIR)/late_read.log 2>&1 || true
	grep -m 8 '^ERROR' $(BENCH_ABSOLUTE_DIR)/late_read.log || true
	grep '^BENCH' $(BENCH_ABSOLUTE_DIR)/late_read.log || true
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/late_read.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	for pattern in 'channel [0-9] pin cycle .*: sample .* expected' \
	  'fifo_edge: burst [0-9]*: [0-9]* model errors while symbols written 11 cycles before their consumption were used'; do \
	  grep -q "$$pattern" $(BENCH_ABSOLUTE_DIR)/late_read.log || { echo "$@: the bench failed, but without '$$pattern'"; exit 1; }; \
	done
	@echo "$@: the samples after bursts written 11 cycles ahead differed from the model's, as they must"

# Copy the RTL into $(2)/rtl with the change of patch $(1) reversed
define copy_with_change_reversed
	@mkdir -p $(2)/rtl
	cp rtl/*.sv $(2)/rtl/
	patch -R -p1 -f -s --no-backup-if-mismatch -d $(2) < $(1)
endef

# Reset assertion skew between the AXI slave and the core

.PHONY: bench-reset-skew bench-reset-skew-fails

# Build the bench reset_skew_tb on the RTL in directory $(1), into $(2), with
# the further Verilator options $(3). The bench's functions are not split,
# because Verilator 5.046 then loses a fork's join in the generated C++.
define reset_skew_build
	@mkdir -p $(2)
	test -n "$(bench_rtl_files)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(2) --top-module reset_skew_tb -o bench -Itb -I$(1) \
	  $(bench_sram_models) tb/clock_gate_cell.sv $(patsubst rtl/%,$(1)/%,$(bench_rtl_files)) tb/bae_tb_pkg.sv \
	  tb/reset_skew_tb.sv $(3) > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Run bench $(1) into log $(2), with a minute's limit. Verilator adds a line
# on $finish after the bench's last, which starts with a dash.
define reset_skew_run
	@echo "bench: $(1), log $(2)"
	timeout 60 $(1) +verilator+seed+1 +verilator+quiet +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1 || true
	grep '^reset_skew: ' $(2) || true
	grep '^BENCH' $(2) || true
endef

# Bad RTL: the reset crossings with no synchronizer, made by reversing their
# change, tb/reset_skew/mend.patch, on a copy
$(BENCH_ABSOLUTE_DIR)/reset_skew_before/rtl/axi_lite_slave.sv: tb/reset_skew/mend.patch $(bench_rtl_files)
	$(call copy_with_change_reversed,tb/reset_skew/mend.patch,$(BENCH_ABSOLUTE_DIR)/reset_skew_before)
	! cmp -s rtl/axi_lite_slave.sv $@
	! cmp -s rtl/register_file.sv $(@D)/register_file.sv

$(BENCH_ABSOLUTE_DIR)/reset_skew/obj/bench: $(bench_rtl_files) tb/bae_tb_pkg.sv tb/reset_skew_tb.sv tb/clock_gate_cell.sv
	$(call reset_skew_build,rtl,$(BENCH_ABSOLUTE_DIR)/reset_skew/obj)

$(BENCH_ABSOLUTE_DIR)/reset_skew_before/obj/bench: $(BENCH_ABSOLUTE_DIR)/reset_skew_before/rtl/axi_lite_slave.sv \
  tb/bae_tb_pkg.sv tb/reset_skew_tb.sv tb/clock_gate_cell.sv
	$(call reset_skew_build,$(BENCH_ABSOLUTE_DIR)/reset_skew_before/rtl,$(BENCH_ABSOLUTE_DIR)/reset_skew_before/obj, \
	  +define+NO_HOLD_REGISTERS)

# Run it on the RTL, which must pass
bench-reset-skew: $(BENCH_ABSOLUTE_DIR)/reset_skew/obj/bench
	$(call reset_skew_run,$<,$(BENCH_ABSOLUTE_DIR)/reset_skew/run.log)
	test "$$(grep -v '^- ' $(BENCH_ABSOLUTE_DIR)/reset_skew/run.log | tail -n 1)" = 'BENCH PASS'
	! grep -q '^BENCH FAIL\|^reset_skew: FAIL' $(BENCH_ABSOLUTE_DIR)/reset_skew/run.log

# On the bad copy each scenario must fail on its own outcome: the held write
# never answered, a cut write answered OKAY, a taken write never answered,
# a read answered OKAY with cleared data, ToD loaded by a write of TOD_STEP,
# and the core busy for good after an AXI reset. The copy has no hold
# registers and is built without the hold_release monitor, so 3a and the
# count of releases fail as well.
reset_skew_failures := \
  'FAIL 1a: write to 1800 cut by the core reset not answered' \
  'FAIL 1b: write to 1800 cut by the core reset answered 00' \
  'FAIL 1c: write to 1800 accepted in cycle [0-9]*, during the core reset, never answered' \
  'FAIL 1d: read of ID answered OKAY with bae0' \
  'FAIL 2a: ToD jumped in cycle' \
  'FAIL 2b: read of ID after the AXI reset: read of 0000 not answered'

bench-reset-skew-fails: $(BENCH_ABSOLUTE_DIR)/reset_skew_before/obj/bench
	$(call reset_skew_run,$<,$(BENCH_ABSOLUTE_DIR)/reset_skew_before/run.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/reset_skew_before/run.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	test "$$(grep -v '^- ' $(BENCH_ABSOLUTE_DIR)/reset_skew_before/run.log | tail -n 1)" = 'BENCH FAIL'
	for pattern in $(reset_skew_failures); do \
	  grep -q "^reset_skew: $$pattern" $(BENCH_ABSOLUTE_DIR)/reset_skew_before/run.log || \
	    { echo "$@: the bench failed, but without '$$pattern'"; exit 1; }; \
	done
	@echo "$@: all six scenarios failed on the copy with the change reversed, as they must"

.PHONY: bench-reset-skew-hold-fails

# Bad RTL: hold_first loads 1 in place of aclk_rst_n, so a core reset released
# during the AXI reset sets it at the next aclk edge. Its D input then differs
# from its cleared Q, and the cut path from core_released to its reset pin
# would need timing.
$(BENCH_ABSOLUTE_DIR)/reset_skew_hold/rtl/axi_lite_slave.sv: rtl/axi_lite_slave.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^      hold_first <= aclk_rst_n;$$/      hold_first <= 1'b1;/" $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2

$(BENCH_ABSOLUTE_DIR)/reset_skew_hold/obj/bench: $(BENCH_ABSOLUTE_DIR)/reset_skew_hold/rtl/axi_lite_slave.sv \
  tb/bae_tb_pkg.sv tb/reset_skew_tb.sv tb/clock_gate_cell.sv
	$(call reset_skew_build,$(BENCH_ABSOLUTE_DIR)/reset_skew_hold/rtl,$(BENCH_ABSOLUTE_DIR)/reset_skew_hold/obj)

# On the bad copy the monitor must fail on hold_first at releases both between
# and on aclk edges
reset_skew_hold_failures := \
  'FAIL hold_release: 3a: core_rst_n rose in cycle [0-9]*, and after the aclk edge in cycle [0-9]* hold_first is 1' \
  'FAIL hold_release: 3a: core_rst_n rose in cycle [0-9]* on an aclk edge, and after the next aclk edge in cycle [0-9]* hold_first is 1'

bench-reset-skew-hold-fails: $(BENCH_ABSOLUTE_DIR)/reset_skew_hold/obj/bench
	$(call reset_skew_run,$<,$(BENCH_ABSOLUTE_DIR)/reset_skew_hold/run.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/reset_skew_hold/run.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	test "$$(grep -v '^- ' $(BENCH_ABSOLUTE_DIR)/reset_skew_hold/run.log | tail -n 1)" = 'BENCH FAIL'
	for pattern in $(reset_skew_hold_failures); do \
	  grep -q "^reset_skew: $$pattern" $(BENCH_ABSOLUTE_DIR)/reset_skew_hold/run.log || \
	    { echo "$@: the bench failed, but without '$$pattern'"; exit 1; }; \
	done
	@echo "$@: hold_release failed on hold_first between and on aclk edges, as it must"

# Plan entries just above ToD zero

.PHONY: bench-plan-near-zero bench-plan-near-zero-fails

plan_near_zero_offsets := 0 200 266

# Run +test=plan_near_zero of bench $(1) into log $(2)
define plan_near_zero_run
	@mkdir -p $(dir $(2))
	@echo "bench: $(1) +test=plan_near_zero, log $(2)"
	$(1) +verilator+seed+1 +test=plan_near_zero +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1 || true
	grep -m 24 'plan_near_zero OFFSET' $(2) || true
	grep '^BENCH' $(2) || true
endef

# Bad RTL: the look-ahead threshold wraps modulo 2^48 ns, made by reversing
# its change, tb/plan_near_zero/mend.patch, on a copy
$(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/rtl/dwell_sequencer.sv: tb/plan_near_zero/mend.patch $(bench_rtl_files)
	$(call copy_with_change_reversed,tb/plan_near_zero/mend.patch,$(BENCH_ABSOLUTE_DIR)/plan_near_zero_before)
	! cmp -s rtl/dwell_sequencer.sv $@

$(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/obj/bench: $(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/rtl/dwell_sequencer.sv \
  $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/rtl,$(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/obj)

# Run it on the RTL, which must pass with every offset checked
bench-plan-near-zero: $(BENCH_ABSOLUTE_DIR)/rtl/obj/bench
	$(call plan_near_zero_run,$<,$(BENCH_ABSOLUTE_DIR)/plan_near_zero/run.log)
	grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/plan_near_zero/run.log && ! grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/plan_near_zero/run.log
	test $$(grep -c '^cycle [0-9]*: plan_near_zero OFFSET [0-9]*, dwells due in cycle [0-9]* (w + 41), LATE_COUNT 1$$' \
	  $(BENCH_ABSOLUTE_DIR)/plan_near_zero/run.log) -eq 3

# On the bad copy the entry waits for ToD to near 2^48 ns, so at every offset
# no channel may start a dwell, EPOCH must stay at 0 and LATE_COUNT read 0
plan_near_zero_failures := 'channel 0 started no dwell' 'channel 1 started no dwell' 'channel 2 started no dwell' \
  'channel 3 started no dwell' 'EPOCH_LO reads 0, but' 'LATE_COUNT reads 0, expected 1'

bench-plan-near-zero-fails: $(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/obj/bench
	$(call plan_near_zero_run,$<,$(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/run.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/run.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/run.log || { echo "$@: the run ended without BENCH FAIL"; exit 1; }
	for offset in $(plan_near_zero_offsets); do \
	  for pattern in $(plan_near_zero_failures); do \
	    grep -q "^ERROR cycle [0-9]*: plan_near_zero OFFSET $$offset: $$pattern" $(BENCH_ABSOLUTE_DIR)/plan_near_zero_before/run.log || \
	      { echo "$@: the bench failed, but without 'OFFSET $$offset: $$pattern'"; exit 1; }; \
	  done; \
	done
	@echo "$@: no dwell, EPOCH and LATE_COUNT failed at offsets $(plan_near_zero_offsets) ns on the copy with the change reversed, as they must"

# Underrun count read in the cycle of another beam's underrun

.PHONY: bench-underrun-read bench-underrun-read-fails

# Bad RTL: an underrun read adds the count arriving in this cycle when it is
# for another beam of the channel instead of the beam read
$(BENCH_ABSOLUTE_DIR)/underrun_read/rtl/channel_registers.sv: rtl/channel_registers.sv $(bench_rtl_files)
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed 's/(underrun_beam == read_beam ? 17/(underrun_beam != read_beam ? 17/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2

$(BENCH_ABSOLUTE_DIR)/underrun_read/obj/bench: $(BENCH_ABSOLUTE_DIR)/underrun_read/rtl/channel_registers.sv \
  $(bench_tb_files) tb/clock_gate_cell.sv
	$(call bench_absolute_build,$(BENCH_ABSOLUTE_DIR)/underrun_read/rtl,$(BENCH_ABSOLUTE_DIR)/underrun_read/obj)

# Run the counters run of bench $(1) into log $(2), as sign-off runs it
define bench_counters_run
	@echo "bench: $(1) +test=counters, log $(2)"
	$(1) +verilator+seed+1 +test=counters +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1 || true
	grep -m 8 '^ERROR\|underruns of beam 2\|beam 5 counted' $(2) || true
	grep '^BENCH' $(2) || true
endef

# Run the counters run on the RTL, which must pass
bench-underrun-read: $(BENCH_ABSOLUTE_DIR)/rtl/obj/bench
	$(call bench_counters_run,$<,$(BENCH_ABSOLUTE_DIR)/counters.log)
	grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/counters.log && ! grep -q '^BENCH FAIL' $(BENCH_ABSOLUTE_DIR)/counters.log

# On the bad copy the reads of beam 5, which never underruns, return beam 2's
# count of the cycle, so the run must fail on them
bench-underrun-read-fails: $(BENCH_ABSOLUTE_DIR)/underrun_read/obj/bench
	$(call bench_counters_run,$<,$(BENCH_ABSOLUTE_DIR)/underrun_read.log)
	if grep -q '^BENCH PASS' $(BENCH_ABSOLUTE_DIR)/underrun_read.log; then echo "$@: the bench passed a bad input"; exit 1; fi
	grep -q 'beam 5 counted [1-9][0-9]* underruns while only beam 2 underran' $(BENCH_ABSOLUTE_DIR)/underrun_read.log || \
	  { echo "$@: no failed read of beam 5's UNDERRUN_COUNT"; exit 1; }
	@echo "$@: the reads of beam 5's UNDERRUN_COUNT failed while beam 2 underran, as they must"

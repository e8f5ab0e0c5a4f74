# Physical design flow

NUM_THREADS ?= 8
FLOW_DIR ?= build/flow
PARTITION := bae_channel
TOP := bangor_bae
SYNTH_FILE_LIST_bae_channel ?= rtl/bae_channel.f
SYNTH_FILE_LIST_bangor_bae ?= rtl/bangor_bae.f

OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys

flow_env = LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS)
level_settings = flow/common.tcl flow/$(1).cfg.tcl $(wildcard flow/$(1)_wire_fit.tcl)
rtl_files = $(SYNTH_FILE_LIST_$(1)) $(shell cat $(SYNTH_FILE_LIST_$(1)) 2>/dev/null) $(blackbox_rtl_$(1))
blackbox_rtl_bangor_bae = $(call rtl_files,$(PARTITION))

# A stage reruns when the content of its inputs changes. Each stage has a stamp
# holding the inputs' sha256 sums, rewritten only when they differ, so that a
# touched but unchanged file starts nothing.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
.SECONDARY:
FORCE:

.SECONDEXPANSION:

# Synthesis
$(FLOW_DIR)/%/synth.stamp: flow/synth.tcl flow/abc.script flow/abc_top.script flow/%.cfg.tcl $$(call rtl_files,$$*) FORCE
	$(content_stamp)

$(FLOW_DIR)/%/synth.v: $(FLOW_DIR)/%/synth.stamp
	$(call flow_env,$*) SYNTH_FILE_LIST=$(SYNTH_FILE_LIST_$*) $(YOSYS) -q -c flow/synth.tcl -l $(@D)/synth.log

# Floorplan, with the scan flops swapped in; the top needs the partition's abstract
partition_views := $(FLOW_DIR)/$(PARTITION)/$(PARTITION).lef $(FLOW_DIR)/$(PARTITION)/$(PARTITION).bands.tcl $(foreach corner,slow fast typ,$(FLOW_DIR)/$(PARTITION)/$(PARTITION)_$(corner).lib)
views_bae_channel :=
views_bangor_bae := $(partition_views)

$(FLOW_DIR)/%/2_floorplan.stamp: $(FLOW_DIR)/%/synth.v flow/floorplan.tcl flow/scan.tcl $$(call level_settings,$$*) $$(views_$$*) FORCE
	$(content_stamp)

$(FLOW_DIR)/%/2_floorplan.odb: $(FLOW_DIR)/%/2_floorplan.stamp
	$(call flow_env,$*) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/2_floorplan.log

# Power grid
$(FLOW_DIR)/%/3_pdn.stamp: $(FLOW_DIR)/%/2_floorplan.odb flow/pdn.tcl $$(call level_settings,$$*) FORCE
	$(content_stamp)

$(FLOW_DIR)/%/3_pdn.odb: $(FLOW_DIR)/%/3_pdn.stamp
	$(call flow_env,$*) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/3_pdn.log

# Global placement and scan stitching
$(FLOW_DIR)/%/4_global_place.stamp: $(FLOW_DIR)/%/3_pdn.odb flow/global_place.tcl flow/scan.tcl $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/%/4_global_place.odb: $(FLOW_DIR)/%/4_global_place.stamp
	$(call flow_env,$*) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(@D)/4_global_place.log

# Timing repair and detailed placement
$(FLOW_DIR)/%/5_place.stamp: $(FLOW_DIR)/%/4_global_place.odb flow/place.tcl $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/%/5_place.odb: $(FLOW_DIR)/%/5_place.stamp
	$(call flow_env,$*) $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/5_place.log

# Partition abstract: the LEF and a Liberty view for each corner, each corner in a
# session of its own so that no view takes another corner's delays. The views
# come from the placed partition, so that the top can start early, or with
# ABSTRACT_SOURCE=10_finish from the routed one with its extracted parasitics.
ABSTRACT_SOURCE ?= 5_place
abstract_inputs_5_place := $(FLOW_DIR)/$(PARTITION)/5_place.odb
abstract_inputs_10_finish := $(FLOW_DIR)/$(PARTITION)/10_finish.odb $(FLOW_DIR)/$(PARTITION)/10_finish.spef

$(FLOW_DIR)/$(PARTITION)/abstract.stamp: $(abstract_inputs_$(ABSTRACT_SOURCE)) flow/abstract.tcl $(call level_settings,$(PARTITION)) constraints/$(PARTITION)_func.sdc FORCE
	$(content_stamp)

abstract_last := $(FLOW_DIR)/$(PARTITION)/$(PARTITION)_typ.lib
$(filter-out $(abstract_last),$(partition_views)): $(abstract_last) ;

$(abstract_last): $(FLOW_DIR)/$(PARTITION)/abstract.stamp
	for corner in slow fast typ; do \
	  $(call flow_env,$(PARTITION)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log || exit 1; \
	done

# Layout pictures
$(FLOW_DIR)/%/5_place.png: $(FLOW_DIR)/%/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call flow_env,$*) $(OPENROAD) flow/picture.tcl 2>&1 | tee $(@D)/picture.log

.PHONY: synth floorplan pdn global-place place abstract pictures ci-place check-floorplan check-floorplan-fails
synth: $(FLOW_DIR)/$(PARTITION)/synth.v $(FLOW_DIR)/$(TOP)/synth.v
floorplan: $(FLOW_DIR)/$(PARTITION)/2_floorplan.odb $(FLOW_DIR)/$(TOP)/2_floorplan.odb
pdn: $(FLOW_DIR)/$(PARTITION)/3_pdn.odb $(FLOW_DIR)/$(TOP)/3_pdn.odb
global-place: $(FLOW_DIR)/$(PARTITION)/4_global_place.odb $(FLOW_DIR)/$(TOP)/4_global_place.odb
place: $(FLOW_DIR)/$(PARTITION)/5_place.odb $(FLOW_DIR)/$(TOP)/5_place.odb
abstract: $(partition_views)
pictures: $(FLOW_DIR)/$(PARTITION)/5_place.png $(FLOW_DIR)/$(TOP)/5_place.png

# CI: the partition through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply, then the floorplan and scan check
ci-place: $(FLOW_DIR)/$(PARTITION)/4_global_place.odb
	$(call flow_env,$(PARTITION)) STAGE=4_global_place $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/$(PARTITION)/5_place.odb $(FLOW_DIR)/$(TOP)/5_place.odb
	$(call flow_env,$(PARTITION)) STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl
	$(call flow_env,$(TOP)) STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a bad input: a copy of the placed partition with
# its north FIFO SRAM turned from R0 to MX, so that its pins face the die edge
$(FLOW_DIR)/$(PARTITION)/wrong_orientation.odb: $(FLOW_DIR)/$(PARTITION)/4_global_place.odb
	printf '%s\n' \
	  'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock] && [$$inst getOrient] eq "R0"} { $$inst setPlacementStatus PLACED; $$inst setOrient MX; $$inst setPlacementStatus FIRM } }' \
	  'write_db $@' > $(@D)/wrong_orientation.tcl
	$(OPENROAD) $(@D)/wrong_orientation.tcl

check-floorplan-fails: $(FLOW_DIR)/$(PARTITION)/wrong_orientation.odb
	if $(call flow_env,$(PARTITION)) STAGE=4_global_place CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fails: the check passed a wrong orientation"; exit 1; \
	fi
	@echo "check-floorplan-fails: the check failed on the wrong orientation, as it must"

# The ECO stage's detour report on a database of the test's own, which CI
# runs, since CI builds no routed database for the ECO stage to run on
.PHONY: test-detours test-detours-fails
TEST_DIR ?= build/tests

test-detours: flow/detours.tcl tests/detours.tcl
	@mkdir -p $(TEST_DIR)
	$(OPENROAD) tests/detours.tcl 2>&1 | tee $(TEST_DIR)/detours.log
	grep -q '^detours: PASS$$' $(TEST_DIR)/detours.log

# Bad input: the wire length taken from odb's dbWire getLength, which reaches
# Tcl as a pointer and not a number. The test must fail on it.
test-detours-fails: flow/detours.tcl tests/detours.tcl
	@mkdir -p $(TEST_DIR)
	{ cat flow/detours.tcl; echo 'proc wire_length {net} { return [[$$net getWire] getLength] }'; } > $(TEST_DIR)/detours_getlength.tcl
	if DETOURS_SCRIPT=$(TEST_DIR)/detours_getlength.tcl $(OPENROAD) tests/detours.tcl > $(TEST_DIR)/detours_fails.log 2>&1; then \
	  echo "test-detours-fails: the test passed a wire length that is not a number"; exit 1; \
	fi
	grep -q "^detours: FAIL: wire_length of direct is '.*', not a number$$" $(TEST_DIR)/detours_fails.log
	@echo "test-detours-fails: the test failed on a wire length that is not a number, as it must"

# Clock tree, routing, ECO and finishing. The top builds its own trunk.
clock_scripts_bae_channel := flow/back_end.tcl
clock_scripts_bangor_bae := flow/back_end.tcl flow/top_clock.tcl flow/merge_spef.py

$(FLOW_DIR)/%/6_cts.stamp: $(FLOW_DIR)/%/5_place.odb flow/cts.tcl $$(clock_scripts_$$*) $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/%/6_cts.odb: $(FLOW_DIR)/%/6_cts.stamp
	$(call flow_env,$*) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/6_cts.log

# The top's clock trunk, routed before every other net
$(FLOW_DIR)/$(TOP)/6_trunk.stamp: $(FLOW_DIR)/$(TOP)/6_cts.odb flow/route_trunk.tcl flow/back_end.tcl flow/merge_spef.py scripts/route_lengths.py $(call level_settings,$(TOP)) $(views_$(TOP)) constraints/$(TOP)_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/$(TOP)/6_trunk.odb: $(FLOW_DIR)/$(TOP)/6_trunk.stamp
	$(call flow_env,$(TOP)) $(OPENROAD) flow/route_trunk.tcl 2>&1 | tee $(@D)/6_trunk.log

$(FLOW_DIR)/$(TOP)/6_trunk.spef: $(FLOW_DIR)/$(TOP)/6_trunk.odb ;

# Global routing with antenna repair; the top also protects the partitions' inputs
route_scripts_bae_channel := flow/back_end.tcl
route_scripts_bangor_bae := flow/back_end.tcl flow/partition_antennas.tcl flow/top_clock.tcl flow/bangor_bae_route_regions.tcl flow/merge_spef.py
route_input_bae_channel := $(FLOW_DIR)/$(PARTITION)/6_cts.odb
route_input_bangor_bae := $(FLOW_DIR)/$(TOP)/6_trunk.odb $(FLOW_DIR)/$(TOP)/6_trunk.spef

$(FLOW_DIR)/%/7_global_route.stamp: $$(route_input_$$*) flow/global_route.tcl $$(route_scripts_$$*) $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/%/7_global_route.odb: $(FLOW_DIR)/%/7_global_route.stamp
	$(call flow_env,$*) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(@D)/7_global_route.log

# Detailed routing, with decap placed first
$(FLOW_DIR)/%/8_detail_route.stamp: $(FLOW_DIR)/%/7_global_route.odb flow/detail_route.tcl flow/back_end.tcl $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

# The other outputs hang on the database with an empty recipe. As grouped
# targets (&:) they were remade whenever the stamp's recipe ran, changed or not.
$(FLOW_DIR)/%/8_detail_route.odb: $(FLOW_DIR)/%/8_detail_route.stamp
	$(call flow_env,$*) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(@D)/8_detail_route.log

$(FLOW_DIR)/%/8_detail_route.spef: $(FLOW_DIR)/%/8_detail_route.odb ;

# Timing ECO on the routed database; it runs whether or not anything is left to repair
$(FLOW_DIR)/%/9_eco.stamp: $(FLOW_DIR)/%/8_detail_route.odb $(FLOW_DIR)/%/8_detail_route.spef flow/eco.tcl flow/detours.tcl flow/back_end.tcl $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

# The top adds a hold pass with the fast corner alone (see flow/eco.tcl)
eco_passes_bae_channel := repair
eco_passes_bangor_bae := repair fast_hold

$(FLOW_DIR)/%/9_eco.odb: $(FLOW_DIR)/%/9_eco.stamp
	for pass in $(eco_passes_$*); do \
	  $(call flow_env,$*) ECO_PASS=$$pass $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/9_eco_$$pass.log || exit 1; \
	done

# Fill, final database, netlist, DEF and parasitics
$(FLOW_DIR)/%/10_finish.stamp: $(FLOW_DIR)/%/9_eco.odb flow/finish.tcl flow/back_end.tcl $$(call level_settings,$$*) $$(views_$$*) constraints/%_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/%/10_finish.odb: $(FLOW_DIR)/%/10_finish.stamp
	$(call flow_env,$*) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/10_finish.log

$(FLOW_DIR)/%/10_finish.v $(FLOW_DIR)/%/10_finish.def $(FLOW_DIR)/%/10_finish.spef: $(FLOW_DIR)/%/10_finish.odb ;

# GDS, merging the kit's cells, the SRAMs and, at the top, the partition
PYTHON_EXE ?= python3
sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
gds_lefs_bae_channel := $(sram_dir)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
gds_lefs_bangor_bae := $(FLOW_DIR)/$(PARTITION)/$(PARTITION).lef $(sram_dir)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
gds_macros_bae_channel := $(sram_dir)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
gds_macros_bangor_bae := $(FLOW_DIR)/$(PARTITION)/10_finish.gds $(sram_dir)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(FLOW_DIR)/%/10_finish.gds: $(FLOW_DIR)/%/10_finish.def flow/stream_gds.py $$(gds_lefs_$$*) $$(gds_macros_$$*)
	$(call flow_env,$*) $(PYTHON_EXE) flow/stream_gds.py $< $(@D)/10_finish.partial.gds "$(gds_lefs_$*)" "$(gds_macros_$*)" 2>&1 | tee $(@D)/stream.log
	mv -f $(@D)/10_finish.partial.gds $@

# Pictures of the routed levels
$(FLOW_DIR)/%/10_finish.png: $(FLOW_DIR)/%/10_finish.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call flow_env,$*) STAGE=10_finish $(OPENROAD) flow/picture.tcl 2>&1 | tee $(@D)/picture_10_finish.log

.PHONY: cts global-route detail-route eco finish gds routed-pictures signoff
cts: $(FLOW_DIR)/$(PARTITION)/6_cts.odb $(FLOW_DIR)/$(TOP)/6_cts.odb
global-route: $(FLOW_DIR)/$(PARTITION)/7_global_route.odb $(FLOW_DIR)/$(TOP)/7_global_route.odb
detail-route: $(FLOW_DIR)/$(PARTITION)/8_detail_route.odb $(FLOW_DIR)/$(TOP)/8_detail_route.odb
eco: $(FLOW_DIR)/$(PARTITION)/9_eco.odb $(FLOW_DIR)/$(TOP)/9_eco.odb
finish: $(FLOW_DIR)/$(PARTITION)/10_finish.odb $(FLOW_DIR)/$(TOP)/10_finish.odb
gds: $(FLOW_DIR)/$(PARTITION)/10_finish.gds $(FLOW_DIR)/$(TOP)/10_finish.gds
routed-pictures: $(FLOW_DIR)/$(PARTITION)/10_finish.png $(FLOW_DIR)/$(TOP)/10_finish.png

# Sign-off from a clean checkout: the partition to GDS, its views from the routed
# database, then the top to GDS, signoff on each level and the own checks. Every
# check runs, and the target fails if any of them failed.
signoff:
	$(MAKE) FLOW_DIR=build/flow $(PARTITION)-final
	$(MAKE) FLOW_DIR=build/flow ABSTRACT_SOURCE=10_finish abstract
	$(MAKE) FLOW_DIR=build/flow ABSTRACT_SOURCE=10_finish $(TOP)-final
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/$(PARTITION) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(MAKE) FLOW_DIR=build/flow FINAL_LEVELS="$(PARTITION) $(TOP)" own-checks || status=1; \
	$(MAKE) FLOW_DIR=build/flow SCAN_TOP_NETLIST=$(SIGNOFF_OUT)/$(TOP)/layout/final.v \
	  SCAN_PARTITION_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	exit $$status

.PHONY: $(PARTITION)-final $(TOP)-final
$(PARTITION)-final $(TOP)-final: %-final: $(FLOW_DIR)/%/10_finish.odb $(FLOW_DIR)/%/10_finish.v $(FLOW_DIR)/%/10_finish.gds

# Fit the top's wire models to the extraction of its routed stage WIRE_FIT_STAGE
# and write flow/$(TOP)_wire_fit.tcl, which is committed with its generator
# scripts/correlate_rc.py. WIRE_FIT_SOURCE names the run that routed it.
WIRE_FIT_STAGE ?= 8_detail_route
.PHONY: wire-fit
wire-fit:
	@test -n "$(WIRE_FIT_SOURCE)" || { echo "wire-fit: set WIRE_FIT_SOURCE to the run that routed the database"; exit 1; }
	test -f $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).odb -a -f $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).spef
	$(OPENROAD) <(echo 'read_db $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).odb; write_def $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).routes.def')
	$(PYTHON_EXE) scripts/correlate_rc.py $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).routes.def $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).spef \
	  flow/$(TOP)_wire_fit.tcl --source "$(WIRE_FIT_SOURCE), $(TOP) $(WIRE_FIT_STAGE) (its database written as DEF, and its SPEF)"
	rm -f $(FLOW_DIR)/$(TOP)/$(WIRE_FIT_STAGE).routes.def

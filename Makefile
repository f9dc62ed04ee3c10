KIT ?= sky130hd
BUILD ?= build

ifeq ($(KIT),sky130hd)
  NAME = rsc
  SYNTH_SDC = constraints/rsc_func.sdc
else ifeq ($(KIT),ihp_sg13g2)
  NAME = rsc_ihp
  SYNTH_SDC = constraints/rsc_ihp.sdc
else
  $(error KIT is sky130hd or ihp_sg13g2)
endif

KIT_BUILD = $(abspath $(BUILD))/$(NAME)
CASES = tests/cases
RTL = rtl/rsc_pkg.sv $(filter-out rtl/rsc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/kit/$(KIT)/*.sv))
NETLIST = $(KIT_BUILD)/synth/rsc.v

# content stamps
# Each stage follows the content of its inputs, never their dates, so that a fresh checkout or a
# change of branch redoes nothing already built. A stamp holds the checksums of a stage's inputs
# and is rewritten only when they change, and the stage depends on the stamp.
STAMPS = $(KIT_BUILD)/stamps

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE

# kit views
ifeq ($(KIT),sky130hd)
  VIEWS = $(abspath $(BUILD))/$(NAME)/views
  SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
  SYNTH_VIEWS = $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef $(VIEWS)/$(sram)_TT_1p8V_25C.lib)
  SYNTH_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
else
  VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
  SYNTH_VIEWS =
  SYNTH_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
endif

# layout stages
RESULTS = $(KIT_BUILD)/layout/results/sky130hd/rsc/base
LOGS = $(KIT_BUILD)/layout/logs/sky130hd/rsc/base
PLACED = $(RESULTS)/3_3_place_gp.odb

# testbench builds, with the kit's cell models and the quiet SRAM models that the gate-level runs
# and the workload activity share; defined here, ahead of the rules that name them as prerequisites
BENCH_DIR = $(KIT_BUILD)/bench
BENCH_SRAM_MODELS = $(foreach sram,$(SRAMS),$(BENCH_DIR)/models/$(sram).v)
BENCH_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(BENCH_SRAM_MODELS)

comma = ,
space = $(subst ,, )

# $(call each_check,LABEL,TARGETS): makes every target to its end, then fails if any of them failed
each_check = failed=""; for target in $(2); do \
  start=$$(date +%s); result=pass; \
  $(MAKE) --no-print-directory $$target || { failed="$$failed $$target"; result=FAIL; }; \
  echo "$(1): $$target $$result in $$(( $$(date +%s) - start )) s"; \
done; \
if [ -n "$$failed" ]; then echo "$(1): FAIL in$$failed"; exit 1; fi; \
echo "$(1): pass, $(words $(2)) targets"

.PHONY: all synth views layout-kit floorplan place check-floorplan equivalence equivalence-placed clean
.PHONY: cts grt route eco final picture check-skew check-ir check-utilization check-layout
.PHONY: spare-report spare-report-bad

all: check-floorplan

include tools/tools.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/reference.mk
include tools/bench.mk
include tools/metal.mk
include make/reference.mk
include make/handoff.mk
include make/metal.mk
include make/compact.mk
include make/compact_checks.mk

synth: $(NETLIST)

views: $(SYNTH_VIEWS)

inputs_views = flow/macro_views.py
$(SYNTH_VIEWS) &: $(STAMPS)/views
	python3 flow/macro_views.py $(VIEWS)

# The flow's synthesis step only copies the netlist and the constraints, and it would copy them
# again on every call, so it runs here when they change, and the flow takes its copies as they are.
inputs_1_synth = flow/revision.tcl
$(RESULTS)/1_synth.odb: $(NETLIST) $(SYNTH_VIEWS) $(STAMPS)/1_synth
	$(ORFS) do-yosys do-1_synth

# layout stages and the hooks that each one runs
inputs_2_1_floorplan = flow/config.mk $(LEVEL_CONFIG) flow/outline.tcl flow/pins.tcl flow/routing.tcl \
  flow/scan_replace.tcl
inputs_2_2_floorplan_macro = flow/macros.tcl
inputs_2_3_floorplan_tapcell = flow/tapcell.tcl
inputs_2_4_floorplan_pdn = flow/pdn.tcl
inputs_3_1_place_gp_skip_io = flow/regions.tcl flow/scan_stitch.tcl flow/spares.tcl
inputs_3_3_place_gp = flow/place.tcl flow/regions_release.tcl
inputs_4_1_cts = flow/cts.tcl flow/cts_repair.tcl
inputs_5_1_grt = flow/global_route.tcl flow/antennas.tcl
inputs_5_2_route = flow/decap.tcl
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io \
  3_3_place_gp 4_1_cts 5_1_grt 5_2_route
STAGE_DATABASES = $(patsubst %,$(RESULTS)/%.odb,$(STAGES))

# A new stamp drops the stage's database, so the flow starts again from that stage.
$(STAGE_DATABASES): $(RESULTS)/%.odb: $(STAMPS)/%
	@if [ -f $@ ]; then echo "$*: inputs changed"; rm $@; fi

# The flow's own rules compare the dates of some hooks with its databases, which the stamps
# stand in for, so it is told to take those files as old.
ORFS_TAKEN = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc \
  $(foreach hook,pins macros tapcell pdn routing global_route,-o $(CURDIR)/flow/$(hook).tcl)

layout-kit:
	@test $(KIT) = sky130hd || { echo "the layout is built for sky130hd only, the IHP reference is only synthesized"; exit 1; }

floorplan: layout-kit $(RESULTS)/1_synth.odb $(STAGE_DATABASES)
	$(ORFS) $(ORFS_TAKEN) floorplan

place: layout-kit $(RESULTS)/1_synth.odb $(STAGE_DATABASES)
	$(ORFS) $(ORFS_TAKEN) $(PLACED)

cts: place
	$(ORFS) $(ORFS_TAKEN) $(RESULTS)/4_cts.odb

# Global route fails on overflow, and its database is set aside so that nothing later takes it.
grt: cts
	$(ORFS) $(ORFS_TAKEN) $(RESULTS)/5_1_grt.odb
	$(ROUTE_OVERFLOW) $(LOGS)/5_1_grt.log || { mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt-overflow.odb; exit 1; }

route: grt
	$(ORFS) $(ORFS_TAKEN) $(RESULTS)/5_route.odb

# ECO on the routed database
# Slew, capacitance, fanout, setup and hold are judged on the routed wires as sign-off extracts
# them, repaired where they fail and routed again in place. The result takes the place of the
# routed database, which the final stage reads.
inputs_5_4_eco = flow/eco.tcl
ECO = $(RESULTS)/5_4_eco.odb

$(ECO): $(RESULTS)/5_3_fillcell.odb $(STAMPS)/5_4_eco
	rm -f $@
	$(ORFS) $(ORFS_TAKEN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_RULES_MAX=$(call RC_RULES,max) ECO_RULES_MIN=$(call RC_RULES,min) > /dev/null
	grep '^eco:' $(LOGS)/5_4_eco.log
	cp $@ $(RESULTS)/5_route.odb

eco: route $(ECO)

# final database, DEF and GDS
# The stream takes a copy of the platform's technology with the fill layers mapped, and the
# block's pins are copied to the drawing datatype afterwards.
FINAL = $(KIT_BUILD)/final
STREAM_TECH = $(VIEWS)/sky130hd.lyt

inputs_stream = flow/stream_layers.py
$(STREAM_TECH): $(STAMPS)/stream
	python3 flow/stream_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

# The final views are rewritten only when the flow's own views change, so that the ones that sign-off
# read are the ones handed off.
final: eco $(STREAM_TECH)
	$(ORFS) $(ORFS_TAKEN) KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH)) $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(FINAL)/rsc.def $(FINAL)/rsc.gds

$(FINAL)/rsc.def: $(RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(FINAL)/rsc.gds: $(RESULTS)/6_final.gds flow/stream_finish.py
	@mkdir -p $(@D)
	python3 flow/stream_finish.py $< $@ --top rsc

# setup paths between units and where their registers lie, on the database with the tree
.PHONY: unit-paths
unit-paths: cts
	$(ORFS) $(ORFS_TAKEN) run RUN_SCRIPT=$(CURDIR)/scripts/unit_paths.tcl RUN_LOG_NAME_STEM=unit_paths \
	  UNIT_DATABASE=4_cts.odb UNIT_SDC=4_cts.sdc > /dev/null
	grep -E '^(unit|pair)' $(LOGS)/unit_paths.log

# failing setup endpoints by unit pair and cause, with the worst path of each class, on the
# database with the tree before timing repair
PATHS_DATABASE ?= 4_1_cts_tree.odb
.PHONY: failing-paths
failing-paths: cts
	$(ORFS) $(ORFS_TAKEN) run RUN_SCRIPT=$(CURDIR)/scripts/failing_paths.tcl RUN_LOG_NAME_STEM=failing_paths \
	  UNIT_DATABASE=$(PATHS_DATABASE) UNIT_SDC=4_cts.sdc > /dev/null
	grep -E '^(failing|class)' $(LOGS)/failing_paths.log

# clock tree per level: cells, arrivals and fanout at each level below the port, and sinks by
# kind and depth, at the slow corner on the database with the tree
.PHONY: clock-levels
clock-levels: cts
	$(ORFS) $(ORFS_TAKEN) run RUN_SCRIPT=$(CURDIR)/scripts/clock_levels.tcl RUN_LOG_NAME_STEM=clock_levels \
	  UNIT_DATABASE=4_cts.odb UNIT_SDC=4_cts.sdc CLOCK_PORT=clk > /dev/null
	grep -E '^(level|sink|clock|slew|arrivals)' $(LOGS)/clock_levels.log

# placed cells by origin: the synthesized netlist, the stage that added each other cell, and
# where the hold and port buffer chains of the final database start and end
ORIGIN_STAGES = 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_cts 5_1_grt 5_2_route 5_4_eco 6_final
.PHONY: cell-origins
cell-origins: final
	@mkdir -p $(CHECKS)/origins
	@for stage in $(ORIGIN_STAGES); do \
	  RSC_DB=$(RESULTS)/$$stage.odb RSC_LIST=$(CHECKS)/origins/$$stage.txt RSC_CHAINS=$$([ $$stage = 6_final ] && echo 1) \
	    $(LAYOUT_SCRIPT) scripts/cell_origins.tcl > $(CHECKS)/origins/$$stage.log 2>&1 \
	    || { tail -5 $(CHECKS)/origins/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_origins.py $(NETLIST) $(foreach stage,$(ORIGIN_STAGES),$(stage)=$(CHECKS)/origins/$(stage).txt) \
	  | tee $(CHECKS)/origins.log

# layout picture for the README
PICTURE ?= doc/layout.png
picture: final
	RSC_DEF=$(FINAL)/rsc.def RSC_LEFS="$(abspath $(filter %.lef,$(SYNTH_VIEWS)))" RSC_IMAGE=$(abspath $(PICTURE)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# the same picture with the spare clusters highlighted, unlabelled
.PHONY: picture-spares
picture-spares: final
	@mkdir -p $(CHECKS)
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(FINAL)/rsc.def | grep -oE '^ *- spare_[0-9]+_[a-z_0-9]+ ' \
	  | awk '{print $$2}' > $(CHECKS)/spare_cells.txt
	@test -s $(CHECKS)/spare_cells.txt || { echo "picture-spares: no spare cell in $(FINAL)/rsc.def"; exit 1; }
	RSC_DEF=$(FINAL)/rsc.def RSC_LEFS="$(abspath $(filter %.lef,$(SYNTH_VIEWS)))" RSC_IMAGE=doc/layout_spares.png \
	  RSC_MARK=$(CHECKS)/spare_cells.txt RSC_MARK_LABEL= \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# outline, pins and pin order against an earlier release's routed DEF, built from its commit
.PHONY: compare-pins
compare-pins: final
	@test -n "$(EARLIER_DEF)" || { echo "compare-pins: EARLIER_DEF names an earlier release's routed DEF"; exit 1; }
	python3 scripts/compare_pins.py $(EARLIER_DEF) $(FINAL)/rsc.def

# own checks on the final layout
CHECKS = $(KIT_BUILD)/checks
CHECK_DEF ?= $(FINAL)/rsc.def
CHECK_VIEWS = RSC_DEF=$(CHECK_DEF) RSC_LEFS="$(abspath $(filter %.lef,$(SYNTH_VIEWS)))" \
  RSC_LIBS="$(abspath $(filter %.lib,$(SYNTH_VIEWS)))" RSC_WORK=$(abspath $(CHECKS))
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
CHECK_LIMITS ?= signoff/rsc.limits.toml
SKEW_LIMIT ?= 0.7
UTILIZATION_TARGET ?= 45
UTILIZATION_TOLERANCE ?= 0.5
CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
MODES = func constraints/rsc_func.sdc shift constraints/rsc_shift.sdc

check-skew:
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(CORNERS); do \
	  $(CHECK_VIEWS) RSC_CORNER=$${corner%:*} RSC_RULES=$(call RC_RULES,$${corner#*:}) RSC_SKEW_LIMIT=$(SKEW_LIMIT) \
	    RSC_MACRO_CLOCK_PINS="clk0 clk1" RSC_SPARE_FLOPS='spare_*_flop_*/CLK' RSC_MODES="$(MODES)" \
	    $(LAYOUT_SCRIPT) scripts/check_skew.tcl > $(CHECKS)/skew_$${corner%:*}.log 2>&1 || status=1; \
	  grep -E '^skew|rror' $(CHECKS)/skew_$${corner%:*}.log; \
	done; exit $$status

# The drop is computed at the typical corner, as sign-off does, and held to 3% of the slow
# corner's 1.60 V.
check-ir:
	@mkdir -p $(CHECKS)
	$(CHECK_VIEWS) RSC_CORNER=tt_025C_1v80 RSC_RULES=$(call RC_RULES,nom) RSC_SUPPLY=1.80 RSC_DROP_LIMIT_MV=48 \
	  RSC_SDC=constraints/rsc_func.sdc RSC_SAIF=$(abspath $(ACTIVITY_SAIF)) RSC_SAIF_SCOPE=$(ACTIVITY_SCOPE) \
	  RSC_LIMITS=$(CHECK_LIMITS) $(LAYOUT_SCRIPT) scripts/check_ir.tcl > $(CHECKS)/ir.log 2>&1 \
	  || { grep -E '^ir |rror' $(CHECKS)/ir.log; exit 1; }
	@grep -E '^ir ' $(CHECKS)/ir.log

check-utilization:
	@mkdir -p $(CHECKS)
	RSC_DEF=$(CHECK_DEF) RSC_LEFS="$(abspath $(filter %.lef,$(SYNTH_VIEWS)))" RSC_DECAP='sky130_fd_sc_hd__decap_*' \
	  RSC_NETLIST=$(NETLIST) RSC_UTILIZATION_TARGET=$(UTILIZATION_TARGET) RSC_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(LAYOUT_SCRIPT) scripts/check_utilization.tcl > $(CHECKS)/utilization.log 2>&1 \
	  || { grep -E '^utilization|rror' $(CHECKS)/utilization.log; exit 1; }
	@grep -E '^utilization' $(CHECKS)/utilization.log

# spare clusters, their tie map and reach, and the metal revision
# The reach is the plan's own figure, not the flow's setting, so a change of the flow cannot
# relax it.
METAL_REVISION ?= 0x01
SPARE_REPORT = RSC_LEFS="$(abspath $(filter %.lef,$(SYNTH_VIEWS)))" RSC_CHAINS=$(SCAN_CHAINS) \
  RSC_SPARE_REACH=350 RSC_REVISION=$(METAL_REVISION) $(LAYOUT_SCRIPT) scripts/spare_report.tcl

spare-report:
	@mkdir -p $(CHECKS)
	RSC_DEF=$(CHECK_DEF) $(SPARE_REPORT) > $(CHECKS)/spares.log 2>&1 \
	  || { grep -E '^spares |^fail |rror' $(CHECKS)/spares.log | head -40; exit 1; }
	@grep -E '^spares ' $(CHECKS)/spares.log

# The report must fail on a copy of the layout with one spare pin moved off the tie map.
SPARE_BAD_PIN = spare_10_flop_0 RESET_B
SPARE_BAD_NETS = spare_10_high spare_10_low

spare-report-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/def_move_pin.py $(CHECK_DEF) $(CHECKS)/bad/rsc.def $(SPARE_BAD_PIN) $(SPARE_BAD_NETS)
	@if RSC_DEF=$(CHECKS)/bad/rsc.def $(SPARE_REPORT) > $(CHECKS)/bad/spares.log 2>&1; then \
	  echo "spare-report-bad: the report passed with $(SPARE_BAD_PIN) moved"; exit 1; fi
	@grep -E '^spares ' $(CHECKS)/bad/spares.log
	@grep -E '^fail map: $(SPARE_BAD_PIN) ' $(CHECKS)/bad/spares.log \
	  || { echo "spare-report-bad: the report failed without naming $(SPARE_BAD_PIN)"; exit 1; }

check-layout: activity
	$(MAKE) --no-print-directory check-skew check-ir check-utilization spare-report

check-floorplan: place
	RSC_DB=$(PLACED) RSC_NETLIST=$(NETLIST) RSC_SCAN=$(SCAN) $(if $(LEVEL_CONFIG),RSC_LEVEL_CONFIG=$(LEVEL_CONFIG)) \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

equivalence: $(KIT_BUILD)/equivalence/proved

equivalence-placed: place $(KIT_BUILD)/equivalence_placed/proved

clean:
	rm -rf $(KIT_BUILD)

# placed design as DEF, for the early sign-off run
.PHONY: placed-def
placed-def: place
	@mkdir -p $(KIT_BUILD)/placed
	RSC_DB=$(PLACED) RSC_DEF=$(KIT_BUILD)/placed/rsc.def $(LAYOUT_SCRIPT) scripts/write_def.tcl > $(KIT_BUILD)/placed/write.log 2>&1 \
	  || { tail -20 $(KIT_BUILD)/placed/write.log; exit 1; }

# continuous integration and sign-off
.PHONY: ci signoff
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

# The own checks run first, on the layout and on both netlists, then the block's sign-off, the
# hand-off views, which are checked against what sign-off compared, and the reference's sign-off,
# which takes only the checks that a netlist without a layout can have. The block laid out from the
# patched sources follows, with the IHP reference of the patched RTL, whose stream is compared with
# that layout's routed netlist, its sign-off and the own checks on its layout and workload, and
# then the compact derivative with its sign-off and own checks. Both record streams are compared
# with the block's routed netlist.
signoff:
	$(MAKE) --no-print-directory final check-layout cell-origins scan-check xcheck bench-long handoff-reference
	signoff run signoff/rsc.toml -j $(THREADS) $(RECORD)
	$(MAKE) --no-print-directory handoff reference-signoff
	$(MAKE) --no-print-directory metal-final metal-reference
	$(MAKE) --no-print-directory metal-signoff
	$(MAKE) --no-print-directory metal-checks
	$(MAKE) --no-print-directory compact-final
	$(MAKE) --no-print-directory compact-signoff
	$(MAKE) --no-print-directory compact-checks

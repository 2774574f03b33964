# pvd build targets

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

BUILD ?= build
include model/model.mk
include handoff.mk
WORK := $(abspath $(BUILD))/flow
RESULTS := $(WORK)/results/sky130hd/pvd/base
PLACED ?= $(RESULTS)/3_place.odb
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	PVD_EXTRA_VERILOG="$(PVD_EXTRA_VERILOG)"

.PHONY: views synth outline floorplan iop gpl place cts grt route finish check-constraints place-report early check-floorplan check-floorplan-fails ci

# Run-time SRAM views
VIEWS := $(foreach m,$(SRAMS),$(WORK)/views/$(m).lef $(WORK)/views/$(m).lib)

$(VIEWS) &: flow/macro_views.py
	python3 flow/macro_views.py --kit $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros \
		--out $(WORK)/views $(SRAMS)

views: $(VIEWS)

# Stages
synth: views
	$(ORFS) synth

outline: synth
	openroad -python -exit flow/floorplan.py --odb $(RESULTS)/1_synth.odb \
		--out $(WORK)/floorplan > $(WORK)/floorplan.log 2>&1 || { cat $(WORK)/floorplan.log; exit 1; }
	@cat $(WORK)/floorplan.log

floorplan: outline
	$(ORFS) floorplan

iop: floorplan check-constraints
	$(ORFS) $(RESULTS)/3_2_place_iop.odb

gpl: floorplan check-constraints
	$(ORFS) 3_3_place_gp

place: floorplan check-constraints
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

finish: eco
	$(ORFS) finish

# ECO round on the routed database (scripts/eco_round.sh). It reads the
# flow's routed and filled database and hands its result to the finish
# stage as 5_route.odb, copied only when it differs, so that finish is not
# redone for nothing. The finish stage, and so make signoff, runs it.
ECO_INPUT := $(RESULTS)/5_3_fillcell.odb
# Threads of the ECO's repair and routing sessions, pinned so that a round
# repeats. A sign-off run has the machine to itself, as the routing stage
# has (PVD_ROUTE_CORES in flow/config.mk).
ECO_CORES ?= 12
ECO_ENV = PVD_CONFIG=$(CURDIR)/flow/config.mk PVD_WORK=$(WORK) PVD_ECO_CORES=$(ECO_CORES)

.PHONY: eco eco-check-fails

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb
	cmp -s $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

$(RESULTS)/5_4_eco.odb: $(ECO_INPUT) $(wildcard flow/eco_*.tcl) flow/pre_global_route.tcl flow/repair_limits.tcl \
		flow/antenna_args.tcl scripts/eco_round.sh constraints/func.sdc constraints/shift.sdc
	$(ECO_ENV) scripts/eco_round.sh $< $@

# The functional setup check on the unrepaired database must fail. It
# compares with the last round's functional session, so a round comes first.
eco-check-fails:
	! $(ECO_ENV) scripts/eco_round.sh --check $(ECO_INPUT) > $(WORK)/eco_check_fails.log 2>&1
	grep -q '^FAIL functional setup' $(WORK)/eco_check_fails.log

# Each mode's SDC against the floorplan database
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS := $(foreach m,$(SRAMS),$(WORK)/views/$(m).lib)

check-constraints:
	for mode in func shift; do \
		PVD_SLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
		PVD_FAST_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
		PVD_CHECK_ODB=$(RESULTS)/2_floorplan.odb PVD_CHECK_SDC=constraints/$$mode.sdc \
		openroad -no_splash -exit flow/check_constraints.tcl || exit 1; \
	done

# Setup per clock at the slow corner and hold at the fast one, and a picture
place-report:
	PVD_SLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	PVD_FAST_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
	PVD_ODB=$(PLACED) PVD_SDC=constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
		openroad -no_splash -exit scripts/report_timing.tcl > $(WORK)/place_timing.rpt
	grep -v STA-1140 $(WORK)/place_timing.rpt
	openroad -python -exit scripts/layout_image.py --odb $(PLACED) --png $(WORK)/place.png

# Checks
early:
	signoff run signoff/pvd.toml --early $(PLACED)

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(PLACED) \
		--floorplan-odb $(RESULTS)/2_floorplan.odb --config flow/config.mk \
		--outline $(WORK)/floorplan/outline.mk

# The same check with a wrong expectation injected must fail.
check-floorplan-fails:
	! openroad -python -exit scripts/check_floorplan.py --odb $(PLACED) \
		--floorplan-odb $(RESULTS)/2_floorplan.odb --config flow/config.mk \
		--outline $(WORK)/floorplan/outline.mk --expect-utilization 40

# CI
# The sign-off checks, the flow to the first placement (scan chains
# stitched, pins placed) and the random-nest comparison start together.
# Once that database is written, the global placement goes on from it while
# the early sign-off and the floorplan checks read it: none of them needs the
# timing- and routability-driven placement, which alone takes about 26
# minutes. Each part writes build/ci/PART.log, printed whole when the part
# ends. make -k lets every part finish, and ci fails if any part fails or
# leaves no result.
CI_LOGS := $(abspath $(BUILD))/ci
CI_PLACED := $(RESULTS)/3_2_place_iop.odb
CI_PARTS := checks iop gpl nests early floorplan

.PHONY: $(CI_PARTS:%=ci-%) pin-table pin-table-fails

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	status=0; $(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS:%=ci-%) || status=1; \
	echo "ci parts:"; \
	for part in $(CI_PARTS); do \
		result=$$(cat $(CI_LOGS)/$$part.result 2>/dev/null) || { result="FAIL, not run"; status=1; }; \
		echo "  $$part: $$result"; \
	done; \
	exit $$status

# Recipe of part ci-PART: the command $(1) into build/ci/PART.log. The lock
# keeps the logs of parts that end together apart.
define ci_part
@echo "ci: $(@:ci-%=%) started"
@start=$$(date +%s); \
{ $(1); } > $(CI_LOGS)/$(@:ci-%=%).log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then result="pass in $$seconds s"; else result="FAIL (exit $$status) after $$seconds s"; fi; \
echo "$$result" > $(CI_LOGS)/$(@:ci-%=%).result; \
flock $(CI_LOGS)/print.lock sh -c 'echo "==== ci: $$0 log"; cat $$1; echo "==== ci: $$0 $$2"' \
	$(@:ci-%=%) $(CI_LOGS)/$(@:ci-%=%).log "$$result"; \
exit $$status
endef

# A run of the sign-off command empties its folder, so this one has its own.
CI_CHECKS = signoff run signoff/pvd.toml -j 6 --only lock,design,bench,coverage,mutants \
	--out $(abspath $(BUILD))/signoff/pvd.ci
# The flow stages run one after another: check-constraints reads the
# floorplan database without depending on it. Threads are the flow's own.
# The global placement starts from the part iop's database.
CI_IOP = $(MAKE) --no-print-directory -j1 iop
CI_GPL = $(ORFS) 3_3_place_gp
# Random-nest comparison of the loop engine (model/model.mk).
CI_NESTS = $(MAKE) --no-print-directory -j1 nests
CI_EARLY = $(MAKE) --no-print-directory -j1 early PLACED=$(CI_PLACED)
CI_FLOORPLAN = $(MAKE) --no-print-directory -j1 check-floorplan check-floorplan-fails pin-table pin-table-fails \
	PLACED=$(CI_PLACED)

ci-checks:
	$(call ci_part,$(CI_CHECKS))

ci-iop:
	$(call ci_part,$(CI_IOP))

ci-gpl: ci-iop
	$(call ci_part,$(CI_GPL))

ci-nests:
	$(call ci_part,$(CI_NESTS))

ci-early: ci-iop
	$(call ci_part,$(CI_EARLY))

ci-floorplan: ci-iop
	$(call ci_part,$(CI_FLOORPLAN))

# The pin tables of doc/integration.rst against the floorplan's pins
pin-table:
	python3 scripts/pin_table.py --floorplan $(WORK)/floorplan --check doc/integration.rst

# The same comparison with two scan inputs swapped must fail.
pin-table-fails:
	rm -rf $(WORK)/pin_table_swapped
	mkdir -p $(WORK)/pin_table_swapped
	cp $(WORK)/floorplan/outline.mk $(WORK)/pin_table_swapped/
	sed -e 's/{scan_in\[0\]}/{swap}/' -e 's/{scan_in\[1\]}/{scan_in[0]}/' -e 's/{swap}/{scan_in[1]}/' \
		$(WORK)/floorplan/pins.tcl > $(WORK)/pin_table_swapped/pins.tcl
	! python3 scripts/pin_table.py --floorplan $(WORK)/pin_table_swapped --check doc/integration.rst \
		> $(WORK)/pin_table_swapped/check.log
	grep -q '^FAIL pin tables' $(WORK)/pin_table_swapped/check.log

# Sign-off: the whole flow to GDS, the sign-off command in both modes and the
# project's own checks. The own checks run whatever the verdict, and make
# fails if sign-off or any own check does.
SIGNOFF_OUT := $(abspath $(BUILD))/signoff/pvd
CORNERS_SIGNOFF := ss_100C_1v60 ff_n40C_1v95
CORNER_ENV = PVD_SRAM_LIBS="$(SRAM_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

.PHONY: signoff signoff-run own-checks own-checks-fail scan-flush scan-flush-fails xcheck xcheck-final xcheck-fails clock-report gray-report utilization

signoff: finish
	status=0; $(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status

# The main figures go to runs/signoff.csv, to be committed with the run.
SIGNOFF_JOBS ?= 8
signoff-run:
	{ signoff run signoff/pvd.toml -j $(SIGNOFF_JOBS) --record; echo $$? > $(WORK)/signoff.status; } \
		| tee $(WORK)/signoff.log
	exit $$(cat $(WORK)/signoff.status)

own-checks: scan-flush xcheck-final clock-report gray-report utilization

# Each own check seen to fail on a bad input
own-checks-fail: scan-flush-fails xcheck-fails
	for corner in $(CORNERS_SIGNOFF); do \
		! $(CORNER_ENV) PVD_CORNER=$$corner PVD_ODB=$(RESULTS)/6_final.odb PVD_SKEW_LIMIT=0.01 \
		openroad -no_splash -threads 4 -exit scripts/clock_report.tcl || exit 1; \
		! $(CORNER_ENV) PVD_CORNER=$$corner PVD_ODB=$(RESULTS)/6_final.odb PVD_GRAY_BITS=7 \
		openroad -no_splash -threads 4 -exit scripts/gray_report.tcl || exit 1; \
	done
	! openroad -python -exit scripts/utilization.py --odb $(RESULTS)/2_floorplan.odb --expect 40

scan-flush:
	python3 scripts/scan_flush.py --netlist $(RESULTS)/6_final.v \
		--chains $(RESULTS)/scan_chains.json --work $(WORK)/scan_flush

# A broken chain must fail the flush.
scan-flush-fails:
	! python3 scripts/scan_flush.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json \
		--work $(WORK)/scan_flush_broken --break-chain 2 > $(WORK)/scan_flush_broken.log
	grep -q '^FAIL scan flush: [0-9]* errors' $(WORK)/scan_flush_broken.log

xcheck:
	python3 scripts/xcheck.py --netlist synth --results $(RESULTS) --work $(WORK)/xcheck

xcheck-final:
	python3 scripts/xcheck.py --netlist final --results $(RESULTS) --work $(WORK)/xcheck_final


# The same check with presetn released to X must find an unknown output.
xcheck-fails:
	python3 scripts/xcheck.py --netlist final --results $(RESULTS) --work $(WORK)/xcheck_fails \
		--reset-x presetn; test $$? -eq 1

clock-report:
	status=0; for corner in $(CORNERS_SIGNOFF); do \
		spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
		if [ -z "$$spef" ]; then echo "FAIL no extracted parasitics for $$corner"; status=1; continue; fi; \
		$(CORNER_ENV) PVD_CORNER=$$corner PVD_ODB=$(RESULTS)/6_final.odb PVD_SPEF=$$spef \
		openroad -no_splash -threads 4 -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status

gray-report:
	status=0; for corner in $(CORNERS_SIGNOFF); do \
		spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
		if [ -z "$$spef" ]; then echo "FAIL no extracted parasitics for $$corner"; status=1; continue; fi; \
		$(CORNER_ENV) PVD_CORNER=$$corner PVD_ODB=$(RESULTS)/6_final.odb PVD_SPEF=$$spef \
		openroad -no_splash -threads 4 -exit scripts/gray_report.tcl || status=1; \
	done; exit $$status

# At the floorplan: the figure of the fixed die with the 80-entry buffers,
# 3.2 points over the specification's aim of 46% (README, targets).
utilization:
	openroad -python -exit scripts/utilization.py --odb $(RESULTS)/2_floorplan.odb --expect 49.2
	openroad -python -exit scripts/utilization.py --odb $(RESULTS)/6_final.odb --max 68

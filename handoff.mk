# Hand-off views for chip integration, from the routed database

HANDOFF_DIR = $(abspath $(BUILD))/handoff
HANDOFF_WORK = $(abspath $(BUILD))/handoff_work
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_SRAM_LIBS ?= $(SRAM_LIBS)
HANDOFF_CORNERS ?= ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
HANDOFF_THREADS ?= 2
HANDOFF_SDC = $(HANDOFF_WORK)/func_views.sdc

HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)"
HANDOFF_RUN = openroad -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-check handoff-check-fails

handoff: views
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	python3 scripts/handoff/views_sdc.py constraints/func.sdc --out $(HANDOFF_SDC)

# Timing model and parasitics, one corner per session
	for corner in $(HANDOFF_CORNERS); do \
		spef=$$(ls $(HANDOFF_SPEF_DIR)/$$corner*.spef 2>/dev/null | head -1); \
		if [ -z "$$spef" ]; then echo "FAIL no extracted parasitics for $$corner in $(HANDOFF_SPEF_DIR)"; exit 1; fi; \
		cp $$spef $(HANDOFF_DIR)/pvd_$$corner.spef; \
		start=$$(date +%s); \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/pvd_$$corner.spef \
		HANDOFF_LIB=$(HANDOFF_DIR)/pvd_$$corner.lib $(HANDOFF_RUN) scripts/handoff/write_timing_model.tcl \
			> $(HANDOFF_WORK)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
		tail -1 $(HANDOFF_WORK)/model_$$corner.log; \
		echo "model $$corner: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/times.txt; \
	done

# LEF abstract and netlists
	start=$$(date +%s); \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	$(HANDOFF_RUN) scripts/handoff/write_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }; \
	echo "abstract and netlists: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/times.txt
	python3 scripts/handoff/abstract_lef.py $(HANDOFF_WORK)/pvd_abstract.lef --out $(HANDOFF_DIR)/pvd.lef
	python3 scripts/handoff/check_lef.py --lef $(HANDOFF_DIR)/pvd.lef --ports $(HANDOFF_WORK)/ports.tsv \
		--macros $(HANDOFF_WORK)/macros.tsv --netlist $(HANDOFF_DIR)/pvd.v

# GDS, with the SRAM layouts that the flow merged
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pvd.gds
	$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_DIR)/pvd.gds --macros $(HANDOFF_WORK)/macros.tsv

# Constraints per mode, as the block is signed off with them
	cp constraints/func.sdc $(HANDOFF_DIR)/pvd_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/pvd_shift.sdc
	ls -l $(HANDOFF_DIR)

# Each corner's model against the block's own timing: 50 ps or 5%
handoff-check:
	status=0; for corner in $(HANDOFF_CORNERS); do \
		start=$$(date +%s); \
		$(HANDOFF_ENV) python3 scripts/check_timing_model.py --corner $$corner --lib $(HANDOFF_DIR)/pvd_$$corner.lib \
			--odb $(HANDOFF_ODB) --spef $(HANDOFF_DIR)/pvd_$$corner.spef --sdc $(HANDOFF_SDC) \
			--sram-libs "$(HANDOFF_SRAM_LIBS)" --work $(HANDOFF_WORK)/check || status=1; \
		echo "check $$corner: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/times.txt; \
	done; exit $$status

# Each hand-off check on a bad input, which must fail
BROKEN = $(HANDOFF_WORK)/broken
handoff-check-fails:
	mkdir -p $(BROKEN)
	python3 scripts/handoff/break_model.py $(HANDOFF_DIR)/pvd_ff_n40C_1v95.lib --out $(BROKEN)/pvd_ff_n40C_1v95.lib \
		--drop-arc 'lane_data0[3]' setup_rising --scale 'pin_out[9]' 1.2
	table=$(HANDOFF_WORK)/check/block_ff_n40C_1v95.tsv; \
	! python3 scripts/check_timing_model.py --corner ff_n40C_1v95 --lib $(BROKEN)/pvd_ff_n40C_1v95.lib \
		--odb $(HANDOFF_ODB) --spef $(HANDOFF_DIR)/pvd_ff_n40C_1v95.spef --sdc $(HANDOFF_SDC) \
		--sram-libs "$(HANDOFF_SRAM_LIBS)" --work $(BROKEN) $$([ -f $$table ] && echo --block-table $$table) \
		> $(BROKEN)/check.log
	grep '^FAIL lane_data0\[3\] setup: missing from the model' $(BROKEN)/check.log
	grep '^FAIL pin_out\[9\] c2o_max' $(BROKEN)/check.log
	head -c 200000 $(HANDOFF_DIR)/pvd_ff_n40C_1v95.lib > $(BROKEN)/pvd_cut.lib
	! python3 scripts/check_timing_model.py --corner ff_n40C_1v95 --lib $(BROKEN)/pvd_cut.lib \
		--odb $(HANDOFF_ODB) --spef $(HANDOFF_DIR)/pvd_ff_n40C_1v95.spef --sdc $(HANDOFF_SDC) \
		--sram-libs "$(HANDOFF_SRAM_LIBS)" --work $(BROKEN) --block-table $(HANDOFF_WORK)/check/block_ff_n40C_1v95.tsv \
		> $(BROKEN)/cut.log
	grep '^FAIL sta stopped' $(BROKEN)/cut.log
	! python3 scripts/handoff/check_lef.py --lef $(HANDOFF_DIR)/pvd.lef --ports $(HANDOFF_WORK)/ports.tsv \
		--macros $(HANDOFF_WORK)/macros.tsv --netlist $(HANDOFF_DIR)/pvd.v --drop-pin 'pin_out[7]' > $(BROKEN)/lef.log
	grep '^FAIL port pin_out\[7\] has no LEF pin' $(BROKEN)/lef.log
	! $(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_DIR)/pvd.gds --macros $(HANDOFF_WORK)/macros.tsv \
		--empty-cell sky130_sram_2kbyte_1rw1r_32x512_8 > $(BROKEN)/gds.log
	grep '^FAIL sky130_sram_2kbyte_1rw1r_32x512_8 has no geometry' $(BROKEN)/gds.log
	! python3 scripts/handoff/views_sdc.py $(HANDOFF_SDC) --out $(BROKEN)/func_views.sdc > $(BROKEN)/sdc.log 2>&1
	grep '^FAIL .*no set_driving_cell to drop' $(BROKEN)/sdc.log

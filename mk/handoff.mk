# views for chip integration from the final databases of both levels, then a read-back of the top's views in a
# fresh timer against the top's sign-off figures. HANDOFF and TOP_FINAL are set in the Makefile.
HANDOFF_LOGS ?= $(HANDOFF)_logs
HANDOFF_REPORT ?= $(BUILD_DIR)/signoff/corr_top/report.json
HANDOFF_THREADS ?= 4
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_KIT_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_SESSIONS = func_slow func_fast shift_slow shift_fast

.PHONY: handoff-views handoff-readback

handoff-views:
	$(MAKE) --no-print-directory $(PART_ANTENNA_LEF)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	set -e; for level in corr_part corr_top; do \
		if [ $$level = corr_part ]; then from=$(PART_VIEWS); else from=$(TOP_FINAL); fi; \
		cp $$from/6_final.gds $(HANDOFF)/$$level.gds; \
		for corner in slow typ fast; do cp $$from/$${level}_$$corner.lib $(HANDOFF)/; done; \
	done
	cp $(PART_ANTENNA_LEF) $(HANDOFF)/corr_part.lef
	$(PYTHON) $(PROJECT_DIR)/scripts/part_antenna_lef.py --keep-topmetal1 $(TOP_FINAL)/corr_top.lef $(TOP_FINAL)/6_final.def \
		$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF)/corr_top.lef
	set -e; for corner in slow fast; do cp $(OWNCHECKS)/crossings_$$corner.txt $(OWNCHECKS)/crossings_$$corner.tsv $(HANDOFF)/; done

# netlist and parasitics at three RC corners, extracted afresh from each final database
	set -e; for level in corr_part corr_top; do \
		if [ $$level = corr_part ]; then from=$(PART_VIEWS); else from=$(TOP_FINAL); fi; \
		ODB=$$from/6_final.odb OUT=$(HANDOFF)/$$level RCX_RULES=$(HANDOFF_RULES) \
			openroad -no_init -threads $(HANDOFF_THREADS) -exit $(PROJECT_DIR)/scripts/handoff_extract.tcl \
			> $(HANDOFF_LOGS)/extract_$$level.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/extract_$$level.log; exit 1; }; \
		grep '^wrote' $(HANDOFF_LOGS)/extract_$$level.log; \
	done

# constraints of each level and mode, resolved at the slow corner
	status=0; for level in corr_part corr_top; do for mode in func shift; do \
		if [ $$level = corr_part ]; then from=$(PART_VIEWS); libs="$(HANDOFF_KIT_LIB) $(HANDOFF_SRAM_LIBS)"; \
		else from=$(TOP_FINAL); libs="$(HANDOFF_KIT_LIB) $(HANDOFF)/corr_part_slow.lib"; fi; \
		( LEVEL=$$level MODE=$$mode ODB=$$from/6_final.odb SPEF=$(HANDOFF)/$${level}_slow.spef LIBS="$$libs" \
			SDC=$(PROJECT_DIR)/constraints/$$level.$$mode.sdc OUT=$(HANDOFF)/$$level.$$mode.sdc \
			WRITE_SDC=$(HANDOFF_LOGS)/$$level.$$mode.write_sdc.sdc \
			openroad -no_init -threads 1 -exit $(PROJECT_DIR)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$level.$$mode.log 2>&1; \
			echo $$? > $(HANDOFF_LOGS)/sdc_$$level.$$mode.status ) & \
	done; done; wait; \
	for level in corr_part corr_top; do for mode in func shift; do \
		grep -h -E '^(wrote .*commands|FAIL)' $(HANDOFF_LOGS)/sdc_$$level.$$mode.log; \
		if [ "$$(cat $(HANDOFF_LOGS)/sdc_$$level.$$mode.status)" != 0 ]; then \
			tail -n 5 $(HANDOFF_LOGS)/sdc_$$level.$$mode.log; echo "HANDOFF SDC FAILED: $$level $$mode"; status=1; fi; \
	done; done; \
	exit $$status

# The sign-off figures are only comparable when sign-off timed this top with this partition's Liberty.
handoff-readback:
	mkdir -p $(HANDOFF_LOGS)
	@set -e; for file in $(TOP_FINAL)/6_final.odb $(HANDOFF)/corr_part_slow.lib $(HANDOFF)/corr_part_fast.lib; do \
		test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; \
		sum=$$(sha256sum $$file | cut -d ' ' -f 1); \
		grep -q "$$sum" $(HANDOFF_REPORT) || { echo "FAIL $(HANDOFF_REPORT) is not the sign-off of $$file"; exit 1; }; \
	done
	status=0; for session in $(HANDOFF_SESSIONS); do \
		( HANDOFF=$(HANDOFF) MODE=$${session%_*} CORNER=$${session#*_} REPORT=$(HANDOFF_REPORT) PLATFORM_DIR=$(PLATFORM_DIR) \
			sta -no_init -threads 1 -exit $(PROJECT_DIR)/scripts/handoff_readback.tcl > $(HANDOFF_LOGS)/readback_$$session.log 2>&1; \
			echo $$? > $(HANDOFF_LOGS)/readback_$$session.status ) & \
	done; wait; \
	for session in $(HANDOFF_SESSIONS); do \
		grep -h -E '^(FAIL|read-back|check|setup|hold|READBACK)' $(HANDOFF_LOGS)/readback_$$session.log; \
		if [ "$$(cat $(HANDOFF_LOGS)/readback_$$session.status)" != 0 ]; then echo "READBACK FAILED: $$session"; status=1; fi; \
	done; \
	exit $$status

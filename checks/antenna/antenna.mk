# ===========================================================================
# antenna.mk  Strict antenna rules on the top's GDS
# ===========================================================================

# The kit's antenna deck counts a driver that only a higher metal joins, so
# it passes most nets that cross a hardened branch's edge, whose abstract
# has no antenna values. A copy of the deck that counts only real diodes
# judges those nets in the merged GDS of the top.
.PHONY: check-antenna-strict

ANTENNA_DIR      := $(BUILD)/checks/antenna
ANTENNA_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS      ?= $(LAYOUT_BUILD)/fde_top/layout/final.gds
ANTENNA_TOP      ?= fde_top

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc checks/antenna/antenna.mk
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $< > $@

# The report path must be absolute: the deck takes a relative one from the
# folder of the GDS
check-antenna-strict: $(ANTENNA_DIR)/strict.drc
	@test -f $(ANTENNA_GDS) || { echo "FAIL antenna: $(ANTENNA_GDS) not found"; exit 1; }
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 checks/antenna/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna.rpt

# The check must fail on a gate whose Metal1 plate has no diode
.PHONY: test-check-antenna
test-check-antenna: $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_DIR)/fault
	$(PYTHON_EXE) tests/antenna/bad_gds.py $(ANTENNA_DIR)/fault/antenna_fault.gds
	@if $(MAKE) --no-print-directory check-antenna-strict ANTENNA_DIR=$(ANTENNA_DIR)/fault \
	  ANTENNA_GDS=$(ANTENNA_DIR)/fault/antenna_fault.gds ANTENNA_TOP=antenna_fault > $(ANTENNA_DIR)/fault/make.log 2>&1; then \
	  echo "test-check-antenna: the unprotected gate passed"; exit 1; fi
	grep '^FAIL antenna: [1-9]' $(ANTENNA_DIR)/fault/make.log
	@echo "test-check-antenna: the unprotected gate fails the check"

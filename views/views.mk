# HAND-OFF VIEWS
# The final database is the ECO's (flow/eco.mk).
VIEW_RESULTS ?= build/flow/results/ihp-sg13g2/burdekin/eco
THREADS ?= 4
PYTHON_EXE ?= python3
VIEW_DIR ?= build/views
VIEW_FINAL_ODB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_ODB ?= $(VIEW_DIR)/burdekin.odb
VIEW_GDS ?= $(VIEW_RESULTS)/6_final.gds
OPENROAD_VIEW = openroad -no_init -no_splash -threads $(THREADS) -exit

VIEW_SPEFS := $(VIEW_DIR)/burdekin_slow.spef $(VIEW_DIR)/burdekin_typ.spef $(VIEW_DIR)/burdekin_fast.spef
VIEW_LIBS := $(VIEW_DIR)/burdekin_slow_1p08V_125C.lib $(VIEW_DIR)/burdekin_typ_1p20V_25C.lib \
             $(VIEW_DIR)/burdekin_fast_1p32V_m40C.lib
VIEW_SDCS := $(VIEW_DIR)/burdekin_func.sdc $(VIEW_DIR)/burdekin_shift.sdc
VIEW_FILES := $(VIEW_DIR)/burdekin.gds $(VIEW_DIR)/burdekin.lef $(VIEW_DIR)/burdekin.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

.PHONY: views check-views compare-views
views: $(VIEW_FILES)
	$(PYTHON_EXE) views/check_views.py $(VIEW_DIR)

check-views:
	$(PYTHON_EXE) views/check_views.py $(VIEW_DIR)

# VIEW DATABASE
$(VIEW_ODB): $(VIEW_FINAL_ODB) views/names.tcl
	mkdir -p $(VIEW_DIR)/logs
	VIEW_FINAL_ODB=$(VIEW_FINAL_ODB) VIEW_ODB=$(VIEW_ODB) $(OPENROAD_VIEW) -log $(VIEW_DIR)/logs/names.log views/names.tcl

# PARASITICS
$(VIEW_SPEFS) &: $(VIEW_ODB) views/extract.tcl
	mkdir -p $(VIEW_DIR)/logs
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) $(OPENROAD_VIEW) -log $(VIEW_DIR)/logs/extract.log views/extract.tcl

# TIMING MODELS
# One openroad session a corner: the stem's first word (slow, typ or fast) picks the libraries and the SPEF.
$(VIEW_DIR)/burdekin_%.lib: $(VIEW_SPEFS) views/write_liberty.tcl constraints/burdekin_views.sdc
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(firstword $(subst _, ,$*)) \
	  $(OPENROAD_VIEW) -log $(VIEW_DIR)/logs/liberty_$*.log views/write_liberty.tcl

# ABSTRACT AND NETLIST
$(VIEW_DIR)/burdekin.lef $(VIEW_DIR)/burdekin.v &: $(VIEW_ODB) views/write_abstract.tcl
	mkdir -p $(VIEW_DIR)/logs
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) $(OPENROAD_VIEW) -log $(VIEW_DIR)/logs/abstract.log views/write_abstract.tcl

# LAYOUT
$(VIEW_DIR)/burdekin.gds: $(VIEW_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# MODE SDC
$(VIEW_DIR)/burdekin_%.sdc: $(VIEW_DIR)/burdekin_typ.spef views/write_sdc.tcl constraints/burdekin_%.sdc \
                            constraints/burdekin_ports.tcl
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$* \
	  $(OPENROAD_VIEW) -log $(VIEW_DIR)/logs/sdc_$*.log views/write_sdc.tcl

# MODEL AGAINST BLOCK TIMING
# Each corner is timed three times: with the func SDC as sign-off does, with the views SDC the models were
# written from, and with the views SDC plus the func SDC's derates (ocv). The ocv session also writes a
# model with the derates in place, compare/CORNER_ocv.lib.
VIEW_COMPARES := $(foreach corner,slow typ fast,$(foreach sdc,func views ocv,$(VIEW_DIR)/compare/$(corner)_$(sdc).json))

compare-views: $(VIEW_COMPARES) $(VIEW_LIBS) views/compare_liberty.py
	$(PYTHON_EXE) views/compare_liberty.py $(VIEW_DIR)

$(VIEW_DIR)/compare/%.json: $(VIEW_SPEFS) views/compare_liberty.tcl constraints/burdekin_func.sdc \
                            constraints/burdekin_views.sdc constraints/burdekin_ports.tcl
	mkdir -p $(VIEW_DIR)/compare
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(firstword $(subst _, ,$*)) COMPARE_SDC=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD_VIEW) -log $(VIEW_DIR)/logs/compare_$*.log views/compare_liberty.tcl

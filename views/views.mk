# Hand-off views from the final database: make views
VIEW_DIR := build/views
VIEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS ?= $(FLOW_RESULTS)/6_final.gds
OPENROAD_VIEW := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: views
views: $(VIEW_DIR)/burdekin.spef $(VIEW_DIR)/burdekin.lef $(VIEW_DIR)/burdekin.v $(VIEW_DIR)/burdekin_slow_1p08V_125C.lib $(VIEW_DIR)/burdekin_typ_1p20V_25C.lib \
       $(VIEW_DIR)/burdekin_fast_1p32V_m40C.lib $(VIEW_DIR)/burdekin.gds $(VIEW_DIR)/burdekin_func.sdc $(VIEW_DIR)/burdekin_shift.sdc

$(VIEW_DIR)/burdekin.spef: $(VIEW_ODB) views/extract.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) $(OPENROAD_VIEW) views/extract.tcl

$(VIEW_DIR)/burdekin_%.lib: $(VIEW_DIR)/burdekin.spef views/write_views.tcl constraints/burdekin_views.sdc
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(VIEW_DIR)/burdekin.spef \
	  VIEW_CORNER=$(firstword $(subst _, ,$*)) $(OPENROAD_VIEW) views/write_views.tcl

# The typical run also writes the abstract and the netlist.
$(VIEW_DIR)/burdekin.lef $(VIEW_DIR)/burdekin.v: $(VIEW_DIR)/burdekin_typ_1p20V_25C.lib

$(VIEW_DIR)/burdekin.gds: $(VIEW_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/burdekin_%.sdc: $(VIEW_ODB) views/write_sdc.tcl constraints/burdekin_%.sdc constraints/burdekin_ports.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$* $(OPENROAD_VIEW) views/write_sdc.tcl

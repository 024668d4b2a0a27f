# Hand-off views: GDS, LEF, Liberty and SPEF at both corners, netlist, SDC,
# pin order and clock report
VIEWS_DIR := build/views
views: gds
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views_slow.log 2>&1
	VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views_fast.log 2>&1
	cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/eif.gds
	cp constraints/eif_func.sdc constraints/eif_shift.sdc $(RESULTS_DIR)/pin_order.csv $(VIEWS_DIR)/
	-$(MAKE) clock_report
	cp $(REPORTS_DIR)/clock_report.txt $(VIEWS_DIR)/

.PHONY: views

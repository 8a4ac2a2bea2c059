# Router steps of the hand-off views

# Write the LEF abstract from laypnr's own database
$(VIEWS_DIR)/abstract.lef: $(VIEWS_DIR)/routed.sum flow/views/abstract.tcl
	@echo "views: abstract of $(REV), laypnr"
	@$(VIEW_ENV) $(LAYPNR) -exit -threads $(VIEW_THREADS) flow/views/abstract.tcl \
	    > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Write one Liberty view a corner, each in a session with that corner alone
$(VIEWS_DIR)/elgafar_cre_%.lib: $(VIEWS_DIR)/elgafar_cre.model.sdc $(VIEWS_DIR)/elgafar_cre.%.spef flow/views/timing_model.tcl
	@echo "views: Liberty view of $(REV) at $*, laypnr"
	@CORNER=$* $(VIEW_ENV) $(LAYPNR) -exit -threads $(VIEW_THREADS) flow/views/timing_model.tcl \
	    > $(VIEWS_DIR)/timing_model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_model_$*.log; exit 1; }
	@grep "^views:\|WARNING" $(VIEWS_DIR)/timing_model_$*.log

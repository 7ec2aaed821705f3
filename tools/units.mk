# Doha-VPE cell count and area by unit

# A synthesis that keeps the hierarchy, for the record of the first synthesis; its netlist is not written
RUN_SYNTH_UNITS = mkdir -p $(SYNTH_DIR) && \
	$(SYNTH_ENV) $(GATESYN) tools/synth_units.tcl > $(SYNTH_DIR)/units.log 2>&1 \
	|| { tail -30 $(SYNTH_DIR)/units.log; exit 1; }

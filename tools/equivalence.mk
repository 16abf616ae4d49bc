# -----------------------------------------------------------------------------
# equivalence.mk : planted faults for the equivalence check
# -----------------------------------------------------------------------------

.PHONY: equivalence-bad-nand equivalence-bad-scan

# $(1) folder, $(2) fault, $(3) source netlist, $(4) register, $(5) scan outputs
define expect_difference
	@rm -rf $(1) && mkdir -p $(1)
	python3 tools/equivalence_edit.py $(2) $(3) $(1)/karst_scr.v --at $(4)
	@status=0; EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) bash tools/equivalence.sh $(1)/karst_scr.v \
	  $(NEW_SYNTH)/stages $(1)/run $(ENGINES) $(EQUIVALENCE_THREADS) $(5) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence check failed on the planted $(2) fault, as it must"; \
	else \
	  echo "equivalence check gave exit $$status on the planted $(2) fault, not 1"; exit 1; \
	fi
endef

# The NAND nearest to the head registers of the response queue (fewest gates
# away, then first by instance name) made an AND
equivalence-bad-nand: $(NEW_SYNTH)/done
	$(call expect_difference,$(BUILD)/equivalence_bad_nand,nand,$(NEW_SYNTH)/karst_scr.v,u_resp.head_)

# The scan flop of u_resp.head_valid_q with its scan enable tied high, so that
# it loads its scan input while scan_en is held low
equivalence-bad-scan: $(EQUIVALENCE_NETLIST)
	$(call expect_difference,$(BUILD)/equivalence_bad_scan,scan-enable,$(EQUIVALENCE_NETLIST),u_resp.head_valid_q,scan_out_core scan_out_mc)

# -----------------------------------------------------------------------------
# checks.mk : scan shift and reset simulations, with bad inputs
# -----------------------------------------------------------------------------

.PHONY: check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad

CHECKS        = $(BUILD)/checks
CHECK_THREADS ?= 4

# =============================================================================
# Scan shift on the routed netlist
# =============================================================================

KIT_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= $(FINAL)/karst_scr.v
SCAN_CHAINS  ?= $(BUILD)/scan_stitch/chains.txt
SCAN_DEPENDS ?= $(FINAL)/done

# The project models the clock gate, so the kit's model is left out. The
# spare flip-flops (spare_*) are in no chain: their inputs are tied low, so
# they are never clocked in the simulation, and scan_chains.py counts them
# apart and fails where the stitch list puts one on a chain.
# $(1) folder holding karst_scr.v and chains.txt
define scan_shift_prepare
	python3 scripts/cell_models.py --kit $(KIT_CELLS) --netlist $(1)/karst_scr.v \
	  --skip ICGx1_ASAP7_75t_R --out $(1)/cells.v
	python3 scripts/scan_chains.py expect --netlist $(1)/karst_scr.v --chains $(1)/chains.txt \
	  --out $(1)/expect.f > $(1)/expect.rpt || (cat $(1)/expect.rpt; exit 1)
	@cat $(1)/expect.rpt
	@printf '%s\n' $(1)/cells.v $(SIM_MODELS) $(1)/karst_scr.v tb/scan_shift_tb.sv > $(1)/files.f
endef

# The cell models run without their timing, from an unknown start.
define scan_shift_sim
$(SIM_TOOL) sim -f $(1)/files.f -f $(1)/expect.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads $(CHECK_THREADS) > $(1)/sim.log 2>&1 && grep -q "^SCAN SHIFT PASS" $(1)/sim.log
endef

SCAN_RESULTS = grep -E "^ *(chain|core[0-9]+|mc[0-9]+) |SCAN SHIFT" $(1)/sim.log

check-scan-shift: $(SCAN_DEPENDS)
	@rm -rf $(CHECKS)/scan_shift && mkdir -p $(CHECKS)/scan_shift
	cp $(SCAN_NETLIST) $(CHECKS)/scan_shift/karst_scr.v
	cp $(SCAN_CHAINS) $(CHECKS)/scan_shift/chains.txt
	$(call scan_shift_prepare,$(CHECKS)/scan_shift)
	@$(call scan_shift_sim,$(CHECKS)/scan_shift); status=$$?; \
	  $(call SCAN_RESULTS,$(CHECKS)/scan_shift); exit $$status

# A copy of the netlist with the scan inputs of two flops of core chain 3
# exchanged must fail. The flops between them then form a loop, so the chain
# measures 1,000 flops short.
check-scan-shift-bad: $(SCAN_DEPENDS)
	@rm -rf $(CHECKS)/scan_shift_bad && mkdir -p $(CHECKS)/scan_shift_bad
	cp $(SCAN_CHAINS) $(CHECKS)/scan_shift_bad/chains.txt
	python3 scripts/scan_chains.py swap --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --side core --chain 3 --positions 1000 2000 --out $(CHECKS)/scan_shift_bad/karst_scr.v
	$(call scan_shift_prepare,$(CHECKS)/scan_shift_bad)
	@if $(call scan_shift_sim,$(CHECKS)/scan_shift_bad); then \
	  $(call SCAN_RESULTS,$(CHECKS)/scan_shift_bad); \
	  echo "scan shift check passed a netlist with exchanged scan inputs"; exit 1; \
	elif grep -qE "^ *core3 .* FAIL$$" $(CHECKS)/scan_shift_bad/sim.log; then \
	  $(call SCAN_RESULTS,$(CHECKS)/scan_shift_bad); \
	  echo "scan shift check failed on the exchanged scan inputs, as it must"; \
	else \
	  tail -20 $(CHECKS)/scan_shift_bad/sim.log; \
	  echo "scan shift check failed without measuring the broken chain"; exit 1; \
	fi

# =============================================================================
# Control outputs after reset, on the RTL
# =============================================================================

# Four states with every register unknown at the start
# $(1) folder, $(2) RTL files
define reset_x_sim
printf '%s\n' $(SIM_MODELS) $(2) tb/reset_x_tb.sv > $(1)/files.f && \
$(SIM_TOOL) sim -f $(1)/files.f --top reset_x_tb --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  -G ENGINES=$(ENGINES) > $(1)/sim.log 2>&1 && grep -q "^RESET X PASS" $(1)/sim.log
endef

RESET_RESULTS = grep -E "^(both|core|memory|traffic)|known after|ready|answered|write-ahead|FAIL|RESET X" $(1)/sim.log

check-reset-x:
	@rm -rf $(CHECKS)/reset_x && mkdir -p $(CHECKS)/reset_x
	@$(call reset_x_sim,$(CHECKS)/reset_x,$(RTL)); status=$$?; \
	  $(call RESET_RESULTS,$(CHECKS)/reset_x); exit $$status

# A copy of the response builder whose RRESP register has lost its reset
# must fail, and so must a copy of the metadata cache whose write hint's
# slot-0 flag has lost its reset. The flag then keeps its unknown start value
# through the first hint, which is of slot 9. No control output becomes
# unknown in the simulator, because every register behind the flag loads
# under an if: the unknown probe count stops the next hint sequence instead,
# and the write-ahead of the slot-0 hint after it is missing.
RESET_BAD_RTL  = $(subst rtl/scr_resp.sv,$(CHECKS)/reset_x_bad/scr_resp.sv,$(RTL))
RESET_BAD_HINT = $(subst rtl/scr_meta_cache.sv,$(CHECKS)/reset_x_bad_hint/scr_meta_cache.sv,$(RTL))

check-reset-x-bad:
	@rm -rf $(CHECKS)/reset_x_bad && mkdir -p $(CHECKS)/reset_x_bad
	sed '/^ *r_resp_q *<= RESP_OKAY;$$/d' rtl/scr_resp.sv > $(CHECKS)/reset_x_bad/scr_resp.sv
	@! cmp -s rtl/scr_resp.sv $(CHECKS)/reset_x_bad/scr_resp.sv
	@if $(call reset_x_sim,$(CHECKS)/reset_x_bad,$(RESET_BAD_RTL)); then \
	  $(call RESET_RESULTS,$(CHECKS)/reset_x_bad); \
	  echo "reset check passed an RRESP register without reset"; exit 1; \
	elif grep -q "axi_rresp .*FAIL" $(CHECKS)/reset_x_bad/sim.log; then \
	  grep -E "FAIL" $(CHECKS)/reset_x_bad/sim.log; \
	  echo "reset check failed on the RRESP register without reset, as it must"; \
	else \
	  tail -20 $(CHECKS)/reset_x_bad/sim.log; \
	  echo "reset check failed without naming axi_rresp"; exit 1; \
	fi
	@rm -rf $(CHECKS)/reset_x_bad_hint && mkdir -p $(CHECKS)/reset_x_bad_hint
	sed '/^ *hint_slot0 *<= 1'"'"'b0;$$/d' rtl/scr_meta_cache.sv > $(CHECKS)/reset_x_bad_hint/scr_meta_cache.sv
	@test $$(diff rtl/scr_meta_cache.sv $(CHECKS)/reset_x_bad_hint/scr_meta_cache.sv | grep -c '^<') -eq 1
	@if $(call reset_x_sim,$(CHECKS)/reset_x_bad_hint,$(RESET_BAD_HINT)); then \
	  $(call RESET_RESULTS,$(CHECKS)/reset_x_bad_hint); \
	  echo "reset check passed a hint slot-0 flag without reset"; exit 1; \
	elif grep -q "write-ahead .*FAIL" $(CHECKS)/reset_x_bad_hint/sim.log; then \
	  grep -E "FAIL" $(CHECKS)/reset_x_bad_hint/sim.log; \
	  echo "reset check failed on the hint slot-0 flag without reset, as it must"; \
	else \
	  tail -20 $(CHECKS)/reset_x_bad_hint/sim.log; \
	  echo "reset check failed without naming the missing write-ahead"; exit 1; \
	fi

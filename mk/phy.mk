# -----------------------------------------------------------------------------
# phy.mk : PHY management and PAUSE checks against planted host faults
# -----------------------------------------------------------------------------

PHY_BUILD  := $(BUILD)/tb/phy_faults
PHY_JOBS   ?= 4
PHY_WALL   := 600

# Fault, case and the text that the run's log must hold
PHY_FAULTS := mdc_low mdc_high setup start opcode hold control_at_start readback \
              pause_quanta quanta_swap early_check

PHY_CASE_mdc_low           := top_mdio
PHY_CASE_mdc_high          := top_mdio
PHY_CASE_setup             := top_mdio
PHY_CASE_start             := top_mdio
PHY_CASE_opcode            := top_mdio
PHY_CASE_hold              := top_mdio
PHY_CASE_control_at_start  := top_mdio
PHY_CASE_readback          := top_mdio
PHY_CASE_pause_quanta      := top_pause
PHY_CASE_quanta_swap       := top_pause_short
PHY_CASE_early_check       := top_pause_short

PHY_TEXT_mdc_low           := MDIO MDC low time short
PHY_TEXT_mdc_high          := MDIO MDC high time short
PHY_TEXT_setup             := MDIO setup to MDC short
PHY_TEXT_start             := MDIO start 00
PHY_TEXT_opcode            := MDIO opcode 11
PHY_TEXT_hold              := MDIO not released after a frame
PHY_TEXT_control_at_start  := MDIO_CONTROL reads 00000019 at start
PHY_TEXT_readback          := MDIO_CONTROL reads 8 after a was written
PHY_TEXT_pause_quanta      := PAUSE_QUANTA reads 00000081
PHY_TEXT_quanta_swap       := PAUSE 0 carries quanta 2, PAUSE_QUANTA is 1
PHY_TEXT_early_check       := port 0 ends without a PAUSE with zero quanta

.PHONY: tb-faults

# =============================================================================
# Planted host faults
# =============================================================================
# Each fault runs its case on the model of the case's scenario group with
# +phy_fault, and the run must fail with its check's text in the simulation log.
PHY_CASE_DIRS := $(sort $(foreach fault,$(PHY_FAULTS),tests/cases/$(PHY_CASE_$(fault))))

tb-faults:
	$(TB_RUN) --build-only $(PHY_CASE_DIRS)
	@rm -rf $(PHY_BUILD) && mkdir -p $(PHY_BUILD)
	@printf '%s\n' $(foreach fault,$(PHY_FAULTS),$(fault):$(PHY_CASE_$(fault))) | \
	  xargs -P $(PHY_JOBS) -n 1 sh -c \
	  'fault=$${1%%:*}; case=$${1##*:}; \
	   $(TB_RUN) tests/cases/$$case --dump $(PHY_BUILD)/$$fault --wall $(PHY_WALL) \
	     --plusarg phy_fault=$$fault > $(PHY_BUILD)/$$fault.log 2>&1; \
	   echo $$? > $(PHY_BUILD)/$$fault.status' phy_fault || true
	@missed=0; \
	$(foreach fault,$(PHY_FAULTS), \
	  if [ "$$(cat $(PHY_BUILD)/$(fault).status 2>/dev/null)" = 1 ] && \
	     grep -qF '$(PHY_TEXT_$(fault))' $(PHY_BUILD)/$(fault)/sim.log 2>/dev/null; then \
	    echo "tb-faults: $(fault) caught: $(PHY_TEXT_$(fault))"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "tb-faults: $(fault) MISSED, no '$(PHY_TEXT_$(fault))', see $(PHY_BUILD)/$(fault).log"; \
	  fi;) \
	echo "tb-faults: $$missed of $(words $(PHY_FAULTS)) faults missed"; \
	test $$missed -eq 0

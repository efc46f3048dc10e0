# PIN ANTENNAS OF THE ABSTRACTS
# Every signal input of each abstract must carry ANTENNAGATEAREA and every
# output ANTENNADIFFAREA, as OpenROAD's LEF reader takes them in. The values
# are written with each abstract (flow/common/pin_antennas.py write).
PIN_ANTENNA_LEFS ?= build/port_canceller/results/ihp-sg13g2/port_canceller/$(FINAL_VARIANT)/port_canceller.lef \
	build/handoff/straiten_nc/straiten_nc.lef
PIN_ANTENNA_TECH ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PIN_ANTENNA_DIR ?= build/pin_antennas
pin_antennas = $(OPENROAD) -python -no_init -no_splash -threads 1 flow/common/pin_antennas.py

.PHONY: pin-antennas pin-antennas-cases
pin-antennas:
	$(pin_antennas) check --tech $(PIN_ANTENNA_TECH) $(PIN_ANTENNA_LEFS)

# Copies of both abstracts with one value taken out, the gate area of the
# partition's rst_n and the diffusion area of the top's out_valid, must each
# fail, and the abstracts themselves pass.
pin-antennas-cases:
	mkdir -p $(PIN_ANTENNA_DIR)/cases
	sed '/^  PIN rst_n$$/,/^  END rst_n$$/{/ANTENNAGATEAREA/d}' $(word 1,$(PIN_ANTENNA_LEFS)) \
		> $(PIN_ANTENNA_DIR)/cases/no_gate_area.lef
	sed '/^  PIN out_valid$$/,/^  END out_valid$$/{/ANTENNADIFFAREA/d}' $(word 2,$(PIN_ANTENNA_LEFS)) \
		> $(PIN_ANTENNA_DIR)/cases/no_diff_area.lef
	$(MAKE) --no-print-directory pin-antennas
	for name in no_gate_area no_diff_area; do \
		! $(MAKE) --no-print-directory pin-antennas PIN_ANTENNA_LEFS=$(PIN_ANTENNA_DIR)/cases/$$name.lef \
			> $(PIN_ANTENNA_DIR)/cases/$$name.log 2>&1 || exit 1; \
		grep 'has no ANTENNA' $(PIN_ANTENNA_DIR)/cases/$$name.log || exit 1; \
	done

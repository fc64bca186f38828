# RELEASE 1.2
# The flow of release 1.2 runs as an inner make with BUILD=$(R12_BUILD), after the ECO's patched
# copy of the sources is made.
.PHONY: clock-power clock-power-place clock-power-synth
ifneq ($(BUILD),$(R12_BUILD))
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD)

clock-power-synth: eco-source
	@$(R12_MAKE) synth

clock-power-place: eco-source
	@$(R12_MAKE) timing

clock-power: eco-source
	@$(R12_MAKE) gds
endif

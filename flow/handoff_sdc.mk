# Hand-off constraints

HANDOFF_SDCS := $(VIEW_MODES:%=$(VIEWS)/nembus_aoa_%.sdc)

$(HANDOFF_SDCS): $(VIEWS)/nembus_aoa_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

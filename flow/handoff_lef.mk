# Hand-off abstract

$(VIEWS)/nembus_aoa.lef: $(VIEWS)/work/abstract.lef
	cp $< $@

.PHONY: picture

# README layout picture: floorplan, cells by unit and ports of PICTURE_ODB, bus span from flow settings
PICTURE_ODB ?= $(FLOW_RESULTS)/7_eco.odb
PICTURE_RUN ?=
PICTURE_SPAN_WIDTH := $(shell sed -n 's/^export BUS_SPAN_WIDTH = //p' $(FLOW_ROOT)/flow/config.mk)

# Another database, such as a run's snapshot, is drawn as it is, without building the final stage.
picture: $(if $(filter $(FLOW_RESULTS)/7_eco.odb,$(PICTURE_ODB)),$(FLOW_STAMPS)/eco.$(ECO_KEY),$(PICTURE_ODB))
	mkdir -p build/picture
	openroad -python -exit -no_init -threads 1 scripts/layout_dump.py $(PICTURE_ODB) build/picture/layout.json \
	  > build/picture/layout_dump.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd layout=build/picture/layout.json \
	  -rd image=doc/layout.png -rd span_width=$(PICTURE_SPAN_WIDTH) -rd run='$(PICTURE_RUN)'

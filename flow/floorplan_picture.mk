FLOORPLAN_PICTURE_DEF ?= build/final/watton_sf.def
FLOORPLAN_PICTURE_DIR = build/floorplan_picture
FLOORPLAN_PICTURE_CONVERTER ?= magick

.PHONY: floorplan-picture

floorplan-picture: doc/floorplan.png

# The DEF is followed by its content alone, so that the picture never starts the layout flow itself.
$(eval $(call content_stamp,floorplan_picture_def,$(FLOORPLAN_PICTURE_DEF)))

doc/floorplan.png: $(STAMPS)/floorplan_picture_def.sha scripts/floorplan_picture.py scripts/netlist_counts.py
	mkdir -p $(FLOORPLAN_PICTURE_DIR)
	python3 scripts/floorplan_picture.py --def $(FLOORPLAN_PICTURE_DEF) --lef $(FLOW_LEFS) \
	  --converter $(FLOORPLAN_PICTURE_CONVERTER) --png $(FLOORPLAN_PICTURE_DIR)/floorplan.png \
	  > $(FLOORPLAN_PICTURE_DIR)/floorplan.log 2>&1 || { cat $(FLOORPLAN_PICTURE_DIR)/floorplan.log; exit 1; }
	cat $(FLOORPLAN_PICTURE_DIR)/floorplan.log
	cp $(FLOORPLAN_PICTURE_DIR)/floorplan.png $@

# pictures of the routed top
$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/final.odb flow/link_bank/floorplan_picture.tcl
	@$(top_backend_environment) LAYOUT_DEF=$(TOP_BUILD)/final.def PICTURE=$@ PICTURE_WIDTH=1200 \
	    $(call draw_layout,flow/link_bank/floorplan_picture.tcl,$(TOP_BUILD)/floorplan_picture.log)

$(TOP_BUILD)/clock.png: $(TOP_BUILD)/final.odb flow/link_bank/clock_picture.tcl
	@$(top_backend_environment) LAYOUT_DEF=$(TOP_BUILD)/final.def PICTURE=$@ PICTURE_WIDTH=1200 \
	    $(call draw_layout,flow/link_bank/clock_picture.tcl,$(TOP_BUILD)/clock_picture.log)

.PHONY: link_bank-floorplan-picture link_bank-clock-picture
link_bank-floorplan-picture: $(TOP_BUILD)/floorplan.png
link_bank-clock-picture: $(TOP_BUILD)/clock.png

# README picture of release 1.4

PICTURE_ECO14_DIR ?= $(R14_TOP)
PICTURE_ECO14 ?= doc/images/rxfe_top_eco14.png

# Draw release 1.4's routed top with the ECO cells of releases 1.3 and 1.4
# The marks go on after the grey outlines are recoloured and before the image
# is scaled, so that the fuzzy recolour leaves them alone and their rims come
# out about a pixel wide.
.PHONY: readme-picture-eco14
readme-picture-eco14: $(R14_TOP)/eco.stamp
	@mkdir -p $(PICTURE_ECO14_DIR)
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(R14_TOP)/final.def PICTURE_IMAGE=$(PICTURE_ECO14_DIR)/overview.png \
		PICTURE_MARKS="$(ECO_TOP)/new_cells.txt orange disc $(R14_TOP)/new_cells.txt magenta ring" \
		PICTURE_MARKS_DRAW=$(PICTURE_ECO14_DIR)/marks.mvg $(OPENROAD) -exit flow/common/picture_marked.tcl
	convert -respect-parentheses $(PICTURE_ECO14_DIR)/overview.png -fuzz 21% -fill '#40c8ff' -opaque '#78787b' \
		-draw "$$(cat $(PICTURE_ECO14_DIR)/marks.mvg)" -resize 1200x \
		\( -background black -fill white -font DejaVu-Sans -pointsize 15 \
		-size 14x14 xc:'#eda0a4' -size 6x14 xc:black +size label:'Lanes' -size 36x14 xc:black \
		-size 14x14 xc:'#c7f397' -size 6x14 xc:black +size label:'SRAMs' -size 36x14 xc:black \
		-size 14x14 xc:'#297493' -size 6x14 xc:black +size label:'Top cells' -size 36x14 xc:black \
		\( -size 16x16 xc:black -fill orange -stroke black -draw 'circle 8,8 8,2' \) -size 6x16 xc:black \
		+size label:'Release 1.3 ECO cells' -size 36x16 xc:black \
		\( -size 16x16 xc:black -fill none -stroke magenta -strokewidth 2 -draw 'circle 8,8 8,2' \) -size 6x16 xc:black \
		+size label:'Release 1.4 ECO cells' \
		-gravity center +append -bordercolor black -border 0x8 \) \
		-background black -gravity center -append +repage -depth 8 -strip $(PICTURE_ECO14)
	@echo "readme-picture-eco14: wrote $(PICTURE_ECO14)"

# Draw a lane release's routed lane with the cells of one unit marked
# $(call lane_picture,NN,INSTANCE,IMAGE) defines readme-picture-laneNN
define lane_picture
.PHONY: readme-picture-lane$(1)
readme-picture-lane$(1): $$(R$(1)_LANE)/8_eco.stamp
	grep -E '^ *- $(2)\.' $$(R$(1)_LANE)/final.def | awk '{print $$$$2}' > $$(R$(1)_LANE)/marked_cells.txt
	PICTURE_LEFS="" PICTURE_DEF=$$(R$(1)_LANE)/final.def PICTURE_IMAGE=$$(R$(1)_LANE)/overview.png \
		PICTURE_MARKS="$$(R$(1)_LANE)/marked_cells.txt magenta disc" PICTURE_MARKS_DRAW=$$(R$(1)_LANE)/marks.mvg \
		$$(OPENROAD) -exit flow/common/picture_marked.tcl
	convert $$(R$(1)_LANE)/overview.png -fuzz 21% -fill '#40c8ff' -opaque '#78787b' \
		-draw "$$$$(cat $$(R$(1)_LANE)/marks.mvg)" -resize 800x -depth 8 -strip $(3)
	@echo "readme-picture-lane$(1): wrote $(3)"
endef

# Release 1.5's lane with its FIFO's cells, release 1.6's with its window
# control's
$(eval $(call lane_picture,15,u_fifo,doc/images/rxfe_lane_r15.png))
$(eval $(call lane_picture,16,u_win,doc/images/rxfe_lane_r16.png))

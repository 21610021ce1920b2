# ----------------------------------------------------------------------
# doc.mk   Layout pictures for the documents
# ----------------------------------------------------------------------

BUILD ?= build

.PHONY: picture

# The runs of runs/runs.rst that built the routed levels in BUILD. They
# name the pictures, so set them whenever the build changes.
PICTURE_TOP_RUN    ?= T26
PICTURE_ENGINE_RUN ?= E7
PICTURE_DIR        ?= doc/images
PICTURE_WORK       ?= $(BUILD)/pictures

# Each level is drawn fine enough for the standard cells to show, then
# scaled down and reduced to a few colours, so that the committed file
# stays small.
PICTURE_SCALE ?= convert
PICTURE_SMALL  = -filter Box -resize $(1)x -colors 48 -define png:compression-level=9

# The routed DEF is read, never named as a prerequisite, so that a
# picture does not start a rebuild of the flow.
# $(1) picture, $(2) level, $(3) drawn width, $(4) committed width,
# $(5) further settings of the picture script
define picture_rule
picture: $(PICTURE_DIR)/$(1).png
.PHONY: $(PICTURE_DIR)/$(1).png
$(PICTURE_DIR)/$(1).png:
	@test -f $(BUILD)/$(2)/final.def || { echo "FAIL picture $(1): missing $(BUILD)/$(2)/final.def"; exit 1; }
	@mkdir -p $$(@D) $(PICTURE_WORK)
	@echo "picture $(1) from $(BUILD)/$(2)/final.def"
	@LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) SDC_FILE=constraints/$(2).sdc IMAGE_DEF=$(BUILD)/$(2)/final.def \
	IMAGE_WIDTH=$(3) IMAGE_FILE=$(PICTURE_WORK)/$(1).png $(5) \
	$$(IMAGE) flow/image.tcl > $(PICTURE_WORK)/$(1).log 2>&1 \
	|| { tail -20 $(PICTURE_WORK)/$(1).log; exit 1; }
	@$$(PICTURE_SCALE) $(PICTURE_WORK)/$(1).png $$(call PICTURE_SMALL,$(4)) PNG8:$$@
	@ls -l $$@
endef

# Whole top with routing hidden, a close-up of the PLL and its halo with
# the routing shown, and the engine
$(eval $(call picture_rule,kepel_chk_$(PICTURE_TOP_RUN)_layout,kepel_chk,2600,1000,))
$(eval $(call picture_rule,kepel_chk_$(PICTURE_TOP_RUN)_pll_halo,kepel_chk,1400,700,IMAGE_ROUTING=1 IMAGE_AROUND=chk_pll IMAGE_MARGIN=25))
$(eval $(call picture_rule,chk_engine_$(PICTURE_ENGINE_RUN)_layout,chk_engine,1200,500,))

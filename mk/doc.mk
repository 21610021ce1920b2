# ----------------------------------------------------------------------
# doc.mk   Layout pictures for the README
# ----------------------------------------------------------------------

BUILD ?= build

.PHONY: picture

# Written by flow/image.tcl from each routed level; committed for readers
picture: $(BUILD)/kepel_chk/final.def $(BUILD)/chk_engine/final.def
	@mkdir -p doc/images
	LEVEL=kepel_chk BUILD_DIR=$(BUILD)/kepel_chk SDC_FILE=constraints/kepel_chk.sdc \
	IMAGE_DEF=$(BUILD)/kepel_chk/final.def IMAGE_WIDTH=900 IMAGE_FILE=doc/images/kepel_chk_routed.png \
	$(IMAGE) flow/image.tcl > $(BUILD)/kepel_chk/picture.log 2>&1 \
	|| { tail -20 $(BUILD)/kepel_chk/picture.log; exit 1; }
	LEVEL=chk_engine BUILD_DIR=$(BUILD)/chk_engine SDC_FILE=constraints/chk_engine.sdc \
	IMAGE_DEF=$(BUILD)/chk_engine/final.def IMAGE_WIDTH=600 IMAGE_FILE=doc/images/chk_engine_routed.png \
	$(IMAGE) flow/image.tcl > $(BUILD)/chk_engine/picture.log 2>&1 \
	|| { tail -20 $(BUILD)/chk_engine/picture.log; exit 1; }

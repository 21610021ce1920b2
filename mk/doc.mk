# ----------------------------------------------------------------------
# doc.mk   Layout picture for the README
# ----------------------------------------------------------------------

BUILD ?= build

.PHONY: picture

# Written by flow/image.tcl from the placed top; committed for readers
picture: $(BUILD)/kepel_chk/5_place.odb
	@mkdir -p doc/images
	LEVEL=kepel_chk BUILD_DIR=$(BUILD)/kepel_chk SDC_FILE=constraints/kepel_chk.sdc \
	IMAGE_WIDTH=900 IMAGE_FILE=doc/images/kepel_chk_placed.png \
	$(IMAGE) flow/image.tcl > $(BUILD)/kepel_chk/picture.log 2>&1 \
	|| { tail -20 $(BUILD)/kepel_chk/picture.log; exit 1; }

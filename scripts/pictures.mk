# Placement pictures of both levels for the run records

PICTURES ?= runs
BANK_PICTURE_DB ?= $(BUILD)/vlsu_bank/place.odb
TOP_PICTURE_DB ?= $(BUILD)/vlsu/place.odb

# The databases are not prerequisites: a picture rebuilds nothing, and fails
# on a missing or unplaced database.
.PHONY: pictures bank-picture top-picture

pictures: bank-picture top-picture

bank-picture:
	$(OPENROAD) -python -no_init -no_splash scripts/place_picture.py --design $(BANK_JSON) --pixels 1400 \
	  $(BANK_PICTURE_DB) $(PICTURES)/bank-a0-floorplan.png

top-picture:
	$(OPENROAD) -python -no_init -no_splash scripts/place_picture.py --design $(TOP_JSON) --pixels 1600 \
	  $(TOP_PICTURE_DB) $(PICTURES)/top-a0-floorplan.png

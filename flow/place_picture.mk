# Placement picture, for the README and the layout records: the standard cells
# coloured by unit, the SRAM macros named, and the worst setup path of a timing
# report drawn through the cells it passes.
#
#   make place-picture PLACE_PICTURE_DEF=build/flow/6_final.def \
#     PLACE_PICTURE_PATH=build/flow/6_final.timing.txt PLACE_PICTURE_PNG=build/flow/final_units.png
#
# PLACE_PICTURE_DEF   placed or routed DEF (default: the placed DEF)
# PLACE_PICTURE_PATH  OpenSTA report_checks text beside it; set it empty for no path
# PLACE_PICTURE_PNG   picture to write (default: beside the DEF)
# PLACE_PICTURE_LEFS  technology, cell and macro LEFs
# The text is drawn by ImageMagick's convert, which must be installed.

# The script lies in lib/ beside this file, wherever the file is included from
PLACE_PICTURE_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))lib/place_picture.py

PLACE_PICTURE_DEF ?= $(or $(FLOW_BUILD),build/flow)/4_place.def
PLACE_PICTURE_PATH ?= $(basename $(PLACE_PICTURE_DEF)).timing.txt
PLACE_PICTURE_PNG ?= $(basename $(PLACE_PICTURE_DEF)).units.png
PLACE_PICTURE_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
PLACE_PICTURE_LEFS ?= $(addprefix $(PLACE_PICTURE_LEF_DIR)/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_128x64.lef)
PLACE_PICTURE_WIDTH ?= 900
PLACE_PICTURE_PYTHON ?= python3
PLACE_PICTURE_CONVERT ?= convert

.PHONY: place-picture

place-picture: $(PLACE_PICTURE_PNG)

$(PLACE_PICTURE_PNG): $(PLACE_PICTURE_DEF) $(PLACE_PICTURE_PATH) $(PLACE_PICTURE_LEFS) $(PLACE_PICTURE_SCRIPT)
	$(PLACE_PICTURE_PYTHON) $(PLACE_PICTURE_SCRIPT) --def $(PLACE_PICTURE_DEF) \
	  $(if $(PLACE_PICTURE_PATH),--path $(PLACE_PICTURE_PATH)) $(addprefix --lef ,$(PLACE_PICTURE_LEFS)) \
	  --width $(PLACE_PICTURE_WIDTH) --convert $(PLACE_PICTURE_CONVERT) --output $@

# =============================================================================
# pictures.mk : pictures of the final layout in runs/
# =============================================================================

FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
MACROS         ?= fakeram_256x64 fakeregfile_128x64
OUT            ?= build/rfe

PICTURE_DEF    ?= $(OUT)/final.def
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURES       := runs/rfe_placement.png runs/rfe_density.png runs/rfe_routed.png

.PHONY: pictures
all: pictures
pictures: $(PICTURES)

# picture KIND: one picture of the final layout, its summary line printed
define picture
	@mkdir -p $(OUT)
	@$(PICTURE_PYTHON) flow/pictures.py $(1) $(PICTURE_DEF) $@ $(addprefix --lef ,$(PICTURE_LEFS)) \
	    > $(OUT)/$(1)_png.log 2>&1 || { tail -20 $(OUT)/$(1)_png.log; exit 1; }
	@grep -E '^(pictures|$(1)):' $(OUT)/$(1)_png.log
endef

runs/rfe_placement.png: $(PICTURE_DEF) flow/pictures.py
	$(call picture,placement)

runs/rfe_density.png: $(PICTURE_DEF) flow/pictures.py
	$(call picture,density)

runs/rfe_routed.png: $(PICTURE_DEF) flow/pictures.py
	$(call picture,routed)

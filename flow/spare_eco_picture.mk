# Spare cell ECO picture

# Draw the area that release 1.2 changed on release 1.1's top for the
# documents. Include after angle_cfar.mk, angle_cfar_eco.mk and
# spare_eco_source.mk. The title names SPARE_ECO_RUN when it is set.
SPARE_ECO_RUN ?=
SPARE_ECO_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPARE_ECO_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(TOP_ENGINE_VIEWS)/cfar_engine.lef \
  $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(TOP_SRAM_DIR)/lef/$(sram).lef)

.PHONY: spare-eco-picture
spare-eco-picture:
	$(SPARE_ECO_PICTURE_PYTHON) scripts/spare_eco_picture.py --start $(TOP_ECO_RESULTS)/6_final.def \
	  --final $(SPARE_ECO_RESULTS)/6_final.def --edits $(SPARE_ECO_BUILD)/patch/edits.json \
	  --lef $(SPARE_ECO_PICTURE_LEFS) --png doc/images/spare_eco_change.png \
	  $(if $(SPARE_ECO_RUN),--run "$(SPARE_ECO_RUN)")

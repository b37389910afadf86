# angle_cfar views for the hand-off

# The top's views are written from the eco variant, one corner a session,
# with the engines timed by their own views. The target lives here rather
# than in angle_cfar_eco.mk, since the ECO's result depends on that file.
# Include after angle_cfar_eco.mk.
TOP_VIEWS_DIR ?= $(TOP_WORK)/views
TOP_VIEWS_CORNERS = slow typ fast
TOP_VIEWS_SCRIPT = $(TOP_OWN_HOOKS)/write_views.tcl
TOP_VIEWS_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/angle_cfar/$(TOP_ECO_VARIANT)
# Sign-off's extracted parasitics of each corner
TOP_VIEWS_SPEF_DIR ?= $(BUILD)/signoff_top/parasitics
# The functional constraints that the top's Liberty is written with
TOP_VIEWS_SDC ?= $(TOP_SDC)
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_typ = typ_1p20V_25C
VIEWS_CORNER_fast = fast_1p32V_m40C

.PHONY: top-views
top-views: engine-views
	@test -f $(TOP_ECO_RESULTS)/6_final.odb || { echo "top-views: no $(TOP_ECO_RESULTS)/6_final.odb"; exit 1; }
	@rm -f $(TOP_VIEWS_DIR)/angle_cfar.lef $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_DIR)/angle_cfar_$(corner).lib)
	@for corner in $(TOP_VIEWS_CORNERS); do \
	  echo "top-views: $$corner, log $(TOP_VIEWS_LOGS)/views_$$corner.log"; \
	  case $$corner in slow) full=$(VIEWS_CORNER_slow);; typ) full=$(VIEWS_CORNER_typ);; fast) full=$(VIEWS_CORNER_fast);; esac; \
	  test -f $(TOP_VIEWS_SPEF_DIR)/$$full.spef || { echo "top-views: no $(TOP_VIEWS_SPEF_DIR)/$$full.spef"; exit 1; }; \
	  $(TOP_ECO_ORFS) --no-print-directory run CORNERS=$$corner RUN_SCRIPT=$(TOP_VIEWS_SCRIPT) \
	    VIEWS_SDC=$(TOP_VIEWS_SDC) VIEWS_DIR=$(abspath $(TOP_VIEWS_DIR)) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_SPEF=$(abspath $(TOP_VIEWS_SPEF_DIR))/$$full.spef \
	    > /dev/null || { echo "top-views: $$corner failed, see the log"; exit 1; }; \
	  grep '^write_views:' $(TOP_VIEWS_LOGS)/views_$$corner.log; \
	  test -s $(TOP_VIEWS_DIR)/angle_cfar_$$corner.lib || { echo "top-views: no angle_cfar_$$corner.lib"; exit 1; }; \
	done
	@test -s $(TOP_VIEWS_DIR)/angle_cfar.lef || { echo "top-views: no angle_cfar.lef"; exit 1; }

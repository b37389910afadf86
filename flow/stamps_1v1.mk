# Release 1.1 input stamps

# Build folder of a release run, such as /var/cache/angle_cfar/release12_build
STAMPS_1V1_REFERENCE ?=
# Checkout that built it, if not at the root its stamps name
STAMPS_1V1_CLONE ?=

.PHONY: stamps-1v1
stamps-1v1:
	@test -n "$(STAMPS_1V1_REFERENCE)" || \
	  { echo "stamps-1v1: STAMPS_1V1_REFERENCE is empty, set it to a release run's build folder"; exit 1; }
	$(or $(PYTHON),python3) scripts/stamps_1v1.py --reference $(STAMPS_1V1_REFERENCE) \
	  $(if $(STAMPS_1V1_CLONE),--clone $(STAMPS_1V1_CLONE))

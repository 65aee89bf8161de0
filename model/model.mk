.PHONY: model

# The Murphi models need the rumur package (apt-get install rumur).
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	$(MAKE) -C model BUILD_DIR=$(abspath $(BUILD))/model

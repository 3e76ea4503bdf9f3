# SETUP MARGIN
# A metal-only change costs a path about 0.4 ns at the slow corner. The
# setup endpoints under that margin in the flat functional run are grouped
# by cone for the integration notes; flat-timing writes them.
.PHONY: margin-cones
margin-cones:
	python3 scripts/margin_cones.py build/scan/flat_slow/func_slow/margin_endpoints.txt \
	  --out build/scan/margin_cones.txt

# The partition alone, on its routed database and sign-off's slow
# extraction, in the functional mode.
.PHONY: margin-cones-band
margin-cones-band:
	mkdir -p build/checks/margin
	$(FLOW) LEVEL=irc_band query SCRIPT=scripts/margin_endpoints.tcl NUM_CORES=2 \
	  MARGIN_SPEF=$(BAND_SIGNOFF)/parasitics/slow_1p08V_125C.spef MARGIN_NS=0.4 \
	  MARGIN_OUT=build/checks/margin/irc_band_endpoints.txt
	python3 scripts/margin_cones.py build/checks/margin/irc_band_endpoints.txt \
	  --level irc_band --out build/checks/margin/irc_band_cones.txt

# SETUP MARGIN
# A metal-only change costs a path about 0.4 ns at the slow corner. The
# setup endpoints under that margin in the flat functional run are grouped
# by cone for the integration notes; flat-timing writes them.
.PHONY: margin-cones
margin-cones:
	python3 scripts/margin_cones.py build/scan/flat_slow/func_slow/margin_endpoints.txt \
	  --out build/scan/margin_cones.txt

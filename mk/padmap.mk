PAD_MAP_WORK ?= build/checks/pad_map

.PHONY: pad-map check-pad-map check-pad-map-bad

# PAD MAP
pad-map:
	$(PYTHON) scripts/pad_map.py

check-pad-map:
	$(PYTHON) scripts/pad_map.py --check

# BAD INPUTS
# The check must refuse a ring without the host_in_ready pad and a stale map.
check-pad-map-bad:
	@mkdir -p $(PAD_MAP_WORK)
	sed 's/ host_in_ready$$//' flow/mrc_chip/pad_ring.tcl >$(PAD_MAP_WORK)/pad_ring_short.tcl
	! cmp -s flow/mrc_chip/pad_ring.tcl $(PAD_MAP_WORK)/pad_ring_short.tcl
	! $(PYTHON) scripts/pad_map.py --check --ring $(PAD_MAP_WORK)/pad_ring_short.tcl
	sed 's/^1    south  [0-9.]*/1    south  0.0  /' doc/pad_map.rst >$(PAD_MAP_WORK)/pad_map_stale.rst
	! cmp -s doc/pad_map.rst $(PAD_MAP_WORK)/pad_map_stale.rst
	! $(PYTHON) scripts/pad_map.py --check --doc $(PAD_MAP_WORK)/pad_map_stale.rst

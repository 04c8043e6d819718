CHECKS_WORK = build/checks

.PHONY: check-xprop check-fill-loop

# OWN CHECKS
check-xprop:
	bash tests/xprop/run.sh $(CHECKS_WORK)/xprop

check-fill-loop:
	$(PYTHON) scripts/fill_loop_depth.py --work $(CHECKS_WORK)/fill_loop

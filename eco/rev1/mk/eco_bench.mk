ECO_REGFILE_WORK = $(ECO_WORK)/regfile_bench
ECO_REGFILE_RTL ?= $(ECO_SRC)/rtl/chip/mrc_regfile.v
ECO_REGFILE_BENCH = $(ECO_SRC)/tb/regfile/mrc_regfile_tb.sv

.PHONY: check-eco-regfile

# REGISTER FILE BENCH
# The revision's register file alone at its ports, on the patched copy. Give
# ECO_REGFILE_RTL=rtl/chip/mrc_regfile.v to run it on revision 0, which must fail.
check-eco-regfile: eco-source
	@command -v iverilog >/dev/null && command -v vvp >/dev/null && command -v timeout >/dev/null \
	    || { echo "REGFILE FAIL: iverilog, vvp or timeout not found"; exit 1; }
	@mkdir -p $(ECO_REGFILE_WORK)
	@iverilog -g2012 -s mrc_regfile_tb -o $(ECO_REGFILE_WORK)/regfile.vvp \
	    $(ECO_REGFILE_BENCH) rtl/common/mrc_sync.v $(ECO_REGFILE_RTL) >$(ECO_REGFILE_WORK)/build.log 2>&1 \
	    || { cat $(ECO_REGFILE_WORK)/build.log; echo "REGFILE FAIL: the bench did not build"; exit 1; }
	@timeout 60 vvp -n $(ECO_REGFILE_WORK)/regfile.vvp >$(ECO_REGFILE_WORK)/run.log 2>&1; status=$$?; \
	cat $(ECO_REGFILE_WORK)/run.log; \
	if [ $$status -eq 124 ]; then echo "REGFILE FAIL: time-out after 60 s"; exit 1; fi; \
	test $$status -eq 0 && grep -q '^REGFILE PASS' $(ECO_REGFILE_WORK)/run.log

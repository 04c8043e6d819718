#!/usr/bin/env bash
set -uo pipefail

work=${1:-build/checks/xprop}
rtl=${RTL_DIR:-rtl}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# TOOLS AND KIT
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "XPROP FAIL: $tool not found"; exit 1; }
done
[ -d "$kit" ] || { echo "XPROP FAIL: kit models not found under PDK_ROOT ($kit)"; exit 1; }

# The kit's flip-flops clock and sample through the delayed signals of their
# timing checks. Icarus drives those only from version 13 on, and older
# versions leave the DDR launch flops unknown.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
if [ "${version:-0}" -lt 13 ]; then
    echo "XPROP FAIL: Icarus Verilog 13 or later is needed, found ${version:-none}"
    exit 1
fi

# BUILD
# The kit's specify blocks give one "sorry: ifnone" line per timing arc. Icarus
# runs without them anyway, so they are kept out of the console.
iverilog -g2012 -DFUNCTIONAL -s mrc_xprop_tb -o "$work/xprop.vvp" \
    tests/xprop/mrc_xprop_tb.v \
    "$rtl"/common/*.v "$rtl"/fill/*.v "$rtl"/chip/*.v \
    "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$kit"/sg13g2_io/verilog/sg13g2_io.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    >"$work/build.log" 2>&1
status=$?
grep -v 'sorry: ifnone' "$work/build.log"
if [ $status -ne 0 ]; then
    echo "XPROP FAIL: the simulation did not build (see $work/build.log)"
    exit 1
fi

# RUN
timeout 120 vvp -n "$work/xprop.vvp" >"$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ $status -eq 124 ]; then
    echo "XPROP FAIL: time-out after 120 s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$work/run.log"; then
    grep -q '^XPROP FAIL' "$work/run.log" || echo "XPROP FAIL: simulation ended with status $status"
    exit 1
fi

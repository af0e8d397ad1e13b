#!/usr/bin/env bash
# Lists every register whose output reaches a pin of a weight SRAM in gsbf_core's RTL, and fails
# on any with an asynchronous clear or preset (checks/sram_reset.py). BAD=1 runs it on a copy of
# gsbf_weight_mem in which the SRAM enable and write registers take rst_n asynchronously again,
# which must fail.
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

out=${OUT:-build/checks1/sram_reset}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
python=${PYTHON:-python3}
fail() {
  echo "SRAM RESET FAIL: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
command -v yosys >/dev/null || fail "yosys is not installed"
rtl=(rtl/gsbf_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/gsbf_pkg.sv ]] || rtl+=("$file")
done
[ -f rtl/gsbf_weight_mem.sv ] || fail "no rtl/gsbf_weight_mem.sv"

if [[ ${BAD:-0} == 1 ]]; then
  copy=$out/gsbf_weight_mem.sv
  python3 - rtl/gsbf_weight_mem.sv "$copy" <<'PY' || fail "the bad copy could not be written"
import re
import sys
source, copy = sys.argv[1:]
text = open(source).read()
pattern = r"always_ff @\(posedge clk\) begin(\s+if \(!rst_n\) begin\s+sram_enable <= '0;)"
text, count = re.subn(pattern, r"always_ff @(posedge clk or negedge rst_n) begin\1", text)
if count != 1:
    sys.exit("the SRAM enable register's block is not in the RTL as the bad copy expects")
open(copy, "w").write(text)
PY
  for i in "${!rtl[@]}"; do
    [[ ${rtl[$i]} == rtl/gsbf_weight_mem.sv ]] && rtl[$i]=$copy
  done
fi

cat >"$out/netlist.ys" <<YS
read_liberty -lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_slang --top gsbf_core --ignore-assertions -D SYNTHESIS ${rtl[*]}
hierarchy -check -top gsbf_core
proc
flatten
opt_clean
write_json $out/netlist.json
YS
yosys -q -l "$out/yosys.log" -s "$out/netlist.ys" >/dev/null 2>&1 || fail "yosys stopped (see $out/yosys.log)"
"$python" checks/sram_reset.py "$out/netlist.json" u_weight_mem 4 | tee "$out/sram_reset.log"
exit "${PIPESTATUS[0]}"

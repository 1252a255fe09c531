#!/bin/bash
# Four-state reset simulation of cfr_top in Icarus Verilog: run.sh [WORK_DIR [PATCH...]]
# Exits 1 when a check fails and 2 when the simulation cannot be built or run.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/four_state
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=${1:-$root/build/checks/four_state}
# Release 1.1 is simulated from its patched copy (make eco-source)
rtl=${FOUR_STATE_RTL:-$root/rtl}
shift $(($# > 0 ? 1 : 0))

setup_failed() {
  echo "FAIL setup: $1"
  echo "0 passed, 1 failed"
  exit 2
}

# Icarus 12, which /usr/bin holds, leaves the clock gate model's delayed
# clock undriven
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || setup_failed "Icarus Verilog 13 or later is not first on PATH"

# RTL copy
rm -rf "$work"
mkdir -p "$work/rtl" "$work/models" || setup_failed "cannot create $work"
cp "$rtl"/*.sv "$work/rtl/" || setup_failed "cannot copy $rtl"

# The Icarus rewrite is skipped once rtl/ carries it
rewrite=$here/icarus_rtl.patch
if [ -f "$rewrite" ]; then
  if patch -s -p1 -N --dry-run -d "$work" < "$rewrite" > /dev/null 2>&1; then
    patch -s -p1 -N -d "$work" < "$rewrite" || setup_failed "icarus_rtl.patch did not apply"
  elif ! patch -s -p1 -R --dry-run -d "$work" < "$rewrite" > /dev/null 2>&1; then
    setup_failed "icarus_rtl.patch no longer fits $rtl"
  fi
fi

for extra in "$@"; do
  patch -s -p1 -d "$work" < "$extra" > "$work/patch.log" 2>&1 || setup_failed "$extra did not apply"
  echo "applied $extra"
done

# SRAM models from the kit, corrected. Icarus cannot parse their specify
# blocks, a write must replace the word rather than OR into it, and the read
# port holds its last word while ce_in is low, like a macro's output register.
for macro in fakeram_256x64 fakeram7_256x32; do
  model=$work/models/$macro.v
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e "s/rd_out <= 'x;/rd_out <= rd_out;/" \
      "$platform/verilog/$macro.v" > "$model" || setup_failed "cannot read $macro.v from the platform"
  grep -q 'mem\[addr_in\] <= wd_in;' "$model" && grep -q 'rd_out <= rd_out;' "$model" && ! grep -q specify "$model" \
    || setup_failed "$macro.v from the platform no longer matches the corrections"
done

# The kit's ICGx1 model runs as it is. Its latch primitive is in the INVBUF file.
cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# Build and run
sources="$work/rtl/cfr_pkg.sv $(ls "$work"/rtl/*.sv | grep -v '/cfr_pkg\.sv$')"
iverilog -g2012 -s cfr_top_four_state_tb -o "$work/sim.vvp" "$here/cfr_top_four_state_tb.sv" $sources \
  "$work/models/fakeram_256x64.v" "$work/models/fakeram7_256x32.v" $cells > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; setup_failed "iverilog failed, see $work/compile.log"; }

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(clk|ring_clk) edges|^(PASS|FAIL) ' "$work/sim.log"

# Assertions of the RTL count as a check of their own
assertions=$(grep -c -E '^(ERROR|FATAL)' "$work/sim.log")
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  tail -n 20 "$work/sim.log"
  setup_failed "the simulation ended without a verdict, see $work/sim.log"
fi
passed=$(echo "$summary" | cut -d ' ' -f 1)
failed=$(echo "$summary" | cut -d ' ' -f 3)
if [ "$assertions" -eq 0 ]; then
  passed=$((passed + 1))
  echo "PASS assertions: none failed"
else
  failed=$((failed + 1))
  echo "FAIL assertions: $assertions lines in $work/sim.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
set -o pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TIMEOUT=${FOUR_STATE_TIMEOUT:-900}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

kind=$1
case $kind in
  netlist)
    netlist=$2
    folder=$3
    [ -n "$folder" ] || fail "usage: four_state.sh netlist NETLIST FOLDER"
    [ -s "$netlist" ] || fail "no netlist at $netlist"
    ;;
  rtl|synth)
    folder=$2
    patch_file=$3
    [ -n "$folder" ] || fail "usage: four_state.sh $kind FOLDER [PATCH]"
    ;;
  *)
    fail "usage: four_state.sh netlist NETLIST FOLDER, or four_state.sh rtl|synth FOLDER [PATCH]"
    ;;
esac
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
rm -rf "$folder"
mkdir -p "$folder"
log=$folder/four_state.log
models=("$root"/rtl/macro_models/*.sv "$root"/rtl/cell_models/*.sv)

# The kit ships its cell models for the R flavour only, and each of its files repeats the same
# primitives. A run-time copy renames the cells to the L and SL flavours that the netlist uses,
# keeps one definition of each primitive, and leaves out the cells that rtl/cell_models defines.
kit_models() {
  local cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local own
  own=$(sed -n 's/^module \+\([A-Za-z0-9_]\+\).*/\1/p' "$root"/rtl/cell_models/*.sv | tr '\n' ' ')
  local files=("$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v
               "$cells"/asap7sc7p5t_AO_RVT_TT_*.v "$cells"/asap7sc7p5t_OA_RVT_TT_*.v
               "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v "$cells"/empty.v)
  for file in "${files[@]}"; do
    [ -s "$file" ] || fail "the kit's cell model $file is missing"
  done
  for flavour in L SL; do
    cat "${files[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" | awk -v own="$own" -v first="$flavour" '
      BEGIN { split(own, names, " "); for (index_ in names) skip_module[names[index_]] = 1 }
      /^primitive / { name = $2; sub(/\(.*/, "", name); skipping = (first != "L") || (name in seen); seen[name] = 1 }
      /^module / { name = $2; sub(/\(.*/, "", name); skipping = (name in skip_module) }
      !skipping { print }
      /^(endprimitive|endmodule)/ { skipping = 0 }'
  done > "$folder/kit_cells.v"
  grep -q '^module DFFHQNx1_ASAP7_75t_L\b' "$folder/kit_cells.v" || fail "the renamed kit models hold no DFFHQNx1_ASAP7_75t_L"
}

# a copy of the RTL, with the patch of a bad case applied
if [ "$kind" != netlist ]; then
  mkdir -p "$folder/rtl"
  mapfile -t files < <(cd "$root" && python3 scripts/design_files.py design.json)
  [ "${#files[@]}" -gt 0 ] || fail "design.json lists no RTL"
  for file in "${files[@]}"; do
    cp "$root/$file" "$folder/rtl/" || fail "cannot copy $file"
  done
  if [ -n "$patch_file" ]; then
    [ -s "$patch_file" ] || fail "no patch at $patch_file"
    patch -s -p1 -d "$folder" < "$patch_file" || fail "the patch $patch_file does not apply to the RTL"
  fi
  : > "$folder/rtl.list"
  for file in "${files[@]}"; do
    echo "$folder/rtl/$(basename "$file")" >> "$folder/rtl.list"
  done
fi

if [ "$kind" = synth ]; then
  command -v yosys > /dev/null || fail "yosys is not installed"
  echo "four_state: synthesizing the RTL of design.json${patch_file:+ with $patch_file applied} under $folder"
  FLOW_OUT=$folder RTL_LIST=$folder/rtl.list yosys -q -l "$folder/synth.log" -c "$root/flow/synth.tcl" > /dev/null 2>&1 ||
    fail "synthesis of the copy failed, see $folder/synth.log"
  netlist=$folder/1_synth.v
  [ -s "$netlist" ] || fail "synthesis wrote no netlist at $netlist"
fi

if [ "$kind" = rtl ]; then
  mapfile -t sources < "$folder/rtl.list"
  echo "four_state: RTL of design.json${patch_file:+ with $patch_file applied} under $folder" | tee "$log"
else
  kit_models
  sources=("$netlist" "$folder/kit_cells.v")
  echo "four_state: netlist $netlist with the kit's cell models renamed to L and SL under $folder" | tee "$log"
fi

# the testbench comes first, so that its time unit holds for the files that state none
if ! iverilog -g2012 -o "$folder/four_state.vvp" -s fmi_four_state_tb "$root/tests/four_state/fmi_four_state_tb.sv" \
     "${sources[@]}" "${models[@]}" > "$folder/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$folder/compile.log" | head -20
  fail "iverilog could not compile the testbench, see $folder/compile.log"
fi

timeout "$TIMEOUT" vvp -n "$folder/four_state.vvp" 2>&1 | tee -a "$log"
status=$?
[ "$status" -eq 124 ] && fail "vvp ran past $TIMEOUT s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q "^four_state: FAIL" "$log" && exit 1
grep -q "^four_state: PASS" "$log" || fail "the simulation printed no verdict"
exit 0

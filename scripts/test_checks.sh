#!/usr/bin/env bash
# Shows each of the project's own checks failing on its bad input and passing on a good one
set -uo pipefail
cd "$(dirname "$0")/.."

work=${CHECKS_WORK:-build/checks/test_checks}
mkdir -p "$work"
rtl=(rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
selected=("$@")
passed=0
failed=0

# wanted NAME [CASE]: a selection on the command line names checks (scan_shift) or cases (scan_shift:cut)
wanted() {
  [ ${#selected[@]} -eq 0 ] && return 0
  local entry
  for entry in "${selected[@]}"; do
    [ "$entry" = "$1" ] && return 0
    if [ $# -gt 1 ]; then
      [ "$entry" = "$1:$2" ] && return 0
    else
      [ "${entry%%:*}" = "$1" ] && return 0
    fi
  done
  return 1
}

# expect NAME CASE CODE COMMAND...: CODE is 0 (pass), 1 (target missed) or 2 (cannot run)
expect() {
  local name=$1 case=$2 code=$3
  shift 3
  wanted "$name" "$case" || return 0
  local log="$work/$name.$case.log"
  "$@" > "$log" 2>&1
  local result=$?
  if [ "$result" -eq "$code" ]; then
    passed=$((passed + 1))
    local figure
    figure=$(grep -E '^[a-z_]+ \S+ \S+$' "$log" | tail -n 1)
    echo "ok     $name $case: exit $result as expected; ${figure:-$(tail -n 1 "$log")}"
  else
    failed=$((failed + 1))
    echo "WRONG  $name $case: exit $result, expected $code (see $log)"
    tail -n 5 "$log" | sed 's/^/       /'
  fi
}

# A copy of the RTL with one patch from tests/cases/checks applied
patched_rtl() {
  local patch=$1
  local copy="$work/$(basename "$patch" .patch)"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  patch -s -p1 -d "$copy" < "$patch" || return 1
  echo "$copy"
}

# Netlist checks
expect gated_flops good 0 python3 scripts/gated_flops.py tests/cases/checks/gated_flops_good.v
expect gated_flops bad 1 python3 scripts/gated_flops.py tests/cases/checks/gated_flops_bad.v
expect gated_flops unreadable 2 python3 scripts/gated_flops.py tests/cases/checks/netlist_unreadable.v
expect gated_flops missing 2 python3 scripts/gated_flops.py "$work/no_such_netlist.v"

expect vt_share good 0 python3 scripts/vt_share.py tests/cases/checks/vt_share_good.v
expect vt_share bad 1 python3 scripts/vt_share.py tests/cases/checks/vt_share_bad.v
expect vt_share unreadable 2 python3 scripts/vt_share.py tests/cases/checks/netlist_unreadable.v

# Simulations of the design and of a patched copy
if wanted sram_accesses; then
  expect sram_accesses design 0 python3 scripts/sram_accesses.py --work "$work/sram_good" "${rtl[@]}"
  if copy=$(patched_rtl tests/cases/checks/context_read_twice.patch); then
    expect sram_accesses context_read_twice 1 python3 scripts/sram_accesses.py --work "$work/sram_bad" \
      "$copy"/rtl/common/*.sv "$copy"/rtl/slice/*.sv "$copy"/rtl/top/*.sv
  else
    failed=$((failed + 1))
    echo "WRONG  sram_accesses context_read_twice: the patch no longer applies to the RTL"
  fi
fi

if wanted reset_xcheck; then
  expect reset_xcheck design 0 python3 scripts/reset_xcheck.py --work "$work/xcheck_good" "${rtl[@]}"
  if copy=$(patched_rtl tests/cases/checks/unreset_arvalid.patch); then
    expect reset_xcheck unreset_arvalid 1 python3 scripts/reset_xcheck.py --work "$work/xcheck_bad" \
      "$copy"/rtl/common/*.sv "$copy"/rtl/slice/*.sv "$copy"/rtl/top/*.sv
  else
    failed=$((failed + 1))
    echo "WRONG  reset_xcheck unreset_arvalid: the patch no longer applies to the RTL"
  fi
fi

# Databases and netlists of earlier stages, which stand in until both levels are routed
slice_odb=${CHECKS_SLICE_ODB:-build/rseq_slice/results/asap7/rseq_slice/base/3_3_place_gp.odb}
slice_legal_odb=${CHECKS_SLICE_LEGAL_ODB:-build/rseq_slice/results/asap7/rseq_slice/base/3_place.odb}
top_odb=${CHECKS_TOP_ODB:-build/rseq_top/results/asap7/rseq_top/base/2_floorplan.odb}
top_netlist=${CHECKS_TOP_NETLIST:-build/rseq_top/results/asap7/rseq_top/base/1_2_yosys.v}

# A Verilog netlist written by openroad, from a database and an optional edit script in tests/cases/checks
odb_netlist() {
  local odb=$1 edit=$2 netlist=$3
  local script="$work/$(basename "$netlist" .v).tcl"
  if [ -n "$edit" ]; then
    echo "source $edit" > "$script"
  else
    printf 'read_db $::env(SCAN_ODB)\nwrite_verilog $::env(SCAN_NETLIST)\n' > "$script"
  fi
  rm -f "$netlist"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 "$script" \
    > "$netlist.log" 2>&1 && [ -s "$netlist" ]
}

# A database written by openroad from another and an edit script in tests/cases/checks
odb_edit() {
  local odb=$1 edit=$2 result=$3
  rm -f "$result"
  EDIT_ODB=$odb EDIT_RESULT=$result openroad -no_init -no_splash -exit -threads 1 "$edit" \
    > "$result.log" 2>&1 && [ -s "$result" ]
}

# expect_edited NAME CASE CODE ODB EDIT COMMAND...: runs COMMAND on the edited database, given last
expect_edited() {
  local name=$1 case=$2 code=$3 odb=$4 edit=$5
  shift 5
  wanted "$name" "$case" || return 0
  if odb_edit "$odb" "$edit" "$work/$name.$case.odb"; then
    expect "$name" "$case" "$code" "$@" "$work/$name.$case.odb"
  else
    failed=$((failed + 1))
    echo "WRONG  $name $case: $edit did not write a database (see $work/$name.$case.odb.log)"
  fi
}

# Floorplan of the slice, whose fill cells are left out of the utilization,
# and the channels between slices at the top
expect floorplan design 0 python3 scripts/check_floorplan.py "$slice_odb"
expect_edited floorplan filled 0 "$slice_legal_odb" tests/cases/checks/fill_cells.tcl python3 scripts/check_floorplan.py
expect_edited floorplan pin_north 1 "$slice_odb" tests/cases/checks/pin_north.tcl python3 scripts/check_floorplan.py
expect_edited floorplan wire_m7 1 "$slice_odb" tests/cases/checks/wire_m7.tcl python3 scripts/check_floorplan.py
expect floorplan missing 2 python3 scripts/check_floorplan.py "$work/no_such_database.odb"

expect channels design 0 python3 scripts/check_channels.py "$top_odb"
expect_edited channels channel_wide 1 "$top_odb" tests/cases/checks/channel_wide.tcl python3 scripts/check_channels.py
expect channels missing 2 python3 scripts/check_channels.py "$work/no_such_database.odb"

# IR drops of both levels from their sign-off reports
expect ir_levels within 0 python3 scripts/ir_levels.py tests/cases/checks/ir_slice.json tests/cases/checks/ir_top.json
expect ir_levels sum_high 1 python3 scripts/ir_levels.py tests/cases/checks/ir_slice.json tests/cases/checks/ir_top_high.json
expect ir_levels unsolved 2 python3 scripts/ir_levels.py tests/cases/checks/ir_slice.json tests/cases/checks/ir_top_unsolved.json
expect ir_levels no_run 2 python3 scripts/ir_levels.py tests/cases/checks/ir_slice.json "$work/no_such_run"

if wanted scan_shift; then
  expect scan_shift design 0 python3 scripts/scan_shift.py "$slice_odb" --chains 8 --work "$work/scan_good"
  for edit in cross cut; do
    if odb_netlist "$slice_odb" "tests/cases/checks/scan_$edit.tcl" "$work/slice_scan_$edit.v"; then
      expect scan_shift "$edit" 1 python3 scripts/scan_shift.py "$work/slice_scan_$edit.v" --chains 8 \
        --work "$work/scan_$edit"
    else
      failed=$((failed + 1))
      echo "WRONG  scan_shift $edit: tests/cases/checks/scan_$edit.tcl did not write a netlist (see $work/slice_scan_$edit.v.log)"
    fi
  done
  expect scan_shift unreadable 2 python3 scripts/scan_shift.py tests/cases/checks/netlist_unreadable.v --work "$work/scan_unreadable"
fi

if wanted flat_timing; then
  small=(tests/cases/checks/flat_small_top.v --block tests/cases/checks/flat_small_block.v --top flat_small --name flat_small)
  expect flat_timing good 0 python3 scripts/flat_timing.py "${small[@]}" \
    --mode func=tests/cases/checks/flat_small_good.sdc --no-parasitics --work "$work/flat_good"
  expect flat_timing bad 1 python3 scripts/flat_timing.py "${small[@]}" \
    --mode func=tests/cases/checks/flat_small_bad.sdc --no-parasitics --work "$work/flat_bad"
  expect flat_timing no_parasitics 2 python3 scripts/flat_timing.py "${small[@]}" \
    --mode func=tests/cases/checks/flat_small_good.sdc --parasitics "$work/no_such_folder" \
    --block-parasitics "flat_small_block=$work/no_such_folder" --work "$work/flat_missing"
  expect flat_timing parasitics 0 python3 scripts/flat_timing.py "${small[@]}" \
    --mode func=tests/cases/checks/flat_small_good.sdc --parasitics tests/cases/checks/flat_small_top.spef \
    --block-parasitics flat_small_block=tests/cases/checks/flat_small_block.spef --work "$work/flat_parasitics"
  sed '/^\*D_NET delayed\[1\]/,/^\*END/d' tests/cases/checks/flat_small_block.spef > "$work/flat_small_block_short.spef"
  expect flat_timing net_left_out 2 python3 scripts/flat_timing.py "${small[@]}" \
    --mode func=tests/cases/checks/flat_small_good.sdc --parasitics tests/cases/checks/flat_small_top.spef \
    --block-parasitics "flat_small_block=$work/flat_small_block_short.spef" --work "$work/flat_short"
  expect flat_timing unlinked 2 python3 scripts/flat_timing.py tests/cases/checks/flat_small_top.v \
    --block tests/cases/checks/gated_flops_good.v --top flat_small --mode func=tests/cases/checks/flat_small_good.sdc \
    --no-parasitics --work "$work/flat_unlinked"
fi

# Bad netlists only. With every cell swapped to SLVT the function holds and
# leakage lifts both ratios. With every clock-gate enable tied high, registers
# load in every cycle, so the bench fails on the netlist and nothing is measured.
if wanted power_ratios; then
  if odb_netlist "$slice_odb" "" "$work/slice_placed.v"; then
    sed -f tests/cases/checks/all_slvt.sed "$top_netlist" > "$work/top_all_slvt.v"
    sed -f tests/cases/checks/all_slvt.sed "$work/slice_placed.v" > "$work/slice_all_slvt.v"
    expect power_ratios all_slvt 1 python3 scripts/power_ratios.py "$work/top_all_slvt.v" \
      --block "$work/slice_all_slvt.v" --no-parasitics --work "$work/power_slvt"
    awk -f tests/cases/checks/clock_gates_open.awk "$top_netlist" > "$work/top_gates_open.v"
    awk -f tests/cases/checks/clock_gates_open.awk "$work/slice_placed.v" > "$work/slice_gates_open.v"
    expect power_ratios gates_open 2 python3 scripts/power_ratios.py "$work/top_gates_open.v" \
      --block "$work/slice_gates_open.v" --no-parasitics --work "$work/power_gates_open"
  else
    failed=$((failed + 1))
    echo "WRONG  power_ratios: no netlist from $slice_odb (see $work/slice_placed.v.log)"
  fi
  expect power_ratios no_parasitics 2 python3 scripts/power_ratios.py "$top_netlist" --block "$work/slice_placed.v" \
    --work "$work/power_missing"
  expect power_ratios spef_missing 2 python3 scripts/power_ratios.py "$top_netlist" --block "$work/slice_placed.v" \
    --parasitics "$work/no_such_top.spef" --block-parasitics "rseq_slice=$work/no_such_slice.spef" \
    --work "$work/power_spef_missing"
fi

echo "test_checks: $passed as expected, $failed not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

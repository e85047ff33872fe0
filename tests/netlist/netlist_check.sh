#!/usr/bin/env bash
# ============================================================================
# netlist_check.sh  Shift, BIST and reset runs on the final netlists
# ============================================================================
# Usage: netlist_check.sh CHECK [bad]
#   CHECK is scan-group, scan-top, bist or reset. With "bad" the check runs
#   on its bad input and the script passes only when the check fails there
#   for the expected reason. Paths come from netlist.mk.
set -u -o pipefail

check=${1:-}
mode=${2:-good}
here=$(cd "$(dirname "$0")" && pwd)
work_root=${NETLIST_WORK:-build/netlist}
group_results=${NETLIST_GROUP_RESULTS:-build/spm_group/results/ihp-sg13g2/spm_group/base}
group_netlist=${NETLIST_GROUP_NETLIST:-$group_results/6_final.v}
top_results=${NETLIST_TOP_RESULTS:-build/spm/results/ihp-sg13g2/spm/base}
top_stage=${NETLIST_TOP_STAGE:-6_final}
threads=${NETLIST_THREADS:-2}
build_limit=${NETLIST_BUILD_LIMIT:-1800}
run_limit=${NETLIST_RUN_LIMIT:-900}
seed=${NETLIST_SEED:-1}

stdcell=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v")

case $check in
  scan-group) name="scan_shift_simulation (spm_group)" ;;
  scan-top)   name="scan_shift_simulation (spm)" ;;
  bist)       name="bist_netlist_simulation" ;;
  reset)      name="reset_four_state" ;;
  *)          echo "FAIL netlist check: unknown check '$check'"; exit 1 ;;
esac
if [[ $mode == bad ]]; then
  name="$name on its bad input"
elif [[ $mode != good ]]; then
  echo "FAIL $name: unknown mode '$mode'"
  exit 1
fi

fail() {
  echo "FAIL $name: $*"
  exit 1
}

need() {
  for file in "$@"; do
    [[ -s $file ]] || fail "missing $file"
  done
}

first_error() {
  local line
  line=$(grep -m1 -i -E "error" "$work/build.log")
  echo "${line:-no error line} (see $work/build.log)"
}

step_start() {
  step_time=$(date +%s)
}

step_seconds() {
  echo $(( $(date +%s) - step_time ))
}

for tool in verilator iverilog vvp yosys openroad tclsh timeout md5sum; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# ============================================================================
# Inputs
# ============================================================================
# The netlists are rebuilt by the flow, so each run takes its own copy.
work=$work_root/${check//-/_}
[[ $mode == bad && $check != bist ]] && work=${work}_bad
mkdir -p "$work" || fail "cannot create $work"

# The BIST's bad input shares the good build, so its run keeps a log of its
# own and the good run's log stays readable.
run_log=$work/run.log
[[ $mode == bad ]] && run_log=$work/run_bad.log
timings=()

copy_group() {
  need "$group_netlist" "$group_results/scan_chains.txt"
  cp "$group_netlist" "$work/spm_group.v" || fail "cannot copy the group netlist"
  cp "$group_results/scan_chains.txt" "$work/group_chains.txt" || fail "cannot copy the group chains"
}

# The top's final netlist, or one written from an earlier stage's database
copy_top() {
  if [[ $top_stage == 6_final ]]; then
    need "$top_results/6_final.v"
    cp "$top_results/6_final.v" "$work/spm.v" || fail "cannot copy the top netlist"
  else
    need "$top_results/$top_stage.odb"
    cp "$top_results/$top_stage.odb" "$work/spm.odb" || fail "cannot copy $top_stage.odb"
    ODB=$work/spm.odb NETLIST=$work/spm.v timeout 600 openroad -exit -no_init "$here/write_netlist.tcl" \
      > "$work/write_netlist.log" 2>&1 || fail "no netlist written from $top_stage.odb (see $work/write_netlist.log)"
    need "$work/spm.v"
  fi
}

copy_top_chains() {
  need "$top_results/scan_chains.txt"
  cp "$top_results/scan_chains.txt" "$work/top_chains.txt" || fail "cannot copy the top chains"
}

# Two-state models from the kit's Liberty, for Verilator
cell_models() {
  LIBERTY=$stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib MODELS=$work/cells.v \
    yosys -q -c "$here/cell_models.tcl" > "$work/cell_models.log" 2>&1 || fail "no cell models (see $work/cell_models.log)"
  need "$work/cells.v"
}

# ============================================================================
# Simulation
# ============================================================================
# A build is reused only when every input and option is unchanged.
verilate() {
  local top=$1
  shift
  local sources=("$work/cells.v" "$here/sg13g2_clock_gates.v" "${sram_models[@]}" "$@")
  local options=(--binary --timing -j "$threads" --top-module "$top" --timescale 1ns/1ps
                 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT
                 --x-initial unique --x-assign unique +define+FUNCTIONAL
                 -Mdir "$work/obj" -o "$top")
  local digest
  digest=$( (echo "${options[*]}"; cat "${sources[@]}") | md5sum | cut -d' ' -f1)
  if [[ -x $work/obj/$top && -f $work/obj/inputs.md5 && $(cat "$work/obj/inputs.md5") == "$digest" ]]; then
    timings+=("build reused")
    return
  fi
  rm -rf "$work/obj"
  step_start
  timeout "$build_limit" verilator "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "Verilator build failed or passed ${build_limit} s: $(first_error)"
  echo "$digest" > "$work/obj/inputs.md5"
  timings+=("build $(step_seconds) s")
}

# Runs a bench; its log ends with one line "<WORD> PASS" or "<WORD> FAIL".
simulate() {
  local word=$1
  shift
  step_start
  timeout "$run_limit" "$@" > "$run_log" 2>&1
  local status=$?
  timings+=("run $(step_seconds) s")
  [[ $status -eq 124 ]] && fail "the run passed ${run_limit} s (see $run_log)"
  grep -v -E "^- |^$word (PASS|FAIL)" "$run_log" | grep -v -F '$finish called' | grep -v "^\s*$" | head -40
  verdict_line=$(grep -E "^$word (PASS|FAIL)" "$run_log" | tail -1)
  [[ -n $verdict_line ]] || fail "the run ended without a result, status $status (see $run_log)"
}

# Good input: the bench's verdict. Bad input: the bench must fail, and its
# log must show the expected reason.
judge() {
  local word=$1
  local reason=$2
  local summary=${verdict_line#"$word "}
  summary="${summary#*: }; ${timings[*]}"
  if [[ $mode == good ]]; then
    if [[ $verdict_line == "$word PASS"* ]]; then
      echo "PASS $name: $summary"
      exit 0
    fi
    fail "$summary (see $run_log)"
  fi
  if [[ $verdict_line == "$word FAIL"* ]] && grep -q -E "$reason" "$run_log"; then
    echo "PASS $name: the check fails as it must, with \"$(grep -m1 -E "$reason" "$run_log")\"; ${timings[*]}"
    exit 0
  fi
  fail "the check did not fail for the expected reason /$reason/: $summary (see $run_log)"
}

# ============================================================================
# Checks
# ============================================================================
verilator_args=(+verilator+rand+reset+2 "+verilator+seed+$seed")

case $check in
  scan-group)
    copy_group
    tclsh "$here/chain_map.tcl" group "$work/group_chains.txt" "$work/group.map" > "$work/map.log" 2>&1 \
      || fail "no chain map: $(tail -1 "$work/map.log")"
    if [[ $mode == bad ]]; then
      tclsh "$here/bad_netlist.tcl" "$work/spm_group.v" "$work/spm_group_bad.v" bypass "$work/group_chains.txt" 0 300 \
        > "$work/bad.log" 2>&1 || fail "no bad netlist: $(tail -1 "$work/bad.log")"
      mv "$work/spm_group_bad.v" "$work/spm_group.v"
      cat "$work/bad.log"
    fi
    cell_models
    verilate scan_group_tb "$work/spm_group.v" "$here/scan_check_pkg.sv" "$here/scan_group_tb.sv"
    simulate SCAN "$work/obj/scan_group_tb" "+map=$work/group.map" "${verilator_args[@]}"
    judge SCAN "chain 0: .* fits $(( $(awk '$1 == "chain" && $2 == 0 {print $3}' "$work/group.map") - 1 )) best"
    ;;

  scan-top)
    copy_group
    copy_top
    copy_top_chains
    tclsh "$here/chain_map.tcl" top "$work/group_chains.txt" "$work/top_chains.txt" "$work/top.map" > "$work/map.log" 2>&1 \
      || fail "no chain map: $(tail -1 "$work/map.log")"
    if [[ $mode == bad ]]; then
      tclsh "$here/bad_netlist.tcl" "$work/spm.v" "$work/spm_bad.v" swap \
        "u_test_clock/g_group[1].u_mux/u_cell" "u_test_clock/g_group[2].u_mux/u_cell" A1 \
        > "$work/bad.log" 2>&1 || fail "no bad netlist: $(tail -1 "$work/bad.log")"
      mv "$work/spm_bad.v" "$work/spm.v"
      cat "$work/bad.log"
    fi
    cell_models
    verilate scan_top_tb "$work/spm_group.v" "$work/spm.v" "$here/scan_check_pkg.sv" "$here/scan_top_tb.sv"
    simulate SCAN "$work/obj/scan_top_tb" "+map=$work/top.map" "${verilator_args[@]}"
    judge SCAN "chain 0: .* fits $(( $(awk '$1 == "chain" && $2 == 0 {print $3}' "$work/top.map") - 1 )) best"
    ;;

  bist)
    copy_group
    copy_top
    cell_models
    verilate bist_tb "$work/spm_group.v" "$work/spm.v" "$here/bist_tb.sv"
    if [[ $mode == bad ]]; then
      simulate BIST "$work/obj/bist_tb" +stuck "${verilator_args[@]}"
    else
      simulate BIST "$work/obj/bist_tb" "${verilator_args[@]}"
    fi
    judge BIST "macro of bank 5 failed"
    ;;

  reset)
    copy_group
    copy_top
    if [[ $mode == bad ]]; then
      tclsh "$here/bad_netlist.tcl" "$work/spm.v" "$work/spm_bad.v" tie "u_apb/apb_ready" RESET_B "1'b1" \
        > "$work/bad.log" 2>&1 || fail "no bad netlist: $(tail -1 "$work/bad.log")"
      mv "$work/spm_bad.v" "$work/spm.v"
      cat "$work/bad.log"
    fi
    tclsh "$here/icarus_models.tcl" "$stdcell/verilog/sg13g2_stdcell.v" "$work/cells_icarus.v" > "$work/models.log" 2>&1 \
      || fail "no Icarus cell models: $(tail -1 "$work/models.log")"
    step_start
    timeout "$build_limit" iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$work/reset.vvp" "$work/cells_icarus.v" \
      "$stdcell/verilog/sg13g2_udp.v" "${sram_models[@]}" "$work/spm_group.v" "$work/spm.v" "$here/reset_tb.sv" \
      > "$work/build.log" 2>&1 || fail "Icarus build failed or passed ${build_limit} s: $(first_error)"
    timings+=("build $(step_seconds) s")
    simulate RESET vvp -n "$work/reset.vvp"
    judge RESET "apb_ready unknown"
    ;;
esac

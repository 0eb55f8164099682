#!/usr/bin/env bash
# Checks run on every landing: the model, the bench through sign-off for the
# base, the third revision, the speed grade, its stepping and the
# derivatives, the flow through placement, equivalence, early sign-off and
# the floorplan and spare checks, for every revision that is laid out from
# synthesis. The revisions run in three lanes side by side, each step after
# the one before it in its lane, once every patched source copy is made.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/check
mkdir -p "$out"
results=$out/results.txt
: > "$results"
rm -f "$out"/*.tail

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" | tee -a "$results"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" | tee -a "$results"
    { echo "last lines of $out/$name.log:"; tail -30 "$out/$name.log"; } > "$out/$name.tail"
  fi
}

# The cases check must reject a copy with one changed expected beat
cases_bad() {
  local copy=$out/cases_bad
  rm -rf "$copy"
  cp -r tests/cases "$copy"
  sed -i '1s/^./f/' "$copy/workload/def.hex"
  if python3 model/make_cases.py --check "$copy"; then
    echo "the cases check passed a changed case"
    return 1
  fi
  echo "the cases check rejected the changed case, as it must"
}

# Every patched source copy first, in one make, so that the lanes only
# read them
step sources make floor_sources g150_sources m1_sources compact_sources x16_sources x16m_sources x16lp_sources

lane_base() {
  step model python3 model/test_model.py
  step cases python3 model/make_cases.py --check tests/cases
  step cases_bad cases_bad
  step function signoff run signoff/seamark_dhc.toml --only lock,design,bench,mutants,coverage -j 7 --out "$out/function"

  # Third revision: its patched copy's model and cases, its bench, mutants
  # and coverage, its own synthesis and placement in the base's die with
  # spare cells, the floorplan and spare checks, the paired proof of the
  # placed netlist and the early sign-off
  step floor_model python3 build/floor/src/model/test_model.py
  step floor_base_cases python3 build/floor/src/model/make_cases.py --revision base --check tests/cases
  step floor_function make floor_function FLOOR_FUNCTION_OUT="$out/floor_function"
  step floor_place make floor_place
  step floor_floorplan make GRADE=floor check_floorplan
  step floor_spares make GRADE=floor check_spares SPARE_DEF=build/floor/flow/place/seamark_dhc.def
  step floor_equivalence make GRADE=floor equivalence
  step floor_early make floor_early FLOOR_EARLY_OUT="$out/floor_early"

  # Base
  step place make place
  step floorplan make check_floorplan
  step floorplan_bad make check_floorplan_bad
  step equivalence make equivalence
  step equivalence_bad make equivalence_bad
  step early make early EARLY_OUT="$out/early"

  # Speed grade 150 MHz: its RTL's bench, mutants and coverage, its own
  # synthesis and placement with spare cells, and the spare check
  step g150_function make g150_function G150_FUNCTION_OUT="$out/g150_function"
  step g150_place make g150_place
  step g150_floorplan make GRADE=150 check_floorplan
  step g150_spares make GRADE=150 check_spares SPARE_DEF=build/g150/flow/place/seamark_dhc.def
  step g150_spares_bad make GRADE=150 check_spares_bad SPARE_DEF=build/g150/flow/place/seamark_dhc.def
  step g150_equivalence make GRADE=150 equivalence
  step g150_early make g150_early G150_EARLY_OUT="$out/g150_early"

  # The input stage's pending-pass bound in the grade's workload run, and
  # the same run on a copy with a fault that breaks it
  step g150_invariant make invariant_check
  step g150_invariant_bad make invariant_check_bad
}

lane_derivatives() {
  # Compact derivative: its RTL's bench, mutants and coverage, its own
  # synthesis and placement in the smaller die with spare cells, the
  # floorplan and spare checks, the paired proof of the placed netlist and
  # the early sign-off
  step compact_function make compact_function COMPACT_FUNCTION_OUT="$out/compact_function"
  step compact_place make compact_place
  step compact_floorplan make GRADE=compact check_floorplan
  step compact_spares make GRADE=compact check_spares SPARE_DEF=build/compact/flow/place/seamark_dhc.def
  step compact_equivalence make GRADE=compact equivalence
  step compact_early make compact_early COMPACT_EARLY_OUT="$out/compact_early"

  # Derivative with 512x16 memories: its RTL's bench, mutants and coverage,
  # its own synthesis and placement with spare cells, split ties and chains
  # ordered by their pins, the floorplan and spare checks, the chain-end and
  # tie checks on perturbed copies, the paired proof of the placed netlist
  # and the early sign-off
  step x16_function make x16_function X16_FUNCTION_OUT="$out/x16_function"
  step x16_place make x16_place
  step x16_floorplan make GRADE=x16 check_floorplan
  step x16_scan_ends_bad make GRADE=x16 check_scan_ends_bad
  step x16_ties_bad make GRADE=x16 check_ties_bad
  step x16_spares make GRADE=x16 check_spares SPARE_DEF=build/x16/flow/place/seamark_dhc.def
  step x16_equivalence make GRADE=x16 equivalence
  step x16_early make x16_early X16_EARLY_OUT="$out/x16_early"

  # Its memory test revision: the bench with the test's runs, mutants and
  # coverage, the bench's REVISION against the derivative, its synthesis
  # and placement in the derivative's die, the floorplan check with the
  # SRAMs held to the derivative's places (and a copy with one moved), the
  # spare check, the paired proof and the early sign-off
  step x16m_function make x16m_function X16M_FUNCTION_OUT="$out/x16m_function"
  step x16m_place make x16m_place
  step x16m_floorplan make GRADE=x16m check_floorplan
  step x16m_sram_places_bad make GRADE=x16m check_sram_places_bad
  step x16m_spares make GRADE=x16m check_spares SPARE_DEF=build/x16m/flow/place/seamark_dhc.def
  step x16m_equivalence make GRADE=x16m equivalence
  step x16m_early make x16m_early X16M_EARLY_OUT="$out/x16m_early"

  # The fixed benches' pass, output stall, register acknowledge and scan
  # tests on the RTL without the fixes of the third revision, the grade's
  # stepping, the compact derivative and the power recovery revision: each
  # must fail there on its own check
  step fixes_bench_bad make fixes_bench_bad
}

lane_power_recovery() {
  # The 512x16 derivative's power recovery revision: the bench with the
  # cache's runs, mutants and coverage, the bench against the memory test
  # revision's RTL, the count comparison and the bank's assertion each on a
  # bank without its write-back register, the bench's own SRAM core
  # required, its synthesis and placement in the derivative's die, the
  # floorplan and spare checks, the paired proof and the early sign-off
  step x16lp_function make x16lp_function X16LP_FUNCTION_OUT="$out/x16lp_function" X16LP_FUNCTION_JOBS=4
  step x16lp_bench_on_x16m make x16lp_bench_on_x16m
  step x16lp_no_write_back_bad make x16lp_no_write_back_bad
  step x16lp_kit_core_bad make x16lp_kit_core_bad
  step x16lp_place make x16lp_place
  step x16lp_floorplan make GRADE=x16lp check_floorplan
  step x16lp_spares make GRADE=x16lp check_spares SPARE_DEF=build/x16lp/flow/place/seamark_dhc.def
  step x16lp_equivalence make GRADE=x16lp equivalence
  step x16lp_early make x16lp_early X16LP_EARLY_OUT="$out/x16lp_early"

  # The grade's first stepping: its RTL's bench, mutants and coverage, its
  # own synthesis and placement in the grade's die with spare cells, the
  # floorplan and spare checks, the paired proof of the placed netlist and
  # the early sign-off
  step m1_function make m1_function M1_FUNCTION_OUT="$out/m1_function"
  step m1_place make m1_place
  step m1_floorplan make GRADE=m1 check_floorplan
  step m1_spares make GRADE=m1 check_spares SPARE_DEF=build/m1/flow/place/seamark_dhc.def
  step m1_equivalence make GRADE=m1 equivalence
  step m1_early make m1_early M1_EARLY_OUT="$out/m1_early"
}

lane_base &
base_lane=$!
lane_derivatives &
derivatives_lane=$!
lane_power_recovery &
power_recovery_lane=$!
wait $base_lane $derivatives_lane $power_recovery_lane

# Every step of the script must have reported
expected=$(grep -cE '^ *step [a-z0-9_]+ ' "$0")
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "FAIL lanes: $((passed + failed)) of $expected steps reported"
  failed=$((failed + 1))
fi
for tail_file in "$out"/*.tail; do
  [ -e "$tail_file" ] || continue
  echo "=== $(basename "$tail_file" .tail)"
  cat "$tail_file"
done
echo "failed: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

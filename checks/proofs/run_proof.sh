#!/bin/bash
# ============================================================================
# run_proof.sh : one formal proof with SymbiYosys
# ============================================================================

set -uo pipefail

proof=$1
rtl=$2
out=$3
limit=${PROOF_TIMEOUT:-300}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "FAIL  proof $proof: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Task of each proof
# ----------------------------------------------------------------------------

# The labeler unless a proof names its own design
design="fbc_equiv_table.sv fbc_clock_gate.sv fbc_labeler.sv"
unit=fbc_labeler
top=labeler_proof_top
parameters=""

# Depths count half clock periods, as the clock toggles once a step
case "$proof" in
    clear_write)
        mode=prove
        depth=6
        checkers="labeler_clear_write.sv"
        ;;
    pair_written)
        mode=prove
        depth=4
        checkers="labeler_environment.sv labeler_pair_written.sv"
        ;;
    pair_reach)
        mode=cover
        depth=80
        checkers="labeler_environment.sv labeler_covers.sv"
        ;;
    # Column groups 0 to 7, then the line count as group 8
    early_clear_[0-7] | early_clear_count)
        mode=prove
        depth=4
        design="fbc_clock_gate.sv fbc_pass_control.sv fbc_column_accumulators.sv"
        checkers="accumulators_early_clear.sv"
        unit=fbc_accumulators_early_clear
        top=accumulators_proof_top
        group=${proof#early_clear_}
        parameters="-G GROUP=${group/count/8}"
        ;;
    *)
        fail "unknown proof"
        ;;
esac

for file in $design; do
    [ -f "$rtl/$file" ] || fail "$rtl/$file is missing"
done
command -v sby > /dev/null || fail "sby is not installed"
command -v yices-smt2 > /dev/null || fail "yices-smt2 is not installed"

rm -rf "$out"
mkdir -p "$out"

cat > "$out/$proof.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang clock_gate_model.sv $design $checkers --top $unit $parameters
read_verilog -formal -sv $top.sv
prep -top fbc_$top

[files]
$here/clock_gate_model.sv
$(for file in $design; do echo "$rtl/$file"; done)
$(for file in $checkers; do echo "$here/$file"; done)
$here/$top.sv
SBY

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

timeout "$limit" sby -f -d "$out/work" "$out/$proof.sby" > "$out/$proof.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after $limit s"

grep -E 'summary: +(failed assertion|reached cover|unreached cover)' "$out/$proof.log" | sed 's/^.*summary: */      /'
elapsed=$(grep -oP 'Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \(\K[0-9]+' "$out/$proof.log")
verdict=$(grep -oP 'DONE \(\K[A-Z]+' "$out/$proof.log")
[ -n "$verdict" ] || fail "no verdict in $out/$proof.log (status $status)"
[ "$verdict" = PASS ] || fail "$verdict, $mode to depth $depth (status $status)"
[ $status -eq 0 ] || fail "sby ended with status $status"
echo "PASS  proof $proof: $mode to depth $depth, ${elapsed} s"

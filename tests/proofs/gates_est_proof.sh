#!/usr/bin/env bash
set -u

TIMEOUT=${GATES_EST_TIMEOUT:-600}
files="eis_est eis_est_seq eis_est_rf eis_est_mul eis_est_div eis_est_pass eis_est_acc eis_est_rom"

dir=${1:-}
patch=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

die() { echo "gates_est_proof: $*"; exit 2; }

[ -n "$dir" ] || { echo "usage: gates_est_proof.sh DIR [PATCH]"; exit 2; }
for tool in yosys python3 patch timeout; do
    command -v $tool > /dev/null || die "$tool not found"
done
[ -f "$here/gates_est_invariant.vh" ] || die "$here/gates_est_invariant.vh missing"

rm -rf "$dir"
mkdir -p "$dir/old" "$dir/new/rtl" || die "cannot make $dir"
for f in $files; do
    cp "$root/tests/cases/proofs/release_1.1/$f.v" "$dir/old/$f.v" 2> /dev/null \
        || die "tests/cases/proofs/release_1.1/$f.v missing (tests/proofs/release_copies.sh -r 1.1 writes it)"
    cp "$root/rtl/$f.v" "$dir/new/rtl/$f.v" || die "rtl/$f.v missing"
done

# Function changes after release 1.1
patch -s -p1 --fuzz=0 -d "$dir/old" -i "$root/tests/cases/proofs/reference_clamp_bounds.patch" > "$dir/reference.log" 2>&1 \
    || die "tests/cases/proofs/reference_clamp_bounds.patch does not apply to the reference ($dir/reference.log)"
if [ -n "$patch" ]; then
    [ -f "$patch" ] || die "$patch missing"
    patch -s -p1 -f -d "$dir/new" -i "$(cd "$(dirname "$patch")" && pwd)/$(basename "$patch")" > "$dir/patch.log" 2>&1 \
        || die "$patch does not apply ($dir/patch.log)"
    changed=0
    for f in $files; do
        cmp -s "$root/rtl/$f.v" "$dir/new/rtl/$f.v" || changed=1
    done
    [ $changed = 1 ] || die "$patch changes none of the estimator's files"
fi

old_list=()
new_list=()
for f in $files; do
    old_list+=("$dir/old/$f.v")
    new_list+=("$dir/new/rtl/$f.v")
done
{ python3 "$here/gates_as_enables.py" "$dir/old_en.v" _old "${old_list[@]}" \
    && python3 "$here/gates_as_enables.py" "$dir/new_en.v" _new "${new_list[@]}" \
    && python3 "$here/est_release.py" "" "$dir/old_copy.v" "$dir/old_en.v" \
    && python3 "$here/est_release.py" "" "$dir/new_copy.v" "$dir/new_en.v"; } > "$dir/copies.log" 2>&1 \
    || die "the copies cannot be made ($(tail -1 "$dir/copies.log"))"

# FLATTEN AND EVERT
# opt_clean -purge keeps one name per net, so that both copies name it alike.
for side in old new; do
    yosys -q -l "$dir/$side.copy.log" -p "read_verilog -sv $dir/${side}_copy.v; hierarchy -top eis_est_$side; \
        proc -norom; flatten; opt_clean -purge; select -assert-none t:\$mem* t:\$meminit*; \
        write_json $dir/$side.unit.json; expose -evert-dff; opt_clean -purge; write_json $dir/$side.json; write_rtlil $dir/$side.il" > /dev/null 2>&1 \
        || die "the copy $side cannot be read ($dir/$side.copy.log)"
done

cp "$here/gates_est_invariant.vh" "$dir/invariant.vh"
python3 "$here/gates_est_miter.py" gates_est_equiv "$dir/miter.sv" invariant.vh "$dir/old" "$dir/new" > "$dir/miter.log" 2>&1 \
    || die "the miter cannot be written ($(tail -1 "$dir/miter.log"))"

start=$(date +%s)
(cd "$dir" && timeout $TIMEOUT yosys -q -l sat.log -p "read_rtlil old.il; read_rtlil new.il; \
    read_verilog -formal miter.sv; hierarchy -top gates_est_equiv; proc; flatten; chformal -lower; opt_clean; \
    opt -fast; select -assert-none t:\$dff* t:\$sdff* t:\$adff* t:\$dlatch*; \
    sat -verify -prove-asserts -show-public gates_est_equiv" > /dev/null 2>&1)
rc=$?
secs=$(( $(date +%s) - start ))
summary=$(sed 's/^gates_est_miter: [^:]*: //' "$dir/miter.log")
if [ $rc = 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS!' "$dir/sat.log"; then
    echo "gates_est_proof: proved, ${secs} s ($summary; $dir/sat.log)"
    exit 0
fi
if [ $rc = 124 ]; then
    die "timed out after $TIMEOUT s ($dir/sat.log)"
fi
if [ $rc != 0 ] && grep -q 'SAT proof finished - model found: FAIL!' "$dir/sat.log"; then
    echo "gates_est_proof: not proved, sat finds a model (a state and inputs where an assertion fails), ${secs} s ($dir/sat.log)"
    exit 1
fi
die "the prover ends without a result (exit $rc, $dir/sat.log)"

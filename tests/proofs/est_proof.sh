#!/usr/bin/env bash
set -u

MAXSTEPS=12
TIMEOUT=600

unit=${1:-}
dir=${2:-}
patch=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

die() { echo "est_proof: $unit: $*"; exit 2; }

[ -n "$unit" ] && [ -n "$dir" ] || { echo "usage: est_proof.sh UNIT DIR [PATCH]"; exit 2; }

# UNITS
# A cut operator is fed with the reference result, so its operands must be asserted equal and its
# line must read the same in both copies.
case $unit in
    est_mul)
        files="eis_est_mul"
        top=eis_est_mul
        cuts="pp"
        operands="in_x ysel"
        operand_regs=""
        cut_lines="eis_est_mul:pp"
        r10_extra=""
        excepts="sh2"
        ties="scan_en run"
        ;;
    est)
        files="eis_est eis_est_seq eis_est_rf eis_est_mul eis_est_div eis_est_pass eis_est_acc eis_est_rom"
        top=eis_est
        cuts="u_mul.pp u_acc.txx u_acc.txy u_acc.tyy u_acc.txu u_acc.tyu u_acc.txv u_acc.tyv"
        operands="u_mul.in_x u_mul.ysel"
        operand_regs="u_acc.gx1 u_acc.gy1 u_acc.gxn1 u_acc.gyn1 u_acc.dxn1 u_acc.dyn1"
        cut_lines="eis_est_mul:pp eis_est_acc:txx eis_est_acc:txy eis_est_acc:tyy eis_est_acc:txu eis_est_acc:tyu eis_est_acc:txv eis_est_acc:tyv"
        r10_extra="u_seq.rom_ins"
        excepts="u_seq.pc u_mul.sh2"
        ties="scan_en"
        ;;
    *)
        echo "est_proof: unknown unit '$unit' (est_mul or est)"; exit 2;;
esac

for tool in yosys python3 patch timeout; do
    command -v $tool > /dev/null || die "$tool not found"
done
invariant=$here/${unit}_invariant.vh
[ -f "$invariant" ] || die "$invariant missing"

rm -rf "$dir"
mkdir -p "$dir/r10" "$dir/cur/rtl" || die "cannot make $dir"

# Reference copies
for f in $files; do
    cp "$root/tests/cases/proofs/release_1.0/$f.v" "$dir/r10/$f.v" 2> /dev/null \
        || die "tests/cases/proofs/release_1.0/$f.v missing (tests/proofs/release_copies.sh writes it)"
done

# Function changes after release 1.0
# The clamp's lower bounds moved by half a pixel in words 184 and 191 of the program, so the
# reference takes them too and the proof holds the rest of the estimator to release 1.0.
if [ -f "$dir/r10/eis_est_rom.v" ]; then
    patch -s -p1 --fuzz=0 -d "$dir/r10" -i "$root/tests/cases/proofs/reference_clamp_bounds.patch" > "$dir/reference.log" 2>&1 \
        || die "tests/cases/proofs/reference_clamp_bounds.patch does not apply to the reference ($dir/reference.log)"
fi

# Current files and bad case
for f in $files; do
    cp "$root/rtl/$f.v" "$dir/cur/rtl/$f.v" || die "rtl/$f.v missing"
done
if [ -n "$patch" ]; then
    [ -f "$patch" ] || die "$patch missing"
    patch -s -p1 -f -d "$dir/cur" -i "$(cd "$(dirname "$patch")" && pwd)/$(basename "$patch")" > "$dir/patch.log" 2>&1 || die "$patch does not apply ($dir/patch.log)"
    changed=0
    for f in $files; do
        cmp -s "$root/rtl/$f.v" "$dir/cur/rtl/$f.v" || changed=1
    done
    [ $changed = 1 ] || die "$patch changes none of the unit's files"
fi

# Same line for each cut
for c in $cut_lines; do
    f=${c%%:*}
    w=${c#*:}
    a=$(grep -E "^\s*wire\b.*\b$w\s*=" "$dir/r10/$f.v")
    b=$(grep -E "^\s*wire\b.*\b$w\s*=" "$dir/cur/rtl/$f.v")
    [ -n "$a" ] && [ "$a" = "$b" ] || die "the line of $w in $f.v is not the same in both releases"
done

r10_list=()
cur_list=()
for f in $files; do
    r10_list+=("$dir/r10/$f.v")
    cur_list+=("$dir/cur/rtl/$f.v")
done
python3 "$here/est_release.py" r10_ "$dir/r10.v" "${r10_list[@]}" > "$dir/release.log" \
    && python3 "$here/gates_as_enables.py" "$dir/cur_en.v" "" "${cur_list[@]}" >> "$dir/release.log" \
    && python3 "$here/est_release.py" "" "$dir/cur.v" "$dir/cur_en.v" >> "$dir/release.log" \
    || die "the copies cannot be made ($(tail -1 "$dir/release.log"))"

# FLATTEN AND EXPOSE
# proc -norom keeps the ROM a case statement, because as a memory its words would be registers
# that the proof starts at zero.
sel() { local s=""; for w in "$@"; do s="$s w:$w"; done; echo "$s"; }
copy() {
    local name=$1 src=$2 exp=$3 cut=$4
    local cutcmd=""
    [ -n "$cut" ] && cutcmd="expose -cut $cut;"
    # Drop scan_en and hold run at 1, because the reference copy has neither.
    local tiecmd=""
    if [ $name = cur ]; then
        for p in $ties; do
            tiecmd="$tiecmd select -assert-count 1 w:$p; delete -port w:$p;"
            [ $p = run ] && tiecmd="$tiecmd connect -set run 1'b1;"
        done
    fi
    yosys -q -l "$dir/$name.copy.log" -p "read_verilog $src; hierarchy -top $5; proc -norom; flatten; \
        hierarchy -top $5; $tiecmd opt_clean; select -assert-none t:\$mem* t:\$meminit*; write_json $dir/$name.unit.json; \
        expose -dff; expose $exp; $cutcmd write_json $dir/$name.json; write_rtlil $dir/$name.il" > /dev/null 2>&1
}
copy r10 "$dir/r10.v" "$(sel $cuts $operands $r10_extra)" "" "r10_$top" \
    || die "release 1.0's copy cannot be read ($dir/r10.copy.log)"
copy cur "$dir/cur.v" "$(sel $operands)" "$(sel $cuts)" "$top" \
    || die "the current copy cannot be read ($dir/cur.copy.log)"

cp "$invariant" "$dir/invariant.vh"
python3 "$here/est_miter.py" ${unit}_equiv "$dir/miter.sv" invariant.vh "$dir/r10" "$dir/cur" \
    --except $excepts --cut $cuts --operands $operands $operand_regs > "$dir/miter.log" || die "the miter cannot be written ($(tail -1 "$dir/miter.log"))"

start=$(date +%s)
(cd "$dir" && timeout $TIMEOUT yosys -q -l sat.log -p "read_rtlil r10.il; read_rtlil cur.il; \
    read_verilog -formal miter.sv; hierarchy -top ${unit}_equiv; proc; flatten; chformal -lower; opt_clean; \
    opt -fast; sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps $MAXSTEPS ${unit}_equiv" > /dev/null 2>&1)
rc=$?
secs=$(( $(date +%s) - start ))
summary=$(sed 's/^est_miter: [^:]*: //' "$dir/miter.log")
if [ $rc = 0 ] && grep -q 'Induction step proven: SUCCESS!' "$dir/sat.log"; then
    len=$(grep -c 'Induction step failed' "$dir/sat.log")
    echo "est_proof: $unit: proved, induction length $((len + 1)), ${secs} s ($summary; $dir/sat.log)"
    exit 0
fi
if [ $rc = 124 ]; then
    die "timed out after $TIMEOUT s ($dir/sat.log)"
fi
if [ $rc != 0 ] && grep -q 'proof did fail' "$dir/sat.log"; then
    if grep -q 'model found' "$dir/sat.log"; then
        n=$(grep -o '^\[base case [0-9]*\]' "$dir/sat.log" | tail -1 | tr -dc 0-9)
        why="sat finds a model in base case $n (a run of $n cycles from the start of zeros)"
    else
        why="no induction length up to $MAXSTEPS closes"
    fi
    echo "est_proof: $unit: not proved, $why, ${secs} s ($dir/sat.log)"
    exit 1
fi
die "the prover ends without a result (exit $rc, $dir/sat.log)"

#!/usr/bin/env bash
set -u

MAXSTEPS=20
TIMEOUT=${GATES_SAD_TIMEOUT:-120}

part=${1:-}
dir=${2:-}
patch=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
r11=$root/tests/cases/proofs/release_1.1

die() { echo "gates_sad_proof: $part: $*"; exit 2; }

[ -n "$part" ] && [ -n "$dir" ] || { echo "usage: gates_sad_proof.sh PART DIR [PATCH]"; exit 2; }

files="eis_sad eis_sad_seq eis_sad_align eis_sad_col eis_sad_merge"
# State ports in miter order
top_state="last_col last_row contrast_min frm_open nb_col nb_row run_row row_armed row_ok done_row
  vec_owed launch launch_set launch_col launch_rowend wq_n wq_s0 wq_s1 b_v b_set b_blkend b_rowend
  i_v d_v q_v acc_done b_rot b_first b_last cur_q i_first i_last d_first d_last q_first q_last
  ref_row"
col_state="ref_q x_q s_q rs_q rc_q rsg_q acc_s acc_c"
merge_state="m_dx0 m_dy res_s res_c sc_act sc_k sc_dx sc_dy sc_blk0 sc_lastgrp cq_sad cq_ok cq_init
  cq_dx cq_dy cq_fin blk_fin best largest best_dx best_dy m_col m_row f_v f_min f_diff f_dx f_dy
  f_addr f_lastfrm o_v o_word o_addr o_lastfrm frame_done"

case $part in
    col|top|merge) ;;
    *) echo "gates_sad_proof: unknown part '$part' (col, top or merge)"; exit 2;;
esac

for t in yosys python3 timeout; do
    command -v $t > /dev/null || die "$t not found"
done
miter=$here/gates_sad_${part}_equiv.sv
[ -f "$miter" ] || die "$miter missing"
for f in $files; do
    [ -f "$root/rtl/$f.v" ] || die "rtl/$f.v missing"
    [ -f "$r11/$f.v" ] || die "$r11/$f.v missing"
done

rm -rf "$dir"
mkdir -p "$dir"
cp -r "$root/rtl" "$dir/rtl"
if [ -n "$patch" ]; then
    [ -f "$patch" ] || die "$patch missing"
    patch -s -p1 -d "$dir" < "$patch" || die "$patch does not apply"
    changed=0
    for f in $files; do
        cmp -s "$root/rtl/$f.v" "$dir/rtl/$f.v" || changed=1
    done
    [ $changed = 1 ] || die "$patch changes none of the array's files"
fi

new_files=""
old_files=""
for f in $files; do
    new_files="$new_files $dir/rtl/$f.v"
    old_files="$old_files $r11/$f.v"
done
python3 "$here/gates_as_enables.py" "$dir/all_new.v" _new $new_files > "$dir/copy.log" 2>&1 \
    && python3 "$here/gates_as_enables.py" "$dir/all_old.v" _old $old_files >> "$dir/copy.log" 2>&1 \
    || die "gates_as_enables.py fails ($dir/copy.log)"

cut() {
    python3 "$here/gates_sad_cut.py" "$@" >> "$dir/copy.log" 2>&1 || die "gates_sad_cut.py fails ($dir/copy.log)"
}

case $part in
    col)
        cut "$dir/all_new.v" "$dir/new.v" eis_sad_col_new --state $col_state
        cut "$dir/all_old.v" "$dir/old.v" eis_sad_col_old --state $col_state
        reads="$dir/new.v $dir/old.v"
        ;;
    merge)
        cut "$dir/all_new.v" "$dir/new.v" eis_sad_merge_new --state $merge_state
        cut "$dir/all_old.v" "$dir/old.v" eis_sad_merge_old --state $merge_state
        reads="$dir/new.v $dir/old.v"
        ;;
    top)
        # The cut is sound only if the sequencer is the same in both copies.
        tail -n +2 "$r11/eis_sad_seq.v" | cmp -s "$dir/rtl/eis_sad_seq.v" - \
            || die "eis_sad_seq differs from release 1.1's: the cut is not sound"
        cut "$dir/all_new.v" "$dir/new.v" eis_sad_new --cut u_seq="$dir/rtl/eis_sad_seq.v" \
            --cut u_merge="$dir/rtl/eis_sad_merge.v" --cut-gen g_col=sads_s,sads_c --state $top_state cols_busy
        cut "$dir/all_old.v" "$dir/old.v" eis_sad_old --cut u_seq="$r11/eis_sad_seq.v" \
            --cut u_merge="$r11/eis_sad_merge.v" --cut-gen g_col=sads_s,sads_c --state $top_state
        cut "$dir/all_new.v" "$dir/new_align.v" eis_sad_align_new
        cut "$dir/all_old.v" "$dir/old_align.v" eis_sad_align_old
        reads="$dir/new.v $dir/new_align.v $dir/old.v $dir/old_align.v"
        ;;
esac

timeout $TIMEOUT yosys -q -l "$dir/proof.log" -p "read_verilog $reads; read_verilog -formal $miter; \
    hierarchy -check -top gates_sad_${part}_equiv; proc; flatten; chformal -lower; opt_clean; \
    sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps $MAXSTEPS gates_sad_${part}_equiv" \
    > /dev/null 2>&1
rc=$?
if [ $rc = 124 ]; then
    die "undecided: no answer in $TIMEOUT s ($dir/proof.log)"
fi
# A width mismatch in the miter would make part of the claim vacuous.
if grep -q -i 'warning.*\(resiz\|width\)' "$dir/proof.log"; then
    die "a width mismatch in the miter ($dir/proof.log)"
fi
if [ $rc = 0 ] && grep -q 'Induction step proven: SUCCESS!' "$dir/proof.log"; then
    echo "gates_sad_proof: $part: proved ($(grep -c 'Trying induction with length' "$dir/proof.log") induction length(s), $dir/proof.log)"
    exit 0
fi
if grep -q 'model found' "$dir/proof.log" || grep -q 'Reached maximum number of time steps' "$dir/proof.log"; then
    echo "gates_sad_proof: $part: not proved: $(grep -m 1 'model found\|Reached maximum' "$dir/proof.log") ($dir/proof.log)"
    exit 1
fi
die "no verdict (exit $rc, $dir/proof.log)"

#!/usr/bin/env bash
set -u
name=$1; dir=$2; file=$3; module=$4; patch=$5; mode=$6
miter=${7:-}; regs_new=${8:-}; regs_old=${9:-}
timeout_s=${GATES_PROOF_TIMEOUT:-300}
old_src=tests/cases/proofs/release_1.1/$file
say() { echo "$name: $*"; }
rm -rf "$dir"; mkdir -p "$dir/bad"
start=$(date +%s)
for f in rtl/$file "$old_src" tests/cases/proofs/$patch tests/proofs/gates_as_enables.py ${miter:+$miter}; do
  [ -f "$f" ] || { say "$f missing"; say "fails"; exit 1; }
done
command -v yosys > /dev/null || { say "yosys missing"; say "fails"; exit 1; }
cp -r rtl "$dir/bad/rtl"
patch -s -p1 -d "$dir/bad" < tests/cases/proofs/$patch || { say "$patch does not apply"; say "fails"; exit 1; }
if cmp -s rtl/$file "$dir/bad/rtl/$file"; then say "$patch changes nothing in rtl/$file"; say "fails"; exit 1; fi

copy() { # copy SRC SUFFIX OUT REGS
  python3 tests/proofs/gates_as_enables.py "$3.ge.v" "$2" "$1" > /dev/null || return 1
  if [ "$mode" = miter ] && [ "$4" != expose ]; then
    python3 tests/proofs/rfetch_wfetch_state_port.py "$3.ge.v" "$3" "${module}$2" pstate $4 > /dev/null || return 1
  else
    python3 tests/proofs/rfetch_wfetch_state_port.py "$3.ge.v" "$3" "${module}$2" pstate > /dev/null || return 1
  fi
}
copy rtl/$file _new "$dir/new.v" "$regs_new" && copy "$dir/bad/rtl/$file" _new "$dir/bad.v" "$regs_new" \
  && copy "$old_src" _old "$dir/old.v" "$regs_old" || { say "the copies cannot be made"; say "fails"; exit 1; }

sat="sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 20"
for v in new bad; do
  if [ "$mode" = match ]; then
    script="read_verilog -sv $dir/$v.v $dir/old.v; proc; memory; opt_clean;
      delete -port ${module}_new/scan_en; equiv_make ${module}_old ${module}_new equiv;
      equiv_miter -trigger -assert miter equiv; hierarchy -top miter; flatten; opt_clean; $sat miter"
  else
    expose=""
    [ "$regs_new" = expose ] && expose="hierarchy; proc; memory; opt_clean; expose -dff;"
    script="read_verilog -sv $dir/$v.v $dir/old.v; $expose read_verilog -formal $miter;
      hierarchy -top ${name//-/_}_equiv; proc; memory; flatten; chformal -lower; opt_clean; $sat ${name//-/_}_equiv"
  fi
  t0=$(date +%s)
  timeout "$timeout_s" yosys -q -l "$dir/$v.log" -p "$script" > /dev/null 2>&1
  echo $? > "$dir/$v.rc"; echo $(( $(date +%s) - t0 )) > "$dir/$v.secs"
done
fail=0
rc=$(cat "$dir/new.rc")
if [ "$rc" = 0 ] && grep -q 'Induction step proven: SUCCESS!' "$dir/new.log"; then
  say "proved: rtl/$file against release 1.1 ($mode, $(grep -c 'Induction step failed' "$dir/new.log") failed induction steps before it, $(cat "$dir/new.secs") s, $dir/new.log)"
elif [ "$rc" = 124 ]; then say "undecided: no answer in $timeout_s s ($dir/new.log)"; fail=1
else say "not proved (exit $rc, $dir/new.log)"; fail=1; fi
rc=$(cat "$dir/bad.rc")
if [ "$rc" != 0 ] && [ "$rc" != 124 ] && grep -q 'model found for base case' "$dir/bad.log"; then
  say "bad case $patch: the proof fails, as it must: model found for base case $(grep -o '\[base case [0-9]*\]' "$dir/bad.log" | tail -1 | grep -o '[0-9]*') ($(cat "$dir/bad.secs") s)"
else say "bad case $patch: the proof does not fail with a model of the base case (exit $rc, $dir/bad.log)"; fail=1; fi
say "$(( $(date +%s) - start )) s"
if [ $fail = 1 ]; then say "fails"; exit 1; fi
say "passes"

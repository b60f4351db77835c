#!/bin/sh
# Writes the copies of a release's modules that the proofs compare with (tests/proofs/README.rst):
# each file rtl/F.v of the release's commit as tests/cases/proofs/release_R/F.v, with one comment
# line first that names its source. The proofs read these copies, so that they run in a clone
# without that commit; run from the repository's root in a clone that has it, then
# 'git diff tests/cases/proofs/' shows any difference from the committed copies.
# Usage: tests/proofs/release_copies.sh [-r 1.0|1.1] F [F ...]   (module file names without .v;
# release 1.0 when -r is not given)
set -eu
rel=1.0
if [ "${1:-}" = "-r" ]; then rel=$2; shift 2; fi
case $rel in
    1.0) commit=6e5b249 ;;
    1.1) commit=dfd152c ;;
    *) echo "release_copies: no release $rel (1.0 or 1.1)"; exit 2 ;;
esac
out=tests/cases/proofs/release_$rel
git cat-file -e "$commit^{commit}" 2> /dev/null || { echo "release_copies: commit $commit is not in this clone"; exit 2; }
mkdir -p $out
for f in "$@"; do
    { echo "// Written by tests/proofs/release_copies.sh: rtl/$f.v of commit $commit (release $rel), unchanged below."
      git show "$commit:rtl/$f.v"; } > $out/$f.v
    echo "release_copies: $out/$f.v"
done

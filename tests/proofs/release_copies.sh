#!/bin/sh
# The proofs read committed copies of the old modules, so that they run in a clone without the
# old commits. Rerun in a full clone and check git diff tests/cases/proofs/.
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

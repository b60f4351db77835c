#!/bin/sh
# Writes the release 1.0 copies of the modules that the proofs compare with (tests/proofs/README.rst):
# each file rtl/F.v of commit 6e5b249 (release 1.0) as tests/cases/proofs/release_1.0/F.v, with one
# comment line first that names its source. The proofs read these copies, so that they run in a
# clone without that commit; run from the repository's root in a clone that has it, then
# 'git diff tests/cases/proofs/release_1.0' shows any difference from the committed copies.
# Usage: tests/proofs/release_copies.sh F [F ...]   (module file names without .v)
set -eu
R10=6e5b249
out=tests/cases/proofs/release_1.0
git cat-file -e "$R10^{commit}" 2> /dev/null || { echo "release_copies: commit $R10 is not in this clone"; exit 2; }
mkdir -p $out
for f in "$@"; do
    { echo "// Written by tests/proofs/release_copies.sh: rtl/$f.v of commit $R10 (release 1.0), unchanged below."
      git show "$R10:rtl/$f.v"; } > $out/$f.v
    echo "release_copies: $out/$f.v"
done

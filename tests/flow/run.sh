#!/usr/bin/env bash
# Unit test of the flow's DEF rewrite before streaming: the short zero-extension tails that end a
# path after a segment go; a tail after its path's first point, a tail with a via after it and a
# longer one stay (tests/cases/def_short_tails). Its expected.def was written by def_short_tails.py
# from in.def and its two changed lines read by hand. The script of commit 9e207c8 fails it: it
# dropped the tail after the path's first point too.
set -euo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/def_short_tails
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
python3 flow/scripts/def_short_tails.py $cases/in.def $out/out.def | tee $out/log
grep -q "dropped 2 short zero-extension wire tails" $out/log
if ! diff -u $cases/expected.def $out/out.def; then
  echo "def_short_tails: FAIL, output differs from $cases/expected.def"
  exit 1
fi
echo "def_short_tails: PASS"

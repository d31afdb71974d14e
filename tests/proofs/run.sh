#!/usr/bin/env bash
# tests/proofs/run.sh NAME [OUT] [--bad]: makes the proof's copies of the RTL in OUT and runs its proof there.
# With --bad the proof runs on a copy that breaks the property it proves, and must fail.
set -eu
name=$1
here=$(cd "$(dirname "$0")" && pwd)
out=${2:-build/proofs/$name}
bad=${3:-}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 "$here/$name/make_copies.py" "$out" $bad
cp "$here"/stubs/*.sv "$here"/stubs/*.v "$here/$name/prove.sby" "$out/"
# A bad case that needs a deeper search than the proof brings its own settings.
if [ -n "$bad" ] && [ -e "$here/$name/prove_bad.sby" ]; then
  cp "$here/$name/prove_bad.sby" "$out/prove.sby"
elif [ -n "$bad" ] && [ -e "$out/prove_bad.sby" ]; then
  mv "$out/prove_bad.sby" "$out/prove.sby"
fi
for source in "$here/$name"/*.sv; do
  [ -e "$source" ] && cp "$source" "$out/"
done

# Only PASS passes: a failed, unknown or timed-out proof stops here.
cd "$out"
status=0
timeout 1200 sby -f prove.sby > sby.log 2>&1 || status=$?
result=$(cat prove/status 2>/dev/null || echo "no status")
echo "$name${bad:+ $bad}: $result (sby exit $status), $out/sby.log"
if [ -n "$bad" ]; then
  [ "${result%% *}" = FAIL ]
else
  [ "$status" -eq 0 ] && [ "${result%% *}" = PASS ]
fi

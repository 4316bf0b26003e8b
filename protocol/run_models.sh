#!/usr/bin/env bash
# Protocol model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$(dirname "$here")/build/protocol}
threads=4
limit=${MODEL_TIME_LIMIT:-300}

if [ $# -eq 0 ]; then
  set -- "$here/credit.m" "$here/credit_cycle.m" "$here/reseq.m"
fi

for tool in rumur gcc; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (Debian: apt-get install -y rumur gcc)"
    exit 1
  fi
done
mkdir -p "$build"
echo "rumur $(rumur --version | head -1), $threads threads, limit ${limit} s per model"

failed=0
for model in "$@"; do
  name=$(basename "$model" .m)
  log=$build/$name.log
  echo "== $name: generating and compiling the verifier"

  # Build the verifier
  if ! rumur --threads $threads --deadlock-detection stuttering \
       --output "$build/$name.c" "$model"; then
    echo "FAIL $name: rumur rejected the model"
    failed=1
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: verifier does not compile"
    failed=1
    continue
  fi

  # Run it, showing one progress line in fifty
  echo "== $name: checking (log in $log)"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1 &
  pid=$!
  tail -n +1 -f "$log" --pid=$pid 2>/dev/null |
    awk '/states explored/ { if (n++ % 50 == 0) { print "  " $0; fflush() } }
         /remaining liveness/ { print "   " $0; fflush() }'
  wait $pid
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Judge the result by exit status and closing summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within ${limit} s"
    failed=1
  elif [ $status -ne 0 ]; then
    echo "FAIL $name: exit status $status"
    grep -A 2 'error trace for the error' "$log" | sed -n 3p
    echo "   counterexample in $log"
    failed=1
  elif ! grep -q 'No error found\.' "$log" || [ -z "$summary" ]; then
    echo "FAIL $name: the log has no completed check"
    failed=1
  else
    echo "PASS $name: $summary (${seconds} s wall)"
  fi
done

exit $failed
